==============================================================================
Run 19: three lanes, first layout
==============================================================================

1 Run
=====

The RTL of commit b999faf sets ``LANES`` to 3 (runs/synthesis.rst section
4). Synthesis gave 93,616 cells. The floorplan sized the core from that
netlist at 52% (261.36 x 172.80 um, die 265.68 x 177.12 um) and kept the
macro places of the four-lane floorplan for lanes 0 to 2 (doc/plan.rst
section 4). The placement stage repairs setup again before detailed
placement, as in commit 8c51696. The run used the flow of commit bdeb13f
with the clock tree and the power grid of run 17, on eight threads. The
table gives the figures of each stage from the stage summaries.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           +50.3      0          +34.9      98,570    14,779.9     51.5%
cts             +3.1       0          +11.8      101,582   15,101.6     52.2%
global route    +37.6      0          +14.9      103,989   15,226.8     52.5%
detailed route  +37.5      0          +13.3      103,989   15,226.8     52.5%
==============  =========  =========  =========  ========  ===========  ===========

The decoder loops of all three lanes meet at placement with ideal clocks
(the worst path of the design is +50.3 ps there), so DR-11 holds. The
layout took about 20 minutes from the netlist to the GDS.

2 Scan
======

The 18,552 scan flops were balanced to 4,638 in each phase group, which
moved 4,199 flops (group 2 holds only lane 2 in the RTL, 2,429 flops). The
16 chains hold 1,159 or 1,160 flops each.

3 Routing
=========

Global route had no overflow. Its tightest area, at (184.7, 68.4) um below
the channel of banks 0 and 1, reads 107% of what detailed routing can fill
on 0.0% of the die. Detailed route left two violations after its last
round, a corner spacing on M1 at (134.19, 46.87) on a net of lane 2 and a
short on M2 at (170.01, 72.47) between a delay-buffer net and a repair
net, and no antenna violation. The local utilization around both is 54%
to 60% in 5 um and 10 um squares, no more than elsewhere.

Two ways of mending them on the routed database were tried on a copy. A
router command that mends markers in place left both. Routing the three
nets again after removing their wires left four, each reported as more
nets than tracks at the place. Moving the 14 cells that have pins on those
nets within 2 um of the violations, with a padding of two sites and every
other cell locked, and routing their nets again left none. The ECO stage
(flow/eco.tcl) now does that for every violation that detailed route
leaves. The layout was built again from the netlist with the ECO stage of
commit 4f0bfc3, in a clean build folder on eight threads, and came out
the same to the last figure through detailed route. The ECO stage's log
reads::

    eco: setup 37.5 ps, hold 13.3 ps, slew or load violations: none
    eco: 2 router violations, 14 cells to move
    eco: router violations left: 0

Setup and hold stayed at +37.5 ps and +13.3 ps after the ECO, with 103,989
cells, 1.2% of the cell area in hold buffers and 13.5% of the cells in
LVT (no SLVT).

4 Pictures
==========

The unit picture (make units-picture) shows the placement, which is not
fenced, following the connections: lane 1 and the splicer fill the north
between the stores of lanes 0 and 1, lane 0 runs along the west edge, lane
2 lies in the south-west, the ingress in the south between the register
block and the delay buffer, and the delay buffer's logic fills the east
half below its banks. Each lane's fetch logic reaches towards the delay
buffer.
