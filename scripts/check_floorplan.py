#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
import argparse
import csv
import glob
import math
import os
import re
import sys

UTIL_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
POSITION_TOLERANCE = 0.1
CHAINS = 16
CHAIN_SPREAD = 0.05
SIGNAL_TOP = 7
POWER_LAYERS = {"M8", "M9"}
LEGAL_ORIENTS = {"N": "R0", "FN": "MY"}
SLVT_SHARE = 0.25
STRAP_LAYER = "M5"
STRAP_GAP = 1.0
# Package bump pitch: no two bumps of either rail closer than this, in um
BUMP_PITCH = 50.0
# Four delay-buffer banks, two stores for each of the three lanes, the pattern memory
MACROS = 11


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = [v / design["dbu"] for v in die]
    section = lambda name: re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)

    for record in section("COMPONENTS").group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", record, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / design["dbu"], float(y) / design["dbu"], orient)

    for record in section("PINS").group(1).split(";"):
        name = re.search(r"-\s+(\S+)", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", record)
        layer = re.search(r"\+ LAYER (\S+)", record)
        if name and place:
            design["pins"][name.group(1)] = (float(place.group(1)) / design["dbu"],
                                            float(place.group(2)) / design["dbu"],
                                            layer.group(1) if layer else "")

    for record in section("NETS").group(1).split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])

    blockages = section("BLOCKAGES")
    if blockages:
        for record in blockages.group(1).split(";"):
            layer = re.search(r"- LAYER (\S+)", record)
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", record)
            if rect:
                box = [float(v) / design["dbu"] for v in rect.groups()]
                design["blockages"].append(("placement" if "PLACEMENT" in record else layer.group(1), box))

    design["special_wires"] = []
    special = section("SPECIALNETS")
    if special:
        for record in special.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if name:
                layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", record))
                design["special_layers"][name.group(1)] = layers
                for wire in re.finditer(r"(?:ROUTED|NEW|FIXED) (M\d+) (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", record):
                    layer, width, x0, y0, x1, y1 = wire.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = float(width) / 2
                    x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
                    horizontal = y0 == y1
                    box = (min(x0, x1) - (0 if horizontal else half), min(y0, y1) - (half if horizontal else 0),
                           max(x0, x1) + (0 if horizontal else half), max(y0, y1) + (half if horizontal else 0))
                    design["special_wires"].append((name.group(1), layer, [v / design["dbu"] for v in box]))
    return design


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, passed, name, detail):
        print("%-5s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.misses += 1


def read_bumps(path):
    with open(path, newline="") as handle:
        return [(row["rail"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(handle)]


def bump_checks(report, bumps, die, landing):
    x0, y0, x1, y1 = die
    pairs = [(math.hypot(a[1] - b[1], a[2] - b[2]), a, b) for i, a in enumerate(bumps) for b in bumps[i + 1:]]
    closest = min(pairs) if pairs else None
    report.item(bool(closest) and closest[0] >= BUMP_PITCH - 1e-6, "bump pitch",
                "%d bumps, closest two %.3f um apart (at least %.0f)%s" % (
                    len(bumps), closest[0] if closest else 0.0, BUMP_PITCH,
                    ": %s (%.3f, %.3f) and %s (%.3f, %.3f)" % (*closest[1], *closest[2])
                    if closest and closest[0] < BUMP_PITCH - 1e-6 else ""))

    half = landing / 2.0
    outside = [b for b in bumps if b[1] - half < x0 - 1e-6 or b[1] + half > x1 + 1e-6
               or b[2] - half < y0 - 1e-6 or b[2] + half > y1 + 1e-6]
    report.item(bool(bumps) and not outside, "bump landings",
                "%.1f um landings, %d outside the die" % (landing, len(outside)))

    # Each bump's nearest neighbour is of the other rail, and the farthest
    # point of the die from a bump of each rail is reported
    counts = {rail: sum(1 for b in bumps if b[0] == rail) for rail in ("VDD", "VSS")}
    alike = []
    for bump in bumps:
        others = [(math.hypot(bump[1] - o[1], bump[2] - o[2]), o[0]) for o in bumps if o is not bump]
        nearest = min(distance for distance, _rail in others) if others else 0.0
        if any(rail == bump[0] and distance <= nearest + 1e-6 for distance, rail in others):
            alike.append(bump)
    reach = {}
    for rail in counts:
        own = [(b[1], b[2]) for b in bumps if b[0] == rail]
        worst = 0.0
        for step_x in range(0, 101):
            for step_y in range(0, 101):
                x = x0 + (x1 - x0) * step_x / 100.0
                y = y0 + (y1 - y0) * step_y / 100.0
                worst = max(worst, min((math.hypot(x - bx, y - by) for bx, by in own), default=float("inf")))
        reach[rail] = worst
    report.item(all(counts.values()) and abs(counts["VDD"] - counts["VSS"]) <= 1 and not alike, "bump rails",
                "VDD %d, VSS %d, %d bumps with a nearest neighbour of their own rail, "
                "farthest point from a bump VDD %.1f um, VSS %.1f um" % (
                    counts["VDD"], counts["VSS"], len(alike), reach["VDD"], reach["VSS"]))


def overlap(a, b, gap=1e-3):
    return a[0] < b[2] - gap and b[0] < a[2] - gap and a[1] < b[3] - gap and b[1] < a[3] - gap


def chains(design):
    # Chains are traced from each scan input through SI pins and QN outputs,
    # across the buffers and inverters that repair may have put on the way
    pins_of = {}
    loads = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pins_of.setdefault(owner, {})[pin] = net
            loads.setdefault(net, []).append((owner, pin))
    masters = {name: component[0] for name, component in design["components"].items()}
    passing = re.compile(r"^(BUF|INV|HB|CKINV)\w*x")

    def next_stage(net):
        reached = []
        waiting = [net]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN" and pin.startswith("test_scan_out"):
                    reached.append(("PIN", pin))
                elif pin == "SI":
                    reached.append((owner, pin))
                elif passing.match(masters.get(owner, "")) and "Y" in pins_of.get(owner, {}):
                    waiting.append(pins_of[owner]["Y"])
        return reached

    lengths = {}
    for port in (p for p in design["pins"] if p.startswith("test_scan_in")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        net = pins_of.get("PIN", {}).get(port)
        length = 0
        ends = False
        seen = set()
        while net is not None:
            reached = next_stage(net)
            if len(reached) != 1:
                break
            owner, pin = reached[0]
            if owner == "PIN":
                ends = pin == "test_scan_out[%d]" % index
                break
            if owner in seen:
                break
            seen.add(owner)
            length += 1
            net = pins_of[owner].get("QN")
        lengths[index] = (length, ends)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--bumps", required=True, help="bump table written by flow/bumps.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file)
    report = Report()
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    margin = float(settings["core_margin"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # Utilization of cells and macros over the core
    macros = {n: c for n, c in design["components"].items() if c[0] in sizes and sizes[c[0]][1] > 5.0}
    # Filler and decap cells are left out, as from the utilization of the sign-off
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values()
               if c[0] in sizes and not c[0].startswith(("FILLER", "DECAP")))
    unknown = [c[0] for c in design["components"].values() if c[0] not in sizes]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    util = 100.0 * area / core_area
    target = float(settings["target_util"])
    report.item(abs(util - target) <= UTIL_TOLERANCE and not unknown, "utilization",
                "%.1f%% of %.0f um2 (target %.0f +/- %.0f)%s" % (util, core_area, target, UTIL_TOLERANCE,
                ", cells without LEF: %d" % len(unknown) if unknown else ""))

    # Outline
    aspect = width / height
    report.item(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "outline 3:2",
                "%.3f x %.3f um, aspect %.4f" % (width, height, aspect))

    # Keep-out
    size = float(settings["keepout_size"])
    centre = (x0 + width / 3.0, y0 + height / 2.0)
    expected = [centre[0] - size / 2, centre[1] - size / 2, centre[0] + size / 2, centre[1] + size / 2]
    fits = lambda box: all(abs(a - b) <= POSITION_TOLERANCE for a, b in zip(box, expected))
    placement = [box for kind, box in design["blockages"] if kind == "placement" and fits(box)]
    report.item(bool(placement), "keep-out placement", "25 x 25 um at (%.2f, %.2f)" % centre)
    for layer in settings["keepout_layers"].split():
        found = [box for kind, box in design["blockages"] if kind == layer and fits(box)]
        report.item(bool(found), "keep-out " + layer, "routing obstruction over the keep-out")
    inside = []
    for name, (master, x, y, orient) in design["components"].items():
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlap((x, y, x + w, y + h), expected):
            inside.append(name)
    report.item(not inside, "keep-out empty", "%d cells inside%s" % (len(inside), ": " + inside[0] if inside else ""))

    # Supply wires below M6 stop at the keep-out, and every M5 strap that
    # meets it ends on both sides within STRAP_GAP of its edge
    blocked = set(settings["keepout_layers"].split())
    crossing = [(net, layer) for net, layer, box in design["special_wires"] if layer in blocked and overlap(box, expected)]
    report.item(not crossing, "keep-out supply", "%d supply wires below M6 inside%s" % (
        len(crossing), ": %s on %s" % crossing[0] if crossing else ""))
    # Straps of the SRAM grid lie wholly over their macro and are left out
    footprints = [(c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1]) for c in macros.values()]
    over_macro = lambda box: any(f[0] <= box[0] and box[2] <= f[2] and f[1] <= box[1] and box[3] <= f[3]
                                 for f in footprints)
    columns = {}
    for net, layer, box in design["special_wires"]:
        if layer == STRAP_LAYER and box[0] < expected[2] and box[2] > expected[0] and not over_macro(box):
            columns.setdefault((net, round(box[0], 3)), []).append(box)
    short = []
    for key, boxes in columns.items():
        below = any(expected[1] - STRAP_GAP <= box[3] <= expected[1] for box in boxes)
        above = any(expected[3] <= box[1] <= expected[3] + STRAP_GAP for box in boxes)
        if not (below and above):
            short.append(key)
    report.item(bool(columns) and not short, "straps at the keep-out",
                "%d %s straps over its width, %d not ending at both edges%s" % (
                    len(columns), STRAP_LAYER, len(short), ": %s at x %.3f" % short[0] if short else ""))

    # Pin sides
    half = x0 + width / 2.0
    rules = [
        ("ts_in_", lambda x, y: abs(x - x0) < 0.5, "west"),
        ("ts_out_", lambda x, y: abs(x - x1) < 0.5, "east"),
        ("ahb_", lambda x, y: abs(y - y0) < 0.5 and x <= half, "south, west half"),
        ("core_", lambda x, y: abs(y - y0) < 0.5 and x <= half, "south, west half"),
        ("test_", lambda x, y: abs(y - y0) < 0.5 and x >= half, "south, east half"),
    ]
    for prefix, rule, side in rules:
        pins = {n: p for n, p in design["pins"].items() if n.startswith(prefix)}
        wrong = sorted(n for n, (x, y, layer) in pins.items() if not rule(x, y))
        report.item(bool(pins) and not wrong, "pins " + prefix + "*",
                    "%d on the %s edge%s" % (len(pins) - len(wrong), side, ", off: " + " ".join(wrong[:4]) if wrong else ""))

    # Macros
    bad_orient = sorted(n for n, c in macros.items() if c[3] not in LEGAL_ORIENTS)
    report.item(len(macros) == MACROS and not bad_orient, "macro orientation",
                "%d macros, R0 or MY only%s" % (len(macros), ", off: " + " ".join(bad_orient) if bad_orient else ""))
    boxes = {n: (c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1]) for n, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3
               or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.item(not outside and not clashes, "macro legality",
                "%d outside the core, %d overlaps%s" % (len(outside), len(clashes),
                                                       ": %s and %s" % clashes[0] if clashes else ""))

    # Threshold voltage: SLVT cells at most a quarter of the standard cells
    cells = [c[0] for c in design["components"].values() if c[0] not in [m[0] for m in macros.values()]
             and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = [master for master in cells if master.endswith("_SL")]
    share = len(slvt) / len(cells) if cells else 0.0
    report.item(bool(cells) and share <= SLVT_SHARE, "SLVT share",
                "%d of %d cells, %.1f%% (limit %.0f%%)" % (len(slvt), len(cells), 100 * share, 100 * SLVT_SHARE))

    # Scan chains
    lengths = chains(design)
    counts = [length for length, ends in lengths.values()]
    unended = sorted(i for i, (length, ends) in lengths.items() if not ends)
    spread = (max(counts) - min(counts)) / max(counts) if counts and max(counts) else 1.0
    report.item(len(lengths) == CHAINS and not unended and spread <= CHAIN_SPREAD, "scan chains",
                "%d chains, lengths %s to %s, spread %.1f%% (limit %.0f%%)%s" % (
                    len(lengths), min(counts) if counts else "-", max(counts) if counts else "-",
                    100 * spread, 100 * CHAIN_SPREAD,
                    ", not ending at their scan out: %s" % unended if unended else ""))

    # Routing layers
    top = int(settings["max_signal"].lstrip("M"))
    power = set(settings["power_layers"].split())
    high_pins = sorted(n for n, p in design["pins"].items()
                       if n not in ("VDD", "VSS") and p[2].startswith("M") and int(p[2][1:]) > SIGNAL_TOP)
    report.item(top == SIGNAL_TOP and power == POWER_LAYERS and not high_pins, "routing layers",
                "signals up to %s, power only on %s" % (settings["max_signal"], " ".join(sorted(power))))
    misused = sorted(n for n, layers in design["special_layers"].items() if layers & POWER_LAYERS and n not in ("VDD", "VSS"))
    report.item(not misused, "M8 and M9 power only", "other nets there: %s" % (" ".join(misused) or "none"))

    # Supply bumps
    bump_checks(report, read_bumps(args.bumps), design["die"], float(settings["bump_landing"]))

    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
