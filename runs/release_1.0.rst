==============================================================================
Release 1.0: sign-off and release runs on the layout of run 23
==============================================================================

1 Runs
======

``make signoff`` ran once in a clean clone of commit ccad7fd, with
``build`` linked to an empty folder and eight layout threads
(``LAYOUT_THREADS=8`` on make's command line). It built the
block from the RTL to the GDS (run 23) and the views, whose read-backs all
passed, compared the configuration's power sources with the layout's feed
points, ran ``signoff run signoff/cobalt_wme.toml -j 4 --record`` and then
``make checks`` on the views' netlist and the final DEF. The layout's DEF
is byte for byte that of run 23 in the work tree, on the same commit's
design files. The command took 82 minutes (4,898 s to its last check). Its
verdict::

   SIGNOFF OPEN cobalt_wme (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/cobalt_wme.toml --release -j 4`` then ran on the same
build, into a folder of its own (``build/signoff_release/cobalt_wme``).
It took 83 minutes (5,001 s to its last check). Its verdict::

   SIGNOFF FAIL cobalt_wme (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run nothing may stay open, so the mutant check, open on its
pending row in the first run, fails there::

   FAIL  mutants      1 of 2 items passed, 3098 s
     fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   PASS  record       20 of 20 items passed, 0 s

Every other check passed in both runs, and the release run's record check
found all 18 figures of runs/signoff.csv, which the run of ``make signoff``
wrote and which is committed with this record, equal to its own. The mutant
check misses after four attempts (doc/verification.rst section 8.3), and
that is the only failure of the release run. The block is therefore not
signed off, and release 1.0 is tagged as the best routed database with
this miss standing.

A later clean clone of tag v1.0, built by ``make signoff`` with the default
of four layout threads, gave the same verdict with only the mutant check
open, and a runs/signoff.csv equal byte for byte to the committed one. The
whole target took 123 minutes. Release 1.0 therefore builds on four
threads as well as on eight, and tools/tools.mk now pins the count at
four, which a plain ``make signoff`` uses.

2 Checks
========

The checks of the ``make signoff`` run are listed in the order in which
they reported.

============  =======  ========================================================
Check         Verdict  Figures
============  =======  ========================================================
lock          PASS     2 of 2, the locked limits with the die area goal
size          PASS     2 of 2, 93,189 cells buffers and ties aside
structure     PASS     7 of 7, the 8 unread AHB inputs listed
design        PASS     14 of 14
crossings     PASS     9 of 9
lvs           PASS     7 of 7, 0 of 104,029 nets open, no short
equiv         PASS     6 of 6
coverage      PASS     lines 98.8% (3,277 of 3,318), branches 98.5%
grid          PASS     7 of 7
bench         PASS     20 of 20, every run of the bench
placement     PASS     4 of 4
rtl           PASS     7 of 7
gatesim       PASS     24 of 24, synthesized and final netlists
macros        PASS     15 of 15
power         PASS     61.2 mW on the workload, func, TT
drc           PASS     3 of 3, 98 of 486 windows
electrical    PASS     13 of 13, worst slew 198 ps (at most 320)
parasitics    PASS     3 of 3
slack         PASS     39 of 39, setup +50.8 ps, hold +15.3 ps
corners       PASS     11 of 11
mutants       OPEN     all 24 of 30 (80%, at least 85%), control 18 of 20
exceptions    PASS     3 of 3
constrained   PASS     19 of 19
clocks        PASS     22 of 22, clock-pin slew at TT 33.7 ps (at most 60)
sdc           PASS     27 of 27
ir            PASS     VDD 1.078%, VSS 1.101% (at most 2.4%)
routing       PASS     5 of 5, 0 of 104,027 signal nets open
goals         PASS     5 of 5, latency 4,096 cycles, 1,000 code words a
                       kcycle, die area 47,057.2 um2
============  =======  ========================================================

Not applicable: frozen (nothing is frozen), antenna (the kit has no
antenna rules), rebuilt (no view listed), levels (no hardened block below),
faults (none listed) and record (the file was written by this run).

3 Main lines
============

The lines of the report for the changes of this release and the thinnest
margins were these::

   pass drop/VDD: 1.0781 % (at most 2.4), 7.55 mV at g_lane[0].u_lane/u_encoder.u_store.g_macro[1].u_sram.u_macro (10.52, 164.16)
   pass drop/VSS: 1.1006 % (at most 2.4), 7.7 mV at g_lane[2].u_lane/u_encoder.u_store.g_macro[0].u_sram.u_macro (10.52, 12.576)
   pass setup/func/SS: 0.050756 ns (at least 0), u_splicer/u_source.last[7]$_DFFE_PP_/QN to u_splicer/u_merge.room[2]$_DFFE_PP_/D
   pass hold/func/FF: 0.015317 ns (at least 0), u_delay_buffer/u_arbiter.bank_wb_sel[3]$_DFF_P_/QN to u_delay_buffer/g_bank[3].u_bank.u_macro/wd_in[107]
   pass hold/shift/FF: 0.015317 ns (at least 0), u_delay_buffer/u_arbiter.bank_wb_sel[3]$_DFF_P_/QN to u_delay_buffer/g_bank[3].u_bank.u_macro/wd_in[107]
   pass die_area_um2/max: 47057 (at most 47058)
   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The table gives the figures before and after the changes of this release,
against the whole run on run 21 (runs/signoff_run21.rst).

==============================  ===========================  ===========================
Figure                          Run 21                       Run 23 (release 1.0)
==============================  ===========================  ===========================
Bumps                           44, closest two 25.168 um    24, closest two 50.336 um
Feed points a rail              325                          169
Static drop, functional         0.785% and 0.719%            1.078% and 1.101%
Static drop, shift              0.195% and 0.178%            0.279% and 0.287%
Hold, shift at FF               +2.2 ps (``test_scan_in``)   +15.3 ps
Hold, func at FF                +15.3 ps                     +15.3 ps
Setup, func at SS               +50.8 ps                     +50.8 ps
Hold-buffer area                1.08%, 2,649 cells           1.08%, 2,651 cells
Placed cells                    102,166                      102,168
Mutants, all                    24 of 30                     24 of 30
Die area goal                   not in the limits            47,057.2 um2, passes
==============================  ===========================  ===========================

The ECO's hold repair now aims at 13 ps (runs/bumps_50um.rst section 3).
It found the two ends of the shift mode at FF under that margin and added
two hold buffers, and the flow's worst hold rose from +0.8 to +15.9 ps. The
sign-off's worst hold is now +15.3 ps in both modes, on one path into
bank 3 that the flow reads at +15.9 ps.

4 Hold margin against the sign-off
==================================

``make hold-spread`` in the same clone, on run 23 and this sign-off run, compares the flow's
hold slack with the sign-off's at every endpoint within 40 ps at FF:

======  ========  ========  =========  ====  ============  ============
Mode    Flow min  Sign-off  Endpoints  Thin  Optimism max  Thin max
        (ps)      min (ps)                   (ps)          (ps)
======  ========  ========  =========  ====  ============  ============
func    15.86     15.32     19,414     346   7.29          2.51
shift   15.86     15.32     16,625     308   4.29          2.24
======  ========  ========  =========  ====  ============  ============

The flow reads hold at most 7.3 ps better than the sign-off, as on run 21,
so an end repaired to the margin of 13 ps signs off at 5.7 ps or more. No
end signs off under 15.3 ps.

5 Project's own checks
======================

``make checks`` ran after the command in the same ``make signoff``, on the
views' netlist and the final DEF. The table gives their figures.

==============================  ===============================================  ============
Check                           Figure                                           Limit
==============================  ===============================================  ============
Power sources                   169 a rail, equal to the layout's feed points    equal
Scan shift, four phases         16 chains, 18,552 of 18,552 flops, 1,159 to      every bit
                                1,160 a chain (0.09% apart), no mismatch
Memory BIST on the netlist      clean run passes, stuck bit 5 of the pattern     both
                                memory found as memory 10
Reset from an unknown state     0 unknown edges of core and AHB control outputs  0
SLVT share                      0 of 102,168 cells (0.00%)                       25%
Hold-buffer area                162.26 um2, 1.08% of 15,052 um2 (2,651 cells)    under 10%
Shift drop, 14.91 mW            VDD 0.279% (1.95 mV), VSS 0.287% (2.01 mV)       3% per rail
Clock report, func              core_clk mean 324.0 ps, max 357.8 ps, skew       none
                                156.1 ps; ahb_clk mean 190.7 ps, skew 10.7 ps
Clock report, shift             skew 62.3 to 98.7 ps over the four phases,       none
                                no unclocked register
==============================  ===============================================  ============

6 Stale sources and views
=========================

With the configuration's sources put back to those of run 21 (the points
of tests/cases/sources_stale), ``make signoff`` on run 23 stopped before
the sign-off command::

   MISS 78 VDD feed points of the layout are not sources, first ('M9', 54.16, 55.273)
   MISS 234 VDD sources are not feed points of the layout, first ('M9', 30.16, 55.273)
   FAIL power sources: signoff/cobalt_wme.toml does not match build/final/bumps.toml; run make power-sources
   make: *** [Makefile:399: signoff] Error 2

``make views-cases`` then ran in the same clone on the views of run 23,
and every read-back failed on its bad input::

   FAIL views lef: no macro cobalt_wme in /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef
   FAIL views lef: pin ahb_clk has {{M6 121536 0 121560 84}}, the DEF {M5 121536 0 121560 84} (database units)
   FAIL views gds: 212 top cells (OA331x2_ASAP7_75t_R, NOR2xp33_ASAP7_75t_R, OAI22x1_ASAP7_75t_R), not cobalt_wme alone
   FAIL views liberty: clock to TS out at tt (421.75 ps) is not below ss (324.27 ps)
   FAIL views netlist: 4681 drivers with parasitics in part
   FAIL views netlist: chain 0: u_ahb_slave/live[117]$_SDFF_PP0_ shifts from ...
   FAIL views netlist read by Yosys
   FAIL views sdc: clocks {core_clk {1000.0 0.0 500.0} ahb_clk {2000.0 0.0 1000.0}}, constraints/shift.sdc ...
   FAIL views ports: 307 port checks of cobalt_wme_func_ff.lib differ from the block by more than 5.0 ps
   FAIL views reports: no setup SS path for clock:core_clk
   FAIL views ir
   PASS every view check fails on its bad input

``make views-ir`` collected the drop reports of both modes from this run:
7.55 and 7.70 mV in the functional mode, 1.95 and 2.01 mV in shift.

7 Not checked
=============

The DRC deck ran on 98 of the 486 windows with one seed. Power and drop
take the SRAMs' power from their Liberty views, and every path through an
SRAM is an estimate, since the SRAM views are typical only. The sheet solve
of doc/design_review.rst R5-3 puts 10.4 to 10.8 mV on the path to a corner
store against the measured 7.7 mV, and the cause was not traced. The ECO
stage reports one pin at or over the flow's own limits, the input pin
inside the clock tree that run 21 left at 60.8 ps at SS against the flow's
60 ps (runs/run21.rst section 2), which is not a sign-off limit.
