#!/usr/bin/env python3
import argparse
import pathlib
import sys

KEYS = {"mode", "corner", "check", "parasitics", "clocks", "period", "wns", "tns", "unannotated", "unannotated_kinds",
        "partially_unannotated", "sinks", "insertion_max", "insertion_min", "skew", "partition_skew", "clock_tree"}


class Unread(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unread(f"no result {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in KEYS or not value:
            raise Unread(f"{path}:{number}: unparsed line '{line}'")
        found.setdefault(key, []).append(value.split())
    return found


def number(found, key, path):
    try:
        return float(found[key][0][0])
    except (KeyError, ValueError):
        raise Unread(f"{path}: no figure '{key}'") from None


# SLACK
def timing(arguments):
    words, failed = [], False
    notes = set()
    for path in arguments.results:
        found = read(path)
        wns, tns = number(found, "wns", path), number(found, "tns", path)
        unannotated, partial = number(found, "unannotated", path), number(found, "partially_unannotated", path)
        try:
            constant, port, unloaded, loaded = (int(word) for word in found["unannotated_kinds"][0])
        except (KeyError, ValueError):
            raise Unread(f"{path}: no kinds of unannotated drivers") from None
        if constant + port + unloaded + loaded != unannotated:
            raise Unread(f"{path}: {unannotated:g} unannotated drivers, {constant + port + unloaded + loaded} sorted")
        label = f"{found['mode'][0][0]} {found['corner'][0][0]} {found['check'][0][0]}"
        words.append(f"{label} WNS {wns:.1f} TNS {tns:.1f}, {unannotated:g} drivers unannotated "
                     f"({loaded} with a load, {partial:g} partly)")
        notes.add(" ".join(found["parasitics"][0]))
        notes.add(f"clocks {found['clocks'][0][0]}")
        # A driver with a load but no parasitics is timed as if its wires were not there.
        failed |= wns < 0 or loaded > 0 or partial > 0
        if arguments.period is not None and found["mode"][0][0] == "func":
            period = number(found, "period", path)
            if abs(period - arguments.period) > 0.01:
                raise Unread(f"{path}: clk period {period:g} ps, not {arguments.period:g}")
    return failed, "; ".join(words) + " ps (" + ", ".join(sorted(notes)) + ")"


# CLOCK INSERTION AND SKEW
def clocks(arguments):
    path = arguments.results[0]
    found = read(path)
    if "clock_tree" in found:
        raise Unread(f"clocks are ideal, since a level has no tree yet ({' '.join(found['parasitics'][0])})")
    late = number(found, "insertion_max", path)
    skew = number(found, "skew", path)
    if "partition_skew" not in found:
        raise Unread(f"{path}: no skew inside a partition")
    inner, worst = max((float(row[0]), row[1]) for row in found["partition_skew"])
    # The late derate scales every cell and wire of the tree alike, so the insertion before it is a quotient.
    underated = late / arguments.late_derate
    failed = late > arguments.insertion_max or underated > arguments.insertion_reserve \
        or skew > arguments.skew_max or inner > arguments.partition_skew_max
    text = (f"insertion {late:.1f} ps (at most {arguments.insertion_max:g}) at {found['insertion_max'][0][1]}, "
            f"{underated:.1f} ps before the derate (at most {arguments.insertion_reserve:g}), "
            f"skew {skew:.1f} ps (at most {arguments.skew_max:g}), "
            f"{inner:.1f} ps inside {worst} (at most {arguments.partition_skew_max:g}), "
            f"{found['sinks'][0][0]} sinks, {' '.join(found['parasitics'][0])}")
    return failed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["timing", "clocks"])
    parser.add_argument("results", nargs="+", type=pathlib.Path)
    parser.add_argument("--period", type=float, help="clk period in ps that the functional sessions must have")
    parser.add_argument("--insertion-max", type=float, default=595)
    parser.add_argument("--insertion-reserve", type=float, default=540)
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--skew-max", type=float, default=100)
    parser.add_argument("--partition-skew-max", type=float, default=50)
    arguments = parser.parse_args()
    title = {"timing": "FLAT TIMING", "clocks": "CLOCK INSERTION"}[arguments.kind]
    try:
        failed, text = {"timing": timing, "clocks": clocks}[arguments.kind](arguments)
    except Unread as error:
        print(f"{title} FAIL: {error}")
        return 1
    print(f"{title} {'FAIL' if failed else 'PASS'}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
