#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : area of the hold repair buffers
# ============================================================================
"""Area of the buffers that hold repair inserted, against the standard cell area.

Hold repair names its buffers with the prefix 'hold' (OpenROAD's
repair_timing default, which the flow keeps). Macros and the physical cells
without logic are left out of the cell area.
"""

import argparse
import glob
import os
import sys

from netlist import read_components, read_lef_sizes

LIMIT_PCT = 10.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"MISS {message}")
    print("FAIL hold buffer area")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold buffers")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        return fail(f"cannot read {args.design}")
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    components = [(name, master) for name, master in read_components(args.design)
                  if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    if not components:
        return fail(f"no standard cell in {args.design}")
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        return fail(f"no LEF size for {', '.join(unknown)}")

    cell_area = sum(sizes[master] for _, master in components)
    hold = [(name, master) for name, master in components
            if name.split("/")[-1].startswith(args.prefix)]
    hold_area = sum(sizes[master] for _, master in hold)
    share = 100.0 * hold_area / cell_area
    print(f"FIGURE hold_buffers {len(hold)}")
    print(f"FIGURE hold_buffer_area_um2 {hold_area:.2f}")
    print(f"FIGURE cell_area_um2 {cell_area:.2f}")
    print(f"FIGURE hold_buffer_area_pct {share:.2f}")
    if share >= LIMIT_PCT:
        return fail(f"hold buffers take {share:.2f}% of the cell area, limit under {LIMIT_PCT:g}%")
    print(f"PASS hold buffer area (limit under {LIMIT_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
