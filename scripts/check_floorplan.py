#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MY90": "FE", "MX90": "FW"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    return path.read_text()


# SETTINGS

def read_settings(path):
    settings = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        # A speed grade's settings take its release 1.0 level's and override some of them.
        if stripped.startswith("include "):
            settings.update(read_settings(Path(stripped.split(None, 1)[1])))
            continue
        match = re.fullmatch(r"(?:export\s+|override\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)", stripped)
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {stripped}")
        # A make file writes a dollar sign twice.
        settings[match.group(1)] = match.group(2).strip().replace("$$", "$")
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"settings: {name} is not set")
    try:
        return kind(settings[name])
    except ValueError:
        raise CheckError(f"settings: {name} = {settings[name]} is not a {kind.__name__}")


# LEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} lacks SIZE or CLASS")
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1), kind.group(2) or "")
    return sizes


def read_lef_pin_edges(paths, names):
    """Edges of the macro that each signal pin touches, by macro."""
    edges = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            if name not in names:
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            width, height = float(size.group(1)), float(size.group(2))
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
                if not rects:
                    raise CheckError(f"{path}: pin {pin_name} of {name} has no shape")
                x1, y1, x2, y2 = rects[0]
                found[pin_name] = {edge for edge, touching in
                                   (("bottom", y1 <= 0), ("top", y2 >= height), ("left", x1 <= 0), ("right", x2 >= width)) if touching}
            edges[name] = found
    missing = set(names) - set(edges)
    if missing:
        raise CheckError(f"no LEF defines the partitions {', '.join(sorted(missing))}")
    return edges


# DEF

def statements(lines, start, path):
    text = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END "):
            return number, " ".join(text)
        text.append(line)
    raise CheckError(f"{path}: section from line {start} is not closed")


def read_def(path):
    lines = read_text(path).splitlines()
    design = {"components": {}, "pins": {}, "rows": [], "units": None, "die": None, "regions": {}, "groups": {},
              "special_layers": {}, "net_layers": set()}
    skipped = {"VIAS", "BLOCKAGES", "GCELLGRID", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"}
    header = re.compile(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY)\s.*;")
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#") or header.fullmatch(line):
            continue
        if match := re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line):
            design["units"] = int(match.group(1))
        elif match := re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
            design["die"] = tuple(int(value) for value in match.groups())
        elif match := re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line):
            x, y, columns, rows, step_x, step_y = (int(value) for value in match.groups())
            design["rows"].append((x, y, x + columns * step_x, y + max(rows - 1, 0) * step_y))
        elif line.startswith("TRACKS ") or re.fullmatch(r"GCELLGRID [XY] -?\d+ DO \d+ STEP \d+ ;", line):
            continue
        elif match := re.fullmatch(r"COMPONENTS (\d+) ;", line):
            end, body = statements(lines, number, path)
            read_components(body, design, path)
            if len(design["components"]) != int(match.group(1)):
                raise CheckError(f"{path}: {len(design['components'])} components read, {match.group(1)} declared")
            number = end + 1
        elif match := re.fullmatch(r"PINS (\d+) ;", line):
            end, body = statements(lines, number, path)
            read_pins(body, design, path)
            if len(design["pins"]) != int(match.group(1)):
                raise CheckError(f"{path}: {len(design['pins'])} pins read, {match.group(1)} declared")
            number = end + 1
        elif match := re.fullmatch(r"REGIONS \d+ ;", line):
            end, body = statements(lines, number, path)
            for entry in filter(None, (part.strip() for part in body.split(";"))):
                region = re.fullmatch(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(?: \+ TYPE \w+)?", entry)
                if not region:
                    raise CheckError(f"{path}: region not understood: {entry[:80]}")
                values = [int(value) for value in re.findall(r"-?\d+", region.group(2))]
                design["regions"][region.group(1)] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
            number = end + 1
        elif match := re.fullmatch(r"GROUPS \d+ ;", line):
            end, body = statements(lines, number, path)
            for entry in filter(None, (part.strip() for part in body.split(";"))):
                group = re.fullmatch(r"- (\S+)((?: [^+\s]\S*)*)(?: \+ REGION (\S+))?", entry)
                if not group:
                    raise CheckError(f"{path}: group not understood: {entry[:80]}")
                design["groups"][group.group(1)] = (group.group(2).split(), group.group(3))
            number = end + 1
        elif match := re.fullmatch(r"(SPECIALNETS|NETS) \d+ ;", line):
            end, body = statements(lines, number, path)
            if match.group(1) == "SPECIALNETS":
                for entry in filter(None, (part.strip() for part in body.split(";"))):
                    net = re.match(r"- (\S+)", entry)
                    if not net:
                        raise CheckError(f"{path}: special net not understood: {entry[:80]}")
                    layers = design["special_layers"].setdefault(net.group(1), set())
                    layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", entry))
            else:
                design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", body))
            number = end + 1
        elif (match := re.fullmatch(r"(\w+)(?: \d+)? ;", line)) and match.group(1) in skipped:
            number = statements(lines, number, path)[0] + 1
        elif line == "END DESIGN":
            break
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line[:80]}")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def read_components(body, design, path):
    for entry in filter(None, (part.strip() for part in body.split(";"))):
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", entry)
        if not match:
            raise CheckError(f"{path}: component not understood: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        rest_words = re.sub(r"\+ (PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) \w+|\+ SOURCE \w+|\+ UNPLACED", "", rest).strip()
        if rest_words:
            raise CheckError(f"{path}: component {name} has words not understood: {rest_words[:60]}")
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }


