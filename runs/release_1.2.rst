==============================================================================
Release 1.2: SRAM clock gates, sign-off on the layout of run 25
==============================================================================

Release 1.2 clocks each SRAM through a clock gate that only an access opens
(doc/plan.rst section 2.1, runs/sram_clock_gating.rst). The RTL freeze was
reopened for the three SRAM wrappers alone, and the clock-tree stage hangs
the gates on the register tree with a leaf buffer beside each macro. The
outline, bumps, power grid, clocks, modes, pins and locked limits are those
of release 1.0 (commit 0930e1c).

1 Runs
======

Release 1.2 was built twice by ``make signoff``, each time in a clean clone
with ``build`` linked to an empty folder and the four layout threads that
tools/tools.mk pins. Each build ran from the RTL to the GDS, built the views
and read each back, compared the configuration's power sources with the
layout's feed points, ran ``signoff run signoff/cobalt_wme.toml -j 4
--record`` and then ``make checks`` on the views' netlist and the final DEF.

1.1 First build, commit 9ace2d7
-------------------------------

The first build was of commit 9ace2d7. It built run 25, whose DEF equals
that of the work tree byte for byte, and its verdict was::

   SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command took 10,150 s to its last check, on a machine that also ran
the work tree's checks for part of the time. Its runs/signoff.csv is
committed with this record. Its ``make checks`` ran the project's scripts
of commit 9ace2d7, which had not yet the SRAM clock check of the scan shift
simulation or the shift drop from the SRAMs' clock activity, and no
``--release`` run was made on that build.

1.2 Release build, commit 8b4d91b
---------------------------------

