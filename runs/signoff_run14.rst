==============================================================================
Sign-off run on the layout of run 14
==============================================================================

1 Run
=====

``signoff run signoff/cobalt_wme.toml -j 4`` was started on the final DEF and
GDS of run 14 (runs/run14.rst) and the RTL of commit 7facc0f. The machine
stopped it after 49 minutes, at the end of the gate-level simulation (exit
137, out of memory: the sign-off's own process held 32 GB), so it is not a
whole run. The checks that reported are given in the table below. Timing,
electrical, clocks, constraints, crossings, the RTL comparison, routing,
power, drop, DRC, mutants, goals and faults did not report.

==========  =======  =========================================================
Check       Verdict  Figures or first failing item
==========  =======  =========================================================
lock        PASS     2 of 2
size        PASS     108,493 synthesized cells against a ceiling of 150,000
design      PASS     14 of 14
structure   FAIL     8 unread inputs: ``ahb_hburst``, ``ahb_hprot``,
                     ``ahb_htrans[0]``
coverage    PASS     3 of 3
grid        PASS     7 of 7
lvs         PASS     7 of 7 (SRAMs taken as their LEF pins)
placement   PASS     4 of 4
bench       PASS     20 of 20
equiv       PASS     6 of 6, with the test inputs held at 0
gatesim     FAIL     0 of 24: every run fails from all ones on both netlists,
                     and from the first random start on the final netlist
==========  =======  =========================================================

2 Causes and fixes
==================

The unread inputs are those the interface ignores: AHB-Lite bursts and
protection, and HTRANS bit 0, since bit 1 alone tells a transfer from IDLE
and BUSY. They are now listed under ``[[allow]]`` with that reason.

The gate-level runs fail with the same line::

   CHECK FAILED TS out beat at core edge 64 with no beat in the line

From a start of all ones, or a random one, the delay buffer's read side
believes it is inside a packet when the power-up reset comes, and it
finishes that packet, as a core reset requires, before it takes the reset.
The packet is made of whatever the list and the banks held, so TS out
carries beats that never entered. The RTL simulation starts from zeros and
does not show it. The fix, not made in this version, is to bound the read
side's wait: it must take the reset once the packet has ended or once 47
cycles have passed since the reset was asserted, whichever comes first.
The miss stands in signoff/pending.

3 Not run
=========

Everything after the gate-level simulation. The memory the sign-off needs
at this size is the limit: the next run should leave the machine to it
alone, or reduce the design first.
