#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
FIGURE = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) %")


class Unread(Exception):
    pass


def limit(path):
    with open(path, "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise Unread(f"{path} sets no ir_drop_pct")
    return float(value)


# Worst drop of each rail, as a share of the supply, from the items drop/NET of the check ir.
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unread(f"no readable report {path} ({error})") from None
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unread(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        figure = FIGURE.match(item.get("text", ""))
        if not figure:
            raise Unread(f"{path}: {item['name']} has no figure: {item.get('text')}")
        found[rail] = float(figure.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise Unread(f"{path}: no drop for {', '.join(missing)} (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=REPORT=LIMITS")
    parser.add_argument("--total-pct", type=float, required=True)
    arguments = parser.parse_args()
    failed, words, total = False, [], dict.fromkeys(RAILS, 0.0)
    try:
        for entry in arguments.level:
            name, report, limits = entry.split("=", 2)
            bar, found = limit(limits), drops(report)
            for rail in RAILS:
                total[rail] += found[rail]
                failed |= not found[rail] <= bar
            words.append(f"{name} " + " ".join(f"{rail} {found[rail]:.2f}%" for rail in RAILS) + f" (at most {bar:g}%)")
    except Unread as error:
        print(f"IR SUM FAIL: {error}")
        return 1
    failed |= any(not total[rail] <= arguments.total_pct for rail in RAILS)
    summed = " ".join(f"{rail} {total[rail]:.2f}%" for rail in RAILS)
    print(f"IR SUM {'FAIL' if failed else 'PASS'}: summed {summed} (at most {arguments.total_pct:g}%); {'; '.join(words)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
