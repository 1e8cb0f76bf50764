==============================================================================
DRC rule V0.M1.AUX.3: router metal on M1
==============================================================================

1 Rule and finding
==================

Rule V0.M1.AUX.3 of the platform's DRC deck asks that a V0 cut be exactly as
wide as its M1 across the M1's length, so that two opposite sides of the cut
lie on the M1 outline. The whole sign-off run on run 17 (four lanes) found
two cuts that break it, in 111 of the die's 551 windows
(runs/signoff_run17.rst section 2). That layout no longer exists.

The DRC group of the sign-off command was run again, with ``-j 2``, on the
three-lane layout of the main build (``make final`` with the flow of
commit 2b30226). It drew 98 of the die's 486 windows and found two cuts
again::

   FAIL  drc          3 of 4 items passed, 1809 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (108.98, 152.69) in cobalt_wme, (39.07, 122.44) in cobalt_wme; stock blocks have none
           note: the deck ran on 98 of the die's 486 windows; --seed draws others

2 Cause
=======

In the GDS, V0 comes only from the standard cells' own layouts, and the
cells' M1 fits every cut. A cut can therefore break the rule only where M1
of another step lands on or beside it. The candidates were the power
grid's M1 rails and M1 to M2 vias, the router's M1 wires, patches and M1 to
M2 vias, and the GDS merge.

A KLayout script in the Python of the tool setup read the routed GDS band by
band over the whole die, with no sampling. For every V0 cut it asked whether
both sides on one axis lie wholly outside M1, first with the cells' M1
alone and then with all M1 (cells, top-level wires and patches, via cells
and macros). It also counted the cuts that any M1 other than the cells'
reaches within 1 dbu (0.25 nm), and listed the origin of that M1. The
script asks more than the rule, because a side that is only partly covered
counts as a misfit. It was seen to flag both cuts of a test layout with a
router-style VIA12 and a top-level M1 wire over an inverter's cuts, and
none without them. It is not kept in the repository, because it is a
diagnosis and not a project check.

The table below gives its counts on the final GDS of the main build.

==========================================  ==========
Count                                       Main build
==========================================  ==========
V0 cuts of standard cells                   4,889,510
V0 shapes of any other origin               0
Cuts that misfit the cells' own M1          0
Cuts that misfit all M1                     23,423
Cuts reached by M1 of another step          23,724
... by router M1 wire                       11,507
... by router M1 patch                      701
... by router VIA12 (M1 enclosure)          22,913
... by power-grid rails or vias             0
==========================================  ==========

Every cut that misfits is reached by the router's M1, and none by the power
grid, whose rails are 18 nm like the cells' own and whose M1 to M2 via
arrays have no M1 enclosure. The GDS merge copies the cells unchanged and
adds no V0. The two cuts of the sign-off run, looked at one by one, are
among the 23,423. At each, in an OR2x2 and an AO22x1, the cut sits on a
horizontal M1 pin stub 18 nm high, and the router ran a vertical M1 wire
across the stub at the cut with a VIA12 on either side, so the M1 covers
all four sides of the cut. At other cuts the router's M1 wire or the 22 nm
M1 enclosure of its VIA12 lies 9 to 18 nm beside a vertical pin bar, or a
9 nm patch fills the notch between the two.

The detailed route and the ECO routed from M1 (``route_bottom`` M1 in
flow/settings.tcl), so the router drew signal wire on M1 (2,270.5 um in the
main build's route stage) and placed M1 to M2 vias off the cells' pin
bars, on M1 tracks that do not line up with them.

3 Fix
=====

Commits c75aa77 and c3e4fb4 route on M2 to M7 in the detailed route and in
the ECO's rounds and reroutes, and keep the vias on M1 inside the cells'
pins (``-via_in_pin_bottom_layer`` and ``-via_in_pin_top_layer`` M1, setting
``pin_via_layer``). The router's check in the final stage still starts at
M1. The power grid, the cells and the GDS merge are unchanged. The rule's
row is taken off signoff/pending, and the next whole sign-off run judges
it again.

4 Results
=========

The fixed layout was built with ``make final LAYOUT_THREADS=4`` at commit
c3e4fb4. The table below compares it with the main build.

==============================================  ==========  ==========
Figure                                          Before      After
==============================================  ==========  ==========
M1 wire segments in the final DEF               20,148      0
M1 patches in the final DEF                     8,847       0
VIA12 in the final DEF                          401,549     408,162
Router violations at the end of detailed route  2           0
Cells moved by the ECO for router violations    14          0
Cuts that misfit all M1 (whole die)             23,423      0
Cuts reached by M1 of another step (whole die)  23,724      0
Setup WNS, final stage                          +37.5 ps    +37.9 ps
Hold WNS, final stage                           +13.3 ps    +10.0 ps
DRC group, V0.M1.AUX.3, 98 of 486 windows       2           0
==============================================  ==========  ==========

With no M1 of another step within 1 dbu of any cut, every cut on the die
has the M1 of its cell's own layout around it, as in the stock blocks. The
DRC group on the fixed layout, run as before, passed::

   PASS  drc          3 of 3 items passed, 1757 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 70733 markers lie in 13 rules that stock blocks break too, and are not judged

Among the rules that stock blocks break too, and which are not judged, the
markers of M1.S.4-5 (50), M1.S.6 (56) and V1.S.4 (171) went to none in the
same windows.

5 Not checked
=============

The DRC group checks a fifth of the windows. Both runs drew the same ones,
as far as the window files show (97 at the same place by their V0 cuts, one
with no V0), and no other seed was run. The evidence for the rest of the
die is the diagnosis, which is not the deck. The routing group also ran on
the fixed layout with ``-j 2`` and passed (5 of 5 items, 7.3361e5 um of
signal wire). No other sign-off group was run on it, so LVS, timing and
power sign-off of it are still to come with the next whole sign-off run.
The four-lane layout's two cuts were not examined, since that layout is
gone.
