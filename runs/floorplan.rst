==============================================================================
Floorplan sizing
==============================================================================

1 Outline
=========

The core holds the cells after scan, clock tree and repair, and the 13
SRAMs, at 52% utilization. Its area is

  core area = (cell area x (1 + allowance) + macro area) / 0.52

The macro area is that of the LEF views, as the table shows.

=====================  ======  ===============  ==========
Macro                  Count   Size (um)        Area (um2)
=====================  ======  ===============  ==========
``fakeram_256x128``    4       16.72 x 84.00    5,617.9
``fakeram7_128x64``    8       16.72 x 21.60    2,889.2
``fakeram_256x64``     1       16.72 x 42.00      702.2
Total                  13                       9,209.4
=====================  ======  ===============  ==========

The allowance has two parts. The scan swap replaces each ``DFFHQNx1``
(0.2916 um2) by ``SDFHx1`` (0.3645 um2), which adds 0.0729 um2 a flop. Tree,
scan-enable buffers and repair add 15% of the cell area, the middle of the
8 to 24% that ASAP7 blocks have grown from the scan netlist to routing.

The die is held at exactly 3:2. The core margin (2.16 um) and the core
height are multiples of 2.16 um, so that the rows (0.27 um) and the SRAM
pins on the M4 tracks (0.048 um) line up with the core edges, and the core
width is a multiple of the site (0.054 um).

2 Present figures
=================

The outline in ``flow/settings.tcl`` is the first estimate of the plan
(204 x 136 um), brought to the grid and to a 3:2 die. The table gives the
figures that follow from it.

==============================  ===================
Figure                          Value
==============================  ===================
Core                            206.28 x 136.08 um
Die                             210.60 x 140.40 um
Core area                       28,071 um2
Cells and macros at 52%         14,597 um2
Cells after scan, tree, repair  5,388 um2
==============================  ===================

For a synthesized cell area S with F flops, the outline holds when
1.15 x (S + 0.0729 x F) is at most 5,388 um2. The outline must be computed
again from the first synthesis of the complete RTL, and fixed at RTL
freeze.

3 Status
========

The complete RTL was not in place when this was written. The ingress
(``ts_ingress``), the lanes (``wm_lane``) and the splicer (``splicer``)
were missing and were replaced by empty shells in a build folder outside
the project. An earlier trial with shells that held only the SRAM wrappers
placed all 13 macros as planned. The partial design placed at 29.6% with 5
macros, so it fails the utilization target, and its lane scan groups are
empty. No figure of the full design exists yet.