def read_pins(body, design, path):
    for entry in filter(None, (part.strip() for part in body.split(";"))):
        match = re.fullmatch(r"- (\S+) (.*)", entry)
        if not match:
            raise CheckError(f"{path}: pin not understood: {entry[:80]}")
        name, rest = match.groups()
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "place": None}
        tokens = re.findall(r"\+ (NET \S+|SPECIAL|DIRECTION \w+|USE \w+|PORT|LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+)", rest)
        if re.sub(r"\s+", " ", " ".join("+ " + token for token in tokens)) != re.sub(r"\s+", " ", rest.strip()):
            raise CheckError(f"{path}: pin {name} has words not understood: {rest[:80]}")
        for token in tokens:
            words = token.replace("(", " ").replace(")", " ").split()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                pin["shapes"].append((words[1], *(int(value) for value in words[2:6])))
            elif words[0] in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[1]), int(words[2]), words[3])
        design["pins"][name] = pin


def transform(shape, place):
    layer, x1, y1, x2, y2 = shape
    x, y, orient = place
    corners = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
               "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
               "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}
    if orient not in corners:
        raise CheckError(f"pin orientation {orient} not understood")
    points = [corners[orient](a, b) for a, b in ((x1, y1), (x2, y2))]
    return layer, x + min(p[0] for p in points), y + min(p[1] for p in points), x + max(p[0] for p in points), y + max(p[1] for p in points)


# CHECKS

