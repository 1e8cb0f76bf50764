#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation verdict
# ============================================================================
"""Trace the scan chains of a netlist, then judge the shift simulation.

'trace' follows each chain from test_scan_in[k] through the SI pins of the
scan flops to test_scan_out[k], lists the SRAM macros with their clock
nets, and writes the plusargs of the shift testbench. 'judge' reads the
testbench log and the simulation's SAIF and gives the verdict.
"""

import argparse
import json
import re
import sys

from netlist import Netlist
from saif_activity import read_saif

CHAINS = 16
CHAINS_PER_PHASE = 4
BALANCE_PCT = 5.0
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(CK)?INV\w*x")
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_128x64", "fakeram_256x64")
SRAMS = 11
SRAM_CLOCK_PIN = "clk"
SAIF_SCOPE = "scan_shift_tb/dut"


def figure(name, value):
    print(f"FIGURE {name} {value}")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def reach(netlist, net, copies):
    """Scan inputs and output ports reached from net through buffers, inverters and assigns."""
    found_si = []
    found_ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            found_ports.append((current, inverted))
        for copy in copies.get(current, []):
            pending.append((copy, inverted))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.cells[instance]
            if pin == "SI" and SCAN_FLOP.match(master):
                found_si.append((instance, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                outputs = [net for name, net in netlist.pins[instance].items() if name == "Y"]
                step = 1 if INVERTER.match(master) else 0
                for output in outputs:
                    pending.append((output, inverted ^ step))
    return found_si, found_ports


def trace_chain(netlist, chain, copies):
    start = f"test_scan_in[{chain}]"
    end = f"test_scan_out[{chain}]"
    flops = []
    inverted = 0
    net = start
    visited = set()
    while True:
        scan_inputs, ports = reach(netlist, net, copies)
        if len(scan_inputs) > 1:
            names = ", ".join(name for name, _ in scan_inputs[:3])
            return flops, inverted, f"net {net} drives {len(scan_inputs)} scan inputs ({names})"
        if scan_inputs:
            flop, step = scan_inputs[0]
            if flop in visited:
                return flops, inverted, f"chain loops back to {flop}"
            visited.add(flop)
            flops.append(flop)
            # The flop stores the complement of SI on QN
            inverted ^= step ^ 1
            net = netlist.pins[flop].get("QN")
            if net is None:
                return flops, inverted, f"scan flop {flop} has no QN net"
            continue
        ends = [(port, step) for port, step in ports if port == end]
        if not ends:
            where = f"after {flops[-1]}" if flops else f"from {start}"
            return flops, inverted, f"chain does not reach {end} {where}"
        inverted ^= ends[0][1]
        return flops, inverted, ""


def trace(args):
    netlist = Netlist(args.netlist)
    copies = netlist.drivers_of_alias()
    scan_flops = [name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)]
    chains = []
    problems = []
    for chain in range(CHAINS):
        flops, inverted, problem = trace_chain(netlist, chain, copies)
        if problem:
            problems.append(f"chain {chain}: {problem}")
        chains.append({"chain": chain, "length": len(flops) if not problem else 0,
                       "inverted": inverted, "first": flops[0] if flops else "",
                       "last": flops[-1] if flops else "", "problem": problem})
    stitched = sum(chain["length"] for chain in chains)

    # SRAM clock pins, which must stay still in shift
    srams = [{"instance": name, "master": master,
              "clock_net": netlist.pins[name].get(SRAM_CLOCK_PIN, "")}
             for name, master in sorted(netlist.cells.items()) if master in SRAM_MASTERS]

    # Lengths that the scan insertion reported, when given
    if args.report:
        reported = {}
        with open(args.report) as handle:
            for line in handle:
                match = re.match(r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+\S+\s+\S+\s*$", line)
                if match:
                    reported[int(match.group(1))] = int(match.group(3))
        for chain in chains:
            expected = reported.get(chain["chain"], 0)
            if chain["length"] != expected:
                problems.append(f"chain {chain['chain']}: traced {chain['length']} flops, "
                                f"scan report gives {expected}")

    result = {"netlist": args.netlist, "scan_flops": len(scan_flops), "stitched": stitched,
              "chains": chains, "srams": srams, "problems": problems}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        for chain in chains:
            handle.write(f"+chain_length{chain['chain']}={chain['length']} "
                         f"+chain_inverted{chain['chain']}={chain['inverted']}\n")
    for problem in problems:
        print(f"scan_shift: {problem}")
    print(f"scan_shift: {stitched} of {len(scan_flops)} scan flops traced in "
          f"{sum(1 for chain in chains if chain['length'])} chains")
    print(f"scan_shift: {len(srams)} SRAMs, {sum(1 for sram in srams if sram['clock_net'])} "
          f"with a net on pin {SRAM_CLOCK_PIN}")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)")


def sram_clocks(srams, saif):
    """Misses for SRAM clock pins that toggle in the shift, or that cannot be found."""
    misses = []
    if srams is None:
        return ["the chain file lists no SRAMs, so it was traced by an older script"]
    figure("scan_srams", len(srams))
    if len(srams) != SRAMS:
        misses.append(f"{len(srams)} SRAM macros in the netlist, the design has {SRAMS}")
    try:
        nets, duration = read_saif(saif, SAIF_SCOPE)
    except OSError as error:
        return misses + [f"no SAIF of the shift simulation: {error}"]
    if not nets or not duration:
        return misses + [f"no nets under {SAIF_SCOPE} in {saif}"]

    clocked = 0
    toggles_total = 0
    for sram in srams:
        name = sram["instance"]
        net = sram["clock_net"]
        if not net:
            misses.append(f"SRAM {name} ({sram['master']}): no net on pin {SRAM_CLOCK_PIN}")
            continue
        if net not in nets:
            misses.append(f"SRAM {name} ({sram['master']}): clock net {net} is not in the SAIF")
            continue
        toggles = nets[net][0]
        toggles_total += toggles
        if toggles:
            clocked += 1
            misses.append(f"SRAM {name} ({sram['master']}): clock pin toggles {toggles} times "
                          f"in {duration / 1000.0:.1f} ns of shift")
    figure("scan_srams_clocked", clocked)
    figure("scan_sram_clock_toggles", toggles_total)
    return misses


def judge(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    misses = list(traced["problems"])

    simulated = {}
    finished = False
    try:
        with open(args.log) as handle:
            for line in handle:
                match = RESULT.match(line)
                if match:
                    chain, length, compared, mismatches = map(int, match.groups())
                    simulated[chain] = (length, compared, mismatches)
                if line.startswith("SCAN done"):
                    finished = True
    except OSError as error:
        misses.append(f"no simulation log: {error}")
    if not finished:
        misses.append("the shift simulation did not finish")

    misses += sram_clocks(traced.get("srams"), args.saif)

    lengths = []
    for chain in traced["chains"]:
        number = chain["chain"]
        length = chain["length"]
        figure(f"scan_chain{number}_length", length)
        if not length:
            continue
        lengths.append(length)
        if number not in simulated:
            misses.append(f"chain {number}: no result in the simulation log")
            continue
        simulated_length, compared, mismatches = simulated[number]
        figure(f"scan_chain{number}_mismatches", mismatches)
        if simulated_length != length:
            misses.append(f"chain {number}: simulated with length {simulated_length}, traced {length}")
        if compared < length:
            misses.append(f"chain {number}: only {compared} bits compared for {length} flops")
        if mismatches:
            misses.append(f"chain {number}: {mismatches} of {compared} bits differ from the pattern")

    figure("scan_flops", traced["scan_flops"])
    figure("scan_flops_stitched", traced["stitched"])
    figure("scan_chains", len(lengths))
    if traced["stitched"] != traced["scan_flops"]:
        misses.append(f"{traced['scan_flops'] - traced['stitched']} scan flops are on no chain")
    if lengths:
        imbalance = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        figure("scan_chain_min", min(lengths))
        figure("scan_chain_max", max(lengths))
        figure("scan_chain_imbalance_pct", f"{imbalance:.2f}")
        if imbalance > BALANCE_PCT:
            misses.append(f"chain lengths differ by {imbalance:.2f}% of the shortest, limit {BALANCE_PCT}%")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL scan shift" if misses else "PASS scan shift")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--report", help="chain report of the scan insertion, to compare")
    trace_parser.add_argument("--out", required=True, help="chains as JSON")
    trace_parser.add_argument("--plusargs", required=True, help="testbench arguments")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--chains", required=True)
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--saif", required=True, help="SAIF of the shift simulation")
    args = parser.parse_args()
    return trace(args) if args.command == "trace" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
