==============================================================================
Sign-off run on the layout of run 21
==============================================================================

1 Run
=====

``make signoff`` ran once in a clean clone of commit 35de0b0, with
``build`` linked to an empty folder and eight layout and synthesis threads.
It built the block from the RTL to the GDS (run 21, runs/run21.rst) and the
views, whose read-backs all passed (runs/views.rst section 6), ran
``signoff run signoff/cobalt_wme.toml -j 4 --record`` and then ``make
checks`` on the views' netlist and the final DEF. The command took 68
minutes (4,096 s to its last check) and held about 32 GB. Its verdict::

   SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutant check, whose miss stands on its pending
row. The run wrote runs/signoff.csv (18 figures), which is committed with
this record, and the record check is not applicable on the run that writes
the file. The block is therefore not signed off.

A first run at commit 09c7746 (run 20) was stopped after its crossing check
failed on an AHB register at the end of chain 0 (runs/run20.rst section 5).

2 Checks
========

The checks are listed in the order in which they reported.

============  =======  ========================================================
Check         Verdict  Figures
============  =======  ========================================================
lock          PASS     2 of 2
size          PASS     2 of 2, 93,189 cells buffers and ties aside
structure     PASS     7 of 7, the 8 unread AHB inputs listed
design        PASS     14 of 14
crossings     PASS     9 of 9
lvs           PASS     7 of 7, 0 of 104,027 nets open, no short
coverage      PASS     lines 98.8% (3,277 of 3,318), branches 98.5%
equiv         PASS     6 of 6, 18,554 registers and 1,075 macro inputs
grid          PASS     7 of 7
bench         PASS     20 of 20, every run of the bench
rtl           PASS     7 of 7
power         PASS     61.2 mW on the workload, func, TT
placement     PASS     4 of 4
gatesim       PASS     24 of 24, synthesized and final netlists
ir            PASS     VDD 0.785%, VSS 0.719% (at most 2.4%)
parasitics    PASS     3 of 3
electrical    PASS     13 of 13, worst slew 198 ps (at most 320)
slack         PASS     39 of 39, setup +50.8 ps, hold +2.2 ps
corners       PASS     11 of 11
drc           PASS     3 of 3, 98 of 486 windows
mutants       OPEN     all 24 of 30 (80%, at least 85%), control 18 of 20
exceptions    PASS     3 of 3
constrained   PASS     19 of 19
clocks        PASS     22 of 22, clock-pin slew at TT 33.7 ps (at most 60)
sdc           PASS     27 of 27
macros        PASS     15 of 15
routing       PASS     5 of 5, 0 of 104,025 signal nets open, none above M7
goals         PASS     latency 4,096 cycles, 1,000 code words a kcycle
============  =======  ========================================================

Not applicable: frozen (nothing is frozen), antenna (the kit has no
antenna rules), rebuilt (no view listed), levels (no hardened block below),
faults (none listed) and record (the file was written by this run).

3 Main lines
============

The lines of the report for the former misses and the thinnest margins
were these::

   pass drop/VDD: 0.78514 % (at most 2.4), 5.5 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 164.16)
   pass drop/VSS: 0.71943 % (at most 2.4), 5.04 mV at g_lane[2].u_lane/u_encoder.u_store.g_macro[0].u_sram.u_macro (10.52, 12.576)
   pass slew/func/TT: 33.669 ps (at most 60), g_lane[2].u_lane/u_encoder.u_marker.steps[28]$_DFFE_PP_/CLK; 0 of 18554 pins over
   pass setup/func/SS: 0.050756 ns (at least 0), u_splicer/u_source.last[7]$_DFFE_PP_/QN to u_splicer/u_merge.room[2]$_DFFE_PP_/D
   pass hold/func/FF: 0.015317 ns (at least 0), u_delay_buffer/u_arbiter.bank_wb_sel[3]$_DFF_P_/QN to u_delay_buffer/g_bank[3].u_bank.u_macro/wd_in[107]
   pass hold/shift/FF: 0.002174 ns (at least 0), test_scan_in[13] to g_lane[2].u_lane/u_encoder.u_packer.s4_code[18]$_DFFE_PP_/SI
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The table compares the former misses with the whole run on run 17.

=========================  ==========================  ==========================
Figure                     Run 17 (four lanes)         Run 21 (three lanes)
=========================  ==========================  ==========================
Static drop, VDD and VSS   2.93% and 3.46% at 71.9 mW  0.785% and 0.719% at 61.2 mW
Clock-pin slew at TT       113.5 ps, 33 pins over      33.7 ps, none over
DRC, V0.M1.AUX.3           2 in 111 of 551 windows     0 in 98 of 486 windows
Record                     no row                      written
Mutants, all               23 of 30                    24 of 30
Setup and hold             +37.2 ps and +14.7 ps       +50.8 ps and +2.2 ps
=========================  ==========================  ==========================

4 Notes and what was not checked
================================

The hold margin is thin: +2.2 ps in the shift mode at FF, on the path of
runs/run21.rst section 3, where the flow read +0.8 ps. The DRC deck ran on
98 of the 486 windows and no other seed was drawn, so the rest of the die
rests on the whole-die diagnosis of runs/drc_v0.rst, made on an earlier
layout of the same flow. Power and drop take the SRAMs' power from their
Liberty views, and every path through an SRAM is an estimate, since the
SRAM views are typical only. The command notes that the false paths inside
one clock of constraints/shift.sdc (line 92) need the project's proof,
which is the scan shift simulation of ``make checks`` (doc/plan.rst section
3). The six survivors of the mutant check are those of doc/verification.rst
section 8.3.

5 Project's own checks
======================

``make checks`` ran after the command in the same ``make signoff``, on the
views' netlist and the final DEF, and every check passed. The table gives
their figures.

==============================  ===============================================  ============
Check                           Figure                                           Limit
==============================  ===============================================  ============
Scan shift, four phases         16 chains, 18,552 of 18,552 flops, 1,159 to      every bit
                                1,160 a chain (0.09% apart), no mismatch
Memory BIST on the netlist      clean run passes, stuck bit 5 of the pattern     both
                                memory found as memory 10
Reset from an unknown state     0 unknown edges of core and AHB control outputs  0
SLVT share                      0 of 102,166 cells (0.00%)                       25%
Hold-buffer area                162.13 um2, 1.08% of 15,052 um2 (2,649 cells)    under 10%
Shift drop, 14.91 mW            VDD 0.195% (1.36 mV), VSS 0.178% (1.25 mV)       3% per rail
Clock report, func              core_clk mean 324.0 ps, max 357.8 ps, skew       none
                                156.1 ps; ahb_clk mean 190.7 ps, skew 10.7 ps
Clock report, shift             skew 62.3 to 98.7 ps over the four phases,       none
                                40 registers a leaf at most
==============================  ===============================================  ============

The skew of ``core_clk`` in the clock report counts the SRAM clock pins,
whose leaves are placed apart from the register tree and run up to 81 ps
early (runs/clock_slew.rst). runs/clock_skew.rst, read on the layout of
release 1.2, bounds any check at an SRAM pin well below this figure and
finds it set by a lane clock gate's enable check, so this explanation most
likely does not hold. The skew at the port registers, which the sign-off
limits, was 20.0 ps at SS against 50 ps. ``make views-ir`` then
collected the drop reports of both modes (functional 5.50 and 5.04 mV,
shift 1.36 and 1.25 mV, VDD and VSS).
