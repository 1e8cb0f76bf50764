#!/usr/bin/env python3
# ============================================================================
# saif_activity.py : SAIF toggle counts as pin activities for timing
# ============================================================================
"""Turn the net toggle counts of a SAIF file into activities of driver pins.

The static timer's SAIF reader stops at net names that hold '/', which every
net of the flat netlist does below a unit. The counts are therefore written
as one line per net, 'pin NAME DENSITY DUTY' for the pin that drives it or
'port NAME DENSITY DUTY' for an input, with instance names spelt as in the
DEF. Densities are in transitions per ps, the time unit of the ASAP7 Liberty.
"""

import argparse
import re
import sys

from netlist import Netlist

NET = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_saif(path, scope):
    """{net: (toggles, time high)} of the instance at scope, and the duration in ps."""
    wanted = scope.split("/")
    instances = []
    depth = 0
    duration = None
    unit_ps = 1.0
    nets = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                scale = re.match(r"\(TIMESCALE\s*(\d+)\s*(fs|ps|ns|us)", stripped)
                unit_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[scale.group(2)]
            elif stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")")) * unit_ps
            elif stripped.startswith("(INSTANCE"):
                instances.append((stripped.split()[1], depth))
            match = NET.match(line)
            if match and [name for name, _ in instances] == wanted:
                name, _low, high, toggles = match.groups()
                nets[name.replace("\\", "")] = (int(toggles), int(high) * unit_ps)
            depth += line.count("(") - line.count(")")
            while instances and depth <= instances[-1][1]:
                instances.pop()
    return nets, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="activity file, one line per net")
    args = parser.parse_args()

    nets, duration = read_saif(args.saif, args.scope)
    if not nets or not duration:
        print(f"saif_activity: no nets under {args.scope} in {args.saif}")
        return 1
    netlist = Netlist(args.netlist)
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = f"{def_name(instance)}/{pin}"

    applied = 0
    toggles_total = 0
    with open(args.out, "w") as out:
        for net, (toggles, high) in sorted(nets.items()):
            density = toggles / duration
            duty = high / duration
            if net in netlist.inputs:
                out.write(f"port {net} {density:.6g} {duty:.4f}\n")
            elif net in drivers:
                out.write(f"pin {drivers[net]} {density:.6g} {duty:.4f}\n")
            else:
                continue
            applied += 1
            toggles_total += toggles
    driven = len(drivers) + len(netlist.inputs)
    share = 100.0 * applied / max(1, driven)
    print(f"saif_activity: {applied} of {driven} driven nets annotated ({share:.1f}%), "
          f"{toggles_total} toggles in {duration / 1000.0:.1f} ns")
    print(f"FIGURE shift_annotated_pct {share:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
