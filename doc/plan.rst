==============================================================================
Cobalt-WME specification and plan
==============================================================================

1 Design
========

Cobalt-WME is an MPEG-2 forensic watermark embedder for one 25G port of a
cable headend chip. Transport packets enter on a 32-bit AXI4-Stream, one
188-byte packet every 47 cycles at most, and leave on another exactly 4,096
core cycles later, because the downstream multiplexer restamps PCR on a
constant delay. In between, the intra slices of selected programs are
decoded, the DC and the first five nonzero AC levels of every block are
stepped by one along a subscriber-specific pattern, and the re-encoded bits
replace the original slice payload wherever they fit. The block is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with three lanes and 11 SRAM macros.
The chip carries four copies, one per port.

The block is one hardened level, ``cobalt_wme``, with no partitions. The
lane count is the parameter ``LANES``, which the specification accepts at 3
or 4 and which moves the size most. The first estimate was about 47,000
cells (about 50,000 placed instances) with four lanes and 13 SRAMs. The
complete four-lane RTL synthesized to 108,493 cells and placed to 121,265
(runs/synthesis.rst section 3, runs/run17.rst), so ``LANES`` is 3, which
comes nearest the estimate. The SRAM count follows the lanes (four banks,
two stores a lane and the pattern memory), so the block has 11. The size
estimate is corrected to the measured three-lane count: 93,616 synthesized
cells (section 4.1) and 102,163 placed instances in the final database of
run 21 (runs/run21.rst), about twice the first estimate. The ports
and registers are given in doc/interface.rst, the supported MPEG-2 syntax and
the marking rules in doc/mpeg2.rst, and the signals between units in
doc/units.rst.

1.1 Data flow
-------------

The units are listed in data-flow order in the table below.

==============  ============  ======  ==================================================
Unit            Module        Copies  Storage
==============  ============  ======  ==================================================
Ingress         ts_ingress    1       PID table copy, per-PID parse contexts
Delay buffer    delay_buffer  1       four ``sram_256x128`` banks, 96-entry packet list
Lane            wm_lane       LANES   two ``sram_128x64`` record stores
Pattern memory  pattern_mem   1       one ``sram_256x64``
Splicer         splicer       1       slice contexts, original-bit copy
Egress          ts_egress     1       output registers
Register block  ahb_slave,    1       configuration (AHB side), counters (core side)
                csr
Memory BIST     mbist         1       March C- controller for all 11 SRAMs
==============  ============  ======  ==================================================

Every beat is written to the slot given by a free-running counter modulo
4,096 and read from the same slot 4,096 cycles later, so the delay is exact
by construction. Four slots form one 128-bit entry, and entry e lives in bank
e mod 4. The packet list records each run of valid beats, which the egress
uses to rebuild ``tvalid`` and ``tlast``, and links the entries of each
marked PID, which the lanes and the splicer follow to read a program's
elementary stream.

The ingress parses TS, adaptation and PES headers at four bytes per cycle
and follows each marked PID's elementary stream for picture, extension and
slice start codes. At an offered slice start code the lowest-numbered free
lane takes the slice. The lane decodes one code word per cycle, computes the
marked version of every macroblock and writes a record of it to its store,
without waiting for any decision. Once the slice's end has arrived and its
lane has recorded the last macroblock, the splicer rewrites the slice in
place in the delay buffer, ahead of the egress. At each macroblock it
decides from the records whether the macroblock goes out marked, and it
merges the literal bits, the original bits d positions ahead and the
recoded DC differentials into the slice's payload bytes.

1.2 Changes from the reviewed plan
----------------------------------

The reviewed plan had the lane decide each macroblock and hold the decision
until the slice end had arrived, and the splicer rewrite bytes on their way
to the egress. A first splicer built that way needed about 55,000 cells and
could not keep up with back-to-back marked packets, because every outgoing
packet could switch it to another slice. Here the lane only records, and
the splicer rewrites each slice in place in the delay buffer, one slice at a
time, once the slice's end has arrived and the lane has finished it. The
marking conditions are the plan's, with two additions: a macroblock is
marked only while it lies at least 64 slots ahead of the egress, so that the
rest of the slice can still be written in time, and the difference d between
original and output positions stays within 511 bits, which bounds the
splicer's copy of the original bits. The records carry each macroblock's own
DC values, so the splicer codes the three first differentials against
whichever version of the previous macroblock went out. The consequences are
reviewed in doc/design_review.rst section 2.

