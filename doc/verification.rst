==============================================================================
Cobalt-WME verification
==============================================================================

The top-level testbench ``cobalt_wme_tb`` drives ``cobalt_wme`` at its ports
only and judges every beat on TS out and every AHB response against the
specification (doc/interface.rst) and the test cases of ``tests/cases/``,
which the reference model writes (tests/cases/README.rst). It runs in
Verilator with ``--binary --timing``, one run per plusargs entry, and ends
every run with the line ``BENCH PASS`` or ``BENCH FAIL``.

1 Testbench
===========

1.1 Files
---------

The bench consists of three files, listed in compile order in the table
below.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``tb/cobalt_wme_tb_pkg.sv``    case files, beat records, slice checks
``tb/ahb_lite_master.sv``      AHB-Lite master tasks and response checker
``tb/cobalt_wme_tb.sv``        clocks, resets, TS source, TS checkers, runs
=============================  ==============================================

1.2 Stimulus
------------

``core_clk`` takes its period from ``+period_ns`` (1.0 ns by default) and
``ahb_clk`` runs at 2.0 ns, offset by 0.3 ns so that its edges never meet
the core's. The test clocks, ``test_mode``, ``test_scan_en`` and
``test_scan_in`` are held low. Inputs change on the falling edge of their
clock and outputs are sampled at the rising edge. Both resets are asserted
for 64 core cycles at the start, and TS out is judged only from the release,
because the egress may first finish a packet left from its start state.

The TS source offers the beats of ``input.hex`` in order. It leaves
``ts_in_tvalid`` low for the beat's ``gap`` cycles after the previous
handshake, then holds the beat until ``ts_in_tready`` is high. The AHB master
issues single transfers (address phase, then data phase until HREADY) and,
for configuration registers, a write followed by a read of the same register
in its data phase. HBURST and HPROT vary from transfer to transfer.

Every run first checks the register reset values, then issues the writes of
``config.hex`` in order and reads back four pattern rows. Traffic starts
after the configuration has settled.

1.3 Run selection and end
-------------------------

``+test=NAME`` selects the run and ``+case=NAME`` may override its case
folder. A missing or inconsistent case file, an unknown run name and a
watchdog expiry each end the run with ``BENCH FAIL``. The watchdog allows
60,000 core cycles, 40 per configuration write, the traffic of the case and
the 4,096-cycle delay, plus 20,000 cycles (120,000 in the ``bist`` run).
Every failed check prints a line starting with ``CHECK FAILED`` (the first 60
are printed, all are counted).

2 Checks in every run
=====================

The checks below run in every run, each in its own process or task.

=====================  =======================================================
Check                  Rule
=====================  =======================================================
Delay                  A beat handshaken at edge t is on TS out from edge
                       t + 4,096, with the ``tlast`` it entered with. A cycle
                       with no beat in gives no ``ts_out_tvalid``.
Bytes outside slices   Every byte whose ``expect.hex`` mask bit is clear
                       leaves unchanged.
Whole packets          A packet on TS out starts at the first beat of an
                       input packet and continues beat by beat to its
                       ``tlast``. Beats may be missing only in a core reset
                       (section 4.1), and then only as whole packets.
Slice payload          Each slice is its header bits unchanged, one version
                       of every macroblock in order (U0 or M0 after an
                       unmarked macroblock, U1 or M1 after a marked one),
                       then the original bits after the last macroblock
                       shifted by the slice's gain and zero fill to its end.
Marking conditions     A marked version is accepted only where the macroblock
                       is markable and conditions 1 and 2 of doc/units.rst
                       section 6 hold, and only in slices with ``MARK_EN``
                       set at arrival that were not aborted.
Unchanged slices       A slice that may not be marked leaves bit for bit
                       unchanged.
``ts_in_tready``       Stays high except in a core reset, while BIST is
                       requested or running, or while the bench counts 96
                       runs of beats in the line (two cycles of slack).
AHB responses          HREADYOUT is high and HRESP low from the second edge
                       in HRESETn. ERROR takes exactly two cycles. Outside a
                       transfer's data phase the slave gives OKAY with no
                       wait state. No transfer waits more than 2,000 cycles.
