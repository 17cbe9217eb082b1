import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
width, height = (int(side) for side in os.environ["IMAGE_SIZE"].split("x"))

options = db.LoadLayoutOptions()
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
lefs = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
# The kit's LEF names a GDS for every cell, which is not read here, so cells are drawn from their LEF.
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# CELL GROUPS
# Each group as label, name patterns and colour, the first match deciding. Later layers are drawn over
# earlier ones, so each colouring gives its order of drawing too.
colouring = os.environ["IMAGE_COLOURING"]
if colouring == "lanes":
    # Registers keep their module's name, so they show where each lane and the replay control were
    # placed. Gates carry no module name and are drawn grey.
    palette = ["#e41a1c", "#ff7f00", "#377eb8", "#4daf4a", "#984ea3", "#f781bf", "#00a0a0", "#999900"]
    lanes = sorted({int(match.group(1)) for instance in top.each_inst()
                    if (match := re.match(r"g_lane\\?\[(\d+)\\?\]", str(instance.property("name") or "")))})
    groups = [(f"lane {lane}", [f"g_lane[{lane}]*"], palette[lane % len(palette)]) for lane in lanes]
    groups += [("replay", ["u_replay*"], "#a65628"), ("other", ["*"], "#c8c8c8")]
    drawing = [label for label, _, _ in groups]
    macro_colour = "#000000"
elif colouring == "regions":
    # Cells are coloured by the group that the floorplan draws them to. The return path is named by
    # register family, which the bit indices follow.
    returns = [entry.split("/")[0] + "[*" for entry in os.environ["RETURN_CELLS"].split()]
    groups = [
        ("output", os.environ["OUTPUT_CELLS"].split(), "#4daf4a"),
        ("west", os.environ["WEST_CELLS"].split(), "#377eb8"),
        ("return", returns, "#ff7f00"),
        ("other", ["*"], "#a0a0a0"),
    ]
    drawing = ["other", "west", "return", "output"]
    macro_colour = "#d8d8f0"
else:
    sys.exit(f"image: IMAGE_COLOURING is {colouring}, not lanes or regions")

# SHAPES
# Macros (the memories or the partitions) are drawn as plain boxes.
macros = set(os.environ["MACRO_NAMES"].split())
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("placement")
layers = {label: picture_layout.layer(number, 0, label) for number, (label, _, _) in enumerate(groups, 1)}
layers["macro"] = picture_layout.layer(99, 0, "macro")
for instance in top.each_inst():
    # Vias of the supply grid are cells of the reader too, without an instance name.
    if instance.property("name") is None:
        continue
    name = str(instance.property("name")).replace("\\", "")
    if instance.cell.name in macros:
        canvas.shapes(layers["macro"]).insert(instance.bbox())
        continue
    if instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    for label, patterns, _ in groups:
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            canvas.shapes(layers[label]).insert(instance.bbox())
            break
colours = {label: colour for label, _, colour in groups}
colours.update({"macro": macro_colour, "straps": "#6090e0", "die": "#000000"})
drawing = ["macro", *drawing]
if os.environ["IMAGE_STRAP_LAYER"]:
    layers["straps"] = picture_layout.layer(100, 0, "straps")
    for shape in top.shapes(placed.find_layer(db.LayerInfo(os.environ["IMAGE_STRAP_LAYER"]))).each():
        canvas.shapes(layers["straps"]).insert(shape.bbox())
    drawing.append("straps")
layers["die"] = picture_layout.layer(101, 0, "die")
canvas.shapes(layers["die"]).insert(top.bbox())
drawing.append("die")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "true" if os.environ["IMAGE_GRID"] == "1" else "false")
view.show_layout(picture_layout, False)
view.max_hier()
view.clear_layers()
for label in drawing:
    info = picture_layout.get_info(layers[label])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = int(colours[label][1:], 16)
    properties.dither_pattern = 1 if label in ("straps", "die") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, width, height)
