#!/usr/bin/env python3
# ============================================================================
# sram_duty.py : SRAM chip enable duty and clock gating saving
# ============================================================================
"""Build the top-level bench with the probe of tb/probe/sram_probe.sv, run
``workload`` with +sram_probe and print, for every SRAM, its chip enable
cycles against the cycles of the run and the clock power that gating the
macro clock with the chip enable would save.

    python3 scripts/sram_duty.py [--out DIR] [--log LOG]

With --log the given log is read instead of a run being made.

The run's cycles are every core clock edge from the start of the simulation
to the end of the run, the same count that the bench prints as FIGURE
cycles, and the script requires that every SRAM line equal it. They include
the power-up reset, the configuration over AHB and the drain after the last
beat, because the macro clock runs and draws its clock energy in all of
them. Enable cycles are the edges at which the macro's chip enable (ce_in)
is high, split into reads and writes by we_in.

Each ungated macro draws 1.345 pJ at each clock edge in the kit's Liberty
views, whatever its chip enable, which is 2.69 mW at 1.0 GHz. Gating the
clock with the chip enable saves (1 - duty) x 2.69 mW of it. The script
exits 1 when the run or a line is missing, a line does not parse, the bench
does not pass, the SRAM count is not 11 or a duty lies outside 0 to 1.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = os.environ.get("SIM_THREADS", "4")
PROBE = "tb/probe/sram_probe.sv"

SRAMS = 11
CLOCK_POWER_MW = 2.69
MACROS = {"fakeram_256x128", "fakeram7_128x64", "fakeram_256x64"}

LINE = re.compile(r"^SRAM (\S+) macro (\S+) enable (\d+) read (\d+) write (\d+) cycles (\d+)$")
CYCLES = re.compile(r"^FIGURE cycles (\d+)$")


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def make_run(out):
    bench = json.loads((ROOT / "design.json").read_text())
    top = bench["bench"]["top"]
    obj_dir = out / "top"
    cells = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = sorted(str(p) for p in (ROOT / "tb/models").glob("*.v"))
    sources += ["-v", cells] + bench["files"] + [PROBE] + bench["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-j", THREADS, "--build-jobs", THREADS, "--top-module", top,
               "--Mdir", str(obj_dir), "-o", top, "--timescale", bench["bench"]["timescale"]] + sources
    out.mkdir(parents=True, exist_ok=True)
    build_log = out / f"{top}.build.log"
    with open(build_log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = obj_dir / top
    if status != 0 or not binary.exists():
        raise Miss(f"build of {top} failed (see {build_log})")

    log = out / "workload.log"
    with open(log, "w") as handle:
        subprocess.run([str(binary), "+test=workload", "+sram_probe"], cwd=ROOT, stdout=handle,
                       stderr=subprocess.STDOUT)
    return log


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def parse(log):
    if not log.exists():
        raise Miss(f"cannot read {log}")
    srams = {}
    bench_cycles = None
    passed = False
    for line in open(log):
        line = line.rstrip("\n")
        if line == "BENCH PASS":
            passed = True
        match = CYCLES.match(line)
        if match:
            bench_cycles = int(match.group(1))
        if not line.startswith("SRAM "):
            continue
        match = LINE.match(line)
        if not match:
            raise Miss("unparsed line: " + line)
        path, macro = match.group(1), match.group(2)
        enable, reads, writes, cycles = (int(v) for v in match.group(3, 4, 5, 6))
        if path in srams:
            raise Miss(f"{path}: two SRAM lines")
        if macro not in MACROS:
            raise Miss(f"{path}: unknown macro {macro}")
        if enable != reads + writes:
            raise Miss(f"{path}: {enable} enable cycles, {reads} reads and {writes} writes")
        srams[path] = {"macro": macro, "enable": enable, "read": reads, "write": writes, "cycles": cycles}

    if not passed:
        raise Miss(f"{log}: the workload run did not pass")
    if bench_cycles is None:
        raise Miss(f"{log}: no FIGURE cycles line")
    if len(srams) != SRAMS:
        raise Miss(f"{log}: {len(srams)} SRAM lines, the design has {SRAMS} SRAMs")
    for path, sram in srams.items():
        if sram["cycles"] != bench_cycles:
            raise Miss(f"{path}: {sram['cycles']} run cycles, the bench counted {bench_cycles}")
    return srams, bench_cycles


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def rows_of(srams):
    rows = []
    total = 0.0
    for path in sorted(srams):
        sram = srams[path]
        duty = sram["enable"] / sram["cycles"] if sram["cycles"] else -1.0
        if not 0.0 <= duty <= 1.0:
            raise Miss(f"{path}: duty {duty:.4f} outside 0 to 1")
        saving = (1.0 - duty) * CLOCK_POWER_MW
        total += saving
        rows.append([path.split(".", 2)[-1] if path.count(".") >= 2 else path, sram["macro"],
                     sram["enable"], sram["read"], sram["write"], sram["cycles"], f"{duty:.4f}",
                     f"{saving:.3f}"])
    return rows, f"{total:.3f}"


HEADER = ["SRAM instance", "Macro", "Enable cycles", "Reads", "Writes", "Run cycles", "Duty",
          "Saving (mW)"]


def lines_of(rows, total):
    body = rows + [[f"total, {len(rows)} SRAMs", "", "", "", "", "", "", total]]
    widths = [max(len(str(row[i])) for row in [HEADER] + body) for i in range(len(HEADER))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(HEADER, widths)).rstrip(), rule]
    for row in body:
        text.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def write_tables(out, rows, total, log):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sram_duty.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADER)
        writer.writerows(rows)
        writer.writerow([f"total, {len(rows)} SRAMs", "", "", "", "", "", "", total])
    source = os.path.relpath(log.absolute(), ROOT)
    text = [f".. Written by scripts/sram_duty.py from {source}", ""] + lines_of(rows, total)
    (out / "sram_duty.rst").write_text("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/duty")
    parser.add_argument("--log")
    args = parser.parse_args()
    out = ROOT / args.out
    for name in ("sram_duty.csv", "sram_duty.rst"):
        (out / name).unlink(missing_ok=True)
    try:
        log = Path(args.log) if args.log else make_run(out)
        srams, bench_cycles = parse(log)
        rows, total = rows_of(srams)
        print(f"SRAM workload: chip enable duty over {bench_cycles} core cycles, "
              f"saving at {CLOCK_POWER_MW} mW of clock power a macro")
        print("\n".join(lines_of(rows, total)))
        write_tables(out, rows, total, log)
    except Miss as miss:
        print(f"MISS {miss}")
        print("FAIL SRAM duty")
        return 1
    print(f"FIGURE sram_gating_saving_mw {total}")
    print(f"FIGURE sram_count {len(rows)}")
    print("PASS SRAM duty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
