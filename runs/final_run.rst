==============================================================================
First run from placement to GDS
==============================================================================

1 Run
=====

The netlist of the third synthesis (162,259 cells, 32,622 registers) was
taken through every stage of the flow: placement, clock trees, global
route, detailed route, ECO, filler and stream-out. Layout stages ran on
four threads. The table gives the figures of each stage, with estimated
wires up to global route and extracted wires from detailed route on.
Utilization counts cells, taps and macros over the core (69,053 um2). The
final stage took 3 min, and the DEF and the GDS 5.5 min more.

==============  =========  =========  =========  ========  ===========  ===========  ========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization  Run time
==============  =========  =========  =========  ========  ===========  ===========  ========
place           -310.3     -344.5     +29.4      176,027   26,295.7     51.4%        1.5 min
cts             -315.0     -406.2     +10.2      181,993   26,845.4     52.2%        10 min
global route    -304.3     -400.8     +11.9      185,755   27,067.3     52.5%        5.8 min
detailed route  -302.0     -367.9     +13.1      185,755   27,067.3     52.5%        7 min
eco             -302.1     -368.0     +13.1      189,510   27,286.2     52.9%        7 min
final           -302.1     -368.0     +13.1      189,510   27,286.2     52.9%        3 min
==============  =========  =========  =========  ========  ===========  ===========  ========

The global route ended without overflow, before and after its repair. The
detailed route on M1 to M7 ended with no violation and no antenna
violation, and the router's check on the final database found none
either. The GDS holds the cells' layouts and the LEF abstracts of the 13
SRAMs, which have no layout in the platform.

2 Timing
========

Setup misses by about 300 ps in the functional mode at SS. The worst
paths lie inside the splicer (``u_splicer/u_src.head_off``,
``u_splicer/u_src.count``), through chains of full adders. They miss by
the same amount at placement, so they are for the RTL, and the ECO stage
left setup alone beyond its reach of 50 ps. It repaired the slew of the
hold cells instead, and its one round was kept.

Hold holds by 13.1 ps at SS and FF in both modes. Hold buffers take
554 um2, 2.0% of the cell area, against the target of under 10%. No cell
is SLVT.

The core clock has about 470 ps of insertion at its latest register, and
its clock gates are reached 210 ps earlier.

3 Static drop estimate
======================

The final stage fed the grid at the bumps of ``flow/bumps.tcl`` (24 for
each rail, on M9) and took activity from a vectorless estimate, with 0.2
toggles a cycle on the inputs, at SS. The figures are estimates for the
grid only, because the workload's activity, which sign-off uses, was not
at hand.

=========  ===========  ==========  ==========
Rail       Power (mW)   Drop (mV)   Drop (%)
=========  ===========  ==========  ==========
VDD        182          20.9        3.31
VSS        182          29.5        4.69
=========  ===========  ==========  ==========

The 182 mW of the estimate are more than twice the 60 to 80 mW of the
plan, so the drop at the workload's power is expected lower. At the
placed design, before the tree, the same estimate drew 16.7 mW and
dropped 1.5%, most of it at the clock selects, which then drove every
clock pin. The VSS drop is largest along the west edge, which lies half
a pitch further from the VSS bumps than from the VDD bumps.

4 Not checked
=============

The floorplan check holds the placed design at 52 +/- 1%. The final
database stands at 53.2% by the same count, since the tree and repairs
add to the cells after placement. The netlist of this run has no copy of
its RTL, so its equivalence was not checked. The early sign-off was not
run on this placement. The run used the shift constraints from before
their last fix (runs/runs.rst, section 3), which cut the functional data
pins of the scan flops in the shift mode where they are now bounded to
1.0 ns.
