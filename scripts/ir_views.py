#!/usr/bin/env python3
# ============================================================================
# ir_views.py : drop reports of both modes for the hand-off
# ============================================================================
"""Collect the drop maps of both modes and list their worst points.

The functional map is the one that the sign-off run writes (ir/NET.voltage.csv
beside its report.json), the shift map the one of the project's shift drop
check. Nothing is computed again beyond sorting the nodes by their drop.
"""

import argparse
import csv
import os
import sys

RAILS = ("VDD", "VSS")


def read_map(path, rail, supply):
    """Nodes of one voltage file as (drop in V, row), worst first."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise ValueError(f"{path} is empty")
    header = [name.strip().lower() for name in rows[0]]
    try:
        volts = next(i for i, name in enumerate(header) if name.startswith("volt"))
        x_column = next(i for i, name in enumerate(header) if name in ("x", "x location", "x_um"))
        y_column = next(i for i, name in enumerate(header) if name in ("y", "y location", "y_um"))
    except StopIteration:
        raise ValueError(f"{path}: header {rows[0]} has no voltage, x or y column")
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise ValueError(f"{path} line {number} not read: {row}")
        try:
            value = float(row[volts])
            x = float(row[x_column])
            y = float(row[y_column])
        except ValueError:
            raise ValueError(f"{path} line {number} not read: {row}")
        drop = supply - value if rail == "VDD" else value
        nodes.append((drop, x, y, [row[i].strip() for i in range(len(row)) if i not in (volts, x_column, y_column)]))
    if not nodes:
        raise ValueError(f"{path} has no node")
    nodes.sort(key=lambda node: -node[0])
    return header, nodes


def write_report(out, title, files, maps, supply, worst):
    with open(out, "w") as handle:
        handle.write(f"{title}\n")
        for name in files:
            handle.write(f"source {name}\n")
        for rail, (header, nodes) in maps.items():
            drop = nodes[0][0]
            handle.write(f"\n{rail}: {len(nodes)} nodes, worst drop {1000 * drop:.2f} mV "
                         f"({100 * drop / supply:.3f}% of {supply:.2f} V)\n")
            handle.write(f"  {'drop (mV)':>10}  {'x (um)':>9}  {'y (um)':>9}  node\n")
            for drop, x, y, rest in nodes[:worst]:
                handle.write(f"  {1000 * drop:10.2f}  {x:9.3f}  {y:9.3f}  {' '.join(rest)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run (report.json, ir/)")
    parser.add_argument("--shift", required=True, help="folder of the shift drop check")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of both analyses at TT, V")
    parser.add_argument("--worst", type=int, default=10, help="points listed per rail")
    parser.add_argument("--out", required=True, help="folder of the reports")
    args = parser.parse_args()

    modes = {
        "func": ("static drop in the functional mode at the workload, from the sign-off run",
                 [os.path.join(args.signoff, "report.json")],
                 {rail: os.path.join(args.signoff, "ir", f"{rail}.voltage.csv") for rail in RAILS}),
        "shift": ("static drop in scan shift, from the project's shift drop check",
                  [os.path.join(args.shift, "ir.log")],
                  {rail: os.path.join(args.shift, f"{rail}.voltage.csv") for rail in RAILS}),
    }
    failed = False
    for mode, (title, others, voltage_files) in modes.items():
        missing = [path for path in others + list(voltage_files.values()) if not os.path.isfile(path)]
        if missing:
            print(f"MISS {mode}: cannot read {', '.join(missing)}")
            failed = True
            continue
        try:
            maps = {rail: read_map(path, rail, args.supply) for rail, path in voltage_files.items()}
        except (OSError, ValueError) as error:
            print(f"MISS {mode}: {error}")
            failed = True
            continue
        out = os.path.join(args.out, f"ir_{mode}.rpt")
        write_report(out, title, others + list(voltage_files.values()), maps, args.supply, args.worst)
        for rail, (_, nodes) in maps.items():
            print(f"FIGURE ir_{mode}_{rail.lower()}_drop_mv {1000 * nodes[0][0]:.2f}")
        print(f"views ir: {out}")
    if failed:
        print("FAIL views ir")
        return 1
    print("PASS views ir")
    return 0


if __name__ == "__main__":
    sys.exit(main())
