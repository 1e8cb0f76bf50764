==============================================================================
Run 14: the smaller RTL to GDS
==============================================================================

1 Run
=====

The RTL of commit 7facc0f (the lanes with one narrow element queue, the
in-place splicer with its early-registered sums, the shared packet-list
port) was taken through every stage with ``make final`` on four threads.
Synthesis gave 108,493 cells (runs/synthesis.rst section 3). The outline,
sized from the netlist at 52%, came out at 285.12 x 190.08 um. The table
gives the figures of each stage from the stage summaries.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           -14.9      -0.139     +10.8      115,014   17,089.7     50.4%
cts             +8.4       0          +10.1      118,212   17,420.5     51.1%
global route    +40.7      0          +11.9      121,187   17,600.0     51.4%
detailed route  +39.1      0          +12.1      121,187   17,600.0     51.4%
final           +39.1      0          +12.1      121,187   17,600.0     51.4%
==============  =========  =========  =========  ========  ===========  ===========

The first global route overflowed on 6,457 tracks, and the router's own
passes brought it to 0 on every layer (M4 at 25% use is the busiest). The
detailed route on M1 to M7 took 230 s and left no violation and no antenna
violation. Hold buffers take 215.6 um2, 1.2% of the cell area. No cell is
SLVT (15% LVT, 85% RVT).

2 Timing
========

At placement the worst path ran from ``u_decoder.s2_dc_size`` of lane 1
into the decoder's element queue at -14.9 ps. That is the value stage
after the decoder's loop, not the loop itself, and it is within the
50 ps that the placed design was allowed. The tree's skew credit and the
repair after it closed it: from the tree on every path meets at SS in both
modes. The earlier runs of the larger RTL stood at -300 ps in the
splicer's adder chains, which the early-registered sums removed.

The decoder's loop was timed on its own on the placed database (SS, placed
wire estimates, functional mode) with ``report_checks -to`` and ``-from``
the window registers of every lane. The lines below are from that report.

::

   Endpoint                                   Required  Actual   Slack
   g_lane[2].u_lane/u_decoder.window[20]/D      930.62  842.69   87.94 (MET)
   g_lane[2].u_lane/u_decoder.window[6]/D       934.82  844.69   90.13 (MET)
   g_lane[3].u_lane/u_decoder.read_ptr[8]/D     927.12  850.85   76.27 (MET)

So the loop has 76 ps of slack at placement, and the whole design lies
within 15 ps of the period.

3 Drop estimate
===============

The final stage's own vectorless estimate (0.2 toggles a cycle on the
inputs, SS) drew 130 mW and dropped 3.81% on VDD and 4.82% on VSS, with the
bumps of ``flow/bumps.tcl``. These figures rest on a guessed activity. The
sign-off's drop uses the workload's activity and is the one that counts.

4 Not checked here
==================

This record holds the flow's own figures. The sign-off's run on this
layout is recorded in runs/signoff_run14.rst.
