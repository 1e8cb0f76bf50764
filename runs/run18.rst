==============================================================================
Run 18: setup repair at placement
==============================================================================

1 Run
=====

Run 17 placed the decoder loop of lane 2 85.0 ps short with ideal clocks
(lane 0 at -0.1 ps), against the rule of review finding DR-11 that the
loop meets at placement. A query session on each placed database reported
the worst path into each lane's decoder registers:

=========  ==========  ==========  ===============================
Lane       Run 16      Run 17      Run 18 (repair at placement)
=========  ==========  ==========  ===============================
0          +23.3 ps    -0.1 ps     +52.0 ps
1          +29.5 ps    +36.7 ps    +50.6 ps
2          +29.2 ps    -85.0 ps    +34.4 ps
3          +36.0 ps    +47.4 ps    +53.1 ps
=========  ==========  ==========  ===============================

Placing run 17's floorplan again without the slew margin gave the same
-85.0 ps, so the margin is not the cause: the loop's placement differs
from run to run, and run 17's netlist, with the delay buffer's 48 new
registers, placed it worse. Commit 8c51696 added setup repair with the
stage margin after design-rule repair in the placement stage, and run 18
took the RTL of commit 203a044 through every stage with it, in a clean
clone and on eight threads.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           +31.4      0          +21.1      115,022   17,138.3     51.7%
cts             +2.9       0          +11.1      118,757   17,531.3     52.5%
global route    +31.8      0          +14.0      121,238   17,666.5     52.7%
detailed route  +30.1      0          +13.8      121,238   17,666.5     52.7%
eco             +30.1      0          +13.8      121,238   17,666.5     52.7%
final           +30.1      0          +13.8      121,238   17,666.5     52.7%
==============  =========  =========  =========  ========  ===========  ===========

Repair at placement worked on all 115 failing endpoints and resized 34,947
instances, 26,104 of them by threshold voltage. The first global route had
no overflow (19.4% of the capacity used, 25.5% on M4), the detailed route
no violation, and the ECO stage found nothing to repair. The views were
written and read back, with clock to TS out at 603 ps at SS.

2 Not taken
===========

Run 18 has no whole sign-off run: one takes more than two hours at this
size and could not be made in this session after run 17's. The setup
repair was therefore taken back (commit 16a6457), so that the landed flow
rebuilds run 17, which has one. The repair goes into the next layout, and
the decoder loop's miss at run 17's placement stands in signoff/pending.
