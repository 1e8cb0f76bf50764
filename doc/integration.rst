==============================================================================
Cobalt-WME integration datasheet
==============================================================================

``cobalt_wme`` is a hardened ASAP7 block that takes an MPEG-2 transport
stream on a 32-bit AXI4-Stream, marks the intra slices of selected programs
and returns the stream exactly 4,096 core cycles later. It runs at 1.0 GHz
(SS, 0.63 V, 100 C) with three decoding lanes and 11 SRAM macros, and the
chip carries four copies, one per 25G port. Software configures it over
AHB-Lite. The ports and registers are given in doc/interface.rst, and this
document gives what the chip needs to place, feed, clock, test and time it.

The block's figures are given in the table below. The outline is the one
frozen at three lanes (doc/plan.rst section 4.1), and the layout figures
are those of run 29, the layout of commit a441cdb, from which ``make
views`` wrote the views (runs/run29.rst).

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Die                    265.68 x 177.12 um (3:2), 47,057.2 um2
Core                   261.36 x 172.80 um, 2.16 um margin on every side
SRAMs                  four ``fakeram_256x128`` banks, six
                       ``fakeram7_128x64`` lane stores, one
                       ``fakeram_256x64`` pattern memory
Synthesized cells      95,518 (runs/run29.rst section 2)
Placed cells           105,612, 15,549.2 um2, 53.2% of the core with
                       the SRAMs
Signal layers          M2 to M7 (M1 only inside the cells)
Supply layers          M8 and M9, VDD and VSS only
Signal pins            204, on M4 (west and east) and M5 (south)
=====================  ==============================================

1 Hand-off
==========

``make views`` writes the hand-off views from the final database to
``build/views/`` and reads every one of them back. ``make views-ir``
collects the drop reports after ``make signoff``. Nothing in the list below
is committed, because the Makefile builds each view from the committed
sources.

===================================  ========================================================
File                                 Contents
===================================  ========================================================
``cobalt_wme.gds``                   layout, the final stage's stream-out
``cobalt_wme.v``                     scan-inserted netlist, without taps and filler
``cobalt_wme_chains.json``           chain definitions: scan-in and scan-out port, shift
                                     clock, phase and rising edge, length, flops in shift
                                     order, inversion from scan-in to scan-out
``cobalt_wme_{ss,tt,ff}.spef``       parasitics per corner, one extraction (section 8.3)
``cobalt_wme.lef``                   abstract: pins, supply pins on M8 and M9, obstructions
``cobalt_wme_func_{ss,tt,ff}.lib``   timing models of the functional mode
``cobalt_wme_shift_{ss,tt,ff}.lib``  timing models of the shift mode
``cobalt_wme_{func,shift}.sdc``      constraints of each mode as timed at SS, written flat
``timing_{func,shift}.rpt``          worst setup path at SS and hold paths at SS and FF of
                                     each clock and each port group, with a summary
``ir_{func,shift}.rpt``              worst drop points of each rail, with the files they
                                     come from (``make views-ir``)
===================================  ========================================================

The read-back checks are listed in runs/views.rst with the run they were
last made on. Each of them is seen to fail on a bad input by ``make
views-cases``.

2 Pins
======

2.1 Placement
-------------

The pins are placed at the floorplan and do not move afterwards. Every
signal pin is a 0.024 x 0.084 um shape on the die edge, on M4 on the west
and east edges and on M5 on the south edge, and no pin stands on the north
edge. Neighbouring pins sit 0.096 um apart, one track of their layer, so
the chip's channel must reach each pin on its own track of M4 or M5. The
groups are placed as the table shows. Offsets run along the edge from the
south-west corner.

