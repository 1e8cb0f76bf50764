==============================================================================
Clock-pin slew at TT
==============================================================================

1 Cause
=======

The whole sign-off of run 17 failed its clock check on the slew at the
clock pins at TT (runs/signoff_run17.rst)::

   fail slew/func/TT: 113.52 ps (at most 60), u_delay_buffer/u_arbiter.bank_addr[5]$_DFF_P_/CLK; 33 of 21323 pins over

The worst pin lay on one leaf net, driven by a BUFx6f, which carried
28 arbiter flops and the clock pins of delay-buffer banks 0 and 1. The flow
took the SRAM clock pins off before the tree and joined each one to the
nearest register leaf afterwards. The leaf had been sized for its flops,
and each SRAM clock pin adds 25 fF in the SRAMs' Liberty, as much as about
50 scan flops (0.48 fF each). The tree was built with no slew limit, and
the flow timed SS and FF only, so no stage reported the slew at TT.

2 Fix
=====

The flow now times both modes at SS, TT and FF (flow/scenes.tcl), and every
scene holds the clock path to 60 ps by ``set_max_transition
-clock_path``. A mode has one limit for all its scenes, so SS is held to the
TT limit too, which covers a pin whose slew is mostly wire
(doc/plan.rst section 2 gives the SS figure). The tree is built with
``-max_sink_slew 60`` and at most 40 registers a leaf. The tree builder
read the limits as follows (build/cts/cts.log)::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 46.2 ps
   at the registers (set_max_transition -clock_path, within twice the libraries' pace)
   and drive 40 pin(s) at most (-sink_clustering_size).

Each SRAM clock pin now gets a leaf buffer of its own, just outside the
macro halo and level with the pin. The leaf hangs on a tree net that feeds
register leaves of the SRAM's own clock. Where no such net lies within
50 um, the leaf hangs on a net higher up through a chain of buffers, one
per level, so that the SRAM stays at the depth of the registers and no long
wire is left on the tree. The cell of each leaf is the one whose arrival
at the SRAM comes nearest the mean arrival at the registers below the same
net, with a slew at SS of at most 48 ps. The table lists the leaves that
the tree stage chose, with slew and arrival at SS before repair.

=====================  ========  ======  =========  ==============  ========
SRAM                   Leaf      Chain   Distance   Arrival gap     Slew
=====================  ========  ======  =========  ==============  ========
lane 0 store 0         BUFx8     1       5.6 um     -24.5 ps        36.5 ps
lane 0 store 1         BUFx8     1       21.6 um    -23.1 ps        36.5 ps
lane 1 store 0         BUFx8     1       17.2 um    -81.0 ps        36.3 ps
lane 1 store 1         BUFx12    1       26.0 um    +3.8 ps         27.6 ps
lane 2 store 0         BUFx12    1       12.2 um    +1.0 ps         27.8 ps
lane 2 store 1         BUFx12    1       4.1 um     +1.7 ps         27.9 ps
bank 0                 BUFx6f    2       88.6 um    +0.7 ps         43.2 ps
bank 1                 BUFx6f    3       121.4 um   +0.5 ps         43.4 ps
bank 2                 BUFx8     3       106.8 um   -0.3 ps         36.2 ps
bank 3                 BUFx12    3       127.3 um   +0.7 ps         27.5 ps
pattern memory         BUFx12    1       12.8 um    +1.5 ps         27.7 ps
=====================  ========  ======  =========  ==============  ========

Every stage after the tree writes the worst clock-pin slew of each scene
to its summary and the pins over the limit to ``STAGE.clock_slew.rpt``.

3 Results
=========

The layout was built by ``make final`` on four threads in the work tree at
commit 19336c1, and built again at commit 6205e59, which only folds the
draft's SS ratio and share (which cancelled out) into the one limit. The
two DEF files are equal byte for byte. The table gives the stage figures
from the stage summaries, with the slew over all registers and SRAMs
(18,565 pins).

==============  =========  =========  ========  ===========  ===========  ===========
Stage           WNS (ps)   Hold (ps)  Cells     Area (um2)   Slew SS      Slew TT
==============  =========  =========  ========  ===========  ===========  ===========
place           +50.3      +34.9      98,570    14,779.9     -            -
cts             +23.2      +10.3      100,526   14,956.6     47.2 ps      34.2 ps
global route    +36.7      +15.0      102,202   15,055.1     49.3 ps      38.1 ps
detailed route  +33.8      +0.3       102,202   15,055.1     47.1 ps      33.3 ps
final           +33.8      +0.3       102,202   15,055.1     47.1 ps      33.3 ps
==============  =========  =========  ========  ===========  ===========  ===========

Global route ended without overflow, detailed route with no violation, and
the ECO stage found no router violation to mend. Hold buffers take
141.5 um2, 0.9% of the cell area. The worst hold after routing, +0.3 ps in
shift at FF, is the path from ``test_scan_in[13]`` to a scan input of lane 2,
whose input delay counts from the mean clock arrival.

4 Sign-off
==========

The clock and slack groups of ``signoff`` ran on the DEF and GDS of the
build above, through a scratch copy of the configuration with absolute
paths, with two workers. The clock check read::

   pass slew/func/TT: 32.258 ps (at most 60), u_splicer/u_merge.step_rotate[1]$_DFFE_PP_/CLK; 0 of 18554 pins over
   pass port_skew/func/SS/core_clk: 0.017287 ns (at most 0.05), u_ingress/in_data[22]$_DFF_P_/CLK at 0.3285, mean 0.3458; 0 of 70 port registers over
   fail pending/slew/*: nothing fails under the pending row cobalt_wme:clocks:slew/*: remove the row

Every slew and port-skew item passed, and the check failed only on the
pending row of the old miss, which commit e2a18f7 removes. The widest
port-register skew was 17.3 ps against 50 ps (core_clk at SS). The clock
group ran again after the removal, on the same DEF, and passed all 22
items (PASS clocks, 32.258 ps at TT).

The same clock check ran, with one worker, on a copy of a three-lane layout
built from the flow of commit 2b30226, the one before this change, whose
synthesized netlist is the same file as this build's. The table compares
the figures.

==============================  ==================  ==================  ============
Figure                          Run 17, four lanes  Before, 2b30226     This build
==============================  ==================  ==================  ============
Clock-pin slew at TT            113.5 ps            92.7 ps             32.3 ps
Pins over 60 ps                 33 of 21,323        50 of 18,554        0 of 18,554
Port skew, core_clk at SS       -                   17.5 ps             17.3 ps
Clock skew (sign-off figure)    -                   96.5 ps             32.4 ps
==============================  ==================  ==================  ============

The worst pin before was again a delay-buffer arbiter flop::

   fail slew/func/TT: 92.706 ps (at most 60), u_delay_buffer/u_arbiter.bank_addr[26]$_DFF_P_/CLK; 50 of 18554 pins over

The slack group passed all 39 items. The table gives the worst setup and
hold slack of the register paths in ns.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +0.047      +0.045
func     TT      +0.327      +0.028
func     FF      +0.415      +0.012
shift    SS      +0.098      +0.019
shift    TT      +0.368      +0.011
shift    FF      +0.515      +0.003
=======  ======  ==========  ==========

The flow's own reading at TT, 33.3 ps, is within 1.0 ps of the sign-off's.
The sign-off counts the 18,554 register clock pins, and the flow adds the
11 SRAM clock pins. At the worst pins the flow reads 47.1 ps at SS against
33.3 ps at TT, a ratio of 0.71, within the range of the cells' tables given
in doc/plan.rst section 2.

5 Not checked
=============

The layout was built in the work tree, not in a clean clone, and has no
whole sign-off run. Of the sign-off only the clock and slack groups ran.
The electrical, routing, DRC, LVS, drop and gate-level checks were not run
on this layout, and the flow's own checks (``make checks``) and the views
were not made.

The leaf of lane 1's store 0 hangs on ``clknet_3_2__f__2248_``, which also
feeds deeper leaves, so the SRAM is clocked 81.0 ps before the mean of the
798 registers below that net at SS. No leaf cell made up the difference
within the slew aim. Setup and hold still pass at every corner, but the
choice of feed net does not look at the depth of the registers below it.

Hold in shift at FF is +3.1 ps at sign-off and +0.3 ps in the flow, on the
path from ``test_scan_in[13]`` into lane 2, against +13.3 ps after routing
in run 19 (which had no TT scenes and a different tree). Hold repair after
routing works with no margin, so this path was left as it came.

The flow holds the whole clock path to 60 ps at SS, and four input pins
inside the tree stay over it after routing (build/final/final.electrical.rpt)::

   u_delay_buffer/clkbuf_sram_u_delay_buffer_g_bank_3__u_bank_u_macro_18017/A   60.00   64.44   -4.44 (VIOLATED)
   clkbuf_leaf_0__1452_/A                 60.00   61.92   -1.92 (VIOLATED)

Three of them are the first chain buffers of banks 1 to 3, which all hang
on ``clknet_3_1__f__1452_`` and were planned about a third of the way (some
36 to 42 um) from its nearest pin. A query session on the final database
with the sign-off's TT parasitics read 52.0 to 53.2 ps at these three pins
and 49.6 ps at the fourth, 0.80 to 0.83 of the flow's SS figures, which is
higher than at the register pins because more of their slew comes from the
wire. The sign-off's slew item counts register clock pins only, but these
pins make the ECO stage run a repair round, which changed no figure of the
stage summary. Splitting the chains over more than one feed net was not
tried.

The flow's clock-slew report covers registers and SRAMs but not the clock
pins of the 14 clock gates. The TT scenes take the SS derate of the SRAM
arcs, which only makes their late arcs slower than the sign-off's.
