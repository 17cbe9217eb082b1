import re
import sys

import klayout.db as db
import klayout.lay as lay

# The top from its merged GDS, with the partitions' own cells, and its congestion at global route.
gds, congestion_report, floorplan_picture, congestion_picture = sys.argv[1:5]

# The memories have no layout, so their outlines come from their LEF.
memory_sizes = {}
for path in sys.argv[5:]:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        memory_sizes[name] = (float(width), float(height))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
partition_cell = layout.cell("lane_partition")
if partition_cell is None:
    sys.exit("top_images: no lane_partition cell in " + gds)

standard = re.compile(r"_ASAP7_75t_")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def draw(picture, groups, colours, width, height, output):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index in picture.layer_indexes():
        info = picture.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = properties.frame_color = colours[info.name]
        properties.dither_pattern = 0 if info.name in groups else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(output, width, height)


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
draw(picture, {"top cells", "partition cells", "memories"}, colours, 1200, 560, floorplan_picture)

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
draw(map_layout, set(levels[:3]), colours, 1200, 560, congestion_picture)
print(f"top_images: {len(entries)} congested gcells drawn")
