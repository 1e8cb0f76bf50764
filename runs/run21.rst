==============================================================================
Run 21: the layout of the whole sign-off run
==============================================================================

1 Run
=====

Run 21 is run 20 with one change to the scan stitch (commit 35de0b0): no
chain ends on an AHB register, as no chain ends on a synchronizer stage.
It was built by ``make signoff`` in a clean clone of commit 35de0b0 with
its build folder empty, on eight threads, from the frozen RTL of commit
b999faf. The table gives the figures of each stage from the stage
summaries.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           +49.1      0          +35.3      98,612    14,774.2     51.5%
cts             +40.7      0          +11.2      100,599   14,960.1     51.9%
global route    +35.5      0          +15.5      102,163   15,051.9     52.1%
detailed route  +42.1      0          +0.8       102,163   15,051.9     52.1%
eco             +42.1      0          +0.8       102,163   15,051.9     52.1%
final           +42.1      0          +0.8       102,163   15,051.9     52.1%
==============  =========  =========  =========  ========  ===========  ===========

The worst path of the design has +49.1 ps at placement with ideal clocks,
so the decoder loops meet DR-11. Hold buffers take 1.0% of the cell area,
13.6% of the cells are LVT and none SLVT. The final global route has no
overflow, detailed route left no violation, and the ECO stage moved no
cell and ran its repair rounds with no change.

2 Scan and tree
===============

The 18,552 scan flops were balanced to four groups of 4,638 (4,199 moved),
and the 16 chains hold 1,159 or 1,160 flops each. Chain 0 now ends on a
delay-buffer register, ``u_delay_buffer/u_list.entries[26][4]``, where run
20 ended it on ``u_ahb_slave/shadow[138]``; the other 15 chains end on the
same flops as in run 20. The clock-pin slew of the 18,565 register and SRAM
clock pins is at most 49.0 ps at SS and 35.2 ps at TT. One input pin inside
the tree, that of bank 3's leaf buffer, stays at 60.8 ps at SS, over the
flow's own limit of 60 ps.

3 Hold after detailed route
===========================

Hold fell from +15.5 ps at global route to +0.8 ps after detailed route,
on the shift mode at FF, from ``test_scan_in[13]`` into
``g_lane[2].u_lane/u_encoder.u_packer.s4_code[18]``, the first flop of
chain 13::

   Startpoint: test_scan_in[13] (input port clocked by test_clk3)
   Endpoint: g_lane[2].u_lane/u_encoder.u_packer.s4_code[18]$_DFFE_PP_
   Corner: shift_fast
            0.84   slack (MET)

The input is timed from the mean clock arrival at the chain's first
registers, and this flop's leaf lies 29 ps later than that mean, so the
path has one buffer and little wire to cover it. The ECO stage repairs hold
only below zero, so it left the path at +0.8 ps. The margin is thin and is
listed as a weakness; the next flow change should give the ECO's hold
repair a margin.

4 Pictures
==========

runs/floorplan_units.png is the unit picture of run 21 and runs/layout.png
its routed layout; run 20's record gives the colours.
