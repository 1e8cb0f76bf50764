==============================================================================
Static drop: bumps and grid for the three-lane outline
==============================================================================

1 Cause
=======

The whole sign-off run on the four-lane layout of run 17 measured a static
drop of 2.93% on VDD and 3.46% on VSS at the workload's 71.9 mW, against
2.4% (runs/signoff_run17.rst). The worst points were lane-store SRAMs in
the die's west corners::

   fail drop/VDD: 2.9331 % (at most 2.4), 20.5 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 174.96)
   fail drop/VSS: 3.4586 % (at most 2.4), 24.2 mV at g_lane[2].u_lane/u_encoder.u_store.g_macro[0].u_sram.u_macro (10.52, 12.576)

Three causes were read from that run's flow and sources. Each rail had 15
bumps on its own 50 um grid, which left wide bands along the die's edges
without a bump of one rail. The nearest VDD bumps stood 48.5 um from the
east edge and 56.5 um from the north edge, and the nearest VSS bumps
55.2 um from the west edge and 56.5 um from the south edge, where the lane
stores stand. Each bump fed its M9 strap at one point, so its current
crowded into one 1.6 um strap. The M8 and M9 straps covered 13% of each
layer for each rail, and the SRAMs' M4 bars were tapped only by the core's
M5 straps on a 5.4 um pitch, three pairs a macro.

2 Fix
=====

The drop budget of doc/plan.rst section 5.1 sets a share for each part of
the grid, and the grid and bumps were drawn to it:

- Bumps stand in four rows of eleven, VDD and VSS in turn, so each rail
  has 22 bumps on a triangular lattice of 50 um (``flow/bumps.tcl``).
- Each bump feeds every M9 strap of its rail under its 14 um landing, at
  points one strap width apart, 325 points a rail. These are the sign-off's
  ``[power]`` sources.
- The M8 and M9 straps are 1.8 um wide on a 6 um pitch for each rail (30%
  of each layer), the two rails half a pitch apart.
- Seven pairs of M5 straps on a 2.16 um pitch stand over every SRAM and
  tap its M4 bars, and M6 takes them up.
- Rows end 1.35 um from a macro's north and south edges, one row farther
  than the SRAM grid's halo.

The last item mends a fault of the first draft. With the SRAM grid owning
M5, the core's M5 straps end at the macro's halo, and the last rail beside
three lane stores lay exactly on that edge without a via up::

   [WARNING PDN-0257] Rails beside macro g_lane\[0\].u_lane/u_encoder.u_store.g_macro\[0\].u_sram.u_macro have no via up over two pitches of the straps: VSS (2.1600, 128.5110) - (24.0000, 128.5290) on M2 (1 in all).

Halving the SRAM grid's halo instead left short M5 pieces without a via in
the 2.16 um gap between a lane's stores (PDN-0110), so the rows were cut
farther.

The project's floorplan check then failed its keep-out strap rule on the
placed design, because the SRAM straps over the pattern memory, below the
keep-out, were taken for core straps that stop short of it::

   FAIL  straps at the keep-out 24 M5 straps over its width, 14 not ending at both edges: VDD at x 94.372

Commit 528649a leaves straps that lie wholly over a macro out of that
rule. Candidate B's placed DEF then passes every item of the check, and
the check still fails its bad case (tests/cases/floorplan_bad) on the
same rule.

3 Candidates
============

Two candidates were built, as the table below gives. The sign-off figures
come from ``signoff run`` with ``--only ir,power`` on a copy of
signoff/cobalt_wme.toml outside the project, pointed at the candidate's
DEF and GDS.

=========  ==============================  ==========  ===========  ===========
Candidate  Flow                            Stage       VDD          VSS
=========  ==============================  ==========  ===========  ===========
A          first draft of the work tree    place       not judged   not judged
           on commit 2b30226
B          commits ed7361c and 6dd051f     final       0.785%       0.733%
                                                       (5.50 mV)    (5.13 mV)
=========  ==============================  ==========  ===========  ===========

Candidate A was judged at placement, with the DEF that the placement stage
writes, and the drop check stopped because it needs extracted wires::

   ERROR ir           0 of 1 items passed, 405 s
           error run: extraction found no routed net

Its only figures are those of the flow's own vectorless estimate at SS
(1.66% VDD, 0.98% VSS), which is not comparable with sign-off. A was not
routed, since its PDN-0257 fault had to be mended first.

