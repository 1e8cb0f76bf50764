# ============================================================================
# views_gds.py : GDS view read back against the final DEF
# ============================================================================
import os
import re
import sys

import pya

gds_file = os.environ["GDS"]
def_file = os.environ["DEF"]


def fail(message):
    print("FAIL views gds: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Die and components of the DEF
# ----------------------------------------------------------------------------
die = None
components = None
masters = {}
in_components = False
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            def_units = int(match.group(1))
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            components = int(match.group(1))
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
        if in_components:
            match = re.match(r"^\s+- (\S+) (\S+)", line)
            if match:
                masters[match.group(2)] = masters.get(match.group(2), 0) + 1
if die is None or components is None:
    fail("no DIEAREA or COMPONENTS in " + def_file)
if sum(masters.values()) != components:
    fail("%d components read of %d in %s" % (sum(masters.values()), components, def_file))

# ----------------------------------------------------------------------------
# GDS: one top cell, the die, every component placed, cells drawn
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["cobalt_wme"]:
    fail("%d top cells (%s), not cobalt_wme alone" % (len(tops), ", ".join(tops[:3])))
top = layout.top_cell()

box = top.bbox()
scale = layout.dbu * def_units
extent = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
if extent[0] < die[0] or extent[1] < die[1] or extent[2] > die[2] or extent[3] > die[3]:
    fail("drawing %s reaches beyond the die %s (DEF units)" % (extent, die))

placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
for master, count in sorted(masters.items()):
    if placed.get(master, 0) != count:
        fail("%s placed %d times, %d in the DEF" % (master, placed.get(master, 0), count))

# Only the SRAMs, which the platform has no layout of, may be abstracts
empty = [name for name in masters if not name.startswith("fakeram") and layout.cell(name).is_empty()]
if empty:
    fail("cells without a drawing: " + " ".join(sorted(empty)[:10]))

srams = sum(count for master, count in masters.items() if master.startswith("fakeram"))
print("views gds: top cell cobalt_wme within the die, %d components of %d masters as in the DEF, %d SRAMs"
      % (components, len(masters), srams))
print("PASS views gds")
