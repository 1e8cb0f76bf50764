==============================================================================
Run 16: the frozen RTL on the frozen outline
==============================================================================

1 Run
=====

The RTL of commit 11e89f4, the last before RTL freeze, was taken through
every stage with ``make final`` on eight threads, with the flow of commit
1951033: the outline frozen at the one of run 15 (die 281.88 x 187.92 um,
doc/plan.rst section 4), a buffer on every switching port, the hold delay
cells left to hold repair, and design-rule repair keeping 20% of each slew
limit and 10% of each capacitance limit in hand (runs/run15.rst section 5
gives the reasons). Synthesis gave the same netlist as in run 15, 108,292
cells. The table gives the figures of each stage from the stage summaries
(``build/STAGE/STAGE.summary.rpt``): the worst slack over both modes at SS
for setup and at SS and FF for hold, with estimated wires before detailed
route and extracted wires after it.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           -49.6      -0.641     +19.8      115,161   17,107.9     51.6%
cts             +10.7      0          +11.4      118,683   17,455.5     52.3%
global route    +25.7      0          +14.6      120,936   17,586.8     52.6%
detailed route  +28.4      0          +13.2      120,936   17,586.8     52.6%
eco             +28.4      0          +15.5      123,684   17,747.3     52.9%
final           +28.4      0          +15.5      123,684   17,747.3     52.9%
==============  =========  =========  =========  ========  ===========  ===========

By the dates of the stage databases, the layout took 17 minutes from the
netlist to the GDS (floorplan and placement 1, tree 4, global route 3,
detailed route 2, ECO 3.5, final stage and GDS 4), and the views 4.5 more.

2 Placement and ports
=====================

Placement put 88 input and 85 output buffers (BUFx3) on the ports. With
ideal clocks the worst path after placement misses by 49.6 ps: the
memory BIST's state register fans out through a chain of seven buffers to
the write-data multiplexers of delay-buffer bank 1 (``u_mbist/state[0]`` to
``g_bank[1].u_bank.u_macro/wd_in[107]``). Design-rule repair with the slew
margin added the buffers of that chain, 63 in all. Repair after the clock
tree met it (+10.7 ps), so the netlist was not changed for it.

3 Routing and repair
====================

The first global route ended with no overflow on any layer, with 19.6% of
the capacity used over M2 to M7 and 25.9% on M4. The detailed route on M1
to M7 ended with no violation and no antenna violation. The ECO stage
found 28 slew violations on hold buffers (the worst 323.3 ps against
320 ps), resized them, and padded hold endpoints that met with little
margin, which added 2,748 hold buffers. Hold buffers take 370.1 um2, 2.1%
of the cell area. No cell is SLVT (13.5% LVT, 86.5% RVT).

4 Scan chains
=============

The 21,273 flops were balanced between the four phase groups as in run 15
(group 0 had 7,861 before and group 3 3,696), and the 16 chains hold 1,329
or 1,330 flops each. ``build/place/scan.rpt`` lists the 3,002 moves made
for the balance, each with its flop.

5 Drop estimate
===============

The flow's own vectorless estimate, at SS with an activity of 0.2 on the
inputs, gives 4.09% on VDD and 4.53% on VSS after the final stage. It is
not the sign-off figure, which is computed at the typical corner from the
workload's activity.

6 Views
=======

``make views`` wrote the GDS, LEF, Liberty of both modes at SS, TT and FF
(one session per corner, from an SDC without set_driving_cell), the
netlist with the chain definitions, the SPEF and the SDC, and read each
back: clock to TS out is 585 ps at SS, 414 ps at TT and 316 ps at FF in
the Liberty, and the 16 chains in the netlist hold all 21,273 scan flops.

7 Timing sign-off
=================

``signoff run signoff/cobalt_wme.toml --only timing -j 4`` on the final DEF
passed the first four timing checks after 29 minutes::

   PASS  electrical   13 of 13 items passed, 1693 s
   PASS  parasitics   3 of 3 items passed, 1709 s
   PASS  slack        39 of 39 items passed, 1716 s
   PASS  corners      11 of 11 items passed, 1716 s

It was stopped then, before the clocks, sdc, constrained and exceptions
checks had reported, so that the whole run from a clean checkout
(runs/signoff_run16.rst) could have the machine's memory.
