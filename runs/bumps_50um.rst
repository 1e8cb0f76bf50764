==============================================================================
Supply bumps on the package's 50 um pitch
==============================================================================

1 Cause and fix
===============

The bump array of run 21 stood in four rows of eleven, VDD and VSS in turn
along each row, 25.168 um from each bump to the next. It read the 50 um bump
pitch as the pitch of each rail, where the package's pitch is the spacing
between any two neighbouring bumps, so the package cannot build that array
(doc/design_review.rst RL-01).

flow/bumps.tcl now lays one array of both rails. Columns and rows spread
evenly between landings that keep half their 14 um from the die's edges,
each as many as the pitch allows, and the rails alternate along both. On the
265.68 x 177.12 um die that is 6 columns 50.336 um apart and 4 rows 54.373
um apart, 24 bumps, 12 a rail. The grid and the straps are those of run 21.
The flow writes the bump table (``bumps.csv``) and the feed points under each
landing (``bumps.toml``, 169 a rail against 325 before), and
``make power-sources`` writes those points into signoff/cobalt_wme.toml.
The floorplan check reads the table and fails on two bumps closer than
50 um.

=========================  ==========================  ==========================
Figure                     Run 21                      New array
=========================  ==========================  ==========================
Bumps                      44, 22 a rail               24, 12 a rail
Closest two bumps          25.168 um                   50.336 um
Closest two of one rail    50.336 um                   74.1 um
Farthest die point from    36.9 um                     57.8 um, at the corners
a bump of one rail
Feed points a rail         325                         169
=========================  ==========================  ==========================

2 Drop on the new bumps
=======================

The layout does not change with the bumps, so the drop was first judged on
the routed layout of run 21 with the new sources, by ``signoff run
--only ir`` in a folder of its own (run ``so/ir21``, 990 s)::

   PASS  ir           2 of 2 items passed, 990 s
   pass drop/VDD: 1.0781 % (at most 2.4), 7.55 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 164.16)
   pass drop/VSS: 1.1006 % (at most 2.4), 7.7 mV at g_lane[2].u_lane/u_encoder.u_store.g_macro[0].u_sram.u_macro (10.52, 12.576)

The worst points are the lane stores in the two western corners, each under
a landing of one rail and up to 55.3 um from a bump of the other, as the
plan expected (doc/plan.rst section 5.1.2). Both rails stay under the aim of
2.0% and the limit of 2.4%. The flow's own estimate (vectorless, 0.2
toggles a cycle on the inputs) rose from 1.27% and 1.32% to 1.54% and 1.53%
on the same layout.

=====================  ==========  ==========  ==========
Rail                   Run 21      New array   Limit
=====================  ==========  ==========  ==========
VDD, functional        0.785%      1.078%      2.4%
VSS, functional        0.719%      1.101%      2.4%
=====================  ==========  ==========  ==========

The drop of the release layout in both modes is given in the release
record (runs/release_1.0.rst).

3 Hold margin of the ECO
========================

Hold at FF in the shift mode signed off at +2.2 ps in run 21 (flow +0.8 ps),
because the ECO repaired hold only below zero. ``make hold-spread`` times
every endpoint within 40 ps at FF in the flow (flow/hold_spread.tcl) and
compares it with the sign-off's slack at the same endpoint
(scripts/hold_spread.py). On run 21 and its sign-off run it gave:

======  ========  ========  =========  ====  ============  ============
Mode    Flow min  Sign-off  Endpoints  Thin  Optimism max  Thin max
        (ps)      min (ps)                   (ps)          (ps)
======  ========  ========  =========  ====  ============  ============
func    15.86     15.32     19,414     346   7.29          2.51
shift   0.84      2.17      16,625     310   4.29          2.24
======  ========  ========  =========  ====  ============  ============

Optimism is the flow's slack less the sign-off's at one endpoint, and thin
endpoints are those under 20 ps in either. The flow read no endpoint more
than 7.3 ps better than the sign-off, so the ECO now repairs hold to 13 ps
in every scene (``eco_hold_margin``), 5 ps kept at sign-off plus 7.3 ps
rounded up.

The first layout with that margin (run 22) found two endpoints under it, in
the shift mode at FF, and the hold repair added 2,439 cells, 2,414 of them
``HB1`` buffers on scan inputs that already met the margin, because the
repair pads ends that meet it narrowly. Hold buffers rose from 1.0% to 1.9%
of the cell area and the worst flow hold from 0.8 to 18.6 ps. The ECO's
repair now mends only the ends below the margin, and run 23 is the layout
with that repair (runs/release_1.0.rst).

4 Not checked
=============

The sheet solve of doc/design_review.rst R5-3 puts 10.4 to 10.8 mV on the
path to a corner store, and the sign-off measured 7.7 mV. The cause of the
difference was not traced. The bump landings touch the die's edges, with no
clearance for a seal ring.