2 Clocks, resets and modes
==========================

The block has three clock sources, named in the SDC as their ports.

==================  ========  ========  =========================================
SDC clock           Period    Waveform  Relation
==================  ========  ========  =========================================
core_clk            1.000 ns  0 / 0.5   main clock
ahb_clk             2.000 ns  0 / 1.0   asynchronous to core_clk
test_clk0..3        5.000 ns  phase k   one source, rising at 1.25 k ns, shift only
==================  ========  ========  =========================================

Setup uncertainty is 3% of each period (30, 60 and 150 ps) and hold
uncertainty 8 ps. Derates are 5% early and late on cells and nets. The SRAMs
have a typical view only, so their arcs are derated late by 50% at the slow
corner, which covers the 1.4 to 1.55 slowdown of ASAP7 cells from TT to SS,
and every SRAM read output is registered next to its macro. Figures on SRAM
paths are estimates.

Clock-pin slew must not exceed 60 ps at TT. The output transition of the
clock buffers (BUFx4 to BUFx12) at TT is 0.65 to 0.76 of that at SS over
their Liberty tables, while the slew that a wire adds is the same at every
corner, because the kit has one set of RC rules. A pin on a short leaf
wire therefore meets 60 ps at TT up to 60 / 0.76 = 79 ps at SS, and a pin
at the end of a long wire only up to about 60 ps. A mode has one slew
limit for all its scenes, so the flow holds the clock path to 60 ps at SS,
TT and FF alike, which covers any share of wire and leaves the SS figure
as headroom.

Two modes are signed off at SS, TT and FF.

=======  ======================  ============================================  ================
Mode     SDC                     Case analysis                                 Clocks
=======  ======================  ============================================  ================
func     constraints/func.sdc    ``test_mode`` = 0, ``test_scan_en`` = 0       core_clk, ahb_clk
shift    constraints/shift.sdc   ``test_mode`` = 1, ``test_scan_en`` = 1       test_clk0..3
=======  ======================  ============================================  ================

The core reset is synchronized for assertion and release, and the sequence
in doc/interface.rst section 5 follows from it. The AHB reset is asserted
asynchronously and released through a two-stage synchronizer, and the slave's
address capture takes ``ahb_rst_n`` as a timed input. Each domain's reset is
synchronized into the other. The two domains meet only in the register
block, through four-phase request and acknowledge pairs on two-stage
synchronizers, with the data held stable by the sender. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``.

2.1 SRAM clock gates
--------------------

Each SRAM wrapper clocks its macro through a clock gate (``clock_gate``, an
ICGx1 cell), whose enable is the macro's chip enable ``macro_ce``. The
macro therefore sees a rising edge only in a cycle with a functional or
BIST access, and no other signal opens the gate. The kit's SRAM views charge
1.345 pJ on each clock edge whatever the chip enable, so an ungated macro
draws 2.69 mW at 1.0 GHz and a gated one about its access duty times that
(section 5.1.1). The macro's own ``ce_in`` pin still takes ``macro_ce``.
The read-data register keeps its gate, which opens in the cycle after a
read.

The table below gives the gate's pins in both modes.

=====  =========================================  ===================  =============
Pin    Signal                                     Functional           Shift
=====  =========================================  ===================  =============
CLK    wrapper clock, a net of the group tree     ``core_clk``         test clock
ENA    ``macro_ce`` = ``(bist_en ? bist_sel :     high for an access   low
       ce) & ~test_scan_en``
SE     tied low                                   low                  low
=====  =========================================  ===================  =============

Every other clock gate takes ``test_scan_en`` on its test pin and is open in
shift. The SRAM gates are the one exception. Their test pin is tied low and
their enable holds ``~test_scan_en``, so no SRAM is clocked in shift and
each draws only its leakage there (section 3).