Candidate B is A with the rows cut farther, the bump columns spread to
the die's edges (25.17 um in place of 25.00 um, which brings the farthest
corner from 33.6 to 32.9 um), and the flow's estimate back on the M8 and
M9 resistances of the extraction rules. It was taken by ``make final``
from the synthesized netlist to GDS in a build folder of this work tree,
and the content stamps of every stage match the files of commit 6dd051f.
Its sign-off run passed, and the run's report gives the worst points in
the last two lines below::

   PASS  power        4 of 4 items passed, 541 s
   PASS  ir           2 of 2 items passed, 856 s
   drop/VDD: 0.78543 % (at most 2.4), 5.5 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 164.16)
   drop/VSS: 0.73271 % (at most 2.4), 5.13 mV at clkbuf_leaf_49__1452_ (135.324, 157.14)

4 Results
=========

The workload drew 62.0 mW, 31.1 mW of it in the 11 SRAMs (2.82 mW each,
2.69 mW of clock-pin energy and 0.13 mW of leakage). The table below gives
the worst drop at each group of SRAMs and at the standard cells, read from
the voltages at the pins that the run wrote.

==========================  =============  =============
Place                       VDD (mV)       VSS (mV)
==========================  =============  =============
Lane 0 stores (north-west)  5.50           4.58
Lane 2 stores (south-west)  4.40           5.03
Lane 1 stores (north)       3.87           4.30
Pattern memory              2.24           2.01
Delay-buffer banks          1.55           1.67
Standard cells              5.07           5.13
==========================  =============  =============

Both rails are within the aim of 2.0% (14.0 mV) and the limit of 2.4%.
The plan's estimate for the path to a lane store was 6.2 mV at 61.5 mW
(doc/plan.rst section 5.1.3), against 5.50 mV measured at 62.0 mW. The
lane stores in the west corners are still the worst SRAMs, because the
second rail's nearest bump is a column away at every corner.

The global route had no overflow, with its tightest area at 111% of what
detailed routing can fill, at (188.1, 68.4) south of the delay-buffer
banks. The detailed route left no violation. The flow's own timing of the
final database had +26.1 ps of setup and +14.0 ps of hold. The sign-off's
``grid``, ``macros`` and ``routing`` groups passed on the final DEF, so
every supply net is in one piece and no wire of the grid breaks the
technology LEF's rules.

The kit's DRC deck (``--only drc``) ran on 98 of the die's 486 windows,
which the sign-off draws at random, in 1,768 s. It found only the rule
that the pending list already holds for run 17, at two new places::

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (134.32, 39.55) in cobalt_wme, (217.05, 63.58) in cobalt_wme; stock blocks have none

No rule of M4 to M9 or of their vias was broken in those windows. The
SRAMs are black boxes there, taken as their LEF pins.

5 Shift-mode drop
=================

The project's own shift-mode drop (``make check-ir-shift`` with the build
folder of candidate B) ran on its final DEF and netlist, with the
activity of the scan shift simulation through all 16 chains and the
sign-off's new sources. It passed::

   FIGURE shift_power_mw 15.245
   FIGURE shift_ir_drop_vdd_pct 0.195
   FIGURE shift_ir_drop_vss_pct 0.197
   PASS shift IR drop (limit 3.0% per rail)

The table below compares it with run 17 (runs/run17.rst).

=========  ==========  ===========  ===========
Layout     Power (mW)  VDD          VSS
=========  ==========  ===========  ===========
Run 17     17.4        0.792%       0.982%
B          15.2        0.195%       0.197%
=========  ==========  ===========  ===========

Only the drop check's own prerequisites ran from ``make checks``. The scan
shift check's own verdict, the memory BIST, the reset from X and the other
checks were not run on this layout.

6 Not checked
=============

Only the groups ``ir``, ``power``, ``grid``, ``macros``, ``routing`` and
``drc`` of the sign-off ran on candidate B, and ``bash .ci/run`` was not
run. The DRC deck covered 98 of 486 windows, so the rest of the grid's new
vias and wider straps is not checked against it. Timing, LVS and the rest
of the sign-off were not run on this layout, which was built in the work
tree and not in a clean clone. Current density is not judged by the sign-
off, and no check of the project's own reads it. The SRAMs' power is only
what their Liberty views give. The bump pattern brings only one rail
within half a pitch (25 um) of each die corner, and the second rail's
nearest bump is 32.9 um away. M5 to M7 straps over the lanes were left as
they were, since the budget's estimate for them is 0.8 mV against a share
of 3.5 mV.
