==============================================================================
Equivalence of the placed netlist
==============================================================================

1 Run
=====

``make equiv`` synthesized the RTL as it stood (108,045 cells, 20,848
registers), placed it with scan flops and stitched chains, and proved the
placed netlist equal to a reference written from the same copy of the RTL.
The whole target took 5 min 42 s on two threads, of which the proof took
212 s and 3.3 GB. The check ended as below.

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants:
   test_scan_en=0, test_mode=0; ... golden_x: dont_care ...; control_rule: off ...;
   boxes, compared at their pins alone: 13; instances dropped: 0 in the golden, 6034 in the candidate

The proof compared 69 outputs and 1,223 pins of the 13 SRAMs, with 21,733
registers in the reference and 20,865 in the netlist.

2 What the proof leaves out
===========================

The job holds ``test_scan_en`` and ``test_mode`` at 0, so the shift mode and
the scan chains are not proved. Both sides lose ``test_scan_out``. With
``control_rule`` off, glitches on clocks and resets and the crossings
between the clock domains are not looked at. The reference findings named
values that the RTL leaves as x (reads past the end of an array, and
registers of ``u_delay_buffer.u_list`` and ``u_splicer.u_decide`` without a
driver in some bits), so the golden's x is a don't-care, and the netlist
may take any value there.

3 Seen to fail
==============

A copy of the same job, with one cell of the egress (``u_egress/_073_``)
changed from AND2 to OR2 in the netlist copy, was run by hand to see the
check fail. The table gives both verdicts.

==============================  ==============================  ==========
Netlist                         Verdict                         Wall time
==============================  ==============================  ==========
placed netlist                  EQUIVALENT, exit 0              212 s
one AND2 changed to OR2         INCONCLUSIVE, exit 2            25 min
==============================  ==============================  ==========

The changed netlist fails the target, because only exit 0 passes, but the
check found no counterexample either. It ended as below, having paired no
registers once the change broke the matching around the egress.

::

   diagnosis: 868 registers have no partner
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 14540 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be ahb_rst_n=0: without it the candidate may start in a state that the golden lacks

A job that names the resets (mode reset, with ``core_rst_n`` and
``ahb_rst_n`` at 0) may turn such a fault into a difference with a trace.
It was not tried.
