==============================================================================
First detailed route of the complete RTL
==============================================================================

1 Run
=====

The tree of run 9 (runs/runs.rst) was routed to see what detailed routing
makes of the complete RTL before the global route passed its own check. Its
global route ended with 49 tracks of overflow against the adjusted
capacity, all on gcell edges with free tracks, and the stage's overflow
check was left out for this run only, in a copy of the script outside the
project. The figures below are therefore not those of a run of the flow.

2 Results
=========

Detailed routing on M1 to M7 took 290 s on two threads and 11.9 GB. The
table gives the figures after extraction.

================================  ====================
Figure                            Value
================================  ====================
Cells                             185,144
Cell area                         27,036.6 um2
Utilization (cells and macros)    52.5%
Hold buffers                      310.4 um2, 1.1%
Worst setup slack                 -293.7 ps
Total negative setup slack        -331.6 ns
Worst hold slack                  +7.4 ps
Router violations                 4
Antenna violations                0
================================  ====================

3 Router violations
===================

The four violations were M4 spacing at the same pin of the first store of
every lane, at the edge that it shared with the second store.

::

   violation type: Metal Spacing
     srcs: net:g_lane\[2\].u_lane/_03721_ inst:g_lane\[2\].u_lane/u_encoder.u_store.g_macro\[0\].u_sram.u_macro
     bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

The router had warned that these pins could be entered only too near a
blockage (DRT-9934). The two stores of a lane now stand 2.16 um apart
(``store_gap``), which keeps them on the row and M4 track grid.
