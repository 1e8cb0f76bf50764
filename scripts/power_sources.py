#!/usr/bin/env python3
# ============================================================================
# power_sources.py : sign-off supply sources against the layout's bumps
# ============================================================================
"""Write or compare the [power] sources of the sign-off configuration.

The layout writes the feed points under its bumps to bumps.toml beside its
final database. 'write' puts them into the configuration, and 'compare'
fails unless the configuration holds exactly those points.
"""

import argparse
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
BLOCK = re.compile(r"^sources\.(VDD|VSS) = \[\n(?:  .*\n)*?\]\n", re.MULTILINE)
HEADER = "# Feed points on the M9 straps under each bump's landing, written by\n" \
         "# make power-sources from the layout's bumps.toml (flow/bumps.tcl)\n"


def read_points(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"cannot read {path}: {error}"
    if table:
        data = data.get(table, {})
    sources = data.get("sources", {})
    points = {}
    for rail in RAILS:
        found = sources.get(rail)
        if not found:
            return None, f"{path} has no sources.{rail}"
        try:
            points[rail] = [(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in found]
        except (TypeError, ValueError):
            return None, f"{path} has a source of {rail} that is not [layer, x, y]"
    return points, None


def compare(args):
    layout, error = read_points(args.layout, None)
    config, config_error = read_points(args.config, "power")
    misses = [message for message in (error, config_error) if message]
    if not misses:
        for rail in RAILS:
            wanted = set(layout[rail])
            given = set(config[rail])
            missing = sorted(wanted - given)
            extra = sorted(given - wanted)
            print(f"sources: {rail} {len(given)} in {args.config}, {len(wanted)} in {args.layout}")
            if len(config[rail]) != len(given):
                misses.append(f"{args.config} lists a {rail} source twice")
            if missing:
                misses.append(f"{len(missing)} {rail} feed points of the layout are not sources, first {missing[0]}")
            if extra:
                misses.append(f"{len(extra)} {rail} sources are not feed points of the layout, first {extra[0]}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL power sources: {args.config} does not match {args.layout}; run make power-sources")
        return 1
    print(f"PASS power sources of {args.config} are the feed points of {args.layout}")
    return 0


def write(args):
    layout, error = read_points(args.layout, None)
    if error:
        print(f"MISS {error}")
        return 1
    with open(args.config) as handle:
        text = handle.read()
    power = text.find("\n[power]\n")
    if power < 0:
        print(f"MISS {args.config} has no [power] table")
        return 1
    blocks = list(BLOCK.finditer(text, power))
    if [block.group(1) for block in blocks] != list(RAILS) or blocks[0].end() != blocks[1].start():
        print(f"MISS {args.config} does not hold sources.VDD and then sources.VSS, one after the other")
        return 1

    # The comment lines right above sources.VDD are the header, written anew
    start = blocks[0].start()
    before = text[power + 1:start].split("\n")[:-1]
    while before and before[-1].startswith("#"):
        start -= len(before.pop()) + 1

    lines = []
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in layout[rail]]
        for first in range(0, len(points), 6):
            lines.append("  " + ", ".join(points[first:first + 6]) + ",")
        lines.append("]")
    text = text[:start] + HEADER + "\n".join(lines) + "\n" + text[blocks[1].end():]
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"sources: {len(layout['VDD'])} VDD and {len(layout['VSS'])} VSS feed points written to {args.config}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("compare", "write"))
    parser.add_argument("--config", required=True, help="sign-off configuration with a [power] table")
    parser.add_argument("--layout", required=True, help="bumps.toml written by the layout")
    args = parser.parse_args()
    return compare(args) if args.action == "compare" else write(args)


if __name__ == "__main__":
    sys.exit(main())
