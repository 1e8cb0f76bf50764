#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table of the block from its DEF
# ============================================================================
"""Write the signal pins of a DEF as reStructuredText tables, by bus and by pin.

Offsets are those of the pin centres along their die edge, from the
south-west corner, in um.
"""

import argparse
import re
import sys

PIN = re.compile(r"^\s+- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\S+)")
SHAPE = re.compile(r"^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"^\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def read_pins(path):
    units, die, pins = None, None, []
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("PINS "):
                section = True
                continue
            if line.startswith("END PINS"):
                break
            if not section:
                continue
            match = PIN.match(line)
            if match:
                current = None if match.group(2) else {"name": match.group(1), "direction": match.group(3).lower()}
                continue
            if current is None:
                continue
            match = SHAPE.match(line)
            if match:
                current["layer"] = match.group(1)
                current["box"] = [int(value) for value in match.groups()[1:]]
                continue
            match = PLACE.match(line)
            if match:
                if match.group(3) != "N" or "box" not in current:
                    raise ValueError(f"pin {current['name']} not read: {line.strip()}")
                x, y = int(match.group(1)), int(match.group(2))
                x0, y0, x1, y1 = current["box"]
                current["centre"] = (x + (x0 + x1) / 2, y + (y0 + y1) / 2)
                current["edges"] = (x + x0, y + y0, x + x1, y + y1)
                pins.append(current)
                current = None
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die or signal pins")
    return units, die, pins


def side_of(pin, die):
    x0, y0, x1, y1 = pin["edges"]
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    raise ValueError(f"pin {pin['name']} is not on the die edge")


def write_table(handle, header, rows):
    table = [header] + list(rows)
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    handle.write(rule + "\n")
    handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    handle.write(rule + "\n")
    for row in rows:
        handle.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF of the block")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        buses = {}
        for pin in pins:
            match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
            bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
            side = side_of(pin, die)
            offset = (pin["centre"][0] - die[0]) if side in ("south", "north") else (pin["centre"][1] - die[1])
            key = (bus, pin["direction"], side, pin["layer"])
            buses.setdefault(key, []).append((bit, offset / units))
    except (OSError, ValueError) as error:
        print(f"pin_table: {error}")
        return 1

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = []
    for (bus, direction, side, layer), bits in buses.items():
        offsets = [offset for _, offset in bits]
        count = len(bits)
        span = f"{min(offsets):.3f}" if count == 1 else f"{min(offsets):.3f} to {max(offsets):.3f}"
        rows.append((order[side], min(offsets), bus, str(count), direction, side, layer, span))
    rows.sort()
    singles = []
    for (bus, direction, side, layer), bits in buses.items():
        for bit, offset in bits:
            name = bus if bit is None else f"{bus}[{bit}]"
            singles.append((order[side], offset, name, direction, side, layer, f"{offset:.3f}"))
    singles.sort()

    with open(args.out, "w") as handle:
        handle.write(f".. Generated by scripts/pin_table.py from {args.def_file} (make pin-table), not edited by hand.\n\n")
        handle.write("The ports are grouped by bus in the table below, west edge first, then\n"
                     "south, east and north, each edge from its lowest offset.\n\n")
        write_table(handle, ("Port", "Bits", "Dir", "Side", "Layer", "Offsets (um)"), [row[2:] for row in rows])
        handle.write("\nEvery pin is listed with its own offset in the table below, in the same\n"
                     "order. Bits of one bus are not placed in bit order.\n\n")
        write_table(handle, ("Pin", "Dir", "Side", "Layer", "Offset (um)"), [row[2:] for row in singles])
    print(f"pin_table: {len(pins)} pins in {len(rows)} rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
