==============================================================================
Run 29: repair of the ingress's dropping after a core reset
==============================================================================

Run 29 is the layout of commit a441cdb, built by ``make signoff`` in a
clean clone with ``build`` linked to an empty folder. It carries one repair
to the design of run 28 (commit a47c256, runs/run28.rst) on the same
floorplan, bumps and grid. No other layout was made for it.

1 Fault and repair
==================

The fault failed two tests of the project's own bench on the RTL of commit
a47c256, and both pass on commit a441cdb. doc/verification.rst section 8.2
gives the failing lines.

==========================  ==========================================  ==========================================  ========================
Fault                       Cause                                       Repair                                      Test
==========================  ==========================================  ==========================================  ========================
Packet lost when a core     ``dropping`` was set on entry into the      On entry ``dropping`` is set only if        run ``core_reset``
reset meets a source        reset whatever the port had shown, and the  ``port_open`` shows a packet open at the    (third short reset), run
between packets that        low ``ts_in_tvalid`` of the cycle before    port, that is, if the last beat taken       ``bist`` (the packet
offers its next packet as   ``ts_in_tready`` fell was seen only in the  before ``ts_in_tready`` fell had no         held through the core
``ts_in_tready`` falls      entry cycle, where the set won; the same    ``tlast``, and an earlier reset's dropping  reset in the BIST)
                            cause dropped the packet held through a     is kept (doc/interface.rst section 5.1)
                            core reset inside a BIST
==========================  ==========================================  ==========================================  ========================

While the AHB reset is asserted as well, the set stays unconditional,
because ``port_open`` and the register that finds the entry start unknown
at power-up and the design cannot tell a joint reset from power-up.

2 Layout
========

The figures of runs 28 and 29 are given in the table below, from each run's
final summary report (``build/final/final.summary.rpt``) and synthesis
report (``build/synth/cells.rpt``).

============================  =========  =========
Figure                        Run 28     Run 29
============================  =========  =========
Synthesized cells             95,152     95,518
Placed cells                  105,411    105,612
Cell area (um2)               15,465     15,549
Utilization                   53.0%      53.2%
Setup, flow, SS (ps)          +36.9      +42.8
Hold, flow, SS and FF (ps)    +13.3      +13.3
Hold buffers, of cell area    1.3%       1.3%
Router violations             0          0
============================  =========  =========

The RTL change is one term of one flip-flop's set, and synthesis gave 366
more cells. Runs 26 and 27, on the same RTL with one constraint added,
differed by 257; the cells by unit were not compared. The first global route
overflowed on 2,285 gcell edges and its repair iterations left none, with
102% of capacity in the tightest gcell at (93.5, 39.9) um. The layout took
17 minutes to the GDS on four layout threads, and the views 7 more.

3 Sign-off
==========

``make signoff`` then checked the power sources and ran ``signoff run
signoff/cobalt_wme.toml -j 4 --record``, which took 84 minutes and ended as
follows.

::

  PASS  slack        39 of 39 items passed, 3037 s
  PASS  ir           2 of 2 items passed, 3264 s
  OPEN  mutants      1 of 2 items passed, 3332 s
  PASS  clocks       22 of 22 items passed, 4891 s
  PASS  routing      5 of 5 items passed, 5052 s
  SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the sign-off runs of runs 28 and 29 are given in the table
below, from runs/signoff.csv and the run's report.

==================================  ===============  ===============
Figure                              Run 28           Run 29
==================================  ===============  ===============
Setup, worst of both modes          +48.4 ps         +51.5 ps
Hold, worst of both modes           +11.8 ps         +8.2 ps
Workload power, TT                  51.34 mW         51.57 mW
Synthesized cells (sign-off count)  95,141           95,507
Cell area                           15,465.8 um2     15,549.7 um2
Timed endpoints                     76,151           76,151
Static drop, functional             0.641%, 0.590%   0.611%, 0.594%
Clock-pin slew at TT                32.9 ps          32.4 ps
Port skew, core_clk at SS           48.7 ps          21.8 ps
Mutants, all and control            25 and 18        24 and 18
==================================  ===============  ===============

The worst setup path runs inside the splicer's merge (``state`` to
``avail``). The worst hold is in the shift mode at FF, from
``test_scan_in[2]`` to a packet-list flop (+8.2 ps), and in the functional
mode at FF inside the AHB slave (+14.1 ps). The ``ahb_rst_n`` checks at the
AHB reset synchronizer have 742.7 ps of recovery and 57.5 ps of removal at
SS and 19.5 ps of removal at FF. The port skew of ``core_clk`` at SS fell
from 48.7 to 21.8 ps, so the narrowest margin of run 28 is gone.

The mutant check drew a new set on this RTL. It caught 24 of 30 over all
modules (80%, 85% needed) and 18 of 20 in control logic (90%), with two
mutants proved equivalent in each draw. The survivors are 4, 5, 19, 20, 27,
91 and 101, the same changes as in run 28, and mutant 10, which inverts
``engine_ctx[1]`` in the splicer's ready select. The sign-off proved that
change equivalent on commit a47c256 and left it unproved here. The term it
changes acts only while ``engine_busy`` is set, and every use of ``ready``
goes through ``pop_ready``, which is low then. ``make mutant-equiv``
proves with Yosys and SAT that the change alters no output and no next
state of the splicer, over every input and every present state, and the
same inversion in the lane release select fails that proof as it must
(doc/verification.rst section 8.3).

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
  PASS SLVT share (limit 25%)
  FIGURE hold_buffer_area_pct 1.52
  PASS hold buffer area (limit under 10%)
  FIGURE shift_ir_drop_vdd_pct 0.167
  FIGURE shift_ir_drop_vss_pct 0.168
  PASS shift IR drop (limit 3.0% per rail)
  FIGURE clock_core_clk_skew_ps 126.8
  PASS clock report (func)
  PASS clock report (shift)

The shift draws 15.32 mW (0.55 mW for the 11 idle SRAMs). The whole ``make
signoff`` took 131 minutes and exited 0. The project's count of hold
buffers on the views' netlist (3,745 cells, 236.9 um2, 1.52%) is again
above the flow's final summary (197.3 um2, 1.3%); the difference was not
traced, and both lie far under the limit of 10%.

5 Release run and what was not run
==================================

``signoff run signoff/cobalt_wme.toml --release -j 4 --out
build/so_release`` then ran on the same build in 69 minutes and failed on
the mutant check alone, with the record check passing against
runs/signoff.csv.

::

  FAIL  mutants      1 of 2 items passed, 2734 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL cobalt_wme (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

This version is not named as a release. The DRC deck ran on a sample of windows with one seed, and the SRAM paths,
power and drop come from the kit's typical views, as in every earlier run.
The ingress's term for a core reset that the AHB reset shares is reached
only at power-up in the bench, and no run makes both resets at once later.
