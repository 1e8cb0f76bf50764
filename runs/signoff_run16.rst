==============================================================================
Sign-off runs on the layout of run 16
==============================================================================

1 Runs
======

Two sign-off runs were made on run 16 (runs/run16.rst). The first,
``--only timing`` in the work tree, is given in runs/run16.rst section 7.
The second was ``make signoff`` in a clean clone of commit 34dae73, with
``build`` linked to an empty folder and HOME empty: it rebuilt synthesis,
every layout stage, the GDS and the views from the committed files, and
started ``signoff run signoff/cobalt_wme.toml -j 4``. That run was stopped
after 37 minutes, once the four-state reset check had failed on the same
netlist (section 3) and the RTL had to change, so that the machine could
serve the run on the new layout (runs/signoff_run17.rst). The checks that
reported by then are given in the table below.

==========  =======  =========================================================
Check       Verdict  Figures or first failing item
==========  =======  =========================================================
lock        PASS     2 of 2
size        PASS     2 of 2
design      PASS     14 of 14
structure   PASS     7 of 7, with the 8 unread AHB inputs that are listed
antenna     N/A      the kit has no antenna rules
crossings   FAIL     744 crossings with no ``[[crossing]]`` entry
rtl         ERROR    the RTL reader was killed (exit -9) while another
                     layout ran beside the sign-off, and the plain reader
                     does not read SystemVerilog packages
equiv       PASS     6 of 6, with the test inputs held at 0
bench       PASS     20 of 20
coverage    PASS     3 of 3
placement   PASS     4 of 4
grid        PASS     7 of 7
==========  =======  =========================================================

Gate-level simulation, mutants, routing, power, drop, DRC, LVS and the
timing group had not reported when the run was stopped. The timing group
had passed its slack, electrical, parasitics and corners checks in the
first run.

2 Crossings
===========

The configuration listed no crossing, and the check found 744 between the
AHB and core domains and from the asynchronous resets. The entries now name
the request and acknowledge synchronizers of the two register handshakes,
the reset synchronizers, the held words of the handshakes (scheme
qualified) and, with their reasons, ``ahb_rst_n`` into the slave's address
phase and the AHB register that ended scan chain 0 in this layout. The
crossings check alone then passed 10 of 10 items on this netlist in 348 s.

3 Project's own checks
======================

``make checks`` on the final netlist and DEF of run 16 gave the figures
below (``build/checks_run16.log``).

=====================  =====================================  =======
Check                  Figures                                Verdict
=====================  =====================================  =======
scan shift             16 chains of 1,329 to 1,330 flops,     PASS
                       0 mismatches, imbalance 0.08%
memory BIST            clean run passes, stuck bit in the     PASS
                       pattern memory found
reset from X           600 core edges with an unknown         FAIL
                       control output, 0 AHB edges
SLVT share             0.00% of 123,691 cells                 PASS
hold buffer area       462.0 um2, 2.60% of the cell area      PASS
shift IR drop          0.785% VDD, 0.959% VSS at 17.3 mW      PASS
clock report           core_clk 176.5 ps skew, 300.1 ps       PASS
                       mean insertion; ahb_clk 8.7 ps
=====================  =====================================  =======

From an unknown start the delay buffer's read side keeps an unknown beat
count, because a core reset waits for the run being sent and the count has
no reset of its own. ``ts_out_tvalid`` and ``ts_out_tlast`` stayed unknown
at every core edge, and ``ts_in_tready`` from the fourth edge after the
release. Commit 203a044 ends any run once a reset has been owed for 48
cycles, by a shift register that a constant one enters. The check passes
on the synthesized netlist of that commit and on the final netlist of
run 17.
