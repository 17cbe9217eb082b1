import os
import sys

import klayout.db as db

from picture import draw

definition, picture = sys.argv[1:3]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
routed = db.Layout()
routed.read(definition, options)
top = routed.top_cell()

# Signal and clock wires by layer, over the memories' outlines. Supply straps are drawn pale.
colours = {"M2": "#4daf4a", "M3": "#377eb8", "M4": "#e41a1c", "M5": "#ff7f00"}
picture_layout = db.Layout()
picture_layout.dbu = routed.dbu
canvas = picture_layout.create_cell("routed")
for number, name in enumerate(colours, 1):
    source = routed.find_layer(db.LayerInfo(name))
    if source is None:
        continue
    target = picture_layout.layer(number, 0, name)
    for shape in top.shapes(source).each():
        canvas.shapes(target).insert(shape.bbox())
memories = picture_layout.layer(100, 0, "memories")
for instance in top.each_inst():
    if instance.cell.name.startswith("fake"):
        canvas.shapes(memories).insert(instance.bbox())
canvas.shapes(picture_layout.layer(101, 0, "die")).insert(top.bbox())
colours.update({"memories": "#000000", "die": "#000000"})

draw(picture_layout, {name: int(colour[1:], 16) for name, colour in colours.items()}, 900, 900, picture)
