#!/usr/bin/env python3
# ============================================================================
# vt_share.py : share of SLVT standard cells
# ============================================================================
"""Count the SLVT cells (master suffix _SL) among the standard cells of a DEF or netlist.

Macros and the physical cells without logic (taps, fillers, decaps) are
left out of the count.
"""

import argparse
import os
import sys

from netlist import read_components

LIMIT_PCT = 25.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="DEF or Verilog netlist")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"MISS cannot read {args.design}")
        print("FAIL SLVT share")
        return 1
    cells = [master for _, master in read_components(args.design)
             if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    if not cells:
        print(f"MISS no standard cell in {args.design}")
        print("FAIL SLVT share")
        return 1

    counts = {}
    for master in cells:
        flavour = master.rsplit("_", 1)[1]
        counts[flavour] = counts.get(flavour, 0) + 1
    share = 100.0 * counts.get("SL", 0) / len(cells)
    print(f"FIGURE cells {len(cells)}")
    for flavour in ("SL", "L", "R"):
        print(f"FIGURE cells_{flavour.lower()}vt {counts.get(flavour, 0)}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"MISS SLVT is {share:.2f}% of standard cells, limit {LIMIT_PCT:g}%")
        print("FAIL SLVT share")
        return 1
    print(f"PASS SLVT share (limit {LIMIT_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