===================================  ======  =====  ================  ===============================
Group                                Side    Layer  Offsets (um)      Neighbour in the block
===================================  ======  =====  ================  ===============================
TS in, ``ts_in_tready``              west    M4     59.1 to 107.6     ingress
AHB-Lite, resets                     south   M5     0.8 to 79.4       AHB slave and register block
``core_clk``, ``ahb_clk``            south   M5     132.5 and 128.5   clock selects
Test clocks, ``test_mode``, scan     south   M5     132.9 to 259.2    clock selects, chain ends
TS out                               east    M4     54.2 to 89.9      egress
===================================  ======  =====  ================  ===============================

The offsets of the table and of section 11 come from the final DEF of
run 29 (runs/run29.rst). The pin placer places them by their connections,
so they move whenever the netlist changes. Inside each bus
the bits are not in bit order, because the pin placer orders them by their
connections, so the chip's router must take each bit to its own offset.
Every port is registered inside the block, but not always next to its
pins: the logic is placed by its connections, and the ingress's input
registers stand more than 100 um from the TS-in pins (doc/plan.rst
section 4.2). The wire from a pin to its register is part of the block's
own timing and is held to the port budgets of section 8.

2.2 Meeting the chip's channels
-------------------------------

TS in faces the chip's ingress channel on the west, TS out the egress
channel on the east, and the AHB-Lite bus, the clocks and the test ports
come from the south. The chip routes to the pins on M4 and M5 from outside
the die edge. The abstract blocks M1 to M9 over the whole block, so no chip
wire may cross the block on any layer, and the four copies must be spaced
so that the channels between them carry the chip's own wires. The supply
is joined from above on M9 (section 3).

3 Power
=======

3.1 Supply pins
---------------

VDD and VSS are the block's supply nets at 0.63 V (SS). Their pins in the
abstract are the straps of the block's mesh, as listed below. The chip
joins them by bumps on M9, and may also join the M8 straps at the die
edge.

=====  =====  ==========  ==========  ==========  ======  =======================================
Net    Layer  Direction   Width (um)  Pitch (um)  Straps  Extent (um)
=====  =====  ==========  ==========  ==========  ======  =======================================
VDD    M9     vertical    1.8         6.0         43      x 5.26 to 259.06, y 2.151 to 175.06
VSS    M9     vertical    1.8         6.0         44      x 2.26 to 262.06, y 2.151 to 174.969
VDD    M8     horizontal  1.8         6.0         29      x 4.976 to 259.06, y 5.26 to 175.06
VSS    M8     horizontal  1.8         6.0         29      x 2.26 to 263.632, y 2.26 to 172.06
=====  =====  ==========  ==========  ==========  ======  =======================================

The figures are read from the abstract of run 23, the layout of release
1.0 (runs/release_1.0.rst). The x extents of the M9 rows give the first and
last strap, and the straps of the two rails stand half a pitch apart.

3.2 Bumps
---------

The block expects 24 bumps over it on M9, 12 of each rail, in one array on
the package's 50 um pitch (flow/bumps.tcl, doc/plan.rst section 5.1.2). The
array has 6 columns 50.336 um apart and 4 rows 54.373 um apart, and the
rails alternate along both, so that no two bumps stand closer than 50.336
um and every bump's nearest neighbours are of the other rail. Each landing
is 14 um square, lies whole inside the die and joins every M9 strap of its
rail under it. The centres are listed in the table below, with x and y from
the die's south-west corner and the name giving row and column.

=========  =====  ========  ========
Bump       Rail   x (um)    y (um)
=========  =====  ========  ========
VDD_0_0    VDD       7.000     7.000
VSS_0_1    VSS      57.336     7.000
VDD_0_2    VDD     107.672     7.000
VSS_0_3    VSS     158.008     7.000
VDD_0_4    VDD     208.344     7.000
VSS_0_5    VSS     258.680     7.000
VSS_1_0    VSS       7.000    61.373
VDD_1_1    VDD      57.336    61.373
VSS_1_2    VSS     107.672    61.373
VDD_1_3    VDD     158.008    61.373
VSS_1_4    VSS     208.344    61.373
VDD_1_5    VDD     258.680    61.373
VDD_2_0    VDD       7.000   115.747
VSS_2_1    VSS      57.336   115.747
VDD_2_2    VDD     107.672   115.747
VSS_2_3    VSS     158.008   115.747
VDD_2_4    VDD     208.344   115.747
VSS_2_5    VSS     258.680   115.747
VSS_3_0    VSS       7.000   170.120
VDD_3_1    VDD      57.336   170.120
VSS_3_2    VSS     107.672   170.120
VDD_3_3    VDD     158.008   170.120
VSS_3_4    VSS     208.344   170.120
VDD_3_5    VDD     258.680   170.120
=========  =====  ========  ========

