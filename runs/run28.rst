==============================================================================
Run 28: repairs of the splicer, ingress, BIST and constraints
==============================================================================

Run 28 is the layout of commit a47c256, built by ``make signoff`` in a
clean clone with ``build`` linked to an empty folder. It carries six
repairs to the design of release 1.2 on the same floorplan, bumps and grid.
Runs 26 and 27 were made in the work tree on the way (runs/runs.rst).

1 Faults and repairs
====================

Each fault below failed a test of the project's own bench on the RTL of
commit 6814923 (the RTL of release 1.2), and the test passes on commit
a47c256. doc/verification.rst section 8.2 gives the failing lines.

==========================  ==========================================  ==========================================  ========================
Fault                       Cause                                       Repair                                      Test
==========================  ==========================================  ==========================================  ========================
Marked slice left part-     The decision, source and merge shared one   The merge has a walk of its own, and each   run ``short_runs`` (extra
written when its bytes lie  walk of four runs, whose oldest run was     unit keeps only the byte it last used, so   bench), rule ``cut`` of
in many short runs          held by stale keep bytes, so lookups        progress no longer depends on the number    ``splicer_merge_check``
                            missed until the one-pass limit cleared     of runs (doc/units.rst section 6.3)
                            the slice
Marked slice written after  The lead rule counted bytes only, and an    Each split run of a slice adds 32 slots to  run ``dense_runs`` (extra
the egress read it          entry of a run that starts after a bubble   the lead of its macroblocks, so the writer  bench), rule ``behind`` of
                            costs the writer up to 16 cycles            stays ahead of the egress (doc/units.rst    ``splicer_merge_check``
                                                                        section 6.2)
BIST START cut the packet   ``ts_in_tready`` fell as soon as START      The port closes only after a packet's last  run ``bist``
being taken                 reached the core, and the drain counted     beat, and the drain counts from then
                            from START
Packet lost after a core    ``dropping`` was forced in every reset      ``dropping`` is set on entry into the       run ``core_reset``
reset that the source       cycle, so a low ``ts_in_tvalid`` in the     reset, and any later low ``ts_in_tvalid``
idled through               reset proved nothing                        ends it
SLICES_OFFERED counted      The count took the slice event without      The count takes MARK_EN as the hand-over    run ``ahb_reset``
with MARK_EN clear          MARK_EN                                     does
``ahb_rst_n`` not timed     It stood among the idle inputs against      It is an AHB-Lite input on ``ahb_clk``      the sign-off's ``slack``
on ``ahb_clk``              ``core_clk``, hold cut                      (1.0 ns, hold checked)                      and ``sdc`` checks
==========================  ==========================================  ==========================================  ========================

The seventh change is to CI. ``make check-cases`` passed with the scan
SRAM-clock case not run when no layout existed, which is always so in CI.
The case now runs on the placed netlist that CI's own flow writes, and
``make check-cases`` fails when any case cannot run.

2 Layout
========

The figures of runs 25 to 28 are given in the table below, from each run's
final summary report (``build/final/final.summary.rpt``).

============================  =========  =========  =========  =========
Figure                        Run 25     Run 26     Run 27     Run 28
============================  =========  =========  =========  =========
Synthesized cells             93,070     95,084     94,827     95,152
Placed cells                  102,218    103,948    104,651    105,411
Cell area (um2)               15,097     15,367     15,421     15,465
Utilization                   52.2%      52.8%      52.9%      53.0%
Setup, flow, SS (ps)          +36.3      +25.6      +49.7      +36.9
Hold, flow, SS and FF (ps)    +13.7      +15.1      +13.8      +13.3
Hold buffers, of cell area    1.1%       1.0%       1.1%       1.3%
Router violations             0          0          0          0
============================  =========  =========  =========  =========

The second walk and the split-run counters add about 2,100 synthesized
cells. The removal check of ``ahb_rst_n`` at the AHB reset synchronizer was
0.22 ps short at placement. Hold repair put two hold buffers on the port,
and the final report meets it by 105.5 ps in run 27 and by 104.1 ps in run
28.
The first global route of run 28 overflowed on 2,106 gcell edges and its
repair iterations left none, with 104% of capacity in the tightest gcell
at (187.0, 63.8) um.