def check_partition(settings, sizes, floorplan, placed, args, check):
    # UTILIZATION AT THE FLOORPLAN
    units = floorplan["units"]
    margin = round(setting(settings, "CORE_MARGIN", float) * units)
    die = floorplan["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    check(bool(floorplan["rows"]) and all(row[0] >= core[0] and row[1] >= core[1] and row[2] <= core[2] and row[3] <= core[3] for row in floorplan["rows"]),
          f"rows lie inside the core of {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um")
    used = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in sizes:
            raise CheckError(f"{args.floorplan}: {name} has master {component['master']}, which no LEF defines")
        width, height, kind, _ = sizes[component["master"]]
        if kind in ("CORE", "BLOCK"):
            used += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    utilization = 100.0 * used / core_area
    # A speed grade keeps release 1.0's core, and its utilization is only reported.
    if settings.get("CORE_SIZE"):
        width, height = (float(value) for value in settings["CORE_SIZE"].split())
        check(round(width * units) == core[2] - core[0] and round(height * units) == core[3] - core[1],
              f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um, release 1.0's {width:g} x {height:g} um")
        print(f"INFO  utilization at the floorplan {utilization:.1f}% (cells, taps and macros over the core)")
    else:
        target = setting(settings, "CORE_UTILIZATION", float)
        tolerance = setting(settings, "CORE_UTILIZATION_TOLERANCE", float)
        check(abs(utilization - target) <= tolerance, f"utilization at the floorplan {utilization:.1f}% (cells, taps and macros over the core), {target:g} +/- {tolerance:g}")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    check(0.9 <= aspect <= 1.1, f"core aspect {aspect:.3f}, near square")

    # MACROS
    units = placed["units"]
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    halo = round(setting(settings, "MACRO_HALO", float) * units)
    macros = {name: component for name, component in placed["components"].items()
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        width, height, _, _ = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))
        check(component["status"] in ("FIXED", "FIRM"), f"macro {name} is fixed")
    edge = setting(settings, "MACRO_EDGE")
    for name, box in boxes.items():
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        gap = {"top": core[3] - box[3], "bottom": box[1] - core[1], "left": box[0] - core[0], "right": core[2] - box[2]}[edge]
        check(inside and 0 <= gap <= 0.1 * units, f"macro {name} inside the core at its {edge} edge ({gap / units:.3f} um off)")
    placements = setting(settings, "MACRO_PLACEMENT").split()
    if not placements:
        raise CheckError("settings: MACRO_PLACEMENT is empty")
    claimed = set()
    for placement in placements:
        fields = placement.split("/")
        if len(fields) != 4 or fields[2] not in ORIENTATIONS:
            raise CheckError(f"settings: MACRO_PLACEMENT entry {placement} is not master/pattern/orientation/position")
        master, pattern, orientation, position = fields
        found = [name for name, component in macros.items()
                 if component["master"] == master and re.search(pattern, name.replace("\\", "")) and name not in claimed]
        check(len(found) == 1, f"one macro for {placement} ({', '.join(found) or 'none'})")
        if len(found) != 1:
            continue
        claimed.add(found[0])
        component = macros[found[0]]
        check(component["orient"] == ORIENTATIONS[orientation], f"macro {found[0]} orientation {component['orient']}, {orientation} ({ORIENTATIONS[orientation]}) wanted")
        box = boxes[found[0]]
        if position == "west":
            offset = box[0] - core[0]
        elif position == "east":
            offset = core[2] - box[2]
        else:
            try:
                offset = (box[0] + box[2]) / 2 - (core[0] + float(position) * (core[2] - core[0]))
            except ValueError:
                raise CheckError(f"settings: MACRO_PLACEMENT place {position} is neither west, east nor a share")
        check(abs(offset) <= 0.5 * units, f"macro {found[0]} at {position} ({offset / units:.3f} um off)")
    check(claimed == set(macros), f"every macro has its place in the settings ({len(macros)} macros)")
    crowded = []
    for name, component in placed["components"].items():
        width, height, kind, _ = sizes.get(component["master"], (0, 0, "", ""))
        if kind != "CORE" or component["x"] is None:
            continue
        cell = (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))
        for box in boxes.values():
            if cell[0] < box[2] + halo - 1 and cell[2] > box[0] - halo + 1 and cell[1] < box[3] + halo - 1 and cell[3] > box[1] - halo + 1:
                crowded.append(name)
    check(not crowded, f"no cell within the {halo / units:g} um halo of a macro ({len(crowded)} found{': ' + ', '.join(crowded[:3]) if crowded else ''})")
    unplaced = [name for name, component in placed["components"].items() if component["status"] == "UNPLACED"]
    check(not unplaced, f"every component is placed ({len(unplaced)} unplaced)")

    # PINS
    layer = setting(settings, "PIN_LAYER")
    pin_edge = setting(settings, "PIN_EDGE")
    width = die[2] - die[0]
    misplaced = []
    sides = {"INPUT": [], "OUTPUT": []}
    clock_x = None
    for name, pin in placed["pins"].items():
        if pin["place"] is None or not pin["shapes"]:
            misplaced.append(f"{name} (unplaced)")
            continue
        shapes = [transform(shape, pin["place"]) for shape in pin["shapes"]]
        if any(shape[0] != layer for shape in shapes):
            misplaced.append(f"{name} (layer)")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        _, x1, y1, x2, y2 = shapes[0]
        touching = {"bottom": y1 <= die[1], "top": y2 >= die[3], "left": x1 <= die[0], "right": x2 >= die[2]}[pin_edge]
        if not touching:
            misplaced.append(f"{name} (edge)")
        centre = (x1 + x2) / 2 - die[0]
        if name == "clk":
            clock_x = centre
        elif pin["direction"] in sides:
            sides[pin["direction"]].append(centre)
    check(not misplaced, f"every pin on {layer} at the {pin_edge} edge, supply straps on {layer} ({len(misplaced)} not{': ' + ', '.join(misplaced[:3]) if misplaced else ''})")
    check(bool(sides["INPUT"]) and bool(sides["OUTPUT"]) and max(sides["INPUT"]) < min(sides["OUTPUT"]),
          "inputs lie toward the west end and outputs toward the east end")
    check(clock_x is not None and abs(clock_x - width / 2) <= 0.05 * width, "clk near the centre of the edge")

    # ROUTING LAYERS
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    check(low in LAYER_ORDER and high == "M5" and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high),
          f"routing on {low} to {high}, within M1 to M5")

    # SCAN
    flops = [component["master"] for component in placed["components"].values() if re.match(r"(DFF|SDF|DHL|DLL)", component["master"])]
    plain = [master for master in flops if not master.startswith("SDF")]
    check(bool(flops) and not plain, f"every flop is a scan flop ({len(flops)} flops, {len(plain)} without scan)")
    chains = setting(settings, "SCAN_CHAINS", int)
    largest = setting(settings, "SCAN_CHAIN_MAX_FLOPS", int)
    check(chains > 0 and math.ceil(len(flops) / chains) <= largest, f"{math.ceil(len(flops) / max(chains, 1))} flops a chain in {chains} chains, at most {largest}")


