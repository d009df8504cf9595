#!/usr/bin/env python3
import argparse
import re
import sys

PAD = 16.0
FEED_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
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
            elif in_special and net in straps and " M9 " in f" {line} " and "STRIPE" in line:
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", line)
                x = float(points[0][0]) / units
                ends = sorted(float(point[1]) / units for point in points if point[1] != "*")
                straps[net].append((x, ends[0], ends[-1]))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, straps


def main():
    # the bumps stand on a checkerboard centred on the die, as the top's grid script has them,
    # and each feeds the M9 strap of its own net under its pad
    parser = argparse.ArgumentParser(description="bump feed points of the top's grid as power sources")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=50.0)
    args = parser.parse_args()

    (width, height), straps = read_def(args.def_file)
    columns = int((width - 20.0) / args.pitch) + 1
    rows = int((height - 20.0) / args.pitch) + 1
    first_x = (width - (columns - 1) * args.pitch) / 2
    first_y = (height - (rows - 1) * args.pitch) / 2

    sources = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = first_x + column * args.pitch
            y = first_y + row * args.pitch
            under = [strap for strap in straps[net]
                     if abs(strap[0] - x) <= PAD / 2 and strap[1] <= y + PAD / 2 and strap[2] >= y - PAD / 2]
            if not under:
                sys.exit(f"bump {net} at {x:.3f} {y:.3f}: no M9 strap of its net under the pad")
            strap_x, low, high = min(under, key=lambda strap: abs(strap[0] - x))
            # feed points along the strap, within both the pad and the strap
            for offset in FEED_OFFSETS:
                point = (strap_x, min(max(y + offset, low + 0.5), high - 0.5))
                if point not in sources[net]:
                    sources[net].append(point)

    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/bumps.py from the top's grid: {columns} x {rows} bumps, "
                     f"pitch {args.pitch:g} um\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                handle.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    print(f"{args.output}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
