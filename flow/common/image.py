import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
# The kit's LEF names a GDS for every cell, which is not read here, so cells are drawn from their LEF.
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Registers keep their module's name, so they show where each lane and the replay control were placed.
# Gates carry no module name and are drawn grey, the memories black, the supply straps blue.
palette = ["#e41a1c", "#ff7f00", "#377eb8", "#4daf4a", "#984ea3", "#f781bf", "#00a0a0", "#999900"]
lanes = sorted({int(match.group(1)) for instance in top.each_inst()
                if (match := re.match(r"g_lane\\?\[(\d+)\\?\]", str(instance.property("name") or "")))})
groups = [("memory", r"u_ram$|u_regfile$", "#000000")]
groups += [(f"lane {lane}", rf"^g_lane\[{lane}\]", palette[lane % len(palette)]) for lane in lanes]

groups += [("replay", r"^u_replay", "#a65628"), ("other", r".", "#c8c8c8")]
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("placement")
layers = {name: picture_layout.layer(number, 0, name) for number, (name, _, _) in enumerate(groups, 1)}
straps = picture_layout.layer(100, 0, "straps")
for instance in top.each_inst():
    name = str(instance.property("name") or "").replace("\\", "")
    if instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    for group, pattern, _ in groups:
        if re.search(pattern, name):
            canvas.shapes(layers[group]).insert(instance.bbox())
            break
for shape in top.shapes(placed.find_layer(db.LayerInfo("M5"))).each():
    canvas.shapes(straps).insert(shape.bbox())
canvas.shapes(picture_layout.layer(101, 0, "die")).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture_layout, False)
view.max_hier()
colours = {name: colour for name, _, colour in groups}
colours.update({"straps": "#6090e0", "die": "#000000"})
view.clear_layers()
for index in picture_layout.layer_indexes():
    info = picture_layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = int(colours[info.name][1:], 16)
    properties.dither_pattern = 1 if info.name in ("die", "straps") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 900, 900)
