==============================================================================
Run 17: the frozen RTL to GDS
==============================================================================

1 Run
=====

The frozen RTL of commit 203a044, which adds the delay buffer's 48-cycle
bound on an owed reset, was taken through every stage in a clean clone
with ``make final`` and ``make views`` on eight threads, with the flow and
the frozen outline of run 16 (runs/run16.rst). Synthesis gave 108,747
cells, 455 more than in run 16, of which 48 are the new shift register.
The table gives the figures of each stage from the stage summaries, as
in run 16.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           -85.0      -5.120     +13.1      114,867   17,087.8     51.6%
cts             +13.5      0          +10.3      118,656   17,489.3     52.4%
global route    +27.4      0          +15.0      121,265   17,639.4     52.7%
detailed route  +29.4      0          +14.7      121,265   17,639.4     52.7%
eco             +29.4      0          +14.7      121,265   17,639.4     52.7%
final           +29.4      0          +14.7      121,265   17,639.4     52.7%
==============  =========  =========  =========  ========  ===========  ===========

By the dates of the stage databases the layout took 14 minutes from the
netlist to the final database, and the GDS and the views 10 more.

2 Placement
===========

Placement put 87 input and 85 output buffers on the ports. With ideal
clocks the worst path after placement misses by 85.0 ps, in the decoder
loop of lane 2 (``u_decoder.fifo_head[1]`` to ``u_decoder.near_bits[67]``),
where run 16's worst path after placement lay elsewhere. Repair after the clock tree met every path (+13.5 ps).

3 Routing and repair
====================

The first global route ended with no overflow on any layer (19.2% of the
capacity used over M2 to M7, 25.4% on M4). The detailed route on M1 to M7
ended with no violation and no antenna violation. The ECO stage found no
setup, hold or design-rule violation in its extraction, so it ran no
round and kept the routed database. Hold buffers take 235.3 um2, 1.3% of
the cell area. No cell is SLVT (14.0% LVT, 86.0% RVT).

4 Scan chains
=============

The 21,321 flops, 48 more than in run 16, were balanced to 5,330 or 5,331
per phase group, and the 16 chains hold 1,332 or 1,333 flops each.
``build/place/scan.rpt`` lists the 3,050 moves made for the balance.

5 Drop estimate
===============

The flow's own vectorless estimate at SS gives 4.03% on VDD and 4.60% on
VSS. It is not the sign-off figure.

6 Views
=======

``make views`` wrote and read back the GDS, the LEF (281.880 x 187.920
um, 204 signal pins, VDD and VSS on M9), the Liberty of both modes at SS,
TT and FF, the netlist with the chain definitions, the SPEF and the SDC.
Clock to TS out is 613 ps at SS, 434 ps at TT and 331 ps at FF, and the 16
chains in the netlist hold all 21,321 scan flops.

7 Project's own checks
======================

``make checks`` on the final netlist and DEF gave the figures below
(``build/checks_run17.log`` of the clone).

====================  ==============================================  =======
Check                 Figures                                         Verdict
====================  ==============================================  =======
scan shift            16 chains of 1,332 to 1,333 flops, 0            PASS
                      mismatches, imbalance 0.08%
memory BIST           clean run passes, stuck bit in the pattern      PASS
                      memory found
reset from X          0 core and 0 AHB edges with an unknown control  PASS
                      output in 600 core cycles
SLVT share            0.00% of 121,272 cells (14.0% LVT)              PASS
hold buffer area      326.2 um2, 1.85% of the cell area               PASS
shift IR drop         0.792% VDD, 0.982% VSS at 17.4 mW, with the     PASS
                      shift activity of 100% of the pins
clock report, func    core_clk skew 163.8 ps, insertion 294.1 ps      PASS
                      mean and 334.0 ps max; ahb_clk skew 8.2 ps,
                      insertion 187.3 ps mean
clock report, shift   test_clk0 to test_clk3 skew 52.6 to 146.9 ps,   PASS
                      no register unclocked
====================  ==============================================  =======

The script's hold-buffer area (326.2 um2 over 4,954 instances) is higher
than the stage summary's 235.3 um2, although both count the instances
whose names begin with ``hold`` against the same cell area. The cause of
the difference was not looked into, and the higher figure is the one
reported against the limit.