The macro's state and read data change only on a rising edge with ``ce_in``
high, in the kit's views and in the project's models (tb/models). The gate
samples ``macro_ce`` in the low phase before the same edge at which the
macro samples ``ce_in``, so removing the edges of cycles without an access
changes no read data and no stored word.

2.1.1 Clock tree
~~~~~~~~~~~~~~~~

The gate takes the place of the SRAM leaf buffer of release 1.0. The
clock-tree stage takes the gate's clock pin off its net before the trees
are built, keeps the net from the gate to the macro, and afterwards hangs
the gate on a net of the register tree at least two levels above the
register leaves. A leaf buffer beside the macro's clock pin drives the
pin, and the gate stands next to it, so that the gate drives only the
buffer's input. An ICGx1 driving the 25 fF pin directly would take about
184 ps with a slew of 357 ps at SS, over the SRAM's transition limit of
227 ps and the 60 ps clock-path limit. The tree is balanced to the SRAM
pin, not to the gate: the leaf buffer's size is the one whose arrival at
the pin comes closest to the mean arrival at the registers under the same
feed net, with the pin's slew within 0.8 of 60 ps. The feed net lies
within 50 um of the leaf, or higher up the tree with one buffer for every
50 um.

2.1.2 Enable timing
~~~~~~~~~~~~~~~~~~~

The gate's clock pin leads the macro's by the delay of the gate and the
leaf buffer. The enable's setup is checked at the gate's ENA pin against
that earlier edge, and the clock-gating setup of the ICG view applies. Its
hold is relaxed by the same lead, because ``macro_ce`` is launched by
registers whose clock is balanced to the macro pin. The macro's data,
address and ``ce_in`` pins keep their setup and hold against the macro's
own clock, as in release 1.0, and the read-data register and its gate are
clocked from the register tree. The lead and the slack at the gates are
recorded in runs/sram_clock_gating.rst.

3 Test
======

The design has full scan with 16 chains, four per shift phase. Chain k
shifts on ``test_clk(k/4)``. Each phase group has its own clock select in the
RTL (``core_clk`` in the functional mode, ``test_clk`` k in shift), and the
AHB domain has a fifth select onto ``test_clk0``. The four core selects sit
together at the clock entry, so that their functional trees start from one
point. The RTL assigns units to groups as the table shows.

=====  ================================================================
Group  Units
=====  ================================================================
0      ingress, delay buffer, core reset sequence
1      lanes 0 and 1
2      lane 2
3      splicer, egress, pattern memory, counters, memory BIST
=====  ================================================================

Scan insertion moves non-critical flip-flops between neighbouring groups by
placement until the groups hold the same number within 1%, and reports the
moved flip-flops. The lane decoders, the splicer merge and the delay-buffer
arbiter stay in their groups, because a path between two trees gets no
common-path credit. Chains are stitched by location, balanced within 5%, and
no chain ends on a synchronizer's first stage. Clock gates are ASAP7 ICG
cells with ``test_scan_en`` on the test enable, so they are open in shift.
The SRAM clock gates are the exception (section 2.1). Their test enable is
tied low, and in shift every SRAM chip enable, which is also their enable,
is held low, so no SRAM clock pin toggles in shift. The scan shift
simulation of the final netlist checks that on every SRAM clock pin. In
the shift mode the SRAMs are not clocked, so their pins have no timing
check there.

In the shift mode the functional data pins of the scan flops have their
hold checks cut (``set_false_path -hold`` in constraints/shift.sdc), also
between flops of one shift clock. The cut is safe because ``test_scan_en``
is held at 1 by case analysis in that mode, and the scan flop's function
then reads only its scan input, so nothing on D is captured. The scan shift
simulation of the final netlist (``make check-scan``) checks this on every
bit of every chain, while the shifted contents drive the functional logic
and so the D pins.

4 Floorplan
===========

