==============================================================================
SRAM clock gating
==============================================================================

Release 1.0 clocks every SRAM on every cycle, and the kit's SRAM views
charge 1.345 pJ on each clock edge whatever the chip enable, so each SRAM
draws about 2.8 mW at any duty. Release 1.2 clocks each macro through a
gate that only an access opens (doc/plan.rst section 2.1). This record
gives the baseline on release 1.0, the layout of the change and the
sign-off figures before and after.

1 Baseline on release 1.0
=========================

1.1 Access duty
---------------

``make sram-duty`` runs the testbench's ``workload`` run with a probe in
each wrapper (tb/probe/sram_probe.sv) and counts the core cycles with the
macro's chip enable set, over every cycle of the run (53,727, from the
start of the simulation, equal to the bench's ``FIGURE cycles``). The run
was made on the RTL of release 1.0 (commit a10968f, whose design files
equal v1.0). Gating a macro saves (1 - duty) x 2.69 mW by the kit's views.
The duties are given in the table below.

=====================================  ===============  ======  ======  ======  ===========
SRAM wrapper (under the top)           Macro            Reads   Writes  Duty    Saving (mW)
=====================================  ===============  ======  ======  ======  ===========
lane 0 store, even words               fakeram7_128x64  1,155   2,196   0.0624  2.522
lane 0 store, odd words                fakeram7_128x64  1,162   2,196   0.0625  2.522
lane 1 store, even words               fakeram7_128x64  685     1,708   0.0445  2.570
lane 1 store, odd words                fakeram7_128x64  716     1,706   0.0451  2.569
lane 2 store, even words               fakeram7_128x64  671     1,689   0.0439  2.572
lane 2 store, odd words                fakeram7_128x64  669     1,687   0.0439  2.572
delay bank 0                           fakeram_256x128  4,456   3,599   0.1499  2.287
delay bank 1                           fakeram_256x128  4,467   3,598   0.1501  2.286
delay bank 2                           fakeram_256x128  4,488   3,606   0.1507  2.285
delay bank 3                           fakeram_256x128  4,498   3,610   0.1509  2.284
pattern memory                         fakeram_256x64   2,079   256     0.0435  2.573
Total                                                                           27.042
=====================================  ===============  ======  ======  ======  ===========

The predicted saving is 27.04 mW of the 29.59 mW that the 11 SRAM clocks
draw, so the target of release 1.2 is a fall of the workload's power by
at least 0.8 x 27.04 = 21.63 mW. About 14,000 of the run's cycles are
reset, configuration and the final drain, in which the ungated macros are
clocked too.

1.2 Power by group
------------------

The release 1.0 layout was rebuilt from commit 0930e1c by ``make final``
on four layout threads (102,165 cells in the flow's count, setup +42.1 ps,
hold +15.9 ps) and the sign-off's power and drop checks were run on it
(``signoff run signoff/cobalt_wme.toml --only power,ir -j 4``). Both
passed, with 61.203 mW, the figure of release 1.0. ``make power-groups``
sums its power/instances.tsv as the table below shows. The clock tree is
the tree's buffers and every ICG.

=============  =======  ==========
Group          Cells    Power (mW)
=============  =======  ==========
SRAMs          11       31.077
Clock tree     868      8.418
Registers      18,554   18.918
Other logic    785,457  2.791
Total                   61.203
=============  =======  ==========

Every SRAM draws 2.820 to 2.833 mW. The count of other logic holds the
taps, fillers and decaps, which draw nothing.

1.3 Clock
---------

``make check-clocks`` on that layout gives core_clk a mean insertion delay
of 324.0 ps at SS, a largest of 357.8 ps and a skew of 156.1 ps. The
SRAM clock pins arrive as the table below gives.

