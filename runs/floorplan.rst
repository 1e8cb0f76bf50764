==============================================================================
Floorplan sizing
==============================================================================

1 Outline
=========

The core holds the placed cells and the 13 SRAMs at 52% utilization. Placed
cells are the synthesized cells with their scan flops, the taps, the
scan-enable tree and the buffers of the first repair. Their area is

  placed cell area = synthesized cell area x growth

and the core area is

  core area = (placed cell area + macro area) / 0.52

The macro area is that of the LEF views, as the table shows.

=====================  ======  ===============  ==========
Macro                  Count   Size (um)        Area (um2)
=====================  ======  ===============  ==========
``fakeram_256x128``    4       16.72 x 84.00    5,617.9
``fakeram7_128x64``    8       16.72 x 21.60    2,889.2
``fakeram_256x64``     1       16.72 x 42.00      702.2
Total                  13                       9,209.4
=====================  ======  ===============  ==========

The die is held at exactly 3:2. The core margin (2.16 um) and the core
height are multiples of 2.16 um, so that the rows (0.27 um) and the SRAM
pins on the M4 tracks (0.048 um) line up with the core edges. With the
height a multiple of 2.16 um, the core width of a 3:2 die is 3.24 k +
2.16 um for some whole k, which is always on the site grid (0.054 um).

Until the outline is frozen, ``flow/floorplan.tcl`` computes it from the
netlist with these formulas and takes the smallest core on that grid that
holds the area. ``outline_frozen`` in ``flow/settings.tcl`` then switches to
the fixed figures, which must be set at RTL freeze.

2 Growth from synthesis to placement
====================================

The growth was measured on the first placement of the complete RTL, at a
core of 287.28 x 190.08 um. The table gives the figures.

==============================================  ==============
Figure                                          Value
==============================================  ==============
Synthesized cells                               151,772
Synthesized registers                           29,967
Synthesized cell area (without macros)          21,042 um2
Placed cells (with taps and scan-enable tree)   163,151
Placed cell area                                24,503 um2
Growth                                          1.164
Placed utilization at that core                 62.1%
==============================================  ==============

Scan flops (0.0729 um2 more than each plain flop, 2,184 um2 in all) are
most of the growth. The clock tree and the repairs after it add more. Their
share is read from the final database of each run.

3 Present figures
=================

The synthesis of the RTL as it stood at the last run through GDS gave the
outline in the table.

==============================  ===================
Figure                          Value
==============================  ===================
Synthesized cells               162,259
Synthesized cell area           22,772 um2
Core                            322.92 x 213.84 um
Die                             327.24 x 218.16 um
Core area                       69,053 um2
Placed utilization              51.7%
Final utilization               53.2%
==============================  ===================

The plan estimated 47,000 cells and a core of 204 x 136 um. The RTL has
three times the cells, and the outline has grown to match. The cell
ceiling of the sign-off limits (100,000) is exceeded, which is for the RTL
to resolve before the outline is frozen. A later synthesis, made for the
equivalence check, had 108,045 cells.

4 Channels and gaps
===================

Routing set four sizes of the floorplan (runs/global_route_overflow.rst
and runs/first_route.rst), given in the table.

=====================  ========  ==============================================
Setting                Value     Reason
=====================  ========  ==============================================
``bank_channel``       20.52 um  the pins of two banks face each channel
``bank_mouth``         10.80 um  soft blockage below each channel's mouth
``keepout_halo``       2.16 um   soft ring free of logic around the keep-out
``store_gap``          2.16 um   M4 spacing at the shared edge of two stores
=====================  ========  ==============================================

The channel is a whole number of sites (0.054 um) wide, and the store gap
is a multiple of 2.16 um, so the macros stay on the site, row and M4 track
grid.

5 Nearest step
==============

On the netlist of run 14 the smallest core above the target (280.80 x
185.76 um) left the placed design at 50.8% by the floorplan check, below its
51 to 53%, since one 2.16 um step of the core height moves the utilization
by about 1.2 points. The floorplan now takes the step nearest the target,
below or above it. The same netlist then gets a core of 277.56 x 183.60 um
and places at 51.9% (the CI flow of commit 7661118). Run 14 was routed on
the larger core, and the sign-off's power sources in
signoff/cobalt_wme.toml are those of that outline, so they must be written
again from build/final/bumps.toml after the next routed run.