The final stage writes the table to ``build/final/bumps.csv`` and the feed
points under each landing to ``build/final/bumps.toml`` (the sign-off's
sources, which ``make power-sources`` writes into signoff/cobalt_wme.toml
``[power]`` and ``make signoff`` compares before it runs) and to
``build/final/bumps_VDD.csv`` and ``bumps_VSS.csv`` (x, y, strap width and
voltage, in um and V). The abstract's supply pins are the M9 and M8 straps
of section 3.1, so a landing anywhere on them connects, but the block's
drop figures hold only for bumps at these positions.

The landings of the outer rows and columns touch the die's edges (16 of
the 24), so a seal ring or a clearance of the package at the die edge needs
a new array.

3.3 Drop budget
---------------

The chip's drop limit is 3% of the supply per rail at 1.25 times the
sustained workload's power, so the block's static limit at the workload's
own power is 2.4%. The block is one level with no partition, so it uses the
whole budget and leaves nothing for the chip's own bump and package drop
(doc/plan.rst section 5). That holds only if the chip lands its bumps at
the block's positions (section 3.2) for every copy and puts no grid of its
own between the bumps and the block's M9. The figures of run 29 are given
in the table below.

==============================  ==============  ==============  ========  ==================================
Analysis                        VDD             VSS             Limit     Run
==============================  ==============  ==============  ========  ==================================
Functional, 51.6 mW workload    0.611%          0.594%          2.4%      runs/run29.rst (sign-off)
Shift, 15.32 mW                 0.167%          0.168%          3.0%      runs/run29.rst section 4
==============================  ==============  ==============  ========  ==================================

The worst functional points are a lane 0 store in the north-west corner
(4.28 mV on VDD) and a clock buffer near the south edge (4.16 mV on VSS),
so the block uses about a quarter of its share of the chip's budget at the
workload. The
functional figures take each SRAM's power from its Liberty view with the
configuration's macro power added, which keeps every SRAM at or above the
specification's active figure, so they bound the specified case
(doc/plan.rst section 5.1.1). ``make views-ir`` collects both drop
maps with their worst points into ``ir_func.rpt`` and ``ir_shift.rpt``.

3.4 SRAM clocks and power
-------------------------

From release 1.2 each SRAM wrapper clocks its macro through a clock gate
that only an access opens (doc/plan.rst section 2.1), so an idle SRAM draws
no clock power, and no SRAM is clocked in shift. The kit's SRAM views
charge every clock edge, so the saving is the one that those views give.
A compiled SRAM put in their place saves according to its own views, and
its idle-edge power should be checked before the block's power figures are
used for it. The drop analysis keeps every SRAM at no less than the
specification's active power (doc/plan.rst section 5.1.1).

4 Keep-out and monitor
======================

The keep-out is a 25.0 x 25.0 um square at x 76.06 to 101.06 and y 76.06
to 101.06 um, centred at one third of the die width and half its height.
It holds the engine's thermal and process monitor over the lanes. Inside
it the block places no cell and draws no wire on M1 to M5, and a ring of
2.16 um around it is kept free of logic. The block's M5 supply straps stop
at its edge. M6 and M7 are open to the block's signals over the keep-out,
and the block routes over it on those layers.

