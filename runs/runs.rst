==============================================================================
Runs
==============================================================================

1 Table of runs
===============

Each row is one run of the flow on the RTL as it stood in the work tree,
with the last stage that it reached. Slack is the worst over the functional
and shift modes at SS (setup) and at SS and FF (hold). It is read at the
last stage that the run reached, or after the tree where the run stopped
at global route, with extracted wires after detailed route and estimated
wires before. Overflow is that of the first global route. Area is the
standard-cell area without the SRAMs (13 SRAMs, 9,209.4 um2, up to
run 18). A dash marks a
figure that the run did not reach. Runs 1 to 18 have four lanes and 13
SRAMs, and from run 19 on the block has three lanes and 11 SRAMs
(8,487.1 um2).

==  ==========  =======  ==========  =========  =========  ========  ===========  =========  =============
#   RTL cells   Stage    WNS (ps)    TNS (ns)   Hold (ps)  Overflow  Router DRC   Area um2   Record
==  ==========  =======  ==========  =========  =========  ========  ===========  =========  =============
1   10,299      place    +127        0          -          -         -            1,866      synthesis.rst
2   123,251     place    -42         -15.2      -          -         -            19,248     floorplan.rst
3   123,251     cts      -1,162      -59.4      -          -         -            -          scan_port_registers.rst
4   151,772     place    -168        -121.7     +0.4       -         -            24,503     outline_from_netlist.rst
5   151,772     cts      -117        -81.6      +12.7      -         -            24,976     outline_from_netlist.rst
6   162,259     grt      -264        -377.8     +10.1      15        -            26,836     global_route_overflow.rst
7   162,259     grt      -           -          -          117       -            -          global_route_overflow.rst
8   162,259     grt      -           -          -          102       -            -          global_route_overflow.rst
9   162,259     grt      -298        -365.3     +13.2      52        -            26,818     global_route_overflow.rst
10  162,259     final    -294        -331.6     +7.4       52        4            27,037     first_route.rst
11  162,259     grt      -315        -406.2     +10.2      1         -            26,845     global_route_overflow.rst
12  162,259     final    -302        -368.0     +13.1      0         0            27,286     final_run.rst
13  108,045     place    -           -          -          -         -            -          equivalence.rst
14  108,493     place    -15         -0.14      +10.8      -         -            17,090     run14.rst
14  108,493     final    +39         0          +12.1      0         0            17,600     run14.rst
15  108,292     final    +18         0          +14.6      0         0            17,715     run15.rst
16  108,292     final    +28         0          +15.5      0         0            17,747     run16.rst
17  108,747     final    +29         0          +14.7      0         0            17,639     run17.rst
18  108,747     final    +30         0          +13.8      0         0            17,667     run18.rst
19  93,616      final    +38         0          +13.3      0         0            15,227     run19.rst
20  93,616      final    +38         0          +12.0      0         0            15,090     run20.rst
21  93,616      final    +42         0          +0.8       0         0            15,052     run21.rst
22  93,616      final    +42         0          +18.6      0         0            15,194     bumps_50um.rst
23  93,616      final    +42         0          +15.9      0         0            15,052     release_1.0.rst
24  101,204     place    +28.5       0          +35.0      -         -            16,076     splicer_rate.rst
25  93,070      final    +36         0          +13.7      0         0            15,097     sram_clock_gating.rst
26  95,084      final    +25.6       0          +15.1      0         0            15,367     run28.rst
27  94,827      final    +49.7       0          +13.8      0         0            15,421     run28.rst
28  95,152      final    +36.9       0          +13.3      0         0            15,465     run28.rst
29  95,518      final    +42.8       0          +13.3      0         0            15,549     run29.rst
==  ==========  =======  ==========  =========  =========  ========  ===========  =========  =============

Run 1 is on the partial RTL, with empty shells for
the ingress, the lanes and the splicer. Runs 2 to 12 are on the complete
RTL, which grew from run to run while its units were written. Runs 7, 8, 9
and 11 stopped at the first global route, which fails the stage on
overflow. Run 10 went on past that check in a copy of the script outside
the project, and its figures are those after detailed route. Run 12 is
the first run of the flow from placement to GDS. Run 13 was made for the
equivalence check, on the RTL of a later hour, and went as far as
placement. Runs 15 to 17 are on the RTL of freeze and the outline it
fixed: run 15 on commit 11e89f4 with the flow of that time, run 16 on the
same RTL with port buffers and slew margins, and run 17 on the frozen RTL
of commit 203a044. Their sign-off runs are in runs/signoff_run16.rst and
runs/signoff_run17.rst. Run 18 repeats run 17 with setup repair at
placement. Run 19 is the first layout at three lanes (commit b999faf, flow
of commit bdeb13f); detailed route left two router violations, which the ECO stage of
commit 4f0bfc3 mended when the run was taken to GDS again. Run 20 has the new
power grid, clock tree and routing layers, and its sign-off run stopped at
the crossing check (runs/run20.rst section 5). Run 21 is the layout of the whole sign-off run in
runs/signoff_run21.rst. Runs 22 and 23 have the bumps on the package's 50 um pitch and
the ECO's hold margin of 13 ps. Run 22's hold repair also padded ends that
met the margin (runs/bumps_50um.rst section 3), and run 23, which mends only
the ends below it, is the layout of release 1.0 (runs/release_1.0.rst).
The splicer's rate on the RTL of release 1.0, a simulation without layout,
is recorded in runs/splicer_rate.rst.

