#!/usr/bin/env python3
"""Write the top's supply bumps into its sign-off configurations from the floorplan."""

import argparse
import re
import sys

BUMP_PITCH = 40.0   # um between two bumps of one rail along a row
BUMP_SIZE = 16.0    # um, the pad's side
POINT_STEP = 6.0    # um between the three points that a pad feeds on each strap
ROW_STEPS = 6       # row steps between the middles of the two partition rows
RAILS = ("VSS", "VDD")
MARKER = "# POWER"


def read_def(path, partition_lef):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    box = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("gen_bumps: no SPECIALNETS in the floorplan")
    straps = {}
    for net in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in RAILS:
            continue
        # A vertical M9 strap is a segment with one x and two y.
        for width, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net):
            if x2 in ("*", x1):
                straps.setdefault(name, set()).add(round(float(x1) / units, 3))
    for rail in RAILS:
        if not straps.get(rail):
            sys.exit(f"gen_bumps: no M9 straps of {rail} in the floorplan")
    lef = open(partition_lef).read()
    name, height = re.search(r"^MACRO (\S+).*?^\s*SIZE [\d.]+ BY ([\d.]+)", lef, re.M | re.S).groups()
    rows = {round(float(y) / units + float(height) / 2, 3)
            for y in re.findall(rf"^\s*- \S+ {name} .*?\( \S+ (\S+) \)", text, re.M)}
    if len(rows) != 2:
        sys.exit(f"gen_bumps: {len(rows)} rows of {name} in the floorplan, not two")
    return box, {rail: sorted(values) for rail, values in straps.items()}, sorted(rows)


def bumps(box, straps, middles):
    """Sign-off takes each partition's current in at the middle of its M5 straps, so a VSS row stands half
    a row step below each partition row's middle and a VDD row half a step above, and the rows go on
    alternating at that step to the die's edges. Along a row, a rail's bumps stand 40 um apart, each over
    two neighbouring straps of its rail, and the two rails' bumps are staggered by half that."""
    x0, y0, x1, y1 = box
    row_step = (middles[1] - middles[0]) / ROW_STEPS
    first = middles[0] - row_step / 2
    while first - row_step - BUMP_SIZE / 2 >= y0:
        first -= row_step
    start = round((middles[0] - row_step / 2 - first) / row_step)
    sources = {rail: [] for rail in RAILS}
    row = 0
    while first + row * row_step + BUMP_SIZE / 2 <= y1:
        rail = RAILS[(row - start) % 2]
        centre_y = first + row * row_step
        row += 1
        first_x = straps[rail][0] + (0.0 if rail == "VDD" else BUMP_PITCH / 2)
        pairs = []
        for x in straps[rail]:
            if x < first_x - 1e-6:
                continue
            offset = (x - first_x) % BUMP_PITCH
            if offset < 1e-6 or BUMP_PITCH - offset < 1e-6:
                pairs.append(x)
        for left in pairs:
            right = [x for x in straps[rail] if 0 < x - left <= BUMP_SIZE - 1e-6]
            if not right or right[0] + BUMP_SIZE / 2 > x1:
                continue
            for x in (left, right[0]):
                for step in (-1, 0, 1):
                    sources[rail].append((x, round(centre_y + step * POINT_STEP, 2)))
    return row_step, sources


def block(row_step, middles, sources):
    rows = {rail: sorted({round(y, 1) for x, y in points[1::3]}) for rail, points in sources.items()}
    lines = [
        MARKER,
        "# Written by scripts/gen_bumps.py from the top's floorplan (make bumps). Bumps of 16 um stand on the",
        "# M9 straps, each over two straps of its rail, which it feeds at three points 6 um apart. A rail's bumps",
        f"# are {BUMP_PITCH:.0f} um apart along a row, the rails staggered. The rows alternate between the rails every",
        f"# {row_step:.2f} um, a VSS row just below and a VDD row just above each partition row's middle",
        f"# (y {middles[0]:g} and {middles[1]:g} um): VSS at {', '.join(f'{y:g}' for y in rows['VSS'])} um, VDD at"
        f" {', '.join(f'{y:g}' for y in rows['VDD'])} um.",
        "[power]",
    ]
    for rail in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in sources[rail])
        lines.append(f"sources.{rail} = [{points}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="the top's floorplan DEF")
    parser.add_argument("partition_lef", help="the partition's LEF, for its height")
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose power section is written")
    parser.add_argument("--check", action="store_true", help="fail if a configuration differs")
    args = parser.parse_args()

    box, straps, middles = read_def(args.floorplan, args.partition_lef)
    row_step, sources = bumps(box, straps, middles)
    text = block(row_step, middles, sources)
    stale = []
    for path in args.configs:
        old = open(path).read()
        start = old.find("\n" + MARKER + "\n")
        if start < 0:
            sys.exit(f"gen_bumps: no '{MARKER}' section in {path}")
        new = old[:start + 1] + text
        if new != old:
            stale.append(path)
            if not args.check:
                open(path, "w").write(new)
    counts = ", ".join(f"{rail} {len(points) // 6} bumps" for rail, points in sources.items())
    if args.check and stale:
        sys.exit(f"gen_bumps: bumps out of date in {' '.join(stale)} ({counts})")
    print(f"gen_bumps: {counts}, {'checked' if args.check else 'written'}")


if __name__ == "__main__":
    main()
