==============================================================================
Hand-off views of the final database
==============================================================================

1 Run
=====

The views were written from the routed layout that the main build made at
commit 606bec3, whose flow is that of commit 2b30226: the three-lane RTL
of commit b999faf, the outline of doc/plan.rst section 4.1 and the ECO
stage that mends router violations. The final database, DEF and GDS, the
scan report and the placed netlist of that build were copied into this
work tree's build folder, and ``make views`` and ``make views-cases`` ran
there on two to four layout threads with ``make -o`` on the copied stage
outputs, so that no stage before the views ran again. The views were written with
the scripts of commit 9e89c8d, and the last read-back and ``make
views-cases`` ran with those of commit 65596c8. The layout has 103,989
cells (15,226.8 um2) and the 11 SRAMs at 52.5% of the core, and the flow's
final report gives +37.5 ps of setup and +13.3 ps of hold.

Writing the views took about two minutes, one layout session for the
abstract, netlist, parasitics, chains and SDC views and one for each
corner's models. The timing reports took one session of under a minute,
and the read-back checks about three minutes.

2 Views
=======

The views stand in ``$(BUILD)/views/`` as the table lists them.

===================================  ============================================================
File                                 Contents
===================================  ============================================================
``cobalt_wme.gds``                   copy of the final GDS
``cobalt_wme.lef``                   abstract, 265.68 x 177.12 um, 204 pins on M4 and M5, VDD
                                     and VSS on M8 (14 straps each) and M9 (21 straps each)
``cobalt_wme_func_{ss,tt,ff}.lib``   timing models of the functional mode
``cobalt_wme_shift_{ss,tt,ff}.lib``  timing models of the shift mode
``cobalt_wme.v``                     scan-inserted netlist, without taps and filler
``cobalt_wme_chains.json``           chain definitions: ports, clock, phase, rising edge, length,
                                     inversion, flops in shift order
``cobalt_wme.spef``                  parasitics of the final layout
``cobalt_wme_{ss,tt,ff}.spef``       links to ``cobalt_wme.spef``
``cobalt_wme_{func,shift}.sdc``      constraints of each mode as timed at SS, written flat
``timing_{func,shift}.rpt``          worst paths of each clock and port group, setup at SS and
                                     hold at SS and FF
===================================  ============================================================

The 16 chains were traced on the database as the table gives them, and
their lengths equal the scan report's. Chains of 1,159 flops end inverted,
because every SDFH flop inverts.

=========  ===========  =============  ================  ==========
Chains     Clock        Rising edge    Length (flops)    Inverted
=========  ===========  =============  ================  ==========
0 to 3     test_clk0    0 ps           1,159 and 1,160   odd length
4 to 7     test_clk1    1,250 ps       1,159 and 1,160   odd length
8 to 11    test_clk2    2,500 ps       1,159 and 1,160   odd length
12 to 15   test_clk3    3,750 ps       1,159 and 1,160   odd length
=========  ===========  =============  ================  ==========

The timing reports give the worst slacks below, over every clock and port
group of each mode.

=======  ====================  ===================================
Mode     Setup at SS           Hold at SS and FF
=======  ====================  ===================================
func     +37.5 ps, core_clk    +14.5 ps, ahb_clk at FF
shift    +81.5 ps, test_clk3   +13.3 ps, test_clk2 at FF
=======  ====================  ===================================

3 Read-back checks
==================

``make views`` reads every view back and fails on a miss. The table gives
the checks and their results on this layout.

=========  ========  ===================================================================  ======
View       Tool      Check                                                                Result
=========  ========  ===================================================================  ======
LEF        OpenROAD  one BLOCK macro of the DEF's die; each of the 204 port bits a pin    pass
                     with the netlist's direction and the layer and shape of its DEF
                     pin; VDD and VSS on M8 and M9; the keep-out's blockages (M1 to M5)
                     and the whole block on M1 to M9 under obstructions
GDS        KLayout   one top cell ``cobalt_wme`` within the die, each of the 802,416      pass
                     components of 190 masters placed as in the DEF, every cell but the
                     SRAMs drawn
Liberty    OpenSTA   the three functional models as corners, clock to TS out falling      pass
                     from SS to TT to FF (556.83, 396.36 and 304.69 ps)
Models     laypnr    each of the six models' worst setup and hold slack at every port     pass
                     with a budget, in a wrapper, against the final database on the
                     extracted wires, within 5 ps
Netlist    OpenSTA   the SPEF leaves no loaded net without parasitics (20 drivers have    pass
                     neither load nor parasitics), every scan flop on one chain, chain
                     lengths as in the scan report, every SI pin driven through buffers
                     and inverters by the flop before it, each scan-out port by the
                     last, each chain's inversion as counted, and each corner's SPEF
                     annotating as the extraction
