import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

options = db.LoadLayoutOptions()
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
lefs = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Cells are coloured by the group that the floorplan draws them to, the partitions by their outline.
# The return path is named by register family, which the bit indices follow.
returns = [entry.split("/")[0] + "[*" for entry in os.environ["RETURN_CELLS"].split()]
groups = [
    ("output", os.environ["OUTPUT_CELLS"].split(), "#4daf4a"),
    ("west", os.environ["WEST_CELLS"].split(), "#377eb8"),
    ("return", returns, "#ff7f00"),
    ("other", ["*"], "#a0a0a0"),
]
partitions = set(os.environ["MACRO_NAMES"].split())
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("placement")
layers = {name: picture_layout.layer(number, 0, name) for number, (name, _, _) in enumerate(groups, 1)}
blocks = picture_layout.layer(99, 0, "partition")
for instance in top.each_inst():
    # Vias of the supply grid are cells of the reader too, without an instance name.
    if instance.property("name") is None:
        continue
    name = str(instance.property("name")).replace("\\", "")
    if instance.cell.name in partitions:
        canvas.shapes(blocks).insert(instance.bbox())
        continue
    if instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    for group, patterns, _ in groups:
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            canvas.shapes(layers[group]).insert(instance.bbox())
            break
canvas.shapes(picture_layout.layer(101, 0, "die")).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.max_hier()
colours = {name: colour for name, _, colour in groups}
colours.update({"partition": "#d8d8f0", "die": "#000000"})
view.clear_layers()
# Later layers are drawn over earlier ones, so the plain cells go first.
for name in ["partition", "other", "west", "return", "output", "die"]:
    index = picture_layout.find_layer(db.LayerInfo(name))
    if index is None:
        continue
    info = picture_layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1000, 500)