==========================  ============  ==========================  ============
SRAM                        Arrival (ps)  SRAM                        Arrival (ps)
==========================  ============  ==========================  ============
lane 0 store, even          324.0         delay bank 0                315.7
lane 0 store, odd           324.0         delay bank 1                311.5
lane 1 store, even          267.8         delay bank 2                311.8
lane 1 store, odd           318.4         delay bank 3                313.5
lane 2 store, even          298.5         pattern memory              323.1
lane 2 store, odd           298.5
==========================  ============  ==========================  ============

2 Design and review
===================

The change was written into doc/plan.rst sections 2.1, 3, 4.1 and 5,
doc/units.rst section 8 and doc/integration.rst sections 3.4 and 6.2
(commit 6547c20) before the RTL, and reviewed from the requirements and
those sections alone. The findings, CG-01 to CG-16, are in
doc/design_review.rst section 6. The RTL (commit 60d638f) changes the three
wrappers only. The twelve runs of the bench pass on it with the figures of
release 1.0 (latency 4,096, 1,000 code words a kilocycle, 15.7% of offered
slices and 5.3% of their macroblocks marked), the unit benches meet 27 of
28 verdicts with the known miss of ``back_to_back`` (R3-3), and coverage
stays at 98.8% of lines and 98.5% of branches.

3 Run 25, the layout
====================

Run 25 is ``make final`` on the gated RTL, with the floorplan, bumps and
grid of release 1.0. Synthesis gives 93,070 cells against 93,616, with the
11 gates in and the units 0.2 to 1.0% apart, which the changed netlist
gives from the same script.

3.1 Clock tree
--------------

The first clock-tree run hung each gate on a net two levels above the
register leaves, in the place of the old leaf. The gate and its leaf
buffer take longer than two tree levels (a lead of 62 to 83 ps from the
gate's clock pin to the macro's at SS), so the SRAM pins arrived 72 to
148 ps after the mean at their registers even with the strongest leaf.
Larger gates gained at most 15 ps. The stage now picks the feed net by its
arrival, with the gate's lead and the chain. The table below gives the
stage's choice for each SRAM.

=====================  =====  ============  =========  ==========  =========  ===========
SRAM                   Leaf   Chain         Distance   Gap to      Pin slew   Enable
                              buffers       (um)       registers   (ps)       slack (ps)
                                                       (ps)
=====================  =====  ============  =========  ==========  =========  ===========
lane 0 store, even     x12    0             39.0       +8.7        27.8       263.6
lane 0 store, odd      x8     0             22.3       -1.9        36.3       259.9
lane 1 store, even     x12    0             15.2       +0.8        27.5       197.2
lane 1 store, odd      x12    0             25.9       +1.6        27.5       186.0
lane 2 store, even     x12    1             93.3       +17.5       27.8       233.6
lane 2 store, odd      x12    1             69.5       +13.7       27.8       239.9
delay bank 0           x8     1             92.0       -7.0        36.3       354.8
delay bank 1           x6f    3             153.5      -4.7        43.4       262.4
delay bank 2           x8     5             264.9      -9.6        36.3       255.1
delay bank 3           x12    3             151.0      +2.3        27.5       207.6
pattern memory         x6f    0             26.1       -11.5       43.4       200.5
=====================  =====  ============  =========  ==========  =========  ===========

The enable slack is that of the gate's clock-gating setup at SS after the
tree's repair, read on the tree stage's database. The gate's setup in the view is 85 ps, and the enable's
slack at each gate is 88 to 120 ps below that at the macro's ``ce_in``,
the lead and the setup together (CG-11). Delay bank 2 hangs high on the
tree with five chain buffers, which gives its paths less common clock
path than the others.

3.2 Layout
----------

The tree stage ended with setup +26.2 ps and hold +10.2 ps. After routing
and the ECO the flow reads setup +36.3 ps and hold +13.7 ps at SS and FF in
both modes, with 102,218 cells (52.2% utilization), 1.1% of the cell area
in hold buffers and no SLVT cell. The first global route's overflow fell
from 7,141 to 6,148 tracks, and it was cleared before detailed routing as
in release 1.0.
