#!/usr/bin/env python3
# ============================================================================
# make_netlist.py : final netlist with the SRAM clock gates open in shift
# ============================================================================
"""Copy a netlist with the test pin of every SRAM clock gate on test_scan_en.

Each SRAM macro's clock pin is followed back through buffers to the clock
gate that drives it alone, and that gate's SE pin is moved from its tie
cell to the test_scan_en port, as every other gate is wired. The gates
then open in shift. The script fails if any of the 11 SRAMs has no such
gate, because the copy would not be a bad input then.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from netlist import Netlist

SRAM_MASTERS = ("fakeram_256x128", "fakeram7_128x64", "fakeram_256x64")
SRAMS = 11
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
SCAN_ENABLE = "test_scan_en"
MAX_BUFFERS = 8
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def own_gate(netlist, drivers, sram):
    """The clock gate that drives only this SRAM's clock pin, or a reason why there is none."""
    net = netlist.pins[sram].get("clk")
    if not net:
        return None, "no net on pin clk"
    for _ in range(MAX_BUFFERS + 1):
        loads = [load for load in netlist.loads.get(net, []) if load != drivers.get(net)]
        if len(loads) != 1:
            return None, f"net {net} on the way to the macro has {len(loads)} loads"
        if net not in drivers:
            return None, f"net {net} has no cell driver"
        instance, _pin = drivers[net]
        master = netlist.cells[instance]
        if CLOCK_GATE.match(master):
            return instance, ""
        if not BUFFER.match(master):
            return None, f"net {net} is driven by {master} {instance}, not by a clock gate"
        net = netlist.pins[instance].get("A")
        if not net:
            return None, f"buffer {instance} has no input net"
    return None, f"more than {MAX_BUFFERS} buffers before the macro"


def open_gate(text, master, instance):
    """text with the SE pin of one gate instance on the scan enable port."""
    written = instance if SIMPLE_NAME.match(instance) else "\\" + instance + " "
    start = re.search(re.escape(master) + r"\s+" + re.escape(written) + r"\s*\(", text)
    if not start:
        raise ValueError(f"gate {instance} not found in the netlist text")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SE\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", f".SE({SCAN_ENABLE})",
                               text[start.start():end])
    if count != 1:
        raise ValueError(f"gate {instance} has {count} SE connections")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist to copy")
    parser.add_argument("--out", required=True, help="netlist with the SRAM gates open")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except OSError as error:
        print(f"make_netlist: FAIL, cannot read the netlist: {error}")
        return 1
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                drivers[net] = (instance, pin)
    srams = sorted(name for name, master in netlist.cells.items() if master in SRAM_MASTERS)

    # Gate of each SRAM
    gates = []
    problems = []
    if len(srams) != SRAMS:
        problems.append(f"{len(srams)} SRAM macros in {args.netlist}, the design has {SRAMS}")
    for sram in srams:
        gate, reason = own_gate(netlist, drivers, sram)
        if gate:
            gates.append((sram, gate))
        else:
            problems.append(f"SRAM {sram}: no clock gate of its own ({reason})")
    if problems:
        for problem in problems:
            print(f"make_netlist: {problem}")
        print(f"make_netlist: FAIL, {args.netlist} has no SRAM clock gates to open")
        return 1

    # Copy with every SE on the scan enable
    with open(args.netlist) as handle:
        text = handle.read()
    for sram, gate in gates:
        previous = netlist.pins[gate].get("SE", "")
        text = open_gate(text, netlist.cells[gate], gate)
        print(f"make_netlist: {gate} SE {previous or 'unconnected'} -> {SCAN_ENABLE} (clocks {sram})")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"// Derived by tests/cases/scan_sram_open/make_netlist.py from {args.netlist}\n")
        handle.write(text)
    print(f"make_netlist: {len(gates)} SRAM clock gates opened in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