The abstract gives the keep-out as an obstruction on M1 to M5 in the DEF's
blockages, and since it obstructs every layer over the whole block, the
monitor cannot be placed or wired from the chip through the abstract. The
monitor's cell, its supply and its wiring to the chip are not part of the
block and are not planned in any document of the project (section 10.3).

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has three clock sources, given in the table below. Setup
uncertainty is 3% of the period and hold uncertainty 8 ps in every mode.

==================  ========  =============  ======  =======================================
Clock               Period    Rising edge    Mode    Relation
==================  ========  =============  ======  =======================================
``core_clk``        1.000 ns  0              func    main clock
``ahb_clk``         2.000 ns  0              func    asynchronous to ``core_clk``
``test_clk0..3``    5.000 ns  1.25 k ns      shift   one source in four phases
==================  ========  =============  ======  =======================================

The core and AHB domains meet only in the register block, through
four-phase handshakes on two-stage synchronizers, so the chip may drive
``ahb_clk`` from any source up to 500 MHz. Each crossing is bounded to one
core period in the block's constraints.

5.2 Modes and clock selects
---------------------------

``test_mode`` and ``test_scan_en`` set the mode, as the table shows. Both
are static in each mode and are held by case analysis.

=======  ===========  ==============  ==================================================
Mode     test_mode    test_scan_en    Behaviour
=======  ===========  ==============  ==================================================
func     0            0               ``core_clk`` and ``ahb_clk`` clock the registers,
                                      the test clocks must be held low
shift    1            1               ``test_clk0..3`` clock the registers, the chains
                                      shift, the resets are held released and the
                                      functional clocks low, every SRAM chip enable is low
=======  ===========  ==============  ==================================================

Each phase group has its own clock select, a plain multiplexer of the
functional and the test clock controlled by ``test_mode``. The selects are
listed below. They are not glitch-free, so ``test_mode`` may only change
while the functional clock and the test clock of every group are low.

=====================  ================  =============  =======================================
Select                 Functional clock  Test clock     Group
=====================  ================  =============  =======================================
``u_clk_sel0``         ``core_clk``      ``test_clk0``  0: ingress, delay buffer, reset sequence
``u_clk_sel1``         ``core_clk``      ``test_clk1``  1: lanes 0 and 1
``u_clk_sel2``         ``core_clk``      ``test_clk2``  2: lane 2
``u_clk_sel3``         ``core_clk``      ``test_clk3``  3: splicer, egress, pattern memory,
                                                        counters, memory BIST
``u_clk_sel_ahb``      ``ahb_clk``       ``test_clk0``  0: AHB slave and configuration
=====================  ================  =============  =======================================

Scan insertion moved 3,802 flops between neighbouring groups until each
held 4,740 or 4,741 (the scan report of run 29), so a group's
flops are not exactly the units of the table.

5.3 Shift phases
----------------

The four test clocks come from one 200 MHz source and rise 1.25 ns apart,
in the order test_clk0, test_clk1, test_clk2, test_clk3, so that a quarter
of the flops switch at each edge and the peak shift current is about a
quarter of that of one clock. The paths between the groups are timed as
synchronous with these offsets, with 150 ps of setup and 8 ps of hold
uncertainty, so the tester must keep the four phases in this order and
spacing, with its phase error within those margins.

5.4 Resets
----------

``core_rst_n`` is asynchronous, active low and synchronized in the block
for assertion and release, and it must stay low for at least 8
``core_clk`` cycles, and at least 64 at power-up. ``ahb_rst_n`` is the
bus's HRESETn, asserted at any time and released synchronously to
``ahb_clk``. At power-up both are asserted together. The sequences and
their effects are in doc/interface.rst section 5.

6 Scan
======

6.1 Chains
----------

The block has full scan with 16 chains, four per shift phase, and chain k
shifts on ``test_clk(k/4)``. The chain file of the hand-off gives each
chain's ports, clock, phase, length and flops in shift order. The chains
are given in the table below from the chain file of run 29, which
``make views`` checks against the scan report of the placement, the
netlist's connections and the shift-mode SDC view.