Netlist    Yosys     ``hierarchy -check`` against the cells' Liberty                      pass
SDC        laypnr    each mode's view gives the clocks, waveforms and case analysis of    pass
                     its constraints and the same check_setup findings; in shift, every
                     flop of each chain is clocked by its chain's clock at its phase
Reports    OpenSTA   each clock of the mode and each port group with a budget has its     pass
                     setup path at SS and hold paths at SS and FF, and each summary row
                     matches its section
=========  ========  ===================================================================  ======

In both modes check_setup on the final database leaves the same eight
endpoints unconstrained with the view as with the mode's own constraints:
the unread AHB inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``,
which the sign-off configuration lists as unread. The flow's own
constraint check, on the placed design, reports none of them, and why the
two sessions differ was not looked into.

The port comparison of the models gave the largest gaps below. Only the
eight unread AHB inputs have no path in either the block or the model, for
setup and hold, and the check lists them.

=======  ==========  ==========  ==========
Mode     SS (ps)     TT (ps)     FF (ps)
=======  ==========  ==========  ==========
func     0.75        0.20        0.41
shift    0.89        0.26        0.42
=======  ==========  ==========  ==========

The first try of the comparison applied the derates to the block alone, on
the belief that the models carried them. Every TS out bit then read about
25 ps better in the model for setup and for hold alike, which is the 5%
late and early derate on a clock-to-output of about 480 ps. The models are
written without the derates, so both sides now take them from the SDC view.

4 Checks seen to fail
=====================

``make views-cases`` runs each read-back on a wrong input and fails if one
of them passes. Every check failed as the table shows.

==========  =================================================  ===========================================================
Check       Wrong input                                        Failure
==========  =================================================  ===========================================================
LEF         the LEF of ``fakeram_256x64``                      no macro cobalt_wme
LEF         the abstract with the first M5 pin moved to M6     pin ahb_clk has M6, the DEF M5
GDS         the platform's RVT cell library GDS                212 top cells, not cobalt_wme alone
Liberty     the SS and FF models swapped                       clock to TS out at TT not below that of "SS"
Models      the FF functional model against the SS block       308 port checks differ by more than 5 ps
Netlist     the placed netlist ``place.v``                     4,764 drivers with parasitics in part
Chains      the chain file with flops 10 and 11 of chain 0     a flop of chain 0 shifts from another flop than the one
            swapped                                            listed before it
Yosys       the placed netlist ``place.v``                     taps without a Liberty cell
SDC         the functional view checked as the shift mode      clocks core_clk and ahb_clk, not test_clk0 to 3
Reports     the shift report read as the functional one        no setup path for clock core_clk
Drop        tests/cases/ir_views_bad (a voltage that cannot    both modes missed: an unread line and a missing VSS map
            be read, a missing map)
==========  =================================================  ===========================================================

5 Not checked and open
======================

