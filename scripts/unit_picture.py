#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placed cells coloured by unit, as PNG
# ============================================================================
import argparse
import glob
import os
import re
import struct
import sys
import zlib

# Unit colours, by instance name prefix, first match wins
UNITS = [
    ("ingress",        r"^u_ingress/",                 (31, 119, 180)),
    ("delay buffer",   r"^u_delay_buffer/",            (255, 127, 14)),
    ("lane 0",         r"^g_lane\\?\[0\\?\]",          (44, 160, 44)),
    ("lane 1",         r"^g_lane\\?\[1\\?\]",          (214, 39, 40)),
    ("lane 2",         r"^g_lane\\?\[2\\?\]",          (148, 103, 189)),
    ("pattern memory", r"^u_pattern_mem/",             (140, 86, 75)),
    ("splicer",        r"^u_splicer/",                 (227, 119, 194)),
    ("egress",         r"^u_egress/",                  (188, 189, 34)),
    ("register block", r"^u_(ahb_slave|csr)/",         (23, 190, 207)),
    ("memory BIST",    r"^u_mbist/",                   (120, 120, 0)),
]
OTHER = (190, 190, 190)
MACRO_FILL = (70, 70, 70)
OUTLINE = (0, 0, 0)
BACKGROUND = (255, 255, 255)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    pins = []
    blockages = []
    die = None
    dbu = 1000.0
    section = None
    pin_layer_box = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]) / dbu, float(words[7]) / dbu)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((words[1], words[2], float(match.group(2)) / dbu,
                                       float(match.group(3)) / dbu))
            elif section == "PINS":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pins.append((float(match.group(2)) / dbu, float(match.group(3)) / dbu))
            elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                blockages.append(("SOFT" in words, tuple(numbers[:4])))
    if die is None:
        sys.exit("unit_picture: no DIEAREA in " + path)
    return die, components, pins, blockages


class Canvas:
    def __init__(self, width_um, height_um, resolution):
        self.resolution = resolution
        self.width = int(width_um / resolution) + 1
        self.height = int(height_um / resolution) + 1
        self.pixels = [bytearray(BACKGROUND * self.width) for _ in range(self.height)]

    def fill(self, x0, y0, x1, y1, colour):
        column0 = max(0, int(x0 / self.resolution))
        column1 = min(self.width - 1, max(column0, int(x1 / self.resolution) - 1))
        row0 = max(0, int(y0 / self.resolution))
        row1 = min(self.height - 1, max(row0, int(y1 / self.resolution) - 1))
        span = bytes(colour) * (column1 - column0 + 1)
        for row in range(row0, row1 + 1):
            self.pixels[self.height - 1 - row][3 * column0:3 * (column1 + 1)] = span

    def frame(self, x0, y0, x1, y1, colour, width_px):
        line = width_px * self.resolution
        self.fill(x0, y0, x1, y0 + line, colour)
        self.fill(x0, y1 - line, x1, y1, colour)
        self.fill(x0, y0, x0 + line, y1, colour)
        self.fill(x1 - line, y0, x1, y1, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    args = parser.parse_args()

    sizes = lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    die, components, pins, blockages = read_def(args.def_file)
    canvas = Canvas(die[0], die[1], args.resolution)
    units = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    counts = {name: 0 for name, _, _ in UNITS}
    counts["other"] = 0

    # Standard cells
    macros = []
    for name, master, x, y in components:
        if master not in sizes:
            sys.exit("unit_picture: no LEF size for " + master)
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((x, y, x + width, y + height))
            continue
        if SKIPPED.match(master):
            continue
        colour = OTHER
        unit = "other"
        for unit_name, pattern, unit_colour in units:
            if pattern.search(name):
                colour = unit_colour
                unit = unit_name
                break
        counts[unit] += 1
        canvas.fill(x, y, x + width, y + height, colour)

    # Macros, keep-out and soft blockages, pins
    for box in macros:
        canvas.fill(*box, MACRO_FILL)
        canvas.frame(*box, OUTLINE, 2)
    for soft, box in blockages:
        canvas.frame(*box, (120, 120, 120) if soft else OUTLINE, 1 if soft else 3)
    for x, y in pins:
        canvas.fill(x - 0.6, y - 0.6, x + 0.6, y + 0.6, OUTLINE)
    canvas.frame(0, 0, die[0], die[1], OUTLINE, 1)
    canvas.write_png(args.png)

    for name, _, colour in UNITS:
        print("unit_picture: %-15s %7d cells  rgb%s" % (name, counts[name], colour))
    print("unit_picture: %-15s %7d cells  rgb%s" % ("other", counts["other"], OTHER))
    print("unit_picture: %d macros, %d pins, %d x %d pixels" % (len(macros), len(pins), canvas.width, canvas.height))


if __name__ == "__main__":
    main()
