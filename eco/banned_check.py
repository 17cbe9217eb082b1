#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class CheckError(Exception):
    pass


def components(path):
    """{instance: master} of a DEF, held to the count that its COMPONENTS line declares."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared, body = int(section.group(1)), section.group(2)
    found = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        parts = re.match(r"-\s+(\S+)\s+(\S+)(\s|$)", statement)
        if not parts:
            raise CheckError(f"{path}: unread component statement {statement[:80]!r}")
        found[parts.group(1)] = parts.group(2)
    if len(found) != declared:
        raise CheckError(f"{path}: {len(found)} components read, {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="cell names, one a line")
    parser.add_argument("--report", help="file for the count of every banned cell found")
    parser.add_argument("def_files", nargs="+")
    arguments = parser.parse_args()
    try:
        with open(arguments.banned) as handle:
            banned = {line.strip() for line in handle if line.strip()}
        if not banned:
            raise CheckError(f"{arguments.banned} names no cell")
        counts, instances, examples = collections.Counter(), 0, {}
        for path in arguments.def_files:
            placed = components(path)
            if not placed:
                raise CheckError(f"{path}: no component")
            instances += len(placed)
            for name, master in placed.items():
                if master in banned:
                    counts[master] += 1
                    examples.setdefault(master, f"{path}: {name}")
    except (OSError, CheckError) as error:
        print(f"BANNED CELLS FAIL: {error}")
        return 1

    lines = [f"{master} {count} (first {examples[master]})" for master, count in counts.most_common()]
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"instances {instances}\nbanned {sum(counts.values())}\n" + "".join(f"{line}\n" for line in lines))
    files = ", ".join(arguments.def_files)
    if counts:
        print(f"BANNED CELLS FAIL: {sum(counts.values())} of {instances} instances are banned cells in {files}")
        for line in lines:
            print(f"  {line}")
        return 1
    print(f"BANNED CELLS PASS: none of {instances} instances is one of the {len(banned)} banned cells in {files}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