========  ===============  ==============  ======================  ==================
Chains    Scan-in          Scan-out        Clock, rising edge      Length (flops)
========  ===============  ==============  ======================  ==================
0 to 3    test_scan_in     test_scan_out   test_clk0, 0 ns         1,185 to 1,186
4 to 7    test_scan_in     test_scan_out   test_clk1, 1.25 ns      1,185
8 to 11   test_scan_in     test_scan_out   test_clk2, 2.50 ns      1,185 to 1,186
12 to 15  test_scan_in     test_scan_out   test_clk3, 3.75 ns      1,185
========  ===============  ==============  ======================  ==================

The scan flops (SDFH) store their scan input and drive only QN, so every
flop inverts. The chain file gives for each chain whether the value at
``test_scan_out`` is the inverse of the one shifted in, which holds for the
chains of 1,185 flops (all but chains 3 and 11). A chain shifts on the
rising edge of its clock, and each chain takes 1,186 shifts to load.

6.2 Protocol
------------

A scan load and unload runs as follows.

1. With ``core_clk``, ``ahb_clk`` and all four test clocks low, set
   ``test_mode`` to 1. The resets are held released inside the block from
   then on.
2. Set ``test_scan_en`` to 1. The register clock gates open and every SRAM
   chip enable is held low. The SRAM clock gates stay closed, so no SRAM
   is clocked during the shift.
3. Apply 1,186 cycles of the four phases. Each chain's bit on
   ``test_scan_in[k]`` must arrive within 2.0 ns of its clock's edge, and
   ``test_scan_out[k]`` is sampled at the next edge of the same clock, for
   which the block leaves 2.0 ns (section 8).
4. Set ``test_scan_en`` to 0 only with the test clocks low. Capture with
   ``test_mode`` at 1 and ``test_scan_en`` at 0 is not a signed-off mode
   (section 10.3).
5. To return to the functional mode, stop the test clocks low, set
   ``test_mode`` to 0 and then assert both resets as at power-up.

7 Memory BIST
=============

The memory BIST runs March C- over all 11 SRAMs, one after another, under
control of two registers (doc/interface.rst section 2.1). It is run as
follows.

1. Clear CTRL.MARK_EN and write BIST_CTRL.START (0x008, bit 0). Traffic
   may keep flowing.
2. The block takes the packet in progress whole and then lowers
   ``ts_in_tready``, in the cycle after that packet's last beat, or in the
   cycle after BUSY is set when no packet is being taken. It waits 4,096
   cycles from that fall for the line and the lanes to drain, and then
   gives the BIST every SRAM. Pattern
   accesses end with ERROR while it runs. A source that stalls inside a
   packet delays the BIST for as long as it stalls, and a core reset ends
   the BIST with BUSY and DONE clear (doc/interface.rst section 4).
3. Poll BIST_STATUS (0x00C) until BUSY (bit 0) falls. The testbench polls
   every 512 cycles and allows 200 polls.
4. DONE (bit 1) and PASS (bit 2) set means every memory passed. With PASS
   clear, FAIL_MEM (bits 7:4) gives the first memory that failed, as the
   table shows.
5. Write every pattern row again (the BIST leaves the pattern memory at
   zero) and restore CTRL. ``ts_in_tready`` rises and the line restarts
   empty.

==========  =============================================
FAIL_MEM    Memory
==========  =============================================
0 to 3      delay-buffer banks 0 to 3
4 + 2l      even-word store of lane l (l = 0 to 2)
5 + 2l      odd-word store of lane l
10          pattern memory
==========  =============================================

The BIST passed on the three-lane RTL in the testbench run ``bist``, and
on the final netlist of run 29 with a clean run and with bit 5 of the
pattern memory stuck at one, which it found as memory 10 (runs/run29.rst
section 4).

8 Port timing
=============

8.1 Budgets
-----------

Each port budget is the part of the period that the logic outside the block
may use, counted from the mean clock arrival at the block's port registers.
The block meets its own part of the period with its registers next to the
pins. The budgets are given in the table below.

