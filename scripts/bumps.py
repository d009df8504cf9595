#!/usr/bin/env python3
import argparse
import re
import sys

def read_def(path):
    units = 1000.0
    die = None
    straps = {(net, layer): [] for net in ("VDD", "VSS") for layer in ("M8", "M9")}
    net = None
    in_special = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and "STRIPE" in line:
                layer = next((name for name in ("M8", "M9") if f" {name} " in f" {line} "), None)
                if (net, layer) not in straps:
                    continue
                ends = point.findall(line)
                if len(ends) < 2:
                    continue
                width = float(words[words.index(layer) + 1]) / units
                first = [float(value) / units for value in ends[0]]
                second = [first[axis] if value == "*" else float(value) / units for axis, value in enumerate(ends[1])]
                # M9 runs north-south and M8 east-west: keep the centre line and the two ends
                across, along = (0, 1) if layer == "M9" else (1, 0)
                low, high = sorted((first[along], second[along]))
                straps[net, layer].append((first[across], low, high, width))
    if die is None:
        sys.exit(f"{path}: no DEF DIEAREA")
    return die, straps


def block_span(def_path, lef_path):
    # west and east edges of the hardened blocks that the LEF holds, as placed in the DEF
    sizes = {}
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000.0
    edges = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            match = placed.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                turned = match.group(5) in ("E", "W", "FE", "FW")
                x = float(match.group(3)) / units
                edges.append((x, x + (height if turned else width)))
    if not edges:
        sys.exit(f"{def_path}: no instance of a block in {lef_path}")
    return min(edge[0] for edge in edges), max(edge[1] for edge in edges)


def under_pad(straps, across, along, pad):
    # straps whose whole width lies under the pad and that run across it
    return [strap for strap in straps
            if abs(strap[0] - across) + strap[3] / 2 <= pad / 2
            and strap[1] <= along - pad / 2 and strap[2] >= along + pad / 2]


def main():
    # The bumps stand on a checkerboard, as the top's grid script has them: its columns are
    # centred on the span of the partitions (given by --block-lef), or else on the die, and its
    # rows on the die.
    # Each pad joins the M9 straps of its own net beneath it, so a bump feeds the grid at every
    # crossing of those straps with the M8 straps of its net under the pad.
    parser = argparse.ArgumentParser(description="bump feed points of the top's grid as power sources")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=25.0, help="side of each bump's pad, um")
    parser.add_argument("--block-lef", help="LEF of the partitions whose span centres the columns")
    args = parser.parse_args()

    (width, height), straps = read_def(args.def_file)
    columns = int((width - 20.0) / args.pitch) + 1
    rows = int((height - 20.0) / args.pitch) + 1
    first_x = (width - (columns - 1) * args.pitch) / 2
    if args.block_lef:
        west, east = block_span(args.def_file, args.block_lef)
        first_x = (west + east - (columns - 1) * args.pitch) / 2
    first_y = (height - (rows - 1) * args.pitch) / 2

    sources = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = first_x + column * args.pitch
            y = first_y + row * args.pitch
            verticals = under_pad(straps[net, "M9"], x, y, args.pad)
            horizontals = under_pad(straps[net, "M8"], y, x, args.pad)
            if not verticals or not horizontals:
                sys.exit(f"bump {net} at {x:.3f} {y:.3f}: no M9 or M8 strap of its net under the pad")
            for vertical in verticals:
                for horizontal in horizontals:
                    sources[net].append((vertical[0], horizontal[0]))

    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/bumps.py from the top's grid: {columns} x {rows} bumps, "
                     f"pitch {args.pitch:g} um, {args.pad:g} um pads, each fed at the crossings of its "
                     f"net's M9 and M8 straps under it\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                handle.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    print(f"{args.output}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
