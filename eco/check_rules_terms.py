#!/usr/bin/env python3
# Term check of the kit-update extraction rules

import argparse
import math
import sys

TOLERANCE = 1e-5


def blocks(path):
    """Yield (header, data rows) for every DIST block, with the pattern header above it."""
    header = None
    rows = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) >= 3 and words[0] == "Metal":
                header = " ".join(words)
            elif words[:2] == ["DIST", "count"]:
                rows = []
            elif words[:2] == ["END", "DIST"]:
                if rows is None:
                    raise ValueError(f"{path}:{number}: END DIST without DIST")
                yield header, rows
                rows = None
            elif rows is not None:
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: expected 4 numbers, found {line.strip()!r}")
                rows.append([float(word) for word in words])


def main():
    parser = argparse.ArgumentParser(description="Compare every term of two OpenRCX rules files")
    parser.add_argument("source", help="installed rules")
    parser.add_argument("updated", help="generated rules")
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--layers", default="1,2,3,4,5", help="rules layer numbers whose capacitance is scaled")
    args = parser.parse_args()
    scaled_layers = {int(number) for number in args.layers.split(",")}

    # Read both files
    try:
        source = list(blocks(args.source))
        updated = list(blocks(args.updated))
    except (OSError, ValueError) as error:
        print(f"FAIL  rules terms: {error}")
        return 1
    if not source:
        print(f"FAIL  rules terms: no DIST block in {args.source}")
        return 1
    if [header for header, _ in source] != [header for header, _ in updated]:
        print("FAIL  rules terms: the pattern blocks differ between the files")
        return 1

    # Compare every data line
    counts = {}
    misses = []
    for (header, rows), (_, new_rows) in zip(source, updated):
        words = header.split()
        layer = int(words[1])
        resistance_only = words[2] == "RESOVER"
        factor = args.scale if layer in scaled_layers and not resistance_only else 1.0
        if len(rows) != len(new_rows):
            misses.append(f"{header}: {len(new_rows)} lines for {len(rows)}")
            continue
        for row, new_row in zip(rows, new_rows):
            expected = [row[0], row[1] * factor, row[2] * factor, row[3]]
            if resistance_only:
                expected = row
            for column, (want, got) in enumerate(zip(expected, new_row)):
                if not math.isclose(want, got, rel_tol=TOLERANCE, abs_tol=1e-12):
                    misses.append(f"{header}, spacing {row[0]:g}, column {column}: {got:g} where {want:g} is due")
            key = (layer, "scaled" if factor != 1.0 else "kept")
            counts[key] = counts.get(key, 0) + 1

    # Report by layer
    for layer in sorted({layer for layer, _ in counts}):
        scaled = counts.get((layer, "scaled"), 0)
        kept = counts.get((layer, "kept"), 0)
        print(f"INFO  rules layer {layer}: {scaled} lines scaled by {args.scale:g}, {kept} lines unchanged")
    if misses:
        for miss in misses[:10]:
            print(f"  {miss}")
        print(f"FAIL  rules terms: {len(misses)} terms differ from the source scaled as due")
        return 1
    print(f"PASS  rules terms: every capacitance of layers {args.layers} is {args.scale:g} times the source, "
          f"every other term equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
