==============================================================================
Run 15: the frozen RTL to GDS
==============================================================================

1 Run
=====

The RTL of commit 11e89f4, which bounds the delay buffer's read side while
a reset is owed, was taken through every stage with ``make final`` on four
threads. Synthesis gave 108,292 cells. The outline, sized from the netlist
on the 2.16 um step nearest 52%, came out at 281.88 x 187.92 um, and is
the outline that RTL freeze keeps (doc/plan.rst section 4). The table gives
the figures of each stage from the stage summaries.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           +3.5       0          +16.1      115,038   17,097.1     51.6%
cts             +18.3      0          +10.1      118,603   17,438.3     52.3%
global route    +22.2      0          +14.4      121,391   17,586.2     52.6%
detailed route  +18.3      0          +11.2      121,391   17,586.2     52.6%
eco             +18.3      0          +14.6      123,598   17,715.0     52.8%
final           +18.3      0          +14.6      123,598   17,715.0     52.8%
==============  =========  =========  =========  ========  ===========  ===========

2 Global-route overflow
=======================

The first attempt stopped at global route, because the router's first
route ended with one track over on one M4 edge::

   M4             1265114        329534           26.05%             1 /  0 /  1
   violation type: Horizontal congestion
   bbox = (201.7800, 72.3900) - (202.3500, 72.9600) on Layer -

The edge lies 30 um below the channel between delay-buffer banks 0 and 1,
where the banks' nets, having left the channel's mouth southwards, turn
west on M4. The outline is 1.1% smaller on each side than that of run 14,
which had routed with no overflow. Two changes were tried on the tree
stage's database, in a session of the first route alone: the M4
adjustment lowered from 0.10 to 0.05 over the whole die, and M4 left
unadjusted in a band below the bank row. Both ended with no overflow. The
band was kept, because it leaves the rest of the die as it was:
``flow/global_route.tcl`` now derives it from the banks' position (from one
channel width west of bank 0 to the core's east edge, 50 um deep). The
stage was then run again from the tree's database with no overflow.

3 Routing and repair
====================

The detailed route on M1 to M7 took 203 s and ended with no violation,
and with no antenna violation. The ECO stage found five slew violations
on hold buffers of lane 1 (325.9 ps against 320 ps), resized them, and
padded 2,628 hold endpoints that met with too little margin, which added
2,207 hold buffers. Hold buffers take 347.8 um2, 2.0% of the cell area. No
cell is SLVT (15.9% LVT, 84.1% RVT).

4 Scan chains
=============

The 21,273 flops were balanced to 5,318 or 5,319 per phase group by moving
flops from group 0 (7,861 before) to group 3 (3,696 before), and the 16
chains hold 1,329 or 1,330 flops each (build/place/scan.rpt).

The view writer's chain trace stopped on the first attempt at chain 5,
after ``g_lane[0].u_lane/u_decoder.read_ptr[4]``, because repair had put a
clock inverter (CKINVDCx20) into the scan path and the trace followed only
buffers and plain inverters. The view writer and the project's chain
checks now pass clock inverters too, and every chain traces to its port.

5 Sign-off of the timing group
==============================

``signoff run signoff/cobalt_wme.toml --only timing -j 4`` on the final DEF
of run 15 took about 27 minutes. The slack check passed (39 of 39 items:
setup, hold, recovery, removal and pulse width in both modes at every
corner), and so did the parasitics and corners checks. The electrical check
failed on two items:

- slew in the functional and shift modes at SS: 86 pins over the 0.32 ns
  limit, the worst 0.398 ns at ``rebuffer584/A``. Its net is driven by a
  hold delay cell (HB1xp67) that setup repair had taken as a buffer, with
  13 loads. The flow's own extraction had found no slew violation on that
  net after the ECO stage.
- port buffers: 29 ports (``ahb_haddr[*]`` and 24 more) had no buffer,
  since the flow put none on the ports.

The remaining timing checks (clocks, sdc, constrained, exceptions) had not
reported when the machine was shut down, and the build folder of run 15
was lost with it, so no other sign-off figure exists for this layout.

The flow was changed for run 16 (runs/run16.rst): a buffer on every port
that switches, after timing-driven placement; the hold delay cells left to
hold repair alone in the tree and global-route stages; and design-rule
repair keeping 20% of each slew limit and 10% of each capacitance limit in
hand, in every stage and in the ECO.