Configuration reads    Configuration registers answer with no wait state and
                       return the value last written, also to a read issued
                       in the data phase of the write.
Counters               Read at the end of the run (section 5).
=====================  =======================================================

The macroblock sequence of a slice is found by a depth-first search over the
two choices of each macroblock. When a run compares with ``ideal.hex``, the
search tries the ideal choice first, and the sequence found must equal it.

3 Runs
======

The runs, their cases and what each covers are listed in the table below.
Section 3 of tests/cases/README.rst describes the cases.

=================  ===============  ==========================================  =================
Run                Case             Adds to the checks of section 2             Covers
=================  ===============  ==========================================  =================
``workload``       workload         lane counters read every 8,192 cycles;      DR-06, throughput
                                    at least three lanes busy; figures of
                                    section 6
``cadence48``      cadence48        one idle cycle between packets              DR-01
``cadence60``      cadence60        13 idle cycles between packets              DR-01
``bubbles``        bubbles          seven bubbles inside packets                DR-01
``sparse``         sparse           packets about 6,000 cycles apart            DR-09, R2-2
``split_headers``  split_headers    exact SLICES_OFFERED and MB_TOTAL           DR-08
``light``          light            exact comparison with ``ideal.hex``; bus    AHB-Lite map
                                    responses (section 4.4)
``duplicate``      duplicate        DUPLICATES above zero                       R2-1, R2-5
``dr07``           dr07             exact comparison with ``ideal.hex``         DR-07
``core_reset``     short            section 4.1                                 DR-02, DR-03,
                                                                                DR-04, R2-4
``ahb_reset``      short            section 4.2                                 DR-04, R2-3
``bist``           short            section 4.3                                 DR-05
=================  ===============  ==========================================  =================

4 Directed sequences
====================

4.1 Core reset
--------------

Once a third of the beats are in, and while the source is between beats 8
and 30 of a packet, a core-domain read (a pattern row) is started. While it
waits, ``core_rst_n`` falls 0.3 of a core period after an edge. The run then
checks the following.

- The read in flight ends with ERROR.
- ``ts_in_tready`` is low from the fourth edge after the assertion until the
  release. Beats taken at the first three edges, the beats in the line, and
  the beats after the release up to and including the first ``tlast`` may be
  missing on TS out, but only as whole packets.
- A core-domain read during the reset ends with ERROR, and configuration
  registers still read as written.
- ``core_rst_n`` rises on a falling AHB edge, and a read of PACKETS starts in
  that cycle. It must end with OKAY and a count no larger than the packets
  taken since the release.
- ``ts_in_tready`` is high again within 8 cycles of the release.
- Configuration registers and four pattern rows read as written.
- At the end, PACKETS is within one of the packets taken since the release,
  and, when ``config.hex`` sets ``MARK_EN``, SLICES_OFFERED is above zero and
  some macroblock of a slice that arrived after the release leaves marked.

4.2 AHB reset
-------------

Once half of the beats are in, a pattern-row read is started and, while it
waits, ``ahb_rst_n`` falls a quarter of an AHB period after an edge. It is
held for 8 AHB cycles and rises on a falling edge, and a write to SILENCE
starts in that cycle. The run then checks the following.

- The write ends with OKAY and reads back.
- Every other configuration register reads its reset value.
- Four pattern rows read as written before the reset, and a new row written
  now reads back.
- Slices that arrive 256 cycles or more after the release leave unchanged.
- SLICES_OFFERED does not rise after the release.

4.3 Memory BIST
---------------

Once a third of the beats are in, CTRL is cleared and BIST_CTRL.START is
written, followed by a read of BIST_STATUS (BUSY set) and a pattern read
(ERROR). After 4,352 more cycles a pattern read and a pattern write must both
end with ERROR. BIST_STATUS is then polled every 512 cycles, at most 200
times, until BUSY falls, and must show DONE and PASS. ``ts_in_tready`` must be
low from 8 cycles after START until the last poll that saw BUSY, and high
again within 16 cycles of the poll that saw it clear. Rows 0 and 255 must
read zero. The pattern rows of ``config.hex`` are then written again and
CTRL is restored. Every beat taken before START must leave with the exact
delay, and slices that arrive while CTRL is clear leave unchanged.

