#!/usr/bin/env python3
# Change-limit check of the kit-update ECO

import argparse
import csv
import math
import re
import sys

KINDS = ("added", "removed", "resized", "moved")


def read_changes(path):
    with open(path, newline="") as handle:
        first = handle.readline()
        match = re.match(r"# .*, (\d+) standard cells without fill$", first.strip())
        if not match:
            raise ValueError(f"first line does not give the frozen cell count: {first.strip()!r}")
        frozen_cells = int(match.group(1))
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["instance", "master_before", "master_after", "change"]:
        raise ValueError("second line is not the column header")

    # Check each row against its kind
    # A cell that was resized and moved has a resized row and a moved row with the same masters; a moved row
    # whose masters differ stands only beside such a resized row.
    for number, row in enumerate(rows[1:], 3):
        if len(row) != 4:
            raise ValueError(f"line {number}: {len(row)} fields")
    resized = {tuple(row[:3]) for row in rows[1:] if row[3] == "resized"}
    counts = dict.fromkeys(KINDS, 0)
    for number, row in enumerate(rows[1:], 3):
        instance, before, after, kind = row
        valid = {
            "added": not before and bool(after),
            "removed": bool(before) and not after,
            "resized": bool(before) and bool(after) and before != after,
            "moved": bool(before) and (before == after or (instance, before, after) in resized),
        }
        if not instance or kind not in valid or not valid[kind]:
            raise ValueError(f"line {number}: {','.join(row)} is not a valid change")
        counts[kind] += 1
    return frozen_cells, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's changed instances with the limit")
    parser.add_argument("changes", help="changes.csv written by eco/eco.tcl")
    parser.add_argument("--fraction", type=float, default=0.10, help="share of the frozen standard cells that may change")
    args = parser.parse_args()

    try:
        frozen_cells, counts = read_changes(args.changes)
    except (OSError, ValueError) as error:
        print(f"FAIL  change list: {error}")
        return 1
    if frozen_cells == 0:
        print("FAIL  change list: the frozen database had no standard cells")
        return 1

    # Moved cells are listed but do not count
    changed = counts["added"] + counts["removed"] + counts["resized"]
    limit = math.floor(args.fraction * frozen_cells)
    for kind in KINDS:
        print(f"INFO  {kind:8s} {counts[kind]}")
    verdict = "PASS" if changed <= limit else "FAIL"
    print(f"{verdict}  changed instances: {changed} of at most {limit} "
          f"({100.0 * changed / frozen_cells:.2f}% of {frozen_cells} frozen standard cells)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
