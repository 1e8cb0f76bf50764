#!/usr/bin/env python3
# ============================================================================
# power_groups.py : workload power by group from the sign-off's instances
# ============================================================================
"""Sum the sign-off's power/instances.tsv by group and list each SRAM.

    python3 scripts/power_groups.py TSV [--macro-mw NAME=MW ...]

Groups: SRAMs (fakeram cells), clock tree (the clock-tree stage's buffers,
named clkbuf or clkload, and every ICG), registers (flip-flops and
latches) and other logic.  The table holds each instance's power by its
views, without the configuration's power.macro_mw.  --macro-mw takes what
the configuration adds to each instance of a macro, so that the table
gives the power with it as well, as the drop analysis takes it.  Exit 1 on a missing file, a missing
column or a line that does not parse.
"""

import argparse
import csv
import re
import sys

GROUPS = ["SRAMs", "clock tree", "registers", "other logic"]


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG") or re.search(r"(^|/)clk(buf|load)", instance):
        return "clock tree"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--macro-mw", action="append", default=[])
    args = parser.parse_args()

    added = {}
    for item in args.macro_mw:
        name, _, value = item.partition("=")
        added[name] = float(value)

    try:
        handle = open(args.tsv, newline="")
    except OSError as error:
        print(f"MISS {error}")
        return 1
    sums = {name: [0, 0.0] for name in GROUPS}
    srams = []
    with handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        need = ["instance", "cell", "total_w"]
        if header is None or any(name not in header for name in need):
            print(f"MISS header {header}")
            return 1
        at = {name: header.index(name) for name in header}
        for number, row in enumerate(rows, start=2):
            try:
                instance = row[at["instance"]]
                cell = row[at["cell"]]
                watts = float(row[at["total_w"]])
            except (IndexError, ValueError):
                print(f"MISS line {number}: {row}")
                return 1
            name = group_of(instance, cell)
            sums[name][0] += 1
            sums[name][1] += watts * 1000
            if name == "SRAMs":
                srams.append((instance, cell, watts * 1000))

    extra = sum(added.get(cell, 0.0) for _, cell, _ in srams)
    total = sum(value for _, value in sums.values())
    print(f"{'group':<14} {'cells':>8} {'mW':>9}")
    for name in GROUPS:
        count, value = sums[name]
        print(f"{name:<14} {count:>8} {value:>9.3f}")
    print(f"{'total':<14} {sum(c for c, _ in sums.values()):>8} {total:>9.3f}")
    if added:
        print(f"{'macro_mw':<14} {'':>8} {extra:>9.3f}")
        print(f"{'with it':<14} {'':>8} {total + extra:>9.3f}")
    print()
    for instance, cell, value in sorted(srams):
        drop = value + added.get(cell, 0.0)
        print(f"SRAM {instance} {cell} {value:.3f} mW, {drop:.3f} mW with macro_mw")
    if len(srams) != 11:
        print(f"MISS {len(srams)} SRAMs, the design has 11")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