=========================================  ======  =============  ========  =========
Ports                                      Dir     Clock          Budget    Hold
=========================================  ======  =============  ========  =========
``ts_in_tdata``, ``tvalid``, ``tlast``     in      core_clk       400 ps    0 ps
``ts_in_tready``                           out     core_clk       400 ps    0 ps
``ts_out_tdata``, ``tvalid``, ``tlast``    out     core_clk       450 ps    0 ps
``ahb_h*`` inputs                          in      ahb_clk        1.0 ns    0 ps
``ahb_rst_n``                              in      ahb_clk        1.0 ns    0 ps
``ahb_hreadyout``, ``hresp``, ``hrdata``   out     ahb_clk        1.0 ns    0 ps
``test_scan_in[k]``                        in      test_clk(k/4)  2.0 ns    0 ps
``test_scan_out[k]``                       out     test_clk(k/4)  2.0 ns    0 ps
=========================================  ======  =============  ========  =========

An input budget of 400 ps means that the driving logic must have the data
at the pin no later than 400 ps after the mean clock arrival at the block's
registers, and not before it (a hold budget of 0). An output budget of
450 ps means that the receiving logic may take 450 ps of the period before
its own capturing edge. ``ahb_rst_n`` is the bus's HRESETn, which is
released synchronously to ``ahb_clk``, so its release must meet the budget
of the AHB inputs. Only its assertion may come at any time. Ports without a
budget in a mode carry only a bound of one core period there (the scan
ports and ``core_rst_n`` in func, every functional port in shift).

8.2 What the block assumes
--------------------------

The block's constraints assume that every input is driven by a
``BUFx2_ASAP7_75t_R`` and that every output drives 4 fF. The chip must not
drive an input more weakly nor load an output more, or the block's port
timing no longer holds. The budgets count from the mean clock arrival at
the block's registers, so the chip must balance its own registers at the
other end of each port to the block's insertion delay, which the timing
models carry as their clock arcs. On run 29 the mean insertion delay at SS
is 280.5 ps for ``core_clk`` (312.6 ps at most) and 187.1 ps for
``ahb_clk``, by the project's clock report (``make check-clocks``), and
the skew at the port registers is 21.8 ps for ``core_clk`` (50 ps allowed)
and 2.8 ps for ``ahb_clk`` by the sign-off. The models must be used with the clocks propagated,
because they give the block's clock tree as arcs of their own.

8.3 Derates and SRAM views
--------------------------

Every timing figure of the block is made with derates of 5% early and late
on cells and nets. The SRAMs have a typical view only (0.7 V, 25 C), which
serves every corner. Their arcs are derated late by 50% at SS, which covers
the 1.4 to 1.55 slowdown of ASAP7 cells from TT to SS, and by 10% at TT and
FF, and early by 10% at every corner. Every figure on a path through an
SRAM, and every SRAM arc in the models, is therefore an estimate. Every SRAM
read output is registered next to its macro, so no SRAM arc reaches a port.
The flow and the views' timing reports read the constraints once for SS
and FF, so their hold figures at FF take the SS derate of the SRAMs, which
moves only the SRAMs' late arcs. The platform's extraction rules hold one
RC model, so the SS, TT and FF parasitics are one extraction under three
names.

8.4 Timing of the latest layout
-------------------------------

The sign-off run of run 29 and its views give the figures in the table
below.

====================================  ============  ==============================================
Figure                                Value         Run
====================================  ============  ==============================================
Setup, func, SS                       +51.5 ps      runs/run29.rst
Setup, shift, SS                      +99.0 ps      runs/run29.rst
Hold, func, SS and FF                 +14.1 ps      runs/run29.rst (FF, inside the AHB slave)
Hold, shift, SS and FF                +8.2 ps       runs/run29.rst (FF, from test_scan_in[2])
Clock-pin slew at TT                  32.4 ps       runs/run29.rst (60 ps at most)
Clock to TS out, models               565.9, 394.3  ``make views`` of run 29 (SS, TT, FF,
                                      and 298.3 ps  clock propagated, no load beyond the pin)
