#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_draws import place_of, read_draw, read_listing  # noqa: E402

# The same mutant in another partition copy of the top is the same mutant.
def text_of(change):
    return re.sub(r"u_part\d\.", "", change)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", help="record holding the sorted survivors as mutant_draws.py --survivors prints them")
    parser.add_argument("classes", help="CSV of the sorted survivors")
    parser.add_argument("draws", nargs="+", help="LEVEL:SEED:FOLDER of the draws whose survivors take those classes")
    options = parser.parse_args()

    sorted_rows = {}
    with open(options.classes) as handle:
        for row in csv.DictReader(handle):
            sorted_rows[(row["level"], row["seed"], row["mutant"])] = row
    known = {}
    for (level, seed, number), (_, change) in read_listing(options.listing).items():
        row = sorted_rows.get((level, seed, str(number)))
        if row is None:
            sys.exit("carry_classes: %s %s %s is listed but not sorted" % (level, seed, number))
        # A mutant text that was sorted twice must have one class.
        key = text_of(change)
        if key in known and (known[key]["class"], known[key]["key"]) != (row["class"], row["key"]):
            sys.exit("carry_classes: %r sorted both %s and %s" % (key, known[key]["class"], row["class"]))
        known.setdefault(key, row)

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["level", "seed", "mutant", "module", "place", "class", "key", "note"])
    for spec in options.draws:
        level, seed, folder = spec.split(":", 2)
        _, survivors = read_draw(folder)
        for number, _, change in survivors:
            place = place_of(change)
            module = os.path.splitext(os.path.basename(place.split(":")[0]))[0] if place != "-" else "-"
            row = known.get(text_of(change))
            if row is None:
                writer.writerow([level, seed, number, module, place, "open", "", "not sorted yet"])
            else:
                writer.writerow([level, seed, number, module, place, row["class"], row["key"],
                                 "as %s %s/%s" % (row["level"], row["seed"], row["mutant"])])
    return 0


if __name__ == "__main__":
    sys.exit(main())
