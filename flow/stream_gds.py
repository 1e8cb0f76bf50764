# ============================================================================
# stream_gds.py : GDS of the final DEF with the cells' layouts
# ============================================================================
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# Technology and layer map of the platform. The LEF paths of the .lyt count
# from the DEF's folder, so they are given here in full, or vias are lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_128x64.lef",
    "fakeram_256x64.lef",
)]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the standard cells
cell_layouts = pya.Layout()
for vt in ("L", "R", "SL"):
    cell_layouts.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = cell_layouts.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# Only the SRAM macros may stay as LEF abstracts: the platform has no layout of them
unexpected = [name for name in missing if not name.startswith("fakeram")
              and not name.startswith("VIA") and "_via" not in name.lower()]
print("stream_gds: %d cells from their layouts, %d kept as abstracts" % (
    layout.cells() - 1 - len(missing), len(missing)))
if unexpected:
    print("stream_gds: cells without a layout: " + " ".join(sorted(unexpected)[:20]))
    sys.exit(1)

layout.write(gds_file)
