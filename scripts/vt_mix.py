#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")


def count(module, modules):
    counts = {"L": 0, "R": 0, "SL": 0}
    for cell, name, _ in module.instances:
        if PHYSICAL.match(cell) or cell in MACROS or cell in modules:
            continue
        flavor = FLAVOR.search(cell)
        if not flavor:
            raise netlist.NetlistError(f"{name} in {module.name} is a {cell}, of no known Vt")
        counts[flavor.group(1)] += 1
    return counts


def share(counts):
    cells = sum(counts.values())
    return 100.0 * counts["SL"] / cells if cells else float("nan"), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="DESIGN=NETLIST")
    parser.add_argument("--top", required=True, help="DESIGN=NETLIST")
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()
    part_name, part_path = arguments.partition.split("=", 1)
    top_name, top_path = arguments.top.split("=", 1)
    try:
        modules = netlist.read([part_path, top_path])
        for name in (part_name, top_name):
            if name not in modules:
                raise netlist.NetlistError(f"no module {name}")
        part, top = count(modules[part_name], modules), count(modules[top_name], modules)
    except (OSError, netlist.NetlistError) as error:
        print(f"VT MIX FAIL: {error}")
        return 1

    copies = sum(1 for cell, _, _ in modules[top_name].instances if cell == part_name)
    whole = {flavor: top[flavor] + copies * part[flavor] for flavor in top}
    figures = [("overall", *share(whole)), (part_name, *share(part)), (top_name, *share(top))]
    if copies == 0 or any(cells == 0 for _, _, cells in figures):
        print(f"VT MIX FAIL: no cells counted ({copies} copies of {part_name}, {figures})")
        return 1
    failed = any(not pct <= arguments.max_pct for _, pct, _ in figures)
    words = ", ".join(f"{label} {pct:.1f}% of {cells:,}" for label, pct, cells in figures)
    print(f"VT MIX {'FAIL' if failed else 'PASS'}: SLVT {words} cells, at most {arguments.max_pct:g}% "
          f"({copies} copies of {part_name}; {part_path}, {top_path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