The release build is a clean clone of commit 8b4d91b. Its RTL, constraints,
layout scripts, tools/ and signoff/cobalt_wme.toml equal those of commit
9ace2d7. It differs from 9ace2d7 in the project's own checks, the CI
constraint check, signoff/pending and the documents. It rebuilt run 25 with
the same figures: 93,070 synthesized cells, setup +36.3 ps and hold
+13.7 ps after the ECO, 102,218 placed cells at 52.2%, and every sign-off
figure of section 2. The runs/signoff.csv that its
``--record`` run wrote equals the committed one byte for byte. The layout
reached the GDS at minute 33 and the views were read back at minute 45.
The sign-off run took 8,001 s to its last check and gave the same verdict::

   SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` then passed every own check with the scripts of 8b4d91b,
the SRAM clock check of the scan shift simulation and the shift drop from
the SRAMs' clock activity among them (section 5), and ``make signoff``
ended with exit 0 after 235 minutes. The ``--release`` run below and ``make
views-cases`` ran beside its ``make checks`` for the last 53 minutes.

``signoff run signoff/cobalt_wme.toml --release -j 4 --out
build/signoff_release/cobalt_wme`` then ran on the same build, into a
folder of its own. It took 9,546 s to its last check (159 minutes), of
which the first 53 minutes ran beside the build's ``make checks`` and
``make views-cases``. Its verdict::

   SIGNOFF FAIL cobalt_wme (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run nothing may stay open, so the mutant check, open on its
pending row in the first run, fails there::

   FAIL  mutants      1 of 2 items passed, 6797 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s

Every other check passed, and the record check found all 18 figures of
runs/signoff.csv, which the ``--record`` run of this build wrote and which
is committed, equal to its own. The mutant check drew the same 30 mutants
as the ``make signoff`` run and gave each the same verdict (only the bench
run that first caught a mutant differs in some rows), with the same seven
survivors (4, 5, 17, 20 and 27 over all modules, 91 and 101 in control
logic), and that is the only failure of the release run. The block is therefore not signed off,
and release 1.2, like release 1.0, is the best routed database with this
miss standing.

``make views-cases`` ran in the same clone on the views of this build, and
every read-back failed on its bad input::

   FAIL views lef: no macro cobalt_wme in /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef
   FAIL views lef: pin ahb_clk has {{M6 122400 0 122424 84}}, the DEF {M5 122400 0 122424 84} (database units)
   FAIL views gds: 212 top cells (OA331x2_ASAP7_75t_R, NOR2xp33_ASAP7_75t_R, OAI22x1_ASAP7_75t_R), not cobalt_wme alone
   FAIL views liberty: clock to TS out at tt (438.95 ps) is not below ss (337.01 ps)
   FAIL views netlist: 5277 drivers with parasitics in part
   FAIL views netlist: chain 0: u_ahb_slave/live[149]$_SDFF_PP0_ shifts from {flop {u_ahb_slave/live[117]$_SDFF_PP0_}}, not from {flop {u_ahb_slave/live[85]$_SDFF_PP0_}}
   FAIL views netlist read by Yosys
   FAIL views sdc: check_setup finds other unchecked paths in the view than in constraints/shift.sdc
   FAIL views ports: 305 port checks of cobalt_wme_func_ff.lib differ from the block by more than 5.0 ps
   FAIL views reports: no setup SS path for clock:core_clk
   FAIL views ir
   PASS every view check fails on its bad input

``make views-ir`` then collected the drop reports of both modes: 4.10 mV
on VDD and 4.14 mV on VSS in the functional mode, 1.47 mV and 1.36 mV in
shift. ``make power-groups`` on this build's power/instances.tsv gives the
groups of section 4 to the last digit.

2 Checks
========

The checks of the ``make signoff`` run are listed in the order in which
they reported.

============  =======  ========================================================
Check         Verdict  Figures
============  =======  ========================================================
lock          PASS     3 of 3, the locked limits, bench and cases
size          PASS     2 of 2, 92,817 cells buffers and ties aside
structure     PASS     7 of 7
design        PASS     14 of 14
crossings     PASS     9 of 9
equiv         PASS     6 of 6
lvs           PASS     7 of 7, 0 of 104,114 nets open
placement     PASS     4 of 4
bench         PASS     20 of 20, every run of the bench and ``linerate``
coverage      PASS     lines 98.8% (3,277 of 3,318), branches 98.5%
rtl           PASS     7 of 7
gatesim       PASS     24 of 24, synthesized and final netlists
grid          PASS     7 of 7
drc           PASS     3 of 3
mutants       OPEN     all 25 of 30 (83.3%, at least 85%), control 18 of 20
electrical    PASS     13 of 13, worst slew 192.8 ps (at most 320)
parasitics    PASS     3 of 3
slack         PASS     36 of 36, setup +49.0 ps, hold +9.5 ps
corners       PASS     11 of 11
power         PASS     50.5 mW on the workload with the macro power, func, TT
exceptions    PASS     3 of 3
clocks        PASS     22 of 22, clock-pin slew at TT 33.2 ps (at most 60)
sdc           PASS     27 of 27
constrained   PASS     19 of 19
macros        PASS     15 of 15
ir            PASS     VDD 0.585%, VSS 0.591% (at most 2.4%)
routing       PASS     5 of 5, 0 of 104,112 signal nets open
goals         PASS     5 of 5, latency 4,096 cycles, 1,000 code words a
                       kcycle, die area 47,057.2 um2
============  =======  ========================================================

The thinnest margins were these::

   pass setup/func/SS: 0.049005 ns (at least 0), g_lane[0].u_lane/u_decoder.fifo_head[1]$_SDFFE_PP0P_/QN to g_lane[0].u_lane/u_encoder.u_marker.pat_row[2]$_DFFE_PP_/D
   pass hold/func/FF: 0.009486 ns (at least 0), ts_in_tdata[22] to u_ingress/in_data[22]$_DFF_P_/D
   pass hold/shift/FF: 0.014179 ns (at least 0), u_ahb_slave/shadow[235]$_DFFE_PP_/QN to u_ahb_slave/shadow[364]$_DFFE_PP_/SI
   pass drop/VDD: 0.58529 % (at most 2.4), 4.1 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 164.16)
   pass drop/VSS: 0.591 % (at most 2.4), 4.14 mV at g_lane[2].u_lane/u_encoder.u_store.g_macro[0].u_sram.u_macro (10.52, 12.576)
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The worst hold is now on a TS input port at FF, +9.5 ps, where the flow
reads +13.7 ps after the ECO's repair to 13 ps. No SRAM pin is among the
thinnest ends.

3 Before and after
==================

The table gives each figure of release 1.0 (run 23, runs/release_1.0.rst,
and the rebuilt layout of runs/sram_clock_gating.rst section 1) against
release 1.2 (run 25, this sign-off run and its ``make checks``).

==============================  ===========================  ===========================
Figure                          Release 1.0 (run 23)         Release 1.2 (run 25)
==============================  ===========================  ===========================
Workload power, kit's views     61.20 mW                     34.17 mW
Workload power, sign-off        61.20 mW                     50.50 mW (16.33 mW added)
SRAMs, clock tree               31.08 mW, 8.42 mW            4.04 mW, 8.43 mW
Registers, other logic          18.92 mW, 2.79 mW            18.91 mW, 2.80 mW
Static drop, functional         1.078% and 1.101%            0.585% and 0.591%
                                at 61.2 mW                   at 50.5 mW
Static drop, shift              0.279% and 0.287%            0.210% and 0.194%
                                at 14.91 mW                  at 14.94 mW
Setup, func at SS               +50.8 ps                     +49.0 ps
Hold, worst at FF               +15.3 ps                     +9.5 ps
Hold-buffer area                1.08%, 2,651 cells           1.35%, 3,205 cells
Synthesized cells               93,616                       93,070 (sign-off 93,059)
Placed cells, utilization       102,168, 52.1%               102,218, 52.2%
core_clk insertion, mean        324.0 ps                     336.5 ps
core_clk skew                   156.1 ps                     185.3 ps
SRAM clock pins                 267.8 to 324.0 ps            318.0 to 364.9 ps
Clock-pin slew at TT            33.7 ps                      33.2 ps
Mutants, all and control        24 of 30, 18 of 20           25 of 30, 18 of 20
Coverage, lines and branches    98.8%, 98.5%                 98.8%, 98.5%
==============================  ===========================  ===========================

Cells by unit moved by 0.2 to 1.0% with the changed netlist (delay buffer
23,273 to 23,044, lanes 13,342, 13,264 and 13,231 to 13,238, 13,185 and
13,211, splicer 18,535 to 18,352, ingress 6,537 to 6,602), although only
the wrappers changed. The shift drop of release 1.0 was taken with a fixed
0.05 mW for each SRAM. With the SRAMs' clock activity of release 1.0's
netlist it would have been 20.82 mW and 0.452% and 0.459%.

4 Power
=======

The workload's power by the kit's views fell from 61.203 to 34.168 mW, by
27.035 mW. The saving that the SRAMs' duties predict is 27.042 mW
(runs/sram_clock_gating.rst section 1.1), so the change gives 99.97% of it
against the target of 80%. ``make power-groups`` on the sign-off's
power/instances.tsv gives the groups below.

=============  ====================  ====================
Group          Release 1.0 (mW)      Release 1.2 (mW)
=============  ====================  ====================
SRAMs          31.077                4.036
Clock tree     8.418                 8.428
Registers      18.918                18.905
Other logic    2.791                 2.799
Total          61.203                34.168
=============  ====================  ====================

The 11 gates and their leaf buffers add less than the rest of the tree
moved, so the clock tree's power is within 0.01 mW of release 1.0. Each
SRAM now draws 0.247 to 0.300 mW (lane stores and pattern memory) or 0.545
to 0.548 mW (delay banks) by its view. The configuration adds 2.10, 1.09
and 1.39 mW to each delay bank, lane store and pattern memory, 16.33 mW in
all, so that every SRAM draws at least the specified active power in the
drop analysis (1.339 to 1.390, 2.645 to 2.648 and 1.637 mW). The
sign-off's power figure, with that addition, is 50.498 mW.

The saving is the one that the kit's SRAM views give, because they charge
1.345 pJ on every clock edge whatever the chip enable. A compiled SRAM's
saving depends on its own views, which may charge an idle edge less, and
should be measured with them.

5 Project's own checks
======================

The table gives the figures of ``make checks`` in the release build
(section 1.2), which ran the scripts of commit 8b4d91b on that build's
views' netlist and final DEF. The same scripts, run earlier in the work
tree on the first build's netlist and the DEF of run 25, gave the same
figures.

==============================  ===============================================  ============
Check                           Figure                                           Limit
==============================  ===============================================  ============
Scan shift, four phases         16 chains, 18,552 of 18,552 flops, 1,159 to      every bit
                                1,160 a chain (0.09% apart), no mismatch
SRAM clocks in shift            11 SRAMs, 0 clocked, 0 clock-pin edges           none
Memory BIST on the netlist      clean run passes, stuck bit 5 of the pattern     both
                                memory found as memory 10
Reset from an unknown state     0 unknown edges of core and AHB control outputs  0
SLVT share                      0 of 102,231 cells (0.00%)                       25%
Hold-buffer area                203.78 um2, 1.35% of 15,097 um2 (3,205 cells)    under 10%
Shift drop, 14.94 mW            VDD 0.210%, VSS 0.194%, each SRAM 0.05 mW idle   3% per rail
Clock report, func              core_clk mean 336.5 ps, max 370.1 ps, skew       none
                                185.3 ps
Clock report, shift             skew 66.8 to 87.5 ps over the four phases        none
==============================  ===============================================  ============

The gates did not cut core_clk's skew (CG-03). It rose from 156.1 to
185.3 ps, and the SRAM pins now lie 318.0 to 364.9 ps, where lane 1's even
store was 56 ps early before. runs/clock_skew.rst later showed that the
185.3 ps is the enable check of lane 0's clock gate and not a skew between
registers, whose clock pins lie within 116.4 ps.

6 Not checked
=============

The DRC deck ran on a sample of windows, as in release 1.0. Power
and drop take the SRAMs' power from their Liberty views and the added
macro power, and every path through an SRAM is an estimate, since the SRAM
views are typical only. The saving of the gates rests on those views, which
charge every clock edge.
