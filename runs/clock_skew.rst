==============================================================================
Clock skew of core_clk, run 25
==============================================================================

The clock report of release 1.2 gives core_clk a skew of 185.3 ps, where
release 1.0 had 156.1 ps (runs/release_1.2.rst section 3, CG-03 in
doc/design_review.rst section 6). This record reads the report and the
database of run 25 to find the pins that set the figure, where the
earliest and latest register leaves sit, and why the figure rose. No layout
was built or changed. The release 1.0 build (run 23) no longer exists, so
its side comes from its records alone.

1 Run and commands
==================

The layout is run 25 as the release build made it: ``make signoff`` in a
clean clone of commit 8b4d91b (runs/release_1.2.rst section 1.2). Its final
DEF, constraints/func.sdc, constraints/shift.sdc and
scripts/clock_report.tcl were copied into a scratch folder outside the
checkout, and every session read that copy, with the slow-corner views,
the placement parasitics and propagated clocks of ``make check-clocks``.
The copy of the DEF has the sha256 of the build's (5e212918...e470ee).

::

   cp build/final/cobalt_wme.def constraints/func.sdc constraints/shift.sdc \
      scripts/clock_report.tcl /var/cache/cobalt-wme/clock/in/
   cp scripts/clock_skew/* /var/cache/cobalt-wme/clock/
   cd /var/cache/cobalt-wme/clock; export FLOW_HOME=/opt/orfs/flow
   DEF=in/cobalt_wme.def SDC=in/func.sdc MODE=func REQUIRE_TREE=1 REPORT=rerun/clocks_func.rpt \
     openroad -no_init -no_splash -exit -threads 4 in/clock_report.tcl
   DEF=in/cobalt_wme.def SDC=in/func.sdc OUT=probe_func \
     openroad -no_init -no_splash -exit -threads 4 skew_probe.tcl
   DEF=in/cobalt_wme.def SDC=in/func.sdc OUT=probe_func \
     openroad -no_init -no_splash -exit -threads 4 skew_paths.tcl
   python3 def_wires.py in/cobalt_wme.def def_wires.tsv
   python3 analyse.py; python3 analyse2.py; python3 tree.py clknet_leaf_0__2268_ 3
   python3 holds.py

The rerun of scripts/clock_report.tcl took 2 minutes and 2.3 GB, and its
report equals the build's script_checks/clocks/clocks_func.rpt byte for
byte::

   clock        registers    skew_ps    mean_ps     max_ps
   core_clk        17843      185.3      336.5      370.1
   ahb_clk           722        8.7      186.8      187.3

skew_probe.tcl loads the copy as the clock report does, writes the timer's
setup and hold skew reports and its clock latency report, and lists every
core_clk clock pin (17,832 flops, the 11 SRAMs, the 25 clock gates) with
its late and early arrival, and every tree net above them with its driver,
the driver's arrival and the net that feeds it. skew_paths.tcl lists the
paths into each clock gate's enable and the worst path of every endpoint,
each with the clock skew that the timer gives it, and the clock path from
the port to each clock select. def_wires.py sums the routed wire of each
net from the DEF's NETS section, and holds.py counts the hold buffers near
given registers. The scripts are in scripts/clock_skew/ and run in the
scratch folder, next to the copy.

2 What the figure measures
==========================

scripts/clock_report.tcl takes the setup skew of the timer's
``report_clock_skew -setup`` and takes the clock uncertainty off. That
skew belongs to one pair: a launching register's clock pin and the clock
pin of a check that it reaches, the late arrival of the first less the
early arrival of the second, less the common path (CRPR). The check may be
a register's, an SRAM's or a clock gate's enable check. The rerun's skew
report names the pair::

   Clock core_clk
    361.30 source latency g_lane[0].u_lane/held$_SDFFE_PP0P_/CLK ^
   -169.58 target latency g_lane[0].u_lane/u_clock_gate.u_icg/CLK ^
     30.00 clock uncertainty
     -6.44 CRPR
   --------------
    215.28 setup skew

215.28 - 30.00 = 185.28 ps, the report's 185.3. The figure is therefore
not a skew between two register leaves. Its capture end is the clock pin of
lane 0's clock gate (``u_clock_gate``, the clock of the lane's decoder and
fetch), and its launch end is ``held``, the lane's slice-ownership
register, one of the three terms of that gate's enable (``held``,
``slice_start`` and the reset, rtl/wm_lane.sv). The check has a setup
slack of +521.65 ps. The layout tool's own report on the routed database
(build/final/final.skew.rpt) names the same pair::

   Clock core_clk
    448.02 source latency g_lane[0].u_lane/held$_SDFFE_PP0P_/CLK ^
   -224.71 target latency g_lane[0].u_lane/u_clock_gate.u_icg/CLK ^
     30.00 clock uncertainty
     -6.72 CRPR
   --------------
    246.59 setup skew

The clock-tree stage's log (build/cts/cts.log) also warned, when the tree
was built, that core_clk reaches a clock gate 169.7 ps before its last
register.

3 Where the ends sit
====================

core_clk passes four clock selects, ``u_clk_sel0`` to ``u_clk_sel3``, one
for each shift clock, and each select roots a sub-tree of its own. The
table gives the two pins of the figure and the earliest and latest
register leaves, with the tree net that drives each and what else it
drives.

================  ============================  ============================  ==================================
End               Unit and pins                 Tree net, driver              Pins on the net
================  ============================  ============================  ==================================
Figure, launch    ``g_lane[0].u_lane``,         ``clknet_leaf_23__2273_``,    37 registers: ``held``, 6 of
                  ``held``                      BUFx8                         ``g_lane[0]`` and 30 of
                                                                              ``g_lane[1]``
                                                                              ``u_encoder.u_marker``
Figure, capture   ``g_lane[0].u_lane``,         ``clknet_leaf_0__2268_``,     no register: the gate and
                  ``u_clock_gate.u_icg/CLK``    BUFx16f                       5 buffers
                  (ICGx4)
Earliest leaf     ``g_lane[1].u_lane``,         ``clknet_leaf_38__2268_``,    16 registers: 15 of ``u_packer``
                  ``u_encoder.u_packer``        BUFx8                         (from ``free_q[0]``), one of
                                                                              ``u_store``
Latest leaf       ``g_lane[2].u_lane``,         ``clknet_leaf_5_g_lane_2``    25 registers of ``u_decoder``
                  ``u_decoder``                 ``__u_lane__02558_``, BUFx8   (from ``fifo_mem[0][33]``)
================  ============================  ============================  ==================================

The next table gives their arrivals at SS, by the late arrival that the
report's mean and largest take and by the early one. Every pin of a leaf
net reads the same arrival with placement parasitics, so each net has one
value. Cells are counted from the port to the pin, the clock select and a
clock gate included, and the wire is the net's routed length.

================  =========  ==========  ==============================================  =========
End               Late (ps)  Early (ps)  Cells from the port                             Wire (um)
================  =========  ==========  ==============================================  =========
Figure, launch    361.30     300.28      14: 6 buffers, ``u_clk_sel2``, 7 buffers        36.8
Figure, capture   202.72     169.58      9: 5 buffers, ``u_clk_sel1``, 3 buffers         175.4
Earliest leaf     303.36     253.72      13: 5 buffers, ``u_clk_sel1``, 7 buffers        41.1
Latest leaf       370.13     307.94      14: 6 buffers, ``u_clk_sel2``, 2 buffers,       20.2
                                         lane 2's gate, 4 buffers
================  =========  ==========  ==============================================  =========

The 1,214 registers behind lane 0's gate arrive at 304.5 to 314.0 ps (mean
311.7), through the gate, a BUFx16f with 117.9 um of wire, a BUFx12 and a
BUFx8 leaf. The earliest leaf hangs two levels below
``clknet_leaf_2__2268_``, the feed net that the clock-tree stage chose for
the gate of lane 0's odd store, which also drives the read-data gates of
both of lane 0's stores. The latest leaf is one of lane 2's gated
decoder leaves. The latest SRAM pin, delay bank 2 at 364.88 ps, is 5.3 ps
before it. The timer's latency report gives the same register ends::

   253.72         network latency g_lane[1].u_lane/u_encoder.u_packer.free_q[0]$_DFF_P_/CLK
           370.13 network latency g_lane[2].u_lane/u_decoder.fifo_mem[0][33]$_DFFE_PP_/CLK
   ---------------
   253.72  370.13 latency
           116.41 skew

4 Arrivals and checks
=====================

The clock pins fall into the groups of the table below, with their late
and early arrivals at SS.

==============================  ======  ================  ================
Pins                            Count   Late (ps)         Early (ps)
==============================  ======  ================  ================
Register clock pins             17,832  303.36 to 370.13  253.72 to 307.94
SRAM clock pins                 11      318.04 to 364.88  268.47 to 309.78
Lane clock gates                3       202.72 to 238.35  169.58 to 196.11
SRAM clock gates (release 1.2)  11      248.03 to 297.37  208.05 to 250.96
Read-data clock gates           11      248.03 to 286.48  208.05 to 236.73
==============================  ======  ================  ================

The four sub-trees are not balanced against each other. The table gives
each clock select's output and the registers below it.

==============  =========  =========  =========================  ========================================
Clock select    Out, late  Registers  Late arrival (ps)          Main units
                (ps)                  min / mean / max
==============  =========  =========  =========================  ========================================
``u_clk_sel0``  173.67     3,922      312.9 / 338.2 / 364.9      delay buffer (3,888)
``u_clk_sel1``  139.80     4,642      303.4 / 318.5 / 334.8      lanes 0 and 1 (2,317 and 2,270)
``u_clk_sel2``  192.93     4,640      340.2 / 359.2 / 370.1      lane 2 (1,897), ingress, delay buffer
``u_clk_sel3``  169.35     4,639      313.3 / 330.3 / 344.6      splicer (2,903), lane 2, delay buffer
==============  =========  =========  =========================  ========================================

The selects stand together on the south edge. ``u_clk_sel1`` is fed
through 5 buffers from the port and ``u_clk_sel2`` through 6, and the
output of ``u_clk_sel2`` arrives 53.1 ps after that of ``u_clk_sel1``.
The gate of each lane leads its own
registers by the cells behind it: lane 0's gate by 109.0 ps (202.72 to a
mean of 311.7), lane 1's by 108.0 ps and lane 2's by 127.4 ps.

The table gives the worst setup skew into each kind of capture pin,
without the uncertainty, from the paths into each gate's enable and from
the worst path of every endpoint (36,762 ends).

===============================  ==========================================================  =========
Capture pins                     Worst launch                                                Skew (ps)
===============================  ==========================================================  =========
Lane 0's gate                    ``g_lane[0].u_lane/held`` (361.30)                          185.3
Lane 0's gate, next launches     ``u_core_reset.unit_rst`` (332.30),                         156.3,
                                 ``u_ingress/u_dispatch.slice_start[0]`` (327.06)            151.1
Lane 1's gate                    ``u_core_reset.unit_rst``; its own ``held`` (305.13)        140.7;
                                                                                             86.8
Lane 2's gate                    ``u_ingress/u_dispatch.slice_start[2]``                     124.9
SRAM clock gates                 ``u_mbist/mem[2]`` into lane 0's odd store gate             69.8 to
                                                                                             118.1
Read-data gates                  each wrapper's ``read_done``                                55.3 to
                                                                                             84.7
Registers and SRAM pins          at most 370.13 - 253.72; on the worst path of each          at most
                                 endpoint ``u_delay_buffer/u_list.rd_entry[38]`` to          116.4;
                                 ``g_lane[0].u_lane/u_fetch.entry_slot[8]``                  96.4
===============================  ==========================================================  =========

Lane 1's ``held`` sits below ``u_clk_sel1`` with its gate, so the pair
shares 33.1 ps of common path. Lane 0's ``held`` sits below
``u_clk_sel2`` and shares only the root buffer with its gate (CRPR
6.44 ps).

5 Cause
=======

5.1 Run 25
----------

The report's figure is the enable check of lane 0's clock gate. The gate's
clock pin must come early, because it drives a branch of 1,214 registers
four cells deep, and it arrives at 169.58 ps early. The register that
opens it, ``held``, hangs on a leaf of the ``u_clk_sel2`` sub-tree, the
latest of the four, at 361.30 ps late, 24.8 ps after the mean of all pins
and 49.6 ps after the registers behind the gate. The two share only the
root buffer. The lead of the gate over its registers (109.0 ps), the
lateness of ``held`` after those registers (49.6 ps) and the early/late
difference on the gate's own path (33.1 ps), less the common path
(6.4 ps), make the 185.3 ps.

The register leaves themselves lie within 66.8 ps by their late arrivals
(303.36 to 370.13), and no pair of register or SRAM clock pins can exceed
116.4 ps. Both ends of that spread are ordinary leaves: 16 and 25
registers, 41.1 um and 20.2 um of wire, where the 630 register leaf nets
have a median of 30.4 um and a largest of 98.6 um. The early end sits below
``u_clk_sel1``, the early sub-tree, and the late end behind lane 2's gate
below ``u_clk_sel2``, the late one.

The SRAM clock gates do not set the figure. The SRAM pins arrive 268.47 ps
early at the soonest, which bounds any check at them to 101.7 ps, and the
worst check at a new SRAM gate is 118.1 ps. No hold buffer drives a tree
net (0 of 814 nets). Near ``held``'s leaf there are 76 hold buffers within
5 um of its registers, 20.9 per 100 um2 against 6.8 over the die, but they
lie on data paths and move no clock arrival. The long net on the figure's
path is the gate's feed net, ``clknet_leaf_0__2268_`` (175.4 um), and the
gate's clock pin is its first load: it reads the driver's arrival of
202.72 ps.

5.2 Release 1.0, from its records
---------------------------------

The records of run 23 give the skew (156.1 ps), the mean (324.0 ps), the
largest arrival (357.8 ps) and the 11 SRAM pins (267.8 to 324.0 ps), and
name no pair (runs/release_1.0.rst section 5, runs/sram_clock_gating.rst
section 1.3). Since a launch arrives at 357.8 ps at the latest, the
capture pin of 156.1 ps arrived early at 201.7 ps or before. In run 25 the
SRAM pins' early arrivals are 0.835 to 0.849 of their late ones, which puts
run 23's earliest SRAM pin at about 224 to 227 ps early and any check at an
SRAM pin at 134 ps or less. So the SRAM pins did not set release 1.0's
figure, although runs/signoff_run21.rst section 5 and CG-03 explain it by
them. In run 25 only the three lane gates arrive early before 201.7 ps (all other pins at 208.05 ps
or later), so release 1.0's figure most likely came from a lane gate's
enable check too. The records do not show it.

In run 25 the next launch into lane 0's gate, ``u_core_reset.unit_rst``,
reads 156.3 ps, within 0.2 ps of release 1.0's figure. The rise to 185.3 ps
fits ``held`` on a late leaf in run 25 and not in run 23, but run 23's
arrival at ``held`` is not recorded. The mean rose by 12.5 ps and the
largest by 12.3 ps, which moves all pins together and no pair.

The SRAM pins moved as the table gives (release 1.0 from
runs/sram_clock_gating.rst section 1.3, against the means 324.0 and
336.5 ps).

=====================  ==============  ==============  =========
SRAM                   1.0 (ps)        1.2 (ps)        Moved
                       from the mean   from the mean   (ps)
=====================  ==============  ==============  =========
lane 0 store, even     324.0 (+0.0)    322.3 (-14.2)   -1.7
lane 0 store, odd      324.0 (+0.0)    318.0 (-18.4)   -6.0
lane 1 store, even     267.8 (-56.2)   334.2 (-2.2)    +66.4
lane 1 store, odd      318.4 (-5.6)    334.2 (-2.2)    +15.8
lane 2 store, even     298.5 (-25.5)   359.4 (+22.9)   +60.9
lane 2 store, odd      298.5 (-25.5)   359.4 (+22.9)   +60.9
delay bank 0           315.7 (-8.3)    337.1 (+0.6)    +21.4
delay bank 1           311.5 (-12.5)   358.4 (+21.9)   +46.9
delay bank 2           311.8 (-12.2)   364.9 (+28.4)   +53.1
delay bank 3           313.5 (-10.5)   356.1 (+19.6)   +42.6
pattern memory         323.1 (-0.9)    335.6 (-0.9)    +12.5
=====================  ==============  ==============  =========

Lane 1's even store, 56.2 ps early in release 1.0, now arrives 2.2 ps
before the mean, and the SRAM pins lie from 18.4 ps before the mean to
28.4 ps after it. The gates moved the SRAM pins as CG-01 and CG-02 meant,
and the figure did not follow, since neither release's figure is set at an
SRAM pin.

6 What a later release would change
===================================

Nothing below was tried. The aims are the arithmetic of run 25's arrivals
and would be read again on the layout that makes the change.

==  =======================================  ==================================  ====================
#   Change                                   What moves                          Aim (ps)
==  =======================================  ==================================  ====================
1   ``held`` of lane 0 in the shift phase    lane 0's check from ``held``, as    figure 156.3
    of its gate (below ``u_clk_sel1``), as   lane 1's reads 86.8; the figure
    lane 1's is                              falls to ``unit_rst`` into lane 0
2   Every enable source of the lane gates    each lane check at most             figure about 129
    (3 ``held``, ``unit_rst``, the three     305 - 169.58 - 6.44; then the SRAM
    ``slice_start``) on leaves at 305 ps     gates (118.1) and registers
    or before                                (116.4 at most)
3   The four sub-trees balanced, each at     ``held`` -22.7 ps, lane 0's gate    figure about 148;
    the mean of 336.5 ps                     +18.0 ps; the widest sub-tree       registers within
                                             keeps its own spread                about 52 late
4   Each lane gate split, one gate beside    the gate's clock pin 44.1 ps        figure about 148;
    each of its 4 branch buffers             later (246.84, where                about 119 with 1
                                             ``clkbuf_0_g_lane_0`` drives now)
5   The clock report naming its pair, and    the figure, not the layout          registers 116.4 at
    giving the gates' checks apart from                                          most (96.4 on the
    the register pins                                                            worst paths); gates
                                                                                 apart with slack
==  =======================================  ==================================  ====================

Changes 1 and 2 move registers from one shift phase or leaf to another,
which the scan chains' balance (1,159 to 1,160 flops a chain) and the
placement must allow. Change 3 is a matter for the tree's top, whose
selects now arrive 139.80 to 192.93 ps. Change 4 gives the tree builder
four gates in place of one for each lane and shortens the lead that every
enable check pays. A different feed for the SRAM gates would not move the
figure, whose worst check at an SRAM gate is 118.1 ps. Change 5 alone
would give run 25 as it stands a register figure of 116.4 ps at most.

7 Not checked
=============

Release 1.0's build is gone, so its pair, the arrival at its ``held`` and
its sub-trees are not known, and section 5.2 reads only its records. A
rebuild of commit 0930e1c with the same session scripts would name its
pair. Only the functional mode at SS was read. The shift clocks (skew 66.8
to 87.5 ps in script_checks/clocks/clocks_shift.rpt) and the TT and FF
corners were not. The clock report and this record use placement
parasitics on the routed DEF, as ``make check-clocks`` does. The layout
tool's final.skew.rpt, on routed wires and its own scenes, names the same
pair, but its latency ends (205.09 ps at the pattern memory's SRAM pin,
475.03 ps at a delay-buffer arbiter flop) were not matched against this
reading.

The worst skew between register and SRAM pins is bounded (116.4 ps) and
read on the worst path of each endpoint (96.4 ps), not over every pair. The
timer's skew report could not be made to leave out the gates' checks:
``set_disable_timing`` on the lane gates' enable checks left it at
215.28 ps, and the session ended on a fault at the next step, so the gates
were read path by path. The hold buffers were counted in boxes 5 um around
the leaves' registers, not as a density map. No proposal of section 6 was
built.
