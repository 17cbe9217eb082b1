#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

CAP_SCALE = 1.10
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
SLVT_SUFFIX = "_ASAP7_75t_SL"


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY
def cell_groups(text):
    """Yields (name, body) of every cell group, matched by braces."""
    for found in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth, position = 1, found.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise KitError(f"cell {found.group(1)} has no closing brace")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield found.group(1), text[found.end():position - 1]


def pins_of(body):
    pins = {}
    for found in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        depth, position = 1, found.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        pin = body[found.end():position]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin)
        function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin, re.M)
        pins[found.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
    return pins


def drive_strength(name):
    """x1 is 1, xp67 is 0.67, x5p33 is 5.33, x12f is 12."""
    found = re.search(r"x(\d*)p?(\d*)f?(?:DC)?$", name.removesuffix(SLVT_SUFFIX))
    if not found or not (found.group(1) or found.group(2)):
        return None
    whole, part = found.group(1) or "0", found.group(2)
    return float(f"{whole}.{part}" if part else whole)


def classify(name, body):
    """flop, buffer, inverter or None."""
    if re.search(r"^\s*ff(_bank)?\s*\(", body, re.M):
        return "flop"
    pins = pins_of(body)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
        return None
    function = re.sub(r"[\s()]", "", outputs[0][1])
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


def banned_cells(lib_folder):
    """{cell: reason} from every SLVT Liberty file of the kit, which must agree over the corners."""
    files = sorted(path for path in lib_folder.iterdir() if "_SLVT_" in path.name and re.search(r"\.lib(\.gz)?$", path.name))
    if not files:
        raise KitError(f"no SLVT Liberty file in {lib_folder}")
    by_corner = {}
    for path in files:
        corner = re.search(r"_SLVT_(SS|TT|FF)_", path.name)
        if not corner:
            raise KitError(f"{path.name}: no corner in the name")
        found = by_corner.setdefault(corner.group(1), {})
        cells = list(cell_groups(read_text(path)))
        if not cells:
            raise KitError(f"{path.name}: no cell group")
        for name, body in cells:
            if not name.endswith(SLVT_SUFFIX):
                raise KitError(f"{path.name}: {name} is not named as an SLVT cell")
            kind = classify(name, body)
            strength = drive_strength(name)
            if kind == "flop":
                found[name] = "flop"
            elif kind in ("buffer", "inverter") and strength is not None and strength <= 1.0:
                found[name] = f"{kind} x{strength:g}"
    corners = list(by_corner.values())
    if len(corners) != 3 or any(corner != corners[0] for corner in corners):
        raise KitError(f"the banned cells differ between the corners {sorted(by_corner)}")
    return corners[0]


# EXTRACTION RULES
def scale_rules(text):
    """Coupling and ground capacitance of every pattern whose wire is on M1 to M7. RESOVER rows hold
    widths, spacings and resistance, so they stay."""
    lines, section, scaled_rows = [], None, 0
    layer = None
    for line in text.splitlines(keepends=True):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer, section = f"M{header.group(1)}", header.group(2)
        fields = line.split()
        if (header is None and len(fields) == 4 and section not in (None, "RESOVER") and layer in SCALED_LAYERS
                and re.fullmatch(r"[-0-9.eE+]+", fields[0])):
            distance, coupling, ground, resistance = fields
            line = f"{distance} {float(coupling) * CAP_SCALE:g} {float(ground) * CAP_SCALE:g} {resistance}\n"
            scaled_rows += 1
        lines.append(line)
    if scaled_rows == 0:
        raise KitError("no capacitance row found in the extraction rules")
    return "".join(lines), scaled_rows


# LAYER RC
def scale_layer_rc(text):
    lines, changes = [], []
    for line in text.splitlines():
        layer = re.search(r"^set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.search(r"^set_wire_rc\s+-(signal|clock)", line)
        capacitance = re.search(r"-capacitance\s+(\S+)", line)
        if capacitance and ((layer and layer.group(1) in SCALED_LAYERS) or wire):
            old = float(capacitance.group(1))
            new = old * CAP_SCALE
            line = line[:capacitance.start(1)] + f"{new:.5E}" + line[capacitance.end(1):]
            changes.append((layer.group(1) if layer else f"wire {wire.group(1)}", old, new))
        if line.startswith("#"):
            continue
        lines.append(line)
    layers = {name for name, _, _ in changes}
    if not SCALED_LAYERS <= layers:
        raise KitError(f"setRC.tcl gives no capacitance for {', '.join(sorted(SCALED_LAYERS - layers))}")
    return "\n".join(lines) + "\n", changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    platform, out = arguments.platform, arguments.out
    try:
        banned = banned_cells(platform / "lib" / "NLDM")
        rules, rows = scale_rules(read_text(platform / "rcx_patterns.rules"))
        layer_rc, changes = scale_layer_rc(read_text(platform / "setRC.tcl"))
        lef_cells = set(re.findall(r"^MACRO\s+(\S+)", read_text(platform / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"), re.M))
    except (OSError, KitError) as error:
        print(f"KIT UPDATE FAIL: {error}")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    (out / "banned_cells.txt").write_text("".join(f"{cell}\n" for cell in sorted(banned)))
    (out / "rcx_patterns.rules").write_text(rules)
    (out / "layer_rc.tcl").write_text(layer_rc)

    # SUMMARY
    flops = sorted(cell for cell, kind in banned.items() if kind == "flop")
    others = sorted(cell for cell, kind in banned.items() if kind != "flop")
    print(f"banned: {len(flops)} SLVT flops, {len(others)} SLVT buffers and inverters of x1 or less")
    for cell in others:
        print(f"  {cell:28s} {banned[cell]}")
    missing = sorted(set(banned) - lef_cells)
    print(f"  {len(banned) - len(missing)} of them have a layout in the SLVT LEF" + (f"; none for {', '.join(missing)}" if missing else ""))
    print(f"extraction rules: {rows} capacitance rows on M1 to M7 scaled by {CAP_SCALE:g}")
    print("layer RC, capacitance per um:")
    for name, old, new in changes:
        print(f"  {name:12s} {old:.5E} -> {new:.5E}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