4.4 Bus responses
-----------------

The ``light`` run checks, before configuration, that byte and halfword
transfers, unaligned words and eight unmapped addresses end with ERROR, that
IDLE and BUSY transfers get OKAY with no wait state, that writes to read-only
registers are ignored with OKAY, that BIST_CTRL reads zero, that a transfer
with HSEL low changes nothing, and that every configuration field can be
written with ones and set back.

5 Counters
==========

The counters are read at the end of every run and judged as the table below
gives. In the ``core_reset`` run only the checks of section 4.1 apply.

==================  ==========================================================
Counter             Rule
==================  ==========================================================
PACKETS             equal to the packets taken, or to the packets taken less
                    those dropped after the power-up reset
DUPLICATES          between the duplicates that the bench finds on enabled
                    PIDs and those on all PIDs except 0x1FFF
SLICES_OFFERED      equal to the listed slices with ``MARK_EN`` set, except in
                    ``ahb_reset`` and ``bist``
SLICES_NO_LANE      not above SLICES_OFFERED
SLICES_MARKED       equal to the slices that left with a marked macroblock
SLICES_DROPPED      not above SLICES_OFFERED
MB_TOTAL            equal to the macroblocks of the offered slices when no
                    slice found no lane, was dropped or was aborted, and not
                    below MB_MARKED
MB_MARKED           equal to the macroblocks that left marked
==================  ==========================================================

6 Figures
=========

Every run prints the figures in the table below. The sign-off takes them from
the ``workload`` run.

====================================  =======================================
Figure                                Meaning
====================================  =======================================
``latency_cycles``                    4,096 when every beat left with that
                                      delay, else the delay farthest from it
``lane_code_words_per_kcycle``        1,000 times code words over busy
                                      cycles of the slowest busy lane, from
                                      LANE_CODE_WORDS and LANE_BUSY_CYCLES
                                      (``workload`` only)
``marked_slices_pct``                 slices with a marked macroblock, in
                                      percent of slices with ``MARK_EN`` set
``marked_macroblocks_pct``            marked macroblocks, in percent of the
                                      macroblocks of those slices
``cycles``                            core cycles of the run
====================================  =======================================

7 Limits
========

The bench does not check the following.

- Whether a macroblock that could have been marked was marked, except in
  ``light`` and ``dr07``. Elsewhere the rules allow lateness, so only the
  allowed sequences are checked.
- The slice end and record presence conditions of doc/units.rst section 6,
  which are not visible at the ports.
- The exact cycle at which ``ts_in_tready`` falls or rises in a reset or a
  BIST, within the margins of section 4.
- Whether the first packet after the power-up reset is dropped. Either
  outcome passes.
- The lane figure when a lane counter moves by more than 65,535 between two
  reads, which the 8,192-cycle reads avoid.
- Scan, clock gating, the BIST on a failing memory, and ``FAIL_MEM``.
- A core reset while a BIST runs, and both resets at once.

8 Status
========

The RTL was incomplete when the bench was written, so no run has been made
against it, and no run time is known for it. The bench has been compiled in
Verilator and has loaded every case of ``tests/cases/`` without a
consistency failure.

Against deliberately wrong design responses, the following checks have been
seen to fail: a missing or short case file, a shifted delay (missing beat,
cut packet, delay 4,095), a changed byte outside a slice, a changed payload
bit, a macroblock decision that differs from ``ideal.hex``, ``ts_in_tready``
low in traffic, high in a core reset and high during BIST, an unmapped
address answered with OKAY, a one-cycle ERROR, a wait state outside a
transfer, a configuration read in a write's data phase that returns the old
value, OKAY for a core-domain access in flight at or during a core reset, a
write after HRESETn that is lost, the counter rules, and the core-reset rule
on offered and marked slices. The checks not yet seen to fail are the
pattern ERROR and zero rows of the ``bist`` run, the reset values after an
AHB reset, the unchanged slices after an AHB reset, the lane figure and the
watchdog.