The outline is a 3:2 rectangle, wide side east to west, sized for 52%
utilization of cells and macros over the core. The die is W x H with
W = 1.5 H, and the core is the die less a margin of 2.16 um on every side.
With a placed cell area A and the macro area M, the die is taken on the
2.16 um step whose core area comes nearest (A + M) / 0.52. The placed cell
area is the synthesized one grown by 1.164, the share measured on the first
placed full netlist (runs/floorplan.rst). The core itself is then slightly
wider than 3:2 (1.5125).

4.1 Outline at three lanes
--------------------------

The RTL is frozen again from commit b999faf on, at ``LANES`` = 3, and the
outline with it. The outline was sized from that commit's netlist (93,616
cells, 12,940.7 um2 of cells and 8,487.1 um2 of the 11 SRAMs), on the
2.16 um step nearest 52%. The table below gives the frozen figures. A later
RTL change needs a reason from a report, a review finding or a failing
test, and the outline moves only with a report that calls for it.
Release 1.2 reopens the freeze for the three SRAM wrappers alone, for the
SRAM clock gates of section 2.1, on the power report of section 5.1.1
(each SRAM clocked on every cycle). The outline, bumps, power grid,
clocks, modes and pins stay as frozen.

=====================  ====================================
Figure                 Value
=====================  ====================================
Die                    265.68 x 177.12 um (3:2)
Die area               47,057.2 um2
Core                   261.36 x 172.80 um
Core margin            2.16 um on every side
Macros                 8,487.1 um2 (11 SRAMs)
Utilization            see runs/runs.rst for each run
=====================  ====================================

The four-lane outline before it (die 281.88 x 187.92 um, 13 SRAMs) was
frozen from commit 203a044 and is kept in runs/run17.rst.

4.2 Regions
-----------

The macros and pins are placed from the data flow, as the table shows, and
the logic is placed by its connections. Coordinates are die coordinates in
um, with x from the west edge and y from the south edge.

=================================  ===========================================================
Region                             Contents
=================================  ===========================================================
West edge, mid height              TS-in pins (y 59 to 114)
Keep-out                           x 76.06 to 101.06, y 76.06 to 101.06, centred at one third
                                   of the width and half the height, placement and M1 to M5
                                   blocked, with a 2.16 um ring free of logic around it
North-west of the keep-out         lane 0, stores flush with the west edge at the north corner
                                   (x 2.16, y 129.60 and 153.36, MY, pins east)
North-east of the keep-out         lane 1, stores abutting the west edge of bank 0, which
                                   has no pins (x 138.88, y 129.60 and 153.36, R0, pins west)
South-west of the keep-out         lane 2, stores flush with the west edge at the south corner
                                   (x 2.16, y 2.16 and 25.92, MY, pins east)
South, below the keep-out          pattern memory flush with the south edge (x 80.20, R0)
North-east                         delay-buffer banks flush with the north edge from
                                   x 155.60 (y 90.96 to 174.96), as two pairs whose pins face
                                   a 20.52 um channel, kept free of logic by soft blockages
East edge                          TS-out pins (y 73 to 89)
South edge, west half              AHB-Lite, clock and test pins (x 0.8 to 137.5)
=================================  ===========================================================

Every macro has a halo of 1.08 um, inside which the grid and no cell are
placed, and the lane stores abut bank 0 only on its pinless west edge.
Lane 1's logic reaches the bank pins around its own stores and bank 0,
through the south mouths of the channels, and lane 2 sits nearest the
pattern memory. The
south-east quadrant, which held lane 3 in the four-lane floorplan, is left
to the splicer, the egress and the repair buffers of the long paths. Each
lane's stores sit on its outer edge with their pins towards its logic, and
the two stores of a lane stand 2.16 um apart. The placement is not fenced.
In run 21 (runs/floorplan_units.png) lane 0's logic lies along the west
edge between its stores and the keep-out, lane 1's in the north between
the splicer and its stores, and lane 2's in the south-west, reaching east
below the keep-out towards the delay buffer. The splicer fills the middle
of the north half around the keep-out, the ingress lies south of the
keep-out between the pattern memory and the delay buffer, the AHB slave
and register block in the south-west corner, and the delay buffer's logic
fills the east half below its banks, beside the TS-out pins. The ingress's
logic thus stands more than 100 um from its TS-in pins, and those input
paths are timed against the port budgets like the others.