====================================  ============  ==============================================

The scan inputs count on their hold budget of 0 ps (section 8.1). The
tester must not give them less hold than that budget.

9 Power
=======

The workload draws 51.57 mW in the functional mode at TT on run 29 in the
sign-off's power check, which adds the macro power that keeps every SRAM
at the specified active power (section 3.4). Release 1.2 drew 50.50 mW
there (34.2 mW by the kit's views alone) and release 1.0 61.2 mW by the
kit's views. The shift draws 15.32 mW with every SRAM idle (0.55 mW for
the 11), as the shift simulation shows their clocks still (runs/run29.rst
section 4).

10 Known limitations
====================

10.1 Lost marks
---------------

Four findings of the design review are open (doc/design_review.rst section
2), and each leaves slices or macroblocks unmarked that the marking rules
alone would mark. As signoff/pending gives them, each now costs marks
rather than corrupting the stream, and a slice that is not marked leaves
bit for bit unchanged.

=======  ===================================================================  ====================
Finding  Effect                                                               Run that shows it
=======  ===================================================================  ====================
R3-1     a 45-macroblock slice needs about 270 store words against the        ``workload``,
         lane store's 256, so long slices are dropped unmarked                ``light``
R3-3     the splicer writes about 17 bits a cycle against 32 for              ``workload``, unit
         back-to-back marked packets, so its lead rule leaves macroblocks     case back_to_back
         unmarked                                                             (fails)
R3-4     the lead test modulo 4,096 passes bytes that have left, so a late    ``sparse``
         slice is not rewritten
R3-5     a program whose packets come more than 3,072 cycles apart cannot     ``sparse``
         be followed across packets, so its slices are not marked
=======  ===================================================================  ====================

Together they leave the workload with 15.7% of the offered slices and 5.3%
of their macroblocks marked on the three-lane RTL, against 21.6% and 7.6%
on the four-lane RTL (doc/verification.rst section 8.1). The three-lane
figures come from the testbench's workload run, in which every check of
the bench passes.

10.2 Open items of sign-off
---------------------------

Every row of signoff/pending is listed below with its figure and the run
that gave it.

============================  ==================================================================  ======================
Item                          Figure                                                              Run
============================  ==================================================================  ======================
mutants                       24 of 30 mutants caught (80%, 85% needed), 18 of 20 in control      runs/release_1.0.rst
                              logic; survivors in doc/verification.rst section 8.3
design review R3-1            long slices dropped unmarked (section 10.1)                         ``workload``
design review R3-3            about 17 bits a cycle against 32, unit case back_to_back fails      ``workload``, unit
                                                                                                  bench
design review R3-4, R3-5      programs over 3,072 cycles apart not followed, late slices not      ``sparse``
                              rewritten
placed instances              102,168 placed cells against the first estimate of about 50,000     runs/release_1.0.rst
============================  ==================================================================  ======================

10.3 Integration
----------------

The points below are open for the chip and are not covered by any run.

- Capture (``test_mode`` at 1 and ``test_scan_en`` at 0) has no
  constraints and is not timed, so at-speed or stuck-at capture through
  the block is unchecked.
- The monitor in the keep-out has no planned placement, supply or wiring
  (section 4).
- The abstract's use at a chip top, its pins routed to and its M8 and M9
  pins joined, has not been tried. Its obstruction covers M9 over the
  supply pins too, and whether the chip's tools join pins under it has
  not been checked.
- The timing models were compared with the block's own port timing on the
  ports with a budget only, and the ports without one (section 8.1) were
  not compared.

11 Pin list
===========

The tables of this section are doc/pins.rst, which scripts/pin_table.py
writes from the final DEF (``make pin-table``) and which is not edited by
hand.

.. include:: pins.rst
