"""The drawing that every layout picture of the flow and of doc/images shares."""
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(paths):
    """Width and height in microns of each MACRO in the LEF files given."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def draw(picture, colours, width, height, output, solid=(), frame_width=None, bold=(), box=None):
    """Saves a PNG of every layer of picture on white, each in colours[its name]: the layers named in solid
    filled, the others hatched, frames of frame_width pixels (2 for those in bold), zoomed to box (database
    units) or to the whole picture."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(picture.dup(), False)
    view.max_hier()
    view.clear_layers()
    for index in picture.layer_indexes():
        info = picture.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = properties.frame_color = colours[info.name]
        properties.dither_pattern = 0 if info.name in solid else 1
        if info.name in bold:
            properties.width = 2
        elif frame_width is not None:
            properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    if box is None:
        view.zoom_fit()
    else:
        view.zoom_box(db.DBox(box.left * picture.dbu, box.bottom * picture.dbu, box.right * picture.dbu, box.top * picture.dbu))
    view.save_image(output, width, height)
