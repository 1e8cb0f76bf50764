#!/usr/bin/env python3
# ============================================================================
# splicer_rate.py : splicer rate, bank use and unmarked causes
# ============================================================================
"""Build the top-level bench and the splicer unit bench with the probes of
tb/probe/splicer_probe.sv, run ``workload`` and ``back_to_back`` with
+splicer_probe and print the tables.  Exit 1 when a run or a log is
missing, a RATE line does not parse, or the causes of the workload's
macroblocks do not add up to its total.

    python3 scripts/splicer_rate.py [--out DIR] [--workload-log LOG] [--unit-log LOG]

With a log given, that run is read instead of made.
"""

import argparse
import json
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = os.environ.get("SIM_THREADS", "4")
PROBE = "tb/probe/splicer_probe.sv"
UNIT_CASE = "tests/cases/unit_splicer/back_to_back"
WORKLOAD_CASE = "tests/cases/workload"
SLOTS = 4096

BUSY_CLASSES = ["write", "wb_rmw_fetch", "wb_grant", "fetch_grant", "fetch_data", "store_literal",
                "store_records", "walk", "decide", "merge_control", "source_other", "finish"]


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def verilate(top, bench_files, obj_dir, timescale):
    design = json.loads((ROOT / "design.json").read_text())
    cells = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = sorted(str(p) for p in (ROOT / "tb/models").glob("*.v"))
    sources += ["-v", cells] + design["files"] + [PROBE] + bench_files
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-j", THREADS, "--build-jobs", THREADS, "--top-module", top,
               "--Mdir", str(obj_dir), "-o", top] + timescale + sources
    log = obj_dir.parent / f"{top}.build.log"
    obj_dir.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = obj_dir / top
    if status != 0 or not binary.exists():
        raise Miss(f"build of {top} failed (see {log})")
    return binary


