#!/usr/bin/env python3
# ============================================================================
# bumps.py : supply feed points under the VDD and VSS bumps
# ============================================================================
"""Feed points of each supply rail for the drop analysis, checked against the DEF.

The points are the sign-off configuration's [power] sources, or those of a
TOML file with the same sources.VDD and sources.VSS lists (the one the flow
writes beside its layout). Every point must lie on an M9 strap of its own
rail in the DEF, so that the drop analysis feeds the grid where the sign-off
does.
"""

import argparse
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = 1000.0
    die = None
    straps = {rail: [] for rail in RAILS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and net in straps:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        straps[net].append((float(x1) / units, float(width) / units,
                                            min(float(y1), float(y2)) / units, max(float(y1), float(y2)) / units))
    return die, straps


def strap_under(point, rail_straps):
    _layer, x, y = point
    for strap_x, width, low, high in rail_straps:
        if abs(x - strap_x) <= width / 2 + 1e-6 and low <= y <= high:
            return width
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True,
                        help="TOML file with [power] sources, or with sources.VDD and sources.VSS at the top")
    parser.add_argument("--voltage", type=float, required=True, help="VDD at the analysis corner")
    parser.add_argument("--out", required=True, help="prefix of the files NET.vsrc written")
    args = parser.parse_args()

    die, straps = read_def(args.def_path)
    if die is None:
        print(f"MISS no DIEAREA in {args.def_path}")
        return 1
    with open(args.sources, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", config).get("sources", {})

    misses = []
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            misses.append(f"{args.sources} has no sources.{rail}")
            continue
        volts = args.voltage if rail == "VDD" else 0.0
        lines = []
        for point in points:
            width = strap_under(point, straps[rail])
            if point[0] != "M9" or width is None:
                misses.append(f"{rail} source {point} is not on an M9 strap of {rail} in {args.def_path}")
                continue
            lines.append(f"{point[1]},{point[2]},{width},{volts}")
        with open(f"{args.out}{rail}.vsrc", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"bumps: {len(lines)} {rail} feed points from {args.sources}")
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
