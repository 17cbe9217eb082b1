import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from picture import draw, macro_sizes  # noqa: E402

# The degraded notice's ECO against its start: start cells grey, new cells red, partitions blue, on the
# whole die and on a window around the new cells.
start_def, eco_def, whole_picture, window_picture = sys.argv[1:5]
lefs = sys.argv[5:]

sizes = macro_sizes(lefs)

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in COMPONENT.findall(body):
        if master not in sizes:
            sys.exit(f"degraded_image: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, int(x), int(y), round(width * units), round(height * units))
    if not cells:
        sys.exit(f"degraded_image: no placed component in {path}")
    return units, die, cells


units, die, start = read_def(start_def)
_, _, eco = read_def(eco_def)
new = {name: cell for name, cell in eco.items() if name not in start and not physical.match(cell[0])}
if not new:
    sys.exit("degraded_image: the ECO adds no cell")

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("eco")
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(["start cells", "new cells", "partitions", "die"], 1)}
for name, (master, x, y, width, height) in eco.items():
    if physical.match(master):
        continue
    box = db.Box(x, y, x + width, y + height)
    if name in new:
        canvas.shapes(layers["new cells"]).insert(box)
    elif master == "lane_partition":
        canvas.shapes(layers["partitions"]).insert(box)
    else:
        canvas.shapes(layers["start cells"]).insert(box)
canvas.shapes(layers["die"]).insert(db.Box(*die))
colours = {"start cells": 0xBDBDBD, "new cells": 0xE41A1C, "partitions": 0x08519C, "die": 0x000000}
SOLID = {"start cells", "new cells"}

draw(picture, colours, 1200, 560, whole_picture, solid=SOLID, frame_width=1, bold={"new cells"}, box=db.Box(*die))
window = db.Box()
for master, x, y, width, height in new.values():
    window += db.Box(x, y, x + width, y + height)
window = window.enlarged(10 * units, 10 * units)
draw(picture, colours, 800, round(800 * window.height() / max(window.width(), 1)), window_picture, solid=SOLID, frame_width=1,
     bold={"new cells"}, box=window)
print(f"degraded_image: {len(new)} new cells in a window of {window.width() / units:.1f} x {window.height() / units:.1f} um")