The keep-out holds the engine's thermal and process monitor over the lanes.
Paths that pass beside it, the splicer's reads of the western lanes'
stores and the lanes' paths to the delay buffer and the pattern memory, are
registered on both sides. The ingress's writes into the banks (about
263 um from the west strip to the channels) and its slice offers to the
lanes pass beside it too. Their registers at both ends were not traced for
this plan, and they are timed at SS like every other path. Macros stay in orientations R0 and MY, because
their pins lie on one M4 edge.

5 Power
=======

Signals are routed on M2 to M7 and reach the cells' M1 pins through vias
inside the pins, and M8 and M9 carry only power from VDD and VSS bumps in
one array on the package's 50 um pitch, where no two bumps of either rail
stand closer than 50 um. Rails on M1 and M2 connect through straps on M5 to
M7 to a mesh on M8 and M9. Below M6 the straps stop at the keep-out edge, so
the cells around it are fed from M6 and above. The M6 to M9 straps cross the keep-out
whole, and the monitor inside it must take its supply from the M6 and M7
straps there, since the block draws no pin for it. The sign-off's power sources
are the feed points on the M9 straps under each bump's landing.

The drop limit is 3% per rail at 1.25 times the sustained workload's power.
Static drop scales with current, so the sign-off limit at the workload's own
power is 3% / 1.25 = 2.4%. The block is one level, so the whole limit
belongs to it. In shift the drop is measured by the project's own script
with the shift simulation's activity. Each SRAM draws the specification's
0.05 mW while its clock pin stays still in that simulation, as the gates
make it (section 2.1), and 1.345 pJ for each edge that the simulation
gives its clock pin otherwise.

5.1 Drop budget
---------------

The drop is judged at the power corner, TT at 0.70 V, so the aim of 2.0% is
14.0 mV per rail and the limit of 2.4% is 16.8 mV. Current from a bump
spreads through the M8 and M9 mesh, goes down the M7 to M5 straps and then
reaches either the M2 and M1 rails of the standard cells or the M4 supply
bars of an SRAM. Each path thus crosses three parts, and the aim is shared
among them as given in section 5.1.3.

5.1.1 Power by region
~~~~~~~~~~~~~~~~~~~~~

The sign-off records give the workload's power only as a total, 71.9 mW for
the four-lane layout of run 17 (runs/signoff_run17.rst). Each SRAM's
Liberty view (typical, 0.70 V) gives its clock pin 1.345 pJ on each edge.
The wrappers clock every macro on every cycle, so an SRAM draws 2.69 mW at
1.0 GHz. That leaves 36.9 mW for the 108,493 synthesized cells of run 17,
or 0.34 uW a cell, and the three-lane units are scaled by their cells
(runs/synthesis.rst section 4). The table below gives the estimate.

===========================  =======================  ==========  =============
Region                       Contents                 Power (mW)  Density
                                                                  (W/mm2)
===========================  =======================  ==========  =============
Lane, each of three          13,279 cells             4.5         1.31 peak
Lane stores, each of six     ``fakeram7_128x64``      2.7         7.45
Delay-buffer logic           23,273 cells             7.9         1.31 peak
Delay-buffer banks, four     ``fakeram_256x128``      2.7 each    1.92
Splicer                      18,535 cells             6.3         1.31 peak
Pattern memory               ``fakeram_256x64``,      2.8         3.83
                             352 cells
Ingress, registers, rest     11,611 cells             4.0         1.31 peak
Whole block                                           61.5        1.31 mean
===========================  =======================  ==========  =============

The peak density of the logic is that of cells at the placement density
of 0.62, with 0.161 um2 a placed cell. A lane store draws the most for its
area. The die area a bump of one rail (3,921 um2, section 5.1.2) laid over
both stores of a lane and logic at its peak density draws 9.6 mW, or 2.44
W/mm2. The mesh estimate of section 5.1.3 takes 3.38 W/mm2, the density of
a lane's stores and logic over the 2,130 um2 around them, which is the
larger figure and so holds for every other region.

