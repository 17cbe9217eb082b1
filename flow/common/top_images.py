import re
import sys

import klayout.db as db

from picture import draw, macro_sizes

# The top from its merged GDS, with the partitions' own cells, and its congestion at global route.
gds, congestion_report, floorplan_picture, congestion_picture = sys.argv[1:5]

# The memories have no layout, so their outlines come from their LEF.
memory_sizes = macro_sizes(sys.argv[5:])

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
partition_cell = layout.cell("lane_partition")
if partition_cell is None:
    sys.exit("top_images: no lane_partition cell in " + gds)

standard = re.compile(r"_ASAP7_75t_")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# FLOORPLAN
# Cells of the top and of the partitions by their outlines; fill, decap and taps are left out.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("top")
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(
    ["top cells", "partition cells", "memories", "partitions", "die"], 1)}
partition_boxes = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name == "lane_partition":
        partition_boxes.append(instance.bbox())
        canvas.shapes(layers["partitions"]).insert(instance.bbox())
        for child in cell.each_inst():
            name = child.cell.name
            if name in memory_sizes:
                width, height = memory_sizes[name]
                outline = db.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(child.trans)
                canvas.shapes(layers["memories"]).insert(outline.transformed(instance.trans))
            elif standard.search(name) and not physical.match(name):
                canvas.shapes(layers["partition cells"]).insert(child.bbox().transformed(instance.trans))
    elif standard.search(cell.name) and not physical.match(cell.name):
        canvas.shapes(layers["top cells"]).insert(instance.bbox())
canvas.shapes(layers["die"]).insert(top.bbox())
colours = {"top cells": 0xE41A1C, "partition cells": 0x9ECAE1, "memories": 0x000000, "partitions": 0x08519C, "die": 0x000000}
draw(picture, colours, 1200, 560, floorplan_picture, solid={"top cells", "partition cells", "memories"}, frame_width=1)

# CONGESTION
# Each gcell that the global route reports over its layers' adjusted capacity, shaded by how far over.
text = open(congestion_report).read()
entries = re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text, re.S)
if "violation type" in text and not entries:
    sys.exit("top_images: no gcell read from " + congestion_report)
map_layout = db.Layout()
map_layout.dbu = layout.dbu
map_cell = map_layout.create_cell("congestion")
levels = ["1 to 2 tracks over", "3 to 5 tracks over", "6 or more over", "partitions", "die"]
map_layers = {name: map_layout.layer(number, 0, name) for number, name in enumerate(levels, 1)}
for capacity, usage, x1, y1, x2, y2 in entries:
    over = int(usage) - int(capacity)
    level = levels[0] if over <= 2 else levels[1] if over <= 5 else levels[2]
    box = db.DBox(float(x1), float(y1), float(x2), float(y2))
    map_cell.shapes(map_layers[level]).insert(box.to_itype(map_layout.dbu))
for box in partition_boxes:
    map_cell.shapes(map_layers["partitions"]).insert(box)
map_cell.shapes(map_layers["die"]).insert(top.bbox())
colours = {levels[0]: 0xFDAE6B, levels[1]: 0xE6550D, levels[2]: 0x7F2704, "partitions": 0x08519C, "die": 0x000000}
draw(map_layout, colours, 1200, 560, congestion_picture, solid=set(levels[:3]), frame_width=1)
print(f"top_images: {len(entries)} congested gcells drawn")
