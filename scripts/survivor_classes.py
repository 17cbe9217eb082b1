#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_draws import place_of, read_listing  # noqa: E402

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", help="record holding the survivors as mutant_draws.py --survivors prints them")
    parser.add_argument("classes", help="CSV of sorted survivors")
    options = parser.parse_args()

    survivors = read_listing(options.listing)
    classes = {}
    with open(options.classes) as handle:
        for row in csv.DictReader(handle):
            key = (row["level"], row["seed"], int(row["mutant"]))
            if key in classes:
                sys.exit("survivor_classes: %s %s %s sorted twice" % key)
            if row["class"] not in ("port", "none") or (row["class"] == "none") != bool(row["key"]):
                sys.exit("survivor_classes: %s %s %s: class %r with key %r" % (key + (row["class"], row["key"])))
            classes[key] = row

    # Every listed survivor is sorted once, at the same file and line, and nothing else is sorted.
    for key, (_, change) in survivors.items():
        place = place_of(change)
        if key not in classes:
            sys.exit("survivor_classes: %s %s %s is not sorted" % key)
        if classes[key]["place"] != place:
            sys.exit("survivor_classes: %s %s %s is at %s, its class row at %s" % (key + (place, classes[key]["place"])))
    for key in classes:
        if key not in survivors:
            sys.exit("survivor_classes: %s %s %s is sorted but not listed" % key)

    per_draw = collections.OrderedDict()
    for (level, seed, number) in survivors:
        row = classes[(level, seed, number)]
        entry = per_draw.setdefault((level, seed), {"port": [], "none": []})
        entry[row["class"]].append("%d" % number if row["class"] == "port" else "%d %s" % (number, row["key"]))

    rule = "=================== ======= ===== ==== ================================================="
    print(rule)
    print("%-19s %-7s %-5s %-4s %s" % ("Level", "Seed", "Port", "None", "Port-visible survivors"))
    print(rule)
    for (level, seed), entry in per_draw.items():
        print("%-19s %-7s %-5d %-4d %s" % (level, seed, len(entry["port"]), len(entry["none"]),
                                          ", ".join(entry["port"]) or "none"))
    print(rule)

    totals = collections.Counter(row["key"] or "port" for row in classes.values())
    print()
    print("%-16s %s" % ("Class", "Survivors"))
    for name in ["port"] + sorted(name for name in totals if name != "port"):
        print("%-16s %d" % (name, totals[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
