#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DRAWS = ("all", "control")
BARS = {"all": 26, "control": 14}


def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "mutants", "mutants.csv")
    with open(report_path) as handle:
        check = json.load(handle)["checks"]["mutants"]
    if check["status"] not in ("pass", "fail"):
        sys.exit("mutant_draws: %s ended %s" % (folder, check["status"]))

    caught = {draw: 0 for draw in DRAWS}
    survivors = []
    with open(table_path) as handle:
        for row in csv.DictReader(handle):
            if row["verdict"] == "caught":
                caught[row["draw"]] += 1
            elif row["verdict"] == "survived":
                survivors.append((int(row["number"]), row["draw"], place(row["change"])))
            elif row["verdict"] not in ("equivalent", "set aside"):
                sys.exit("mutant_draws: %s: verdict %r of mutant %s" % (table_path, row["verdict"], row["number"]))

    # The report's own counts must agree with the table's.
    for item in check["items"]:
        match = re.search(r"(\d+) of (\d+) caught", item["text"])
        if not match or int(match.group(1)) != caught[item["name"]]:
            sys.exit("mutant_draws: %s: %r does not match the table" % (folder, item["text"]))
    return caught, survivors


# A sorted survivor is keyed by level, seed and number, and its row names the file and line of the change,
# so that a row can't silently stand for another mutant.
def read_classes(path):
    classes = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["class"] not in ("port", "none", "open") or (row["class"] == "none" and not row["key"]):
                sys.exit("mutant_draws: %s: class %r, key %r of %s %s %s" % (path, row["class"], row["key"],
                                                                             row["level"], row["seed"], row["mutant"]))
            classes[(row["level"], row["seed"], int(row["mutant"]))] = row
    return classes


# A survivor as --survivors prints it without classes, indented in a record
LISTING = re.compile(r"^ {4}(lane_partition|mac_array\S*) +(\S+) +(\d+) +(all|control) +(rtl/.*)$")


def read_listing(path):
    survivors = {}
    with open(path) as handle:
        for line in handle:
            match = LISTING.match(line)
            if match:
                level, seed, number, draw, change = match.groups()
                survivors[(level, seed, int(number))] = (draw, change)
    if not survivors:
        sys.exit("mutant_draws: no survivor listed in %s" % path)
    return survivors


# A change names its file and line first, except for a few of the synthesizer's memory ports.
def place_of(change):
    match = re.match(r"(\S+:\d+): ", change)
    return match.group(1) if match else "-"


def sort_survivor(classes, level, seed, number, change):
    row = classes.get((level, seed, number))
    if row is None:
        sys.exit("mutant_draws: no class for %s seed %s mutant %d (%s)" % (level, seed, number, change))
    if row["place"] != place_of(change):
        sys.exit("mutant_draws: class of %s seed %s mutant %d is for %s, the draw has %s" % (level, seed, number,
                                                                                            row["place"], change))
    return row["class"], row["key"]


# Patched copies of rtl/ are named by their build path; the record names the RTL file.
def place(change):
    return re.sub(r"^(\.\./)*[^ :]*?/degraded/rtl/", "rtl/", change)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="LEVEL:SEED:FOLDER, SEED 'default' for the configured draw")
    parser.add_argument("--survivors", action="store_true", help="list every survivor instead of the summary")
    parser.add_argument("--classes", help="CSV of sorted survivors (level,seed,mutant,place,class,key,note); "
                        "class port, none (with its key) or open (not yet sorted)")
    options = parser.parse_args()

    rows = []
    for spec in options.draws:
        level, seed, folder = spec.split(":", 2)
        caught, survivors = read_draw(folder)
        rows.append((level, seed, caught, survivors))

    classes = read_classes(options.classes) if options.classes else None
    if options.survivors:
        if classes is None:
            print("%-18s %-7s %-6s %-7s %s" % ("Level", "Seed", "Mutant", "Draw", "Change"))
        else:
            print("%-18s %-7s %-6s %-7s %-5s %-16s %s" % ("Level", "Seed", "Mutant", "Draw", "Class", "Key", "Change"))
        for level, seed, _, survivors in rows:
            for number, draw, change in survivors:
                if classes is None:
                    print("%-18s %-7s %-6d %-7s %s" % (level, seed, number, draw, change))
                else:
                    kind, key = sort_survivor(classes, level, seed, number, change)
                    print("%-18s %-7s %-6d %-7s %-5s %-16s %s" % (level, seed, number, draw, kind, key or "-", change))
        return 0

    rule = "=================== ======= ======= ======= ============================= ====================="
    print(rule)
    print("%-19s %-7s %-7s %-7s %-29s %s" % ("Level", "Seed", "All", "Control", "Bars", "Survivors"))
    print(rule)
    for level, seed, caught, survivors in rows:
        low = [draw for draw in DRAWS if caught[draw] < BARS[draw]]
        verdict = "pass" if not low else " and ".join(low) + " low"
        # A draw under a bar whose survivors all have an argument is told apart from one with a port-visible one.
        if classes is not None:
            kinds = {sort_survivor(classes, level, seed, number, change)[0] for number, _, change in survivors}
            verdict += ", argued" if low and kinds == {"none"} else ""
        numbers = ", ".join(str(number) for number, _, _ in survivors) or "none"
        print("%-19s %-7s %-7s %-7s %-29s %s" % (level, seed, "%d/30" % caught["all"], "%d/20" % caught["control"],
                                               verdict, numbers))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
