==============================================================================
Sign-off run on the layout of run 17
==============================================================================

1 Run
=====

The layout of run 17 was built in a clean clone of the project, with
``build`` linked to an empty folder, by ``make final`` and ``make views``
at commit 203a044. Synthesis had been run in that clone on the same RTL
just before the commit, and its content stamp matched, so ``make final``
kept it. The clone then took the later sign-off configuration (commit
42ec819, crossing entries only), and ``make signoff`` found every stage up
to date by its content stamps, ran the command with four workers and then
the project's own checks, whose scan-shift build an earlier ``make checks``
in the clone had left up to date. The command took 3 hours and 3 minutes
(10,966 s to its last check) and held about 32 GB in its own process. Its
verdict was SIGNOFF FAIL: 23 checks passed, five failed (gatesim, ir, drc,
clocks, record), mutants stayed open on its pending row, and five did not
apply.

The checks are listed in the order in which they reported.

============  =======  ========================================================
Check         Verdict  Figures or first failing item
============  =======  ========================================================
lock          PASS     2 of 2
design        PASS     14 of 14
size          PASS     2 of 2 (1.0873e5 synthesized cells)
structure     PASS     7 of 7, with the 8 unread AHB inputs that are listed
crossings     PASS     9 of 9; ahb_rst_n into the address phase taken on its
                       reason
coverage      PASS     3 of 3
lvs           PASS     7 of 7, SRAMs taken as their LEF pins
bench         PASS     20 of 20; latency 4,096, 1,000 lane code words per 1,000
                       cycles
equiv         PASS     6 of 6, with the test inputs held at 0
grid          PASS     7 of 7
rtl           PASS     7 of 7; 27 of 65,261 points rest on random cycles
gatesim       FAIL     24 of 25: every run passes, so the pending row for the
                       gate-level runs had to go
placement     PASS     4 of 4
drc           FAIL     3 of 4: two violations of V0.M1.AUX.3
electrical    PASS     13 of 13
parasitics    PASS     3 of 3
slack         PASS     39 of 39; setup +37.2 ps, hold +14.7 ps
corners       PASS     11 of 11
mutants       OPEN     23 of 30 caught (76.7%, 85% needed), on its pending row
power         PASS     4 of 4; 71.9 mW at the workload
exceptions    PASS     3 of 3
constrained   PASS     19 of 19
clocks        FAIL     20 of 22: clock-pin slew at TT 113.5 ps against 60 ps,
                       33 pins
sdc           PASS     27 of 27
ir            FAIL     0 of 2: VDD 2.93%, VSS 3.46% against 2.4%
macros        PASS     15 of 15
routing       PASS     5 of 5 (8.3866e5 um of signal wire)
goals         PASS     3 of 3
record        ERROR    runs/signoff.csv has no row for the block
frozen,       N/A      nothing to judge
antenna,
rebuilt,
levels,
faults
============  =======  ========================================================

2 Misses
========

Each miss stands in signoff/pending with its figure.

The gate-level runs now all pass, from all ones and from random starts, on
the synthesized and the final netlist, since the delay buffer bounds its
wait for an owed reset (commits 11e89f4 and 203a044). The check failed only
because the pending row for the old miss was still there. The row is
removed.

The clock-pin slew at TT is over its 60 ps limit on 33 of 21,323 pins::

   fail slew/func/TT: 113.52 ps (at most 60), u_delay_buffer/u_arbiter.bank_addr[5]$_DFF_P_/CLK; 33 of 21323 pins over

The worst pin lies on the leaf net ``clknet_leaf_133__2560_``, whose
BUFx6f drives 28 arbiter flops and the clock pins of delay-buffer banks 0
and 1, which load it far more than a flop. The flow's timing has no TT
scene and the tree has no clock slew limit, so nothing in the flow saw it.
The fix is a slew limit for the tree and its repair, with the SRAM clock
pins on leaf buffers of their own, or an ECO that upsizes and splits these
leaves on the routed database.

The static drop misses at the workload's 71.9 mW::

   fail drop/VDD: 2.9331 % (at most 2.4), 20.5 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 174.96)
   fail drop/VSS: 3.4586 % (at most 2.4), 24.2 mV at g_lane[2].u_lane/u_encoder.u_store.g_macro[0].u_sram.u_macro (10.52, 12.576)

Both worst points are lane-store SRAMs in the west corners of the die. The
15 bumps of each rail stand on a 50 um grid that starts 33 um (VDD) and
55 um (VSS) from the west edge, so these corners are fed from over 40 um
away. A denser bump grid, or one that reaches the die's edges, is the next
change to try; the flow's own vectorless estimate (4.0% and 4.6% at SS) had
pointed the same way.

DRC found two violations of one rule that the stock blocks do not have::

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (53.00, 161.06) in cobalt_wme, (47.42, 63.85) in cobalt_wme

The two places have not been examined yet. The deck covered 111 of 551
windows, so the count is a lower bound.

The record check needs a row for the block in runs/signoff.csv, which a
run with ``--record`` writes. This run was made without it, so the file
does not exist yet.

3 Notes that need work
======================

The command noted that the paths of the false path inside one clock at
constraints/shift.sdc line 92 (hold cut to the scan flops' functional data
pins in the shift mode) need the project's proof or assertion. It is given
in doc/plan.rst section 3: ``test_scan_en`` is held at 1 there, so the scan
flop reads only its scan input, and the scan shift simulation checks every
chain bit by bit. The DRC check ran its deck on 111 of the die's 551
windows, drawn at random, so other windows may hold more violations. The
RTL comparison rests 27 of its 65,261 compare points, in the splicer's
decision unit, on 20,000 random cycles rather than a proof.

4 Project's own checks
======================

``make signoff`` ran ``make checks`` after the command. Every check passed, with the figures
of runs/run17.rst section 7 (the same netlist and DEF)::

   PASS scan shift
   PASS memory BIST
   PASS reset from X
   PASS SLVT share (limit 25%)
   PASS hold buffer area (limit under 10%)
   PASS shift IR drop (limit 3.0% per rail)
   PASS clock report (func)
   PASS clock report (shift)

``make signoff`` then failed, since the command had failed::

   the sign-off command failed, see build/make_signoff.log