3 Sign-off
==========

The clean clone of commit a47c256 built the layout and the views from an
empty build folder (four layout threads as pinned, 13 minutes to the GDS
and 6 more for the views),
checked the power sources and ran ``signoff run signoff/cobalt_wme.toml -j
4 --record``, which took 77 minutes and ended as follows.

::

  PASS  slack        39 of 39 items passed, 2488 s
  PASS  drc          3 of 3 items passed, 2389 s
  OPEN  mutants      1 of 2 items passed, 2925 s
  PASS  ir           2 of 2 items passed, 4254 s
  PASS  routing      5 of 5 items passed, 4616 s
  SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the sign-off runs of release 1.2 (run 25) and of run 28 are
given in the table below, from runs/signoff.csv and the run's report.

==================================  ===============  ===============
Figure                              Run 25           Run 28
==================================  ===============  ===============
Setup, worst of both modes          +49.0 ps         +48.4 ps
Hold, worst of both modes           +9.5 ps          +11.8 ps
Workload power, TT                  50.50 mW         51.34 mW
Synthesized cells (sign-off count)  93,059           95,141
Cell area                           15,097.1 um2     15,465.8 um2
Timed endpoints                     74,511           76,151
Static drop, functional             0.585%, 0.591%   0.641%, 0.590%
Clock-pin slew at TT                33.2 ps          32.9 ps
Mutants, all and control            25 and 18        25 and 18
==================================  ===============  ===============

The ``ahb_rst_n`` paths are judged against their new budget. Its recovery
and removal checks at the AHB reset synchronizer have 692.5 ps and 105.6 ps
at SS and 40.0 ps of removal at FF. The setup path of the worst slack runs
inside the splicer's merge (``avail`` to ``out_byte``), and the new path
from ``ts_in_tvalid`` to the ``ts_in_tready`` register has 269 ps at TT.
The port skew of ``core_clk`` at SS is 48.7 ps against its limit of 50 ps,
the narrowest margin of the run. The mutant check drew the same changes as
run ``so/mut_final`` and left the same five survivors and two in control
logic (doc/verification.rst section 8.3).

4 Project checks
================

``make checks``, the second part of ``make signoff``, then passed every
check on the views' netlist and the final DEF, with the figures below.

::

  FIGURE scan_chain_min 1185
  FIGURE scan_chain_max 1186
  PASS scan shift
  FIGURE mbist_faulty_sram_found 1
  PASS memory BIST
  PASS reset from X
  FIGURE hold_buffer_area_pct 1.54
  PASS hold buffer area (limit under 10%)
  FIGURE shift_ir_drop_vdd_pct 0.215
  FIGURE shift_ir_drop_vss_pct 0.172
  PASS shift IR drop (limit 3.0% per rail)
  FIGURE clock_core_clk_skew_ps 153.5
  PASS clock report (func)
  PASS clock report (shift)

The whole ``make signoff`` took 119 minutes and exited 0. The project's
count of hold buffers on the views' netlist (3,819 cells, 238.3 um2, 1.54%
of the cell area) is above the flow's final summary (206.7 um2, 1.3%),
although both count the cells that hold repair named. The difference was
not traced, and both lie far under the limit of 10%. The clock report's core_clk skew fell from 185.3
ps to 153.5 ps, and it has no limit (runs/clock_skew.rst).

5 Release run and what was not run
==================================

``signoff run signoff/cobalt_wme.toml --release -j 4 --out
build/so_release`` then ran on the same build in 79 minutes and failed on
the mutant check alone, with the record check passing against
runs/signoff.csv.

::

  FAIL  mutants      1 of 2 items passed, 3566 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL cobalt_wme (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

This version is not named as a release. The DRC deck ran on 98 of the
die's 486 windows with one seed, and the SRAM paths, power and drop come
from the kit's typical views, as in every earlier run. The weaknesses of the repairs are listed in
README.rst section 2.
