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


# Patched copies of rtl/ are named by their build path; the record names the RTL file.
def place(change):
    return re.sub(r"^(\.\./)*[^ :]*?/degraded/rtl/", "rtl/", change)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="LEVEL:SEED:FOLDER, SEED 'default' for the configured draw")
    parser.add_argument("--survivors", action="store_true", help="list every survivor instead of the summary")
    options = parser.parse_args()

    rows = []
    for spec in options.draws:
        level, seed, folder = spec.split(":", 2)
        caught, survivors = read_draw(folder)
        rows.append((level, seed, caught, survivors))

    if options.survivors:
        print("%-18s %-7s %-6s %-7s %s" % ("Level", "Seed", "Mutant", "Draw", "Change"))
        for level, seed, _, survivors in rows:
            for number, draw, change in survivors:
                print("%-18s %-7s %-6d %-7s %s" % (level, seed, number, draw, change))
        return 0

    rule = "=================== ======= ======= ======= ======================= ====================="
    print(rule)
    print("%-19s %-7s %-7s %-7s %-23s %s" % ("Level", "Seed", "All", "Control", "Bars", "Survivors"))
    print(rule)
    for level, seed, caught, survivors in rows:
        low = [draw for draw in DRAWS if caught[draw] < BARS[draw]]
        verdict = "pass" if not low else " and ".join(low) + " low"
        numbers = ", ".join(str(number) for number, _, _ in survivors) or "none"
        print("%-19s %-7s %-7s %-7s %-23s %s" % (level, seed, "%d/30" % caught["all"], "%d/20" % caught["control"],
                                               verdict, numbers))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
