#!/usr/bin/env python3
# Kit-update extraction rules

import argparse
import re
import sys

# What is scaled
# The kit update raises the capacitance per unit length of Metal1 to Metal5 by 12%. In an OpenRCX rules file
# every pattern block belongs to the layer of the wire being measured, and its data lines are
# "spacing coupling fringe resistance" per um. The fringe column already holds the area term, so there is no
# separate area column. Coupling and fringe are scaled in every OVER, UNDER, OVERUNDER and DIAGUNDER block of
# a Metal1 to Metal5 wire, whatever layer lies over or under it. Blocks of TopMetal1 and TopMetal2 wires stay
# as they are, even over Metal5, because the update names only the capacitance of the lower metals.
# RESOVER blocks give resistance against the two neighbour spacings and are read for resistance only. Their
# third column is zero, or on a block's last line a copy of the spacing, so they are copied as they are.
CAPACITANCE_KINDS = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}
RESISTANCE_KIND = "RESOVER"


def routing_layers(tech_lef):
    names = []
    current = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and current is not None:
                if words[1].rstrip(";") == "ROUTING":
                    names.append(current)
                current = None
    return names


def block_kind(words):
    # "Metal 2 OVER 1 UNDER 3" is an OVERUNDER block
    if "OVER" in words[2:] and "UNDER" in words[2:]:
        return "OVERUNDER"
    return words[2]


def scale_rules(source, target, scale, scaled_layers, layer_names, first_line):
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Check the layer count against the LEF
    counts = [line.split() for line in lines if line.startswith("LayerCount")]
    if len(counts) != 1 or int(counts[0][1]) != len(layer_names):
        raise ValueError(f"LayerCount in {source} does not match the {len(layer_names)} routing layers of the LEF")

    out = []
    summary = {name: [0, 0, 0] for name in layer_names}
    layer = None
    kind = None
    expected = None
    seen = 0
    for number, line in enumerate(lines, 1):
        words = line.split()

        # Keep the title, but name the generator
        if number == 1:
            out.append(first_line)
            continue

        # Pattern headers
        if len(words) >= 3 and words[0] == "Metal":
            layer = layer_names[int(words[1]) - 1]
            kind = block_kind(words)
            if kind not in CAPACITANCE_KINDS and kind != RESISTANCE_KIND:
                raise ValueError(f"line {number}: unknown pattern kind {kind}")
            out.append(line)
            continue
        if words[:2] == ["DIST", "count"]:
            expected = int(words[2])
            seen = 0
            out.append(line)
            continue
        if words[:2] == ["END", "DIST"]:
            if seen != expected:
                raise ValueError(f"line {number}: {seen} data lines where DIST count says {expected}")
            expected = None
            out.append(line)
            continue

        # Data lines
        if expected is not None:
            if len(words) != 4:
                raise ValueError(f"line {number}: expected 4 numbers, found {line!r}")
            values = [float(word) for word in words]
            seen += 1
            if kind == RESISTANCE_KIND:
                summary[layer][2] += 1
                out.append(line)
                continue
            if layer in scaled_layers:
                words[1] = f"{values[1] * scale:.6g}"
                words[2] = f"{values[2] * scale:.6g}"
                summary[layer][0] += 1
            else:
                summary[layer][1] += 1
            out.append(" ".join(words))
            continue

        # Everything else is copied
        if words and words[0] not in {"DIAGMODEL", "LayerCount", "DensityRate", "DensityModel", "WIDTH", "END"}:
            raise ValueError(f"line {number}: unparsed line {line!r}")
        out.append(line)

    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitance of some layers in OpenRCX rules")
    parser.add_argument("source", help="installed OpenRCX rules")
    parser.add_argument("target", help="rules file to write")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the names of the routing layers")
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    args = parser.parse_args()

    layer_names = routing_layers(args.tech_lef)
    scaled_layers = args.layers.split(",")
    unknown = [name for name in scaled_layers if name not in layer_names]
    if unknown:
        print(f"scale_rules: FAIL, {' '.join(unknown)} not among the routing layers {' '.join(layer_names)}")
        return 1
    first_line = f"Extraction Rules for OpenRCX, generated by eco/scale_rules.py from {args.source}, " \
        f"capacitance of {' '.join(scaled_layers)} times {args.scale:g}"
    try:
        summary = scale_rules(args.source, args.target, args.scale, scaled_layers, layer_names, first_line)
    except (OSError, ValueError) as error:
        print(f"scale_rules: FAIL, {error}")
        return 1

    # Report what was scaled
    for name in layer_names:
        scaled, kept, resistance = summary[name]
        print(f"scale_rules: {name:10s} {scaled:4d} capacitance lines scaled by {args.scale:g}, {kept:4d} kept, "
              f"{resistance:3d} resistance lines copied")
    print(f"scale_rules: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