Run 24 placed the second attempt at a splicer at the line rate
(runs/splicer_rate.rst section 5) on the floorplan of release 1.0, with
106,837 placed cells at 54.4% utilization. That RTL is not the design of
this version.

Run 25 is the layout of release 1.2, with the SRAM clock gates, on the
floorplan, bumps and grid of release 1.0 (runs/sram_clock_gating.rst). It
was made in the work tree, again by ``make signoff`` in a clean clone of
commit 9ace2d7, whose DEF equals it byte for byte, and a third time by
``make signoff`` in a clean clone of commit 8b4d91b, the release build,
with the same figures (runs/release_1.2.rst section 1). Its clock report's
core_clk skew of 185.3 ps is read in runs/clock_skew.rst, without a new
layout.

Runs 26 to 28 carry the repairs of runs/run28.rst on the floorplan, bumps
and grid of release 1.0. Run 26 (commit 1874b5a, in the work tree) has the
ingress, BIST and counter repairs and the splicer's second walk, run 27
(the same RTL) adds the ``ahb_rst_n`` constraint, and run 28 adds the
splicer's split-run lead and is the build of ``make signoff`` in a clean
clone of commit a47c256.

Run 29 carries the repair of the ingress's dropping after a core reset
(runs/run29.rst) on the same floorplan, bumps and grid, and is the build of
``make signoff`` in a clean clone of commit a441cdb.

2 What was not run
==================

The early sign-off ran twice on the placed DEF of run 6 (section 3), and
not on the constraints of its last fix. The equivalence check passed on
run 13 only (runs/equivalence.rst). Runs 2 to 12 kept no copy of their RTL,
which changed under each synthesis, so their netlists could not be
checked. Synthesis now keeps that copy in its build folder. From run 6 on,
the layout stages ran with ``make -o`` on the synthesized netlist, so that
RTL landing meanwhile did not start them again.

3 Early sign-off of run 6
=========================

``signoff run signoff/cobalt_wme.toml --early`` on the placed DEF took 19
minutes and failed the ``sdc`` check. Ports carried delays in the mode in
which the limits give them no budget.

::

   FAIL  sdc          23 of 27 items passed, 1125 s
     fail input_delay/func: ahb_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns as written at SS);
          test_scan_in[10], ... and 12 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
     fail output_delay/func: test_scan_out[0], ... and 13 more: no [[timing.port]] gives output_ns
     fail input_delay/shift: ahb_haddr[0], ... and 82 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns)
     fail output_delay/shift: ahb_hrdata[0], ... and 66 more: no [[timing.port]] gives output_ns

The lock, placement (taps), exceptions and constrained checks passed.
These ports now keep a zero delay, so that the project's own constraint
check still finds every path timed, and a ``set_max_delay`` in place of a
budget, as ``core_rst_n`` already had, with hold cut. The shift mode also
cut the functional data pins of the scan flops, whose library checks do not
depend on ``SE``. Before that cut the shift mode timed functional paths
across the phases and missed setup by 21 ps at placement.

The second early run, 22 minutes, passed every port delay and failed two
items.

::

   FAIL  constrained  18 of 19 items passed, 1316 s
     fail crossings/shift: test_clk0 to test_clk1: no bound on the paths to g_lane[0].u_lane/held$_SDFFE_PP0P_/D,
          g_lane[0].u_lane/u_decoder.abort_seen$_SDFF_PP0_/D and 1492 more; ...
   FAIL  sdc          26 of 27 items passed, 1316 s
     fail limits/shift: set_max_delay: 5 (at most 1)

The sign-off reads paths between the four shift clocks as crossings, which
a false path leaves unbounded, and the limits allow no bound above 1.0 ns.
The functional data pins of the scan flops are now bounded by
``set_max_delay 1000 -ignore_clock_latency`` in the shift mode, which the
functional mode asks of the same paths, and the idle functional ports by
1.0 ns in place of 5.0 ns. The project's constraint check passes on these
constraints in both modes. The early sign-off has not been run on them.