By hand, the chain file with the inversion of chain 3 flipped failed the
netlist check ("chain 3 inverts 0 from scan-in to scan-out, the chain file
1").

No sign-off run has been made on this layout, so the functional drop map
that ``make views-ir`` collects does not exist. ``make check-scan`` and
``make check-ir-shift`` were run on the views' netlist and the final DEF,
the drop check with ``IR_SOURCES=build/final/bumps.toml``, so that the grid
was fed at the bumps that the final stage wrote for this die rather than
at the four-lane bumps that signoff/cobalt_wme.toml still holds. Both
passed::

   FIGURE scan_chain_min 1159
   FIGURE scan_chain_max 1160
   PASS scan shift
   FIGURE shift_power_mw 15.119
   FIGURE shift_ir_drop_vdd_pct 1.004
   FIGURE shift_ir_drop_vss_pct 1.127
   PASS shift IR drop (limit 3.0% per rail)

``make views-ir`` then wrote ``ir_shift.rpt``, whose worst points are the
lane-store SRAMs in the north-west (VDD, 7.03 mV at x 10.52, y 164.16 um)
and south-west corners (VSS, 7.89 mV at x 10.52, y 12.58 um), and failed as
it must, because the sign-off run's files are missing::

   MISS func: cannot read build/signoff/cobalt_wme/report.json, build/signoff/cobalt_wme/ir/VDD.voltage.csv, build/signoff/cobalt_wme/ir/VSS.voltage.csv
   FAIL views ir

The parser of the functional map was tried only on the flow's own voltage
files, which have the columns of ``check-ir-shift``'s. The columns of the
sign-off run's map were not seen, so the first real run may find a header
that the script does not read, and it then fails.

The sessions that wrote the models timed both modes without the port
drivers and found these worst slacks.

=======  ==============  ==============
Corner   Setup (ps)      Hold (ps)
=======  ==============  ==============
SS       +37.6           +17.3
TT       +314.5          +9.9
FF       +386.8          +2.0
=======  ==============  ==============

The timing reports, with the drivers, give +13.3 ps of hold at FF. The
2.0 ps at FF without drivers was not traced to its path, so whether it lies
only on port paths that the removed drivers sped up is not known. TT is not
repaired by the flow.

The abstract obstructs M9 over its own supply pins, and whether a chip's
tools join pins under an obstruction was not tried, nor any other use of
the abstract at a top. The models were compared at the ports with a budget
only, with ideal input slews and 4 fF loads. The ports without a budget in
a mode (the scan ports and resets in func, the functional ports in shift)
carry only a bound there and were not compared. The SDC views were
compared with the constraints for clocks, case analysis and unchecked
paths, and not exception by exception. The views rest on SRAM models that
are typical only, so their SRAM arcs are estimates.

6 Views of run 21
=================

``make signoff`` in the clean clone of run 21 (runs/run21.rst) wrote the
views from that layout with the scripts of commit 35de0b0 and read every
one back before the sign-off command started. Every read-back passed. The
main lines of the log were these::

   views lef: cobalt_wme is 265.680 x 177.120 um, 204 signal pins as in the DEF, VDD and VSS on M8 and M9
   views lef: keep-out obstructed on M1, M2, M3, M4, M5, M1 to M9 over the whole block
   views gds: top cell cobalt_wme within the die, 804891 components of 192 masters as in the DEF, 11 SRAMs
   views liberty: ss clock to TS out 594.31 ps (cobalt_wme_func_ss.lib)
   views liberty: tt clock to TS out 421.75 ps (cobalt_wme_func_tt.lib)
   views liberty: ff clock to TS out 324.27 ps (cobalt_wme_func_ff.lib)
   views netlist: 16 chains hold all 18552 scan flops
   views netlist: every chain in the listed order from its scan-in to its scan-out port, with its inversion
   views reports: func with 24 sections, setup 42.1 ps, hold 15.9 ps at worst
   views reports: shift with 20 sections, setup 79.4 ps, hold 0.8 ps at worst
   views ports: func at ss, 162 ports, largest gap 0.75 ps (ts_out_tdata[2] setup), tolerance 5.0 ps
   views ports: shift at ss, 32 ports, largest gap 0.86 ps (test_scan_out[13] setup), tolerance 5.0 ps

The models' port timing came within 0.86 ps of the block's own at every
corner and mode, against the tolerance of 5 ps. ``make views-cases`` was
not run on these views, and its last run is the one of section 4.

7 Views of release 1.0
======================

``make signoff`` in the clean clone of commit ccad7fd built run 23 and
wrote the views from it with the same scripts, and every read-back passed
before the sign-off command started. The lines that changed from section 6
were these::

   views gds: top cell cobalt_wme within the die, 804890 components of 192 masters as in the DEF, 11 SRAMs
   views reports: shift with 20 sections, setup 79.4 ps, hold 15.9 ps at worst

The shift report's worst hold rose from 0.8 ps to 15.9 ps with the ECO's
hold margin. The GDS holds one component fewer than that of run 21,
because the final stage lays the fillers anew around the two hold buffers
that the ECO added.
The models' port timing again came within 0.86 ps of the block's own.
``make views-cases`` ran on these views after the sign-off run, and every
read-back failed on its bad input (runs/release_1.0.rst section 6).

8 Views of release 1.2
======================

``make signoff`` in the clean clone of commit 8b4d91b (the release build of
runs/release_1.2.rst section 1.2) built run 25 and wrote the views from it,
and every read-back passed before the sign-off command started. The main
lines were these::

   views lef: cobalt_wme is 265.680 x 177.120 um, 204 signal pins as in the DEF, VDD and VSS on M8 and M9
   views gds: top cell cobalt_wme within the die, 802928 components of 193 masters as in the DEF, 11 SRAMs
   views liberty: ss clock to TS out 618.56 ps (cobalt_wme_func_ss.lib)
   views liberty: tt clock to TS out 438.95 ps (cobalt_wme_func_tt.lib)
   views liberty: ff clock to TS out 337.01 ps (cobalt_wme_func_ff.lib)
   views netlist: 16 chains hold all 18552 scan flops
   views reports: func with 24 sections, setup 36.3 ps, hold 13.7 ps at worst
   views reports: shift with 20 sections, setup 79.6 ps, hold 14.4 ps at worst
   views ports: func at ss, 162 ports, largest gap 1.00 ps (ts_out_tlast setup), tolerance 5.0 ps
   views ports: shift at ss, 32 ports, largest gap 0.80 ps (test_scan_out[15] setup), tolerance 5.0 ps

The GDS holds 802,928 components of 193 masters, against 804,890 of 192
in release 1.0; which master is new was not traced. The models' port timing came within 1.00 ps of
the block's own at every corner and in both modes. ``make views-cases``
ran on these views after the sign-off run, and every read-back failed on
its bad input (runs/release_1.2.rst section 1.2). ``make views-ir``
collected the drop reports of both modes.
