#!/usr/bin/env python3
# ============================================================================
# hold_spread.py : flow against sign-off hold slack, endpoint by endpoint
# ============================================================================
"""Spread between the flow's and the sign-off's hold slack at FF.

Reads the flow's endpoint reports of flow/hold_spread.tcl and the per-endpoint
slack table of a sign-off run's timing folders, and prints, for each mode,
how much more optimistic the flow read any endpoint that both list.
"""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
FLOW_LINE = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = FLOW_LINE.match(line)
            if match:
                pin, slack = match.group(1), float(match.group(2))
                slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min":
                pin, slack = fields[5], float(fields[4]) * 1000.0
                slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="folder with hold_MODE_fast.rpt")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--window", type=float, default=20.0, help="thin paths: flow or sign-off slack below this, in ps")
    args = parser.parse_args()

    misses = 0
    print("%-6s %9s %9s %12s %12s %14s %14s" % ("mode", "flow min", "sign-off", "endpoints", "thin", "optimism max", "thin max"))
    for mode in MODES:
        flow_path = os.path.join(args.flow, f"hold_{mode}_fast.rpt")
        signoff_path = os.path.join(args.signoff, mode, "FF", "sta.tsv")
        if not os.path.exists(flow_path) or not os.path.exists(signoff_path):
            print(f"MISS {flow_path} or {signoff_path} is missing")
            misses += 1
            continue
        flow = flow_slacks(flow_path)
        signoff = signoff_slacks(signoff_path)
        common = [pin for pin in flow if pin in signoff]
        unmatched = len(flow) - len(common)
        if not common or unmatched:
            print(f"MISS {mode}: {unmatched} of {len(flow)} flow endpoints have no sign-off slack")
            misses += 1
            if not common:
                continue
        spread = sorted((flow[pin] - signoff[pin], pin) for pin in common)
        thin = [item for item in spread if flow[item[1]] < args.window or signoff[item[1]] < args.window]
        print("%-6s %9.2f %9.2f %12d %12d %14.2f %14.2f" % (
            mode, min(flow.values()), min(signoff[pin] for pin in common), len(common), len(thin),
            spread[-1][0], thin[-1][0] if thin else float("nan")))
        print(f"  most optimistic: {spread[-1][1]}, flow {flow[spread[-1][1]]:.2f} ps, sign-off {signoff[spread[-1][1]]:.2f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
