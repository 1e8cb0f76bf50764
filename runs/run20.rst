==============================================================================
Run 20: three lanes with the new grid, tree and routing
==============================================================================

1 Run
=====

Run 20 is the layout of the whole sign-off run, built by ``make signoff``
in a clean clone of commit 09c7746, with a build folder that started empty,
on eight threads. Its RTL is the frozen one of commit b999faf
(``LANES`` = 3), and its flow adds three changes to that of run 19:

- the bumps and power grid of runs/ir_grid.rst (22 bumps a rail fed over
  their landings, a 30% M8 and M9 mesh, M5 straps over the SRAMs),
- the clock tree of runs/clock_slew.rst (a 60 ps clock-path limit in
  typical scenes as well, 40 registers a leaf, each SRAM clock pin on a
  leaf of its own),
- routing on M2 to M7 with the vias onto the cells' M1 pins kept inside the
  pins (runs/drc_v0.rst).

The table gives the figures of each stage from the stage summaries.

==============  =========  =========  =========  ========  ===========  ===========
Stage           WNS (ps)   TNS (ns)   Hold (ps)  Cells     Area (um2)   Utilization
==============  =========  =========  =========  ========  ===========  ===========
place           +49.3      0          +35.0      98,596    14,797.0     51.6%
cts             +26.8      0          +11.8      100,665   14,991.4     52.0%
global route    +31.0      0          +15.2      102,209   15,089.7     52.2%
detailed route  +38.0      0          +12.0      102,209   15,089.7     52.2%
eco             +38.0      0          +12.0      102,209   15,089.7     52.2%
final           +38.0      0          +12.0      102,209   15,089.7     52.2%
==============  =========  =========  =========  ========  ===========  ===========

The worst path of the whole design has +49.3 ps at placement with ideal
clocks, so the decoder loops of the three lanes have no negative slack
there (DR-11). Hold buffers take 1.0% of the cell area, 13.6% of the
cells are LVT and none SLVT.

2 Scan, tree and routing
========================

The 18,552 scan flops were balanced to four groups of 4,638, which moved
4,199 flops, and the 16 chains hold 1,159 or 1,160 flops each. After the
final stage the clock-pin slew of the 18,565 register and SRAM clock pins
is at most 49.5 ps at SS and 35.3 ps at TT, against 60 ps.

The first global route left 6,697 tracks of overflow, which its extra
iterations cleared (65, 12, 3 and then none), so the final global route
has no overflow. Detailed route ended with no violation, so the ECO stage
moved no cell::

   eco: setup 38.0 ps, hold 12.0 ps, slew or load violations: yes
   eco: 0 router violations, 0 cells to move
   eco: router violations left: 0

3 Open points
=============

Five input pins inside the clock tree stay over the flow's own 60 ps
clock-path limit at SS after every repair round, so the ECO stage ran its
rounds and changed nothing. The pins are the inputs of the leaf buffers of
banks 0, 1 and 3 (up to 89.2 ps) and of two buffers of the core clock's
fourth level (81.9 and 67.7 ps). The limit is the flow's, not a sign-off
limit, and every clock pin below them stays within it.

4 Pictures
==========

The unit picture of run 20 (``make units-picture``) shows the placed
cells coloured by unit, with the macros, the keep-out and the pins, and
the routed picture (``make final-picture``) its wires. The copies in runs/
are now those of run 21, whose flow differs from this one only in the
scan stitch and whose units lie in the same places. The colours of
the unit picture are: ingress blue, delay buffer orange, lane 0 green,
lane 1 red, lane 2 purple, pattern memory brown, splicer pink, egress
olive, register block and AHB slave cyan, memory BIST dark olive, and
the clock tree, port and repair buffers grey.

5 Sign-off
==========

``make signoff`` went on from the layout to the views, whose read-backs
all passed, and then to the sign-off command. Its first checks passed
(lock, size, structure, design, lvs and equiv), and the crossing check
failed::

   FAIL  crossings    8 of 9 items passed, 150 s
           fail qualified/u_ahb_slave.shadow: test_scan_out[0] takes u_ahb_slave.shadow with no select, enable or clock gate that follows from a listed synchroniser out of ahb_clk

The stitch by location had ended chain 0 on ``u_ahb_slave/shadow[138]``,
so an AHB register drove ``test_scan_out[0]`` in the functional mode. The
run was stopped there, and commit 35de0b0 keeps AHB registers from the end
of every chain, as synchronizer stages already were. Run 21 is the layout
of that commit.
