#!/usr/bin/env python3
# ============================================================================
# cell_models.py : zero-delay Verilog cell models from Liberty
# ============================================================================
"""Write a Verilog model of every standard cell that a netlist uses.

The kit's own Verilog describes flip-flops with UDP tables, which Verilator
cannot read, so the models are built from the Liberty functions instead.
Flip-flops become always blocks with non-blocking assignments, latches
become always_latch blocks, and integrated clock gates become a latch that
is open while the clock is low.
"""

import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_KINDS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
VT_NAMES = ("LVT", "RVT", "SLVT")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_quotes(text):
    text = text.strip().rstrip(";").strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
KEPT = {"direction", "function", "state_function", "clocked_on", "next_state",
        "clear", "preset", "clear_preset_var1", "enable", "data_in",
        "clock_gating_integrated_cell", "clock_gate_enable_pin",
        "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"}


def read_cells(path, wanted):
    """Return {cell: {"pins": {pin: attrs}, "ff": attrs, "latch": attrs, ...}}."""
    cells = {}
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            opened = line.count("{")
            closed = line.count("}")
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "order": []} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"].setdefault(name, {})
                    cell["order"].append(name)
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    names = [part.strip() for part in name.split(",")]
                    cell[kind] = {"state": names[0], "inverse": names[1] if len(names) > 1 else ""}
                opened -= 1
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT and len(stack) >= 2:
                    key, value = attribute.group(1), strip_quotes(attribute.group(2))
                    owner_kind, owner_name = stack[-1]
                    if owner_kind == "pin" and len(stack) == 3:
                        cell["pins"][owner_name][key] = value
                    elif owner_kind in ("ff", "latch") and len(stack) == 3:
                        cell[owner_kind][key] = value
                    elif owner_kind == "cell":
                        cell[key] = value
            # Groups that the pattern does not name (statetable, tables)
            for _ in range(opened):
                stack.append(("other", ""))
            for _ in range(closed):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(\w+|[!'()*&+|^])")


def verilog_expression(text):
    """Liberty function syntax to a Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    out = []
    previous_operand = False
    for token in tokens:
        starts_operand = token in ("!", "(") or re.match(r"\w", token)
        # Juxtaposed operands mean AND
        if previous_operand and starts_operand:
            out.append("&")
        if token == "'":
            # Postfix complement of the last operand or group
            depth = 0
            for index in range(len(out) - 1, -1, -1):
                if out[index] == ")":
                    depth += 1
                elif out[index] == "(":
                    depth -= 1
                if depth == 0:
                    out.insert(index, "~")
                    break
            previous_operand = True
            continue
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0":
            out.append("1'b0")
        elif token == "1":
            out.append("1'b1")
        else:
            out.append(token)
        previous_operand = token == ")" or bool(re.match(r"\w", token))
    return " ".join(out)


# ----------------------------------------------------------------------------
# Model writing
# ----------------------------------------------------------------------------
def module_text(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "input"]
    outputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    if "clock_gating_integrated_cell" in cell:
        kind = cell["clock_gating_integrated_cell"]
        if not kind.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate kind {kind} is not modelled")
        clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        gated = next(pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true")
        lines += ["  reg enabled;",
                  f"  always_latch if (!{clock}) enabled = {' | '.join(enables)};",
                  f"  assign {gated} = {clock} & enabled;"]
    elif "ff" in cell:
        ff = cell["ff"]
        state, inverse = ff["state"], ff["inverse"]
        lines.append(f"  reg {state};")
        clock = verilog_expression(ff["clocked_on"])
        edges = ["posedge clock_edge"]
        lines.append(f"  wire clock_edge = {clock};")
        body = []
        if "clear" in ff:
            lines.append(f"  wire clear_now = {verilog_expression(ff['clear'])};")
            edges.append("posedge clear_now")
            body.append(f"if (clear_now) {state} <= 1'b0;")
        if "preset" in ff:
            lines.append(f"  wire preset_now = {verilog_expression(ff['preset'])};")
            edges.append("posedge preset_now")
            body.append(f"{'else ' if body else ''}if (preset_now) {state} <= 1'b1;")
        next_state = verilog_expression(ff["next_state"])
        body.append(f"{'else ' if body else ''}{state} <= {next_state};")
        lines.append(f"  always @({' or '.join(edges)})")
        lines += [f"    {statement}" for statement in body]
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
    elif "latch" in cell:
        latch = cell["latch"]
        state, inverse = latch["state"], latch["inverse"]
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if ({verilog_expression(latch['enable'])}) "
                     f"{state} = {verilog_expression(latch['data_in'])};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is not None:
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        elif "clock_gating_integrated_cell" not in cell:
            raise ValueError(f"{name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


NETLIST_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S")


def netlist_cells(paths):
    used = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = NETLIST_CELL.match(line)
                if match:
                    used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = netlist_cells(args.netlist)
    physical = {cell for cell in used if cell.startswith(("TAPCELL", "FILLER", "DECAP"))}
    wanted = used - physical
    cells = {}
    for kind in LIBERTY_KINDS:
        for vt in VT_NAMES:
            for path in sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{kind}_{vt}_TT_nldm_*.lib*"))):
                cells.update(read_cells(path, wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"cell_models: no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("// Generated by scripts/cell_models.py from the kit's Liberty; do not edit\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(physical):
            out.write(f"module {name} ();\nendmodule\n")
        for name in sorted(cells):
            out.write(module_text(name, cells[name]) + "\n")
    print(f"cell_models: {len(cells)} cells and {len(physical)} physical cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