The sign-off run on the routed layout of candidate B in runs/ir_grid.rst
measured 62.0 mW in all, and 2.82 mW for each SRAM with its leakage, so
the estimate holds within 5%. The table gives release 1.0, whose wrappers
clocked every macro on every cycle.

From release 1.2 each macro is clocked only in a cycle with an access
(section 2.1), so by the kit's views an SRAM draws its access duty times
2.69 mW with its leakage. The saving that the gates give by those views,
the sum of (1 - duty) x 2.69 mW over the SRAMs, is measured in
runs/sram_clock_gating.rst from the workload run. A compiled SRAM's
saving depends on its own views, which may charge an idle edge less. The
specification sets 1.2, 1.5 and 2.5 mW for the active 128x64, 256x64 and
256x128 SRAMs in the drop analysis, and a gated SRAM with a low duty falls
below that by the kit's views. The sign-off configuration therefore adds
to each SRAM type, through ``[power] macro_mw``, the shortfall of its
least-active instance against the specified figure, so that every SRAM
draws at least the specified power in the drop analysis. The records give
the workload's power with and without that addition, and the power target
of release 1.2 is judged without it. The lane row gives the mean of the three lanes, and the
units' own counts in the synthesis report add up to 93,608 of the 93,616
cells.

5.1.2 Bumps
~~~~~~~~~~~

The bump pitch is the package's spacing between neighbouring bumps of any
net, so the bumps of both rails form one array in which no two stand closer
than 50 um. Columns and rows spread evenly between landings that lie whole
inside the die, each as many as the pitch allows, and the rails alternate
along both. Every bump's four nearest neighbours are of the other rail, and
bumps of one rail stand on a diagonal lattice 74.1 um apart. The landing is
14 um square. The table below gives the array for the three-lane outline.

==============================  ==========================
Figure                          Value
==============================  ==========================
Columns                         6, 50.336 um apart
Rows                            4, 54.373 um apart
Closest two bumps               50.336 um, of the two rails
Bumps                           24, 12 a rail
Die area a bump of one rail     3,921 um2
Farthest die point from a       57.8 um, at each die corner
bump of one rail                that holds a bump of the
                                other rail
Farthest point at least 20 um   50.5 um
inside the die
==============================  ==========================

Each die corner holds a bump of one rail, and the nearest bump of the
other rail stands 50.3 um along the south or north edge or 54.4 um along
the west or east edge. The lane stores in the two western corners
therefore have one rail close and the other up to 55.4 um away, which
section 5.1.3 takes as the worst case. The bump positions are listed in
doc/integration.rst section 3.2.

5.1.3 Shares and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The shares are given in the table below, with the estimate for the grid of
section 5.1.4 at the densities of section 5.1.1. A path to a logic cell
adds up to 11.9 mV (1.7%), and a path to an SRAM, which takes the SRAM
bars in place of the rails, to 14.0 mV (2.0%).

============================================  ======  =======  ===============
Part                                          Share   Share    Estimate
                                              (%)     (mV)     (mV)
============================================  ======  =======  ===============
Bump to the M8 and M9 mesh                    1.3     9.1      7.6 at a corner
                                                               store
M7 to M5 straps and their vias                0.3     2.1      0.8 logic,
                                                               1.8 stores
M2 and M1 rails and the M2 to M5 vias         0.1     0.7      0.2
SRAM supply bars, their M5 straps and vias    0.4     2.8      1.2
Path to a lane store (mesh, straps, bars)     2.0     14.0     10.6
============================================  ======  =======  ===============