def run(binary, args, log):
    with open(log, "w") as handle:
        subprocess.run([str(binary)] + args, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return log


def make_runs(out):
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    top = verilate(bench["top"], bench["files"], out / "top", ["--timescale", bench["timescale"]])
    unit = verilate("splicer_tb", ["tb/unit/splicer_tb.sv"], out / "unit", [])
    workload = run(top, ["+test=workload", "+splicer_probe"], out / "workload.log")

    # The unit bench stops at its first error and ends with $fatal, so the
    # error limit is raised and the probe prints one cycle before its end
    beats = read_words(ROOT / UNIT_CASE / "counts.hex")[4]
    unit_log = run(unit, [f"+case={UNIT_CASE}", "+splicer_probe", f"+splicer_probe_cycles={SLOTS + beats + 9}",
                          "+verilator+error+limit+100000"], out / "back_to_back.log")
    return workload, unit_log


# ----------------------------------------------------------------------------
# Logs and case files
# ----------------------------------------------------------------------------
def read_words(path):
    words = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def pairs(fields):
    if len(fields) % 2:
        raise Miss("odd RATE line: " + " ".join(fields))
    values = {}
    for key, value in zip(fields[0::2], fields[1::2]):
        try:
            values[key] = int(value)
        except ValueError:
            values[key] = value
    return values


def parse(log):
    if not Path(log).exists():
        raise Miss(f"cannot read {log}")
    rate = {"slice": {}, "offer": {}, "busy_class": {}, "figure": {}, "lines": []}
    for line in open(log):
        words = line.split()
        if line.startswith("FIGURE ") and len(words) == 3:
            rate["figure"][words[1]] = float(words[2])
        if not line.startswith("RATE "):
            continue
        rate["lines"].append(line)
        kind = words[1]
        if kind in ("slice", "offer"):
            if len(words) < 3 or not words[2].isdigit():
                raise Miss("unparsed line: " + line.strip())
            rate[kind][int(words[2])] = pairs(words[3:])
        elif kind == "busy_class":
            if len(words) != 4 or not words[3].isdigit():
                raise Miss("unparsed line: " + line.strip())
            rate["busy_class"][words[2]] = int(words[3])
        elif kind in ("idle", "engine", "counters", "cycles", "bank", "fetch_wait", "wb_wait", "offers"):
            rate[kind] = pairs(words[1:] if kind in ("cycles", "offers") else words[2:])
        else:
            raise Miss("unparsed line: " + line.strip())
    for key in ("engine", "idle", "counters", "cycles"):
        if key not in rate:
            raise Miss(f"{log}: no RATE {key} line")
    if sorted(rate["busy_class"]) != sorted(BUSY_CLASSES):
        raise Miss(f"{log}: busy classes missing")
    return rate


def case_slices(case):
    index = read_words(case / "slice_index.hex")
    words = read_words(case / "slices.hex")
    ideal = read_words(case / "ideal.hex")
    slices = []
    for k, first in enumerate(index):
        header = words[first]
        slices.append({"mbs": (header >> 16) & 0xFFFF, "flags": (header >> 8) & 0xFF,
                       "ideal": bin(ideal[k]).count("1")})
    return slices


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    print(rule)


def ratio(a, b, digits=2):
    return f"{a / b:.{digits}f}" if b else "-"


def rate_tables(name, rate):
    taken = [s for s in rate["slice"].values() if s["fate"] in ("taken", "timeout")]
    writing = [s for s in taken if s["span"] > 0]
    busy = sum(s["busy"] for s in taken)
    span = sum(s["span"] for s in taken)
    bits = sum(s["bits"] for s in taken)
    stretch = sum(s["stretch"] for s in writing)
    if busy != rate["engine"]["busy"]:
        raise Miss(f"{name}: per-slice busy cycles {busy}, engine {rate['engine']['busy']}")
    per_slice = [s["span"] / s["busy"] for s in writing]
    rows = [
        ["slices taken by the engine", len(taken), "", ""],
        ["of which wrote output", len(writing), "", ""],
        ["busy cycles", busy, "", ""],
        ["output bits (first to last rewritten bit)", span, ratio(span, busy), ""],
        ["bits placed by the merge", bits, ratio(bits, busy), ""],
        ["writing stretches (first to last step)", stretch, ratio(span, stretch), ""],
        ["cycles with a merge step", rate["busy_class"]["write"], ratio(span, rate["busy_class"]["write"]), ""],
        ["per writing slice: min, median, max", "",
         f"{min(per_slice):.2f} / {statistics.median(per_slice):.2f} / {max(per_slice):.2f}" if per_slice else "-",
         ""],
        ["per taken slice: min, median, max", "",
         "{:.2f} / {:.2f} / {:.2f}".format(*[f([s["span"] / s["busy"] for s in taken])
                                              for f in (min, statistics.median, max)]) if taken else "-", ""],
    ]
    table(f"RATE {name}: output bits per busy cycle", ["Quantity", "Count", "Bits per cycle"],
          [r[:3] for r in rows])

    classes = rate["busy_class"]
    total = sum(classes.values())
    if total != busy:
        raise Miss(f"{name}: busy classes add to {total}, busy cycles {busy}")
    rows = [[k, classes[k], f"{100.0 * classes[k] / total:.1f}%"] for k in BUSY_CLASSES]
    rows.append(["total busy", total, "100.0%"])
    idle = rate["idle"]
    rows.append(["idle, a slice ready (pop)", idle["ready"], "-"])
    rows.append(["idle, a slice ended, END not found", idle["ended_not_ready"], "-"])
    rows.append(["idle, nothing to take", idle["cycles"] - idle["ready"] - idle["ended_not_ready"], "-"])
    table(f"RATE {name}: engine cycles by what the output waits for", ["Class", "Cycles", "Share"], rows)

    rows = [[s, v["lane"], v["handed"], v["fate"], v["busy"], v["span"], v["stretch"],
             ratio(v["span"], v["busy"])] for s, v in sorted(rate["slice"].items())]
    if len(rows) <= 40:
        table(f"RATE {name}: slices in hand-over order",
              ["Slice", "Lane", "Handed", "Fate", "Busy", "Bits", "Stretch", "Bits per cycle"], rows)

    engine = rate["engine"]
    rows = [["fetch grants", engine["fetch_grants"], ratio(engine["fetch_grants"], busy, 3)],
            ["write-back grants", engine["wb_grants"], ratio(engine["wb_grants"], busy, 3)],
            ["fetch request cycles without grant", engine["fetch_waits"], ratio(engine["fetch_waits"], busy, 3)],
            ["write-back request cycles without grant", engine["wb_waits"], ratio(engine["wb_waits"], busy, 3)]]
    table(f"RATE {name}: splicer port use while busy", ["Port event", "Count", "Per busy cycle"], rows)


def bank_tables(rate):
    bank = rate["bank"]
    busy = bank["busy"]
    rows = [["bank slots free of the fixed write and egress cycles", bank["slots_free"],
             ratio(bank["slots_free"], busy)],
            ["taken by the splicer (fetch and write-back)", bank["slots_splicer"],
             ratio(bank["slots_splicer"], busy, 3)],
            ["taken by the lanes", bank["slots_lanes"], ratio(bank["slots_lanes"], busy, 3)],
            ["splicer fetch grants", bank["fetch_grants"], ratio(bank["fetch_grants"], busy, 3)],
            ["splicer write-back grants", bank["wb_grants"], ratio(bank["wb_grants"], busy, 3)]]
    table(f"RATE workload: bank entries in {busy} busy cycles", ["Bank entries", "Count", "Per busy cycle"],
          rows)
    fetch = rate["fetch_wait"]
    wb = rate["wb_wait"]
    rows = [["cycles waiting", fetch["cycles"], wb["cycles"]],
            ["request register (first cycle)", fetch["queued"], wb["queued"]],
            ["granted, grant registered", fetch["granting"], wb["granting"]],
            ["bank in its ingress write cycle", fetch["write"], wb["write"]],
            ["bank in its egress read cycle", fetch["egress"], wb["egress"]],
            ["bank taken by the splicer's write-back", fetch["writeback"], "-"],
            ["bank taken by a lane", fetch["lane"], "-"],
            ["entry still collected (refused)", "-", wb["refused"]],
            ["requests that met a blocked cycle", fetch["requests_blocked"], wb["requests_blocked"]],
            ["requests granted", rate["bank"]["fetch_grants"], rate["bank"]["wb_grants"]]]
    if fetch["cycles"] != fetch["queued"] + fetch["granting"] + fetch["write"] + fetch["egress"] \
            + fetch["writeback"] + fetch["lane"]:
        raise Miss("fetch wait cycles do not add up")
    if wb["cycles"] != wb["queued"] + wb["granting"] + wb["write"] + wb["egress"] + wb["refused"]:
        raise Miss("write-back wait cycles do not add up")
    table("RATE workload: why a splicer request waited (cycles)", ["Cause", "Fetch", "Write-back"], rows)


# ----------------------------------------------------------------------------
# Causes of unmarked macroblocks
# ----------------------------------------------------------------------------
CAUSES = [
    ("marked", "marked"),
    ("rules", "(a) rules 1 to 3 (d limits, D_MAX)"),
    ("flags", "(a) markable flags"),
    ("lead", "(b) lead rule"),
    ("store", "(c) lane store full (R3-1)"),
    ("sparse", "(d) first byte left before END record (R3-4, R3-5)"),
    ("no_idle_lane", "(e) no lane idle at hand-over"),
    ("no_context", "(e) lane idle, no splicer context"),
    ("aborted", "aborted slice"),
    ("late", "late (SLICES_LATE) or engine timeout"),
    ("other", "other"),
]


def causes(rate, slices):
    offers = rate["offer"]
    if len(offers) != len(slices):
        raise Miss(f"{len(offers)} offers seen, the case lists {len(slices)} slices")
    count = {key: 0 for key, _ in CAUSES}
    ideal = {key: 0 for key, _ in CAUSES}
    both = 0
    fates = {}
    for k, case in enumerate(slices):
        offer = offers[k]
        mbs = case["mbs"]
        got = {key: 0 for key, _ in CAUSES}
        if not case["flags"] & 0x2:
            got["other"] = mbs
        elif case["flags"] & 0x4:
            got["aborted"] = mbs
        elif offer["handed"] < 0:
            got[offer["cause"]] = mbs
        else:
            spliced = rate["slice"].get(offer["handed"])
            if spliced is None:
                raise Miss(f"slice {k}: hand-over {offer['handed']} has no RATE slice line")
            fate = spliced["fate"]
            fates[fate] = fates.get(fate, 0) + 1
            if fate in ("taken", "timeout"):
                if spliced["decided"] > mbs:
                    raise Miss(f"slice {k}: {spliced['decided']} decisions, {mbs} macroblocks")
                got["marked"] = spliced["marked"]
                got["rules"] = spliced["rules"]
                got["flags"] = spliced["flags"]
                got["lead"] = spliced["lead"]
                got["late"] = spliced["late"] + (mbs - spliced["decided"] if fate == "timeout" else 0)
                got["other"] = spliced["other"] + spliced["disabled"]
                if fate == "taken":
                    got["aborted"] = mbs - spliced["decided"]
                both += spliced["both"]
            elif fate in ("dropped", "expired", "never_ready"):
                got["store" if offer["store_full"] else "sparse"] = mbs
            elif fate == "aborted":
                got["aborted"] = mbs
            else:
                got["other"] = mbs
        if sum(got.values()) != mbs:
            raise Miss(f"slice {k}: causes add to {sum(got.values())}, it has {mbs} macroblocks")
        for key in got:
            count[key] += got[key]
            # Marks that the rule alone gives where the cause took the slice
            if got[key] == mbs and key not in ("marked", "rules", "flags", "lead"):
                ideal[key] += case["ideal"]
    return count, ideal, both, fates


def cause_tables(rate, slices):
    count, ideal, both, fates = causes(rate, slices)
    total = sum(s["mbs"] for s in slices)
    if sum(count.values()) != total:
        raise Miss(f"causes add to {sum(count.values())}, the offered slices hold {total} macroblocks")
    rows = []
    for key, label in CAUSES:
        rows.append([label, count[key], f"{100.0 * count[key] / total:.1f}%",
                     ideal[key] if key not in ("marked", "rules", "flags", "lead") else "-"])
    rows.append(["total", sum(count.values()), "100.0%", ""])
    table("RATE workload: macroblocks of the offered slices by cause",
          ["Cause", "Macroblocks", "Share", "Ideal marks lost"], rows)
    print(f"RATE workload: {both} macroblocks failed the lead rule as well as rules 1 to 3 and are counted under (a)")
    print("RATE workload: fates of handed-over slices " + ", ".join(f"{k} {v}" for k, v in sorted(fates.items())))

    offered = len(slices)
    marked_slices = sum(1 for k, s in enumerate(slices)
                        if offers_marked(rate, k) > 0)
    counters = rate["counters"]
    rows = [["marked share of offered slices", f"{100.0 * marked_slices / offered:.1f}%",
             f"{rate['figure'].get('marked_slices_pct', float('nan')):.1f}%"],
            ["marked share of their macroblocks", f"{100.0 * count['marked'] / total:.1f}%",
             f"{rate['figure'].get('marked_macroblocks_pct', float('nan')):.1f}%"],
            ["MB_MARKED", count["marked"], counters["mb_marked"]],
            ["SLICES_MARKED", marked_slices, counters["slices_marked"]],
            ["MB_TOTAL (decisions)", sum(s["decided"] for s in rate["slice"].values()), counters["mb_total"]]]
    table("RATE workload: marked share, probe against the bench and the counters",
          ["Figure", "Probe", "Bench or counter"], rows)
    if count["marked"] != counters["mb_marked"] or marked_slices != counters["slices_marked"]:
        raise Miss("the probe's marks differ from MB_MARKED or SLICES_MARKED")
    taken_ideal = sum(s["ideal"] for k, s in enumerate(slices)
                      if rate["offer"][k]["handed"] >= 0
                      and rate["slice"][rate["offer"][k]["handed"]]["fate"] in ("taken", "timeout"))
    print(f"RATE workload: the rule alone (ideal.hex) marks {taken_ideal} macroblocks in the slices the engine took, "
          f"the splicer marked {count['marked']}")
    return count


def offers_marked(rate, k):
    handed = rate["offer"][k]["handed"]
    return rate["slice"][handed]["marked"] if handed >= 0 else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/rate")
    parser.add_argument("--workload-log")
    parser.add_argument("--unit-log")
    args = parser.parse_args()
    try:
        out = (ROOT / args.out).resolve()
        if args.workload_log and args.unit_log:
            workload_log, unit_log = Path(args.workload_log), Path(args.unit_log)
        else:
            workload_log, unit_log = make_runs(out)
            workload_log = Path(args.workload_log or workload_log)
            unit_log = Path(args.unit_log or unit_log)
        workload = parse(workload_log)
        unit = parse(unit_log)
        if "BENCH PASS" not in open(workload_log).read():
            raise Miss(f"{workload_log}: the workload run did not pass")
        for key in ("bank", "fetch_wait", "wb_wait", "offers"):
            if key not in workload:
                raise Miss(f"{workload_log}: no RATE {key} line")
        rate_tables("workload", workload)
        bank_tables(workload)
        cause_tables(workload, case_slices(ROOT / WORKLOAD_CASE))
        rate_tables("back_to_back", unit)
    except Miss as miss:
        print(f"MISS {miss}")
        print("FAIL splicer rate")
        return 1
    print("PASS splicer rate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