def check_top(settings, sizes, floorplan, placed, args, check):
    units = placed["units"]
    die = placed["die"]
    margin = round(setting(settings, "CORE_MARGIN", float) * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    check(bool(floorplan["rows"]) and all(row[0] >= core[0] and row[1] >= core[1] and row[2] <= core[2] and row[3] <= core[3] for row in floorplan["rows"]),
          f"rows lie inside the core of {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(1.8 <= aspect <= 2.3, f"die aspect {aspect:.2f}:1, about 2:1")

    # A speed grade keeps release 1.0's die, and its utilization is only reported.
    if settings.get("DIE_SIZE"):
        width, height = (float(value) for value in settings["DIE_SIZE"].split())
        check(round(width * units) == die[2] - die[0] and round(height * units) == die[3] - die[1],
              f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, release 1.0's {width:g} x {height:g} um")
    used = 0.0
    for name, component in placed["components"].items():
        width, height, kind, _ = sizes.get(component["master"], (0, 0, "", None))
        if kind in ("CORE", "BLOCK"):
            used += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    print(f"INFO  utilization after placement {100.0 * used / core_area:.1f}% (cells, taps and partitions over the core)")

    # PARTITIONS
    macros = {name: component for name, component in placed["components"].items()
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        width, height, _, _ = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))
        check(component["status"] in ("FIXED", "FIRM"), f"partition {name} is fixed")
    placements = setting(settings, "PARTITION_PLACEMENT").split()
    pin_edges = read_lef_pin_edges(args.lef, {entry.split("/")[0] for entry in placements})
    rows = {}
    claimed = set()
    for placement in placements:
        fields = placement.split("/")
        if len(fields) != 4 or fields[2] not in ORIENTATIONS or fields[3] not in ("north", "south"):
            raise CheckError(f"settings: PARTITION_PLACEMENT entry {placement} is not master/pattern/orientation/north or south")
        master, pattern, orientation, row = fields
        found = sorted(name for name, component in macros.items()
                       if component["master"] == master and re.search(pattern, name.replace("\\", "")) and name not in claimed)
        check(len(found) == 4, f"four partitions for {placement} ({', '.join(found) or 'none'})")
        claimed.update(found)
        rows[row] = found
        for name in found:
            check(macros[name]["orient"] == ORIENTATIONS[orientation],
                  f"partition {name} orientation {macros[name]['orient']}, {orientation} ({ORIENTATIONS[orientation]}) wanted")
            flipped = macros[name]["orient"] in ("S", "FS")
            edges = set()
            for pin in pin_edges[master].values():
                edges |= {({"bottom": "top", "top": "bottom"}.get(edge, edge) if flipped else edge) for edge in pin}
            wanted = {"north": "bottom", "south": "top"}[row]
            check(edges == {wanted}, f"partition {name} has every signal pin on its {wanted} edge, facing the spine ({', '.join(sorted(edges)) or 'no pins'})")
    check(claimed == set(macros), f"every partition has its place in the settings ({len(macros)} partitions)")

    # CHANNELS
    limit = round(setting(settings, "CHANNEL_WIDTH", float) * units)
    for row, names in rows.items():
        ordered = sorted(names, key=lambda name: boxes[name][0])
        check(ordered == sorted(names), f"{row} row runs west to east in name order ({', '.join(ordered)})")
        aligned = len({boxes[name][1] for name in names}) == 1
        edge = boxes[names[0]][3] == core[3] if row == "north" else boxes[names[0]][1] == core[1]
        check(aligned and edge, f"{row} row stands on one line at the core's {row} edge")
        for west, east in zip(ordered, ordered[1:]):
            gap = boxes[east][0] - boxes[west][2]
            check(0 < gap <= limit, f"channel between {west} and {east} {gap / units:.3f} um, at most {limit / units:g}")
    if "north" in rows and "south" in rows and rows["north"] and rows["south"]:
        spine = min(boxes[name][1] for name in rows["north"]) - max(boxes[name][3] for name in rows["south"])
        spine_limit = round(setting(settings, "SPINE_WIDTH", float) * units)
        check(0 < spine <= spine_limit, f"spine {spine / units:.3f} um, at most {spine_limit / units:g}")

    halo = round(setting(settings, "PARTITION_HALO", float) * units)
    crowded = []
    for name, component in placed["components"].items():
        width, height, kind, _ = sizes.get(component["master"], (0, 0, "", ""))
        if kind != "CORE" or component["x"] is None:
            continue
        cell = (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))
        for box in boxes.values():
            if cell[0] < box[2] + halo - 1 and cell[2] > box[0] - halo + 1 and cell[1] < box[3] + halo - 1 and cell[3] > box[1] - halo + 1:
                crowded.append(name)
    check(not crowded, f"no cell within the {halo / units:g} um halo of a partition ({len(crowded)} found{': ' + ', '.join(crowded[:3]) if crowded else ''})")
    unplaced = [name for name, component in placed["components"].items() if component["status"] == "UNPLACED"]
    check(not unplaced, f"every component is placed ({len(unplaced)} unplaced)")

    # RETURN PATH BY COLUMN
    rules = {}
    for entry in setting(settings, "RETURN_CELLS").split():
        family, _, rule = entry.partition("/")
        if rule not in ("first", "major", "minor"):
            raise CheckError(f"settings: RETURN_CELLS entry {entry} is not family/first, major or minor")
        rules[family] = rule
    families = {}
    for name in placed["components"]:
        match = re.match(r"([^\[$]+)((?:\[\d+\])+)", name.replace("\\", ""))
        if match and match.group(1) in rules:
            families[name] = (match.group(1), [int(value) for value in re.findall(r"\d+", match.group(2))])
    family_sizes = {family: sum(1 for entry in families.values() if entry[0] == family) for family in rules}
    count = len(macros)
    columns = sorted({box[0] for box in boxes.values()})
    spine_box = (min(box[3] for name, box in boxes.items() if name in rows.get("south", [])),
                 max(box[1] for name, box in boxes.items() if name in rows.get("north", []))) if rows.get("north") and rows.get("south") else (0, 0)
    channel = round(setting(settings, "CHANNEL_WIDTH", float) * units)
    # The regions hold only for global placement, so they are read from the floorplan, and legalization and
    # repair may move a cell a few rows off its region.
    slack = round(5 * units)
    misplaced = []
    for name, (family, indices) in families.items():
        if not family_sizes[family] or (rules[family] == "major" and family_sizes[family] % count):
            raise CheckError(f"{args.placed}: {family_sizes[family]} registers of {family}, not a multiple of {count}")
        served = {"first": indices[0], "major": indices[-1] // (family_sizes[family] // count), "minor": indices[-1] % count}[rules[family]]
        partition = setting(settings, "PARTITION_NAME") % served
        if partition not in boxes:
            raise CheckError(f"{args.placed}: no partition {partition} for {name}")
        column = columns.index(boxes[partition][0])
        region = floorplan["regions"].get(f"column{column}", [])
        box = boxes[partition]
        component = placed["components"][name]
        # The first box lies on the spine under the column, the others in the channel east of it.
        on_spine = bool(region) and box[0] <= region[0][0] and region[0][2] <= box[2] and spine_box[0] <= region[0][1] and region[0][3] <= spine_box[1]
        in_channel = all(box[2] <= area[0] and area[2] <= box[2] + channel for area in region[1:])
        fits = any(area[0] - slack <= component["x"] <= area[2] + slack and area[1] - slack <= component["y"] <= area[3] + slack for area in region)
        if not (on_spine and in_channel and fits):
            misplaced.append(name)
    check(bool(families) and not misplaced,
          f"return stage, entries and broadcast stage in their column's region on the spine and the channel east of it, within {slack / units:g} um ({len(families) - len(misplaced)} of {len(families)})")

    # PINS
    sides = {}
    for entry in setting(settings, "PIN_SIDES").split():
        side, _, patterns = entry.partition(":")
        if side not in ("left", "right", "top", "bottom") or not patterns:
            raise CheckError(f"settings: PIN_SIDES entry {entry} is not side:patterns")
        sides[side] = patterns.split(",")
    layers = {"left": setting(settings, "PIN_LAYERS_HORIZONTAL").split(), "right": setting(settings, "PIN_LAYERS_HORIZONTAL").split(),
              "top": setting(settings, "PIN_LAYERS_VERTICAL").split() + [setting(settings, "CLOCK_PIN_LAYER")],
              "bottom": setting(settings, "PIN_LAYERS_VERTICAL").split()}
    misplaced = []
    clock_x = None
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            misplaced.append(f"{name} (no side)")
            continue
        if pin["place"] is None or not pin["shapes"]:
            misplaced.append(f"{name} (unplaced)")
            continue
        layer, x1, y1, x2, y2 = transform(pin["shapes"][0], pin["place"])
        side = wanted[0]
        touching = {"bottom": y1 <= die[1], "top": y2 >= die[3], "left": x1 <= die[0], "right": x2 >= die[2]}[side]
        if not touching:
            misplaced.append(f"{name} (not on the {side} edge)")
        elif layer not in layers[side]:
            misplaced.append(f"{name} (layer {layer})")
        elif side in ("top", "bottom") and LAYER_ORDER.index(layer) <= LAYER_ORDER.index("M5") and \
                any(box[0] < x2 and x1 < box[2] for box in boxes.values()):
            misplaced.append(f"{name} ({layer} over a partition)")
        if name == "clk":
            clock_x = (x1 + x2) / 2
    check(not misplaced, f"every signal pin on its side and layer ({len(misplaced)} not{': ' + ', '.join(misplaced[:4]) if misplaced else ''})")
    north = sorted(rows.get("north", []), key=lambda name: boxes[name][0])
    check(clock_x is not None and len(north) == 4 and boxes[north[1]][2] <= clock_x <= boxes[north[2]][0],
          "clk enters mid-north, in the channel between the second and third partitions of the north row")

    # ROUTING LAYERS
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    check(low in LAYER_ORDER and high in LAYER_ORDER and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high) <= LAYER_ORDER.index("M7"),
          f"signals route on {low} to {high}, within M1 to M7")
    signal_high = sorted(placed["net_layers"] & {"M8", "M9"})
    check(not signal_high, f"no signal wire on M8 or M9 ({', '.join(signal_high) or 'none'})")
    supplies = [name for name in placed["special_layers"] if name in ("VDD", "VSS")]
    meshes = all({"M8", "M9"} <= placed["special_layers"][name] for name in supplies)
    check(len(supplies) == 2 and meshes, f"VDD and VSS have straps on M8 and M9 ({', '.join(f'{name}: ' + ' '.join(sorted(placed['special_layers'][name])) for name in supplies) or 'no supply nets'})")
    others = [name for name, layers in placed["special_layers"].items() if name not in ("VDD", "VSS") and layers & {"M8", "M9"}]
    check(not others, f"M8 and M9 carry power alone ({len(others)} other special nets there)")

    # SCAN
    # The reset synchronizers keep their set-reset flops, which have no scan twin.
    flops = {name: component["master"] for name, component in placed["components"].items() if re.match(r"(DFF|SDF|DHL|DLL)", component["master"])}
    plain = [name for name, master in flops.items()
             if not master.startswith("SDF") and not (master.startswith("DFFASRHQN") and name.replace("\\", "").startswith("u_reset_"))]
    check(bool(flops) and not plain, f"every flop outside the reset synchronizers is a scan flop ({len(flops)} flops, {len(plain)} without scan)")
    chains = setting(settings, "SCAN_CHAINS", int)
    largest = setting(settings, "SCAN_CHAIN_MAX_FLOPS", int)
    check(chains > 0 and math.ceil(len(flops) / chains) <= largest, f"{math.ceil(len(flops) / max(chains, 1))} flops a chain in {chains} chains, at most {largest}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--placed", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    if "PARTITION_PLACEMENT" in settings:
        check_top(settings, sizes, floorplan, placed, args, check)
    else:
        check_partition(settings, sizes, floorplan, placed, args, check)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} of the checks)")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_floorplan: FAIL: {error}")
        sys.exit(1)