The mesh is treated as a sheet of resistance Rs a square, fed over the
bump's landing (radius r0 = 7.9 um for the same area) and drawing a
current density j over a disc of radius R. The drop at the rim is
j Rs (R² ln(R / r0) - (R² - r0²) / 2) / 2. Each rail's straps cover 30%
of M8 and of M9, which have 0.40 ohm a square each, so Rs is 1.33 ohm a
square. A single feed point on a strap (r0 about 0.9 um) would take three
times the drop, so the sources must be the straps under the landing. With
the die area a bump of one rail (R = 35.3 um for the same area) at 3.38
W/mm2 the mesh drops 4.1 mV. The lane stores in the western corners lie
up to 55.4 um from a bump of one rail, and the disc with that radius at
3.38 W/mm2 gives 14.4 mV. That bound puts a lane's peak density over the
whole disc, where its two stores cover 722 um2 of it. A solve of the sheet
on a 0.5 um grid, with the stores at 7.45 W/mm2, the logic at 1.31 W/mm2
and the landings of one rail as sources, gives 7.5 to 7.9 mV at the corner
stores, which the table takes as 7.6 mV. The sign-off drop of the routed
layout of run 21 with these bumps is 7.55 mV on VDD and 7.70 mV on VSS at
those stores, the whole path (runs/bumps_50um.rst). That is 2.9 mV below
the table's estimate for the path, and the cause of the difference was not
traced.

Each strap layer is a line fed at both ends by the layer above, so its
drop is i r L² / 8, with i the current a unit length that it
collects, r its resistance a unit length and L the pitch of the layer
above. Over a lane store the M6 straps (1.1 mV) and the M5 to M6 vias
(0.7 mV) make up the estimate of 1.8 mV, and M5 and M7 add less than
0.05 mV each. The rails, fed by the M5 straps every
5.4 um, drop 0.1 mV, and their three-level via stacks to M5 another 0.1 mV.
Over an SRAM the M4 bars, which run across the macro on a 0.768 um pitch,
are tapped by M5 straps. Straps on the core's 5.4 um pitch give three pairs
a macro and 3.1 mV, over the share, and straps on a 2.16 um pitch give
seven pairs and 1.2 mV.

5.1.4 Grid
~~~~~~~~~~

The grid that meets these targets is given in the table below. Widths and
pitches are those of one rail, and the straps of the two rails stand side
by side on M5 to M7.

==========  ===========  =========  ==========  ==========================
Layer       Direction    Width      Pitch       Part of section 5.1.3
                         (um)       (um)
==========  ===========  =========  ==========  ==========================
M9          vertical     1.800      6.000       mesh, 30% cover
M8          horizontal   1.800      6.000       mesh, 30% cover
M7          vertical     0.544      10.800      straps
M6          horizontal   0.288      5.400       straps
M5          vertical     0.120      5.400       straps, outside SRAMs
M5 (SRAM)   vertical     0.120      2.160       SRAM taps, seven a macro
M2, M1      horizontal   0.018      0.540       rails
==========  ===========  =========  ==========  ==========================

The M8 and M9 straps of the two rails are half their pitch apart. The
estimate takes the platform's resistances of wires and cuts, and 0.40 ohm
a square on M8 and M9, which the platform leaves without one. It is an
allowance for the design of the grid, and the sign-off run on the routed
layout judges the drop.

6 Budgets
=========

The lane decoder's single-cycle loop (length decode and window advance) is
the critical path. It is placed and timed at SS with scan flip-flops, clock
gates, OCV and uncertainty from the first run, and must have no negative
slack at placement, with the whole design within 5% of the period.

The delay buffer's banks are busy at most 8 of every 16 cycles (one write,
one egress read, up to three lane fetches, and the splicer's read of the
original, re-read and write-back of one entry). The hold
repair at the SRAM inputs (63 ps needed against 35 to 43 ps of clock to
output at FF) is estimated at 2.7% of the cell area, within the 10% limit.
SLVT cells are used only where timing needs them, at most 25% of cells.

7 Verification and sign-off
===========================

The specification and a Python reference model (model/) come first. The
self-checking testbench (tb/) is written from the specification and the model
and described in doc/verification.rst. Its workload run sends one packet
every 47 cycles with all lanes busy and prints ``FIGURE latency_cycles`` and
``FIGURE lane_code_words_per_kcycle``. The sign-off command ``signoff``,
configured in signoff/cobalt_wme.toml, judges the design. The project's own
scripts cover the scan shift simulation through every chain, the memory BIST
simulation on the final netlist, a four-state simulation in which no control
output is unknown after reset, the SLVT share, the hold-buffer area, the
shift-mode drop, and the floorplan and scan targets.
