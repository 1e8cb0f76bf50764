==============================================================================
Hand-off views of the final database
==============================================================================

1 Run
=====

The views were written from the final database of run 12
(``runs/final_run.rst``), which holds 189,510 cells and the 13 SRAMs, by
``make views`` in a build folder that linked that run's final database, DEF,
GDS, scan report and placed netlist. One layout session wrote the abstract,
the netlist, the parasitics, the scan chains and the SDC of each mode in
about 2 minutes (3.9 GB). Each corner's timing models then took a session of
their own, with only that corner's Liberty loaded, in about 3.5 minutes
each. Every session ran on two threads.

2 Views
=======

The views stand in ``$(BUILD)/views/`` as the table lists them.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``cobalt_wme.gds``                 copy of the final GDS
``cobalt_wme.lef``                 abstract, 327.24 x 218.16 um, pins on M4 and M5, VDD and VSS on M9
``cobalt_wme_func_{ss,tt,ff}.lib`` timing models of the functional mode
``cobalt_wme_shift_{ss,tt,ff}.lib`` timing models of the shift mode
``cobalt_wme.v``                   scan-inserted netlist, without taps and filler
``cobalt_wme_chains.json``         chain definitions: scan-in, scan-out, clock, flops in order
``cobalt_wme.spef``                parasitics of the final layout
``cobalt_wme_{ss,tt,ff}.spef``     links to ``cobalt_wme.spef``
``cobalt_wme_{func,shift}.sdc``    constraints of each mode as timed at SS, written flat
=================================  ==========================================================

The abstract blocks M1 to M9 over the whole block, so the top routes nothing
across it. The platform's extraction rules hold one RC model, so the three
corners share one extraction and their SPEF names are links to it. The
models are written from copies of the mode constraints without
``set_driving_cell``, because the model would otherwise count the port
driver into every arc. Their header takes 0.70 V and 25 C at every corner,
so the session writes the corner's own voltage and temperature into it
(0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C). The SRAM derate follows
the corner (50% late at SS, 10% at TT and FF). The models carry the
block's clock tree as arcs of their own, so a top must propagate its clocks
to see the full clock-to-output.

Each chain is traced on the database from its scan-in port through every
buffer and inverter to the next SI pin, and its clock is the one that the
shift mode gives every flop of the chain. The table gives the chains as
traced.

=========  ===========  ====================  ===============
Chains     Clock        Length (flops)        Scan report
=========  ===========  ====================  ===============
0 to 3     test_clk0    2,032 to 2,033        equal
4 to 7     test_clk1    2,047 to 2,048        equal
8 to 11    test_clk2    2,047 to 2,048        equal
12 to 15   test_clk3    2,027 to 2,028        equal
=========  ===========  ====================  ===============

3 Read-back checks
==================

``make views`` reads every view back and fails on a miss. The table gives
the checks and their results on this database.

==========  ==========  ==================================================================  ======
View        Tool        Check                                                               Result
==========  ==========  ==================================================================  ======
LEF         OpenROAD    one BLOCK macro, the DEF's die, a pin on the die edge for each      pass
                        of the 204 port bits with the netlist's direction, VDD and VSS
                        on M9
Liberty     OpenSTA     the three models in one session as corners, clock-to-output of      pass
                        TS out falling from SS to TT to FF
Netlist     OpenSTA     links with the cells' Liberty, the SPEF leaves no loaded net        pass
                        without parasitics, every scan flop on exactly one chain, chain
                        lengths equal to the scan report
Netlist     Yosys       ``hierarchy -check`` against the cells' Liberty (189,526 cells)     pass
==========  ==========  ==================================================================  ======

The clock-to-output of TS out, with the clock propagated into the model and
no load beyond the pin, is given below.

=======  ========================
Corner   Clock to TS out (ps)
=======  ========================
SS       601.91
TT       429.19
FF       330.95
=======  ========================

Of the drivers, 39 carry no parasitics. Each drives a net without a load
(unused inverted carry and sum outputs of full adders, and one tie cell), so the
check lets them pass.

4 Checks seen to fail
=====================

``make views-cases`` runs each read-back on a wrong input and fails if one
of them passes. Every check failed as the table shows.

==========  ===============================================  ===============================================
Check       Wrong input                                      Failure
==========  ===============================================  ===============================================
LEF         the LEF of ``fakeram_256x64``                    no macro cobalt_wme
Liberty     the SS and FF models swapped                     clock-to-output of TT not below that of "SS"
Netlist     the placed netlist ``place.v``                   15,868 drivers with parasitics in part
Yosys       the placed netlist ``place.v``                   taps without a Liberty cell
==========  ===============================================  ===============================================

By hand, a copy of the abstract without the pin ``ts_out_tlast`` failed the
LEF check ("port ts_out_tlast has no pin"), and the TT model given as the
fast one failed the Liberty check.

5 Not checked and open
======================

The sessions of the models timed both modes together. Without the port
drivers they found, over both modes, these worst slacks.

=======  ==============  ==============
Corner   Setup (ps)      Hold (ps)
=======  ==============  ==============
SS       -302.0          +1.2
TT       +74.1           -5.8
FF       +276.6          -7.0
=======  ==============  ==============

The flow's own final report, with the drivers, gives +13.1 ps of hold at SS
and FF. The hold paths of these sessions were not looked at, so whether
the misses lie only on port paths that the removed drivers sped up is not
known. TT is not repaired by the flow.

The models were not compared with flat timing of the block, and the
chip-level use of the abstract (routing to its pins, the grid on M9) was
not tried. The SDC views were written by the timer and not read back. The
GDS is the final stage's own and was not checked again here. The views
rest on SRAM models that are typical only, so their SRAM arcs are
estimates.
