==============================================================================
Cobalt-WME verification
==============================================================================

The top-level testbench ``cobalt_wme_tb`` drives ``cobalt_wme`` at its ports
only and judges every beat on TS out and every AHB response against the
specification (doc/interface.rst, doc/units.rst section 6) and the test cases
of ``tests/cases/``, which the reference model writes (tests/cases/README.rst).
It runs in Verilator with ``--binary --timing``, one run per plusargs entry,
and ends every run with the line ``BENCH PASS`` or ``BENCH FAIL``. The design
builds three lanes (``LANES`` = 3) and 11 SRAMs, and the bench is written for
that count.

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

Runs that still fail on the RTL are listed in ``tb/pending`` with their
cause.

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
handshake, then holds the beat until ``ts_in_tready`` is high.
``ts_in_tvalid`` stays low from the power-up reset until the configuration
is written, so the first packet of every case must be kept. The AHB master
issues single transfers (address phase, then data phase until HREADY) and,
for configuration registers, a write followed by a read of the same register
in its data phase. HBURST and HPROT vary from transfer to transfer.

Every run first checks the register reset values, then issues the writes of
``config.hex`` in order and reads back four pattern rows. Traffic starts
after the configuration has settled.

1.3 Run selection and end
-------------------------

``+test=NAME`` selects the run and ``+case=NAME`` may override its case
folder. ``+show_slices`` prints, for every slice, the edges at which its
payload was taken, the edge of its end, the first macroblock that the lead
rule allows and the decision of every macroblock. A missing or inconsistent
case file, an unknown run name and a watchdog expiry each end the run with
``BENCH FAIL``. The watchdog allows 60,000 core cycles, 40 per configuration
write, the traffic of the case and the 4,096-cycle delay, plus 20,000 cycles
(120,000 in the ``bist`` run). Every failed check prints a line starting
with ``CHECK FAILED`` (the first 60 are printed, all are counted). A slice
that fails its check is followed by indented lines that give its decisions
so far and, for the macroblock that no allowed choice explains, where each
of its versions first differs from the output.

1.4 Unit and netlist testbenches
--------------------------------

Six unit testbenches in ``tb/unit/`` drive one unit, or a group of units, at
its own ports with cases that a generator beside them writes (the first
lines of each generator give its command). ``tb/unit/run.sh`` builds each of
them in Verilator with the RTL of ``design.json``, the SRAM models of
``tb/models/`` and the kit's sequential cell models for the clock gate, runs
every case and ends with the count of runs that met their verdict. Results
go to ``build/unit/``. Neither CI nor a make target runs it. The benches are
listed in the table below.

===================  ====================================  ==================================
Bench                Units                                 Cases, and those that must fail
===================  ====================================  ==================================
``regs_tb``          AHB slave, register block, pattern    none; runs at the specified
                     memory, BIST and SRAM wrappers,       clocks and with the AHB clock
                     three lanes                           at 1.7 and 0.6 ns half periods
``ingress_db_tb``    ingress, delay buffer, core reset     ``unit_ingress``; it must fail
                                                           with ``+wrong_expectation``
``lane_decoder_tb``  lane fetch and decoder                ``unit_lane``
``lane_encoder_tb``  lane encoder, packer and store        ``unit_lane_encoder/*``;
                                                           ``bad_expect`` must fail
``lane_tb``          whole lane                            ``unit_lane/lane_tb/*``
``splicer_tb``       splicer and egress, three lanes       ``unit_splicer/*``;
                                                           ``marked_wrong`` must fail
===================  ====================================  ==================================

Besides its register and BIST checks, ``regs_tb`` carries ``pattern_check``
(section 9.2), which judges the grant order, the register block's wait and
the read data of the pattern memory. The bench reads the checker's counts
and fails when the checker failed or when the register block never met a
lane request. Its three runs gave 152, 161 and 135 such decisions, with a
longest wait of 3 cycles. ``ingress_db_tb`` reads, on the free lane port of
the packet list, the entry 80 places behind the tail every four cycles, and
its tail reader asks in every cycle and takes the new tail after each
grant. ``packet_list_check`` judges these reads, including an entry that
shows a link when no link has named it since it was opened, and the bench
fails unless the checker is bound, judged open entries and entries outside
the list, and passed. The ``dr07`` run of the top bench meets the same
hazard at the ports (section 4.8).

The netlist testbenches in ``tb/scan/`` run under ``make checks``
(scripts/checks.mk) on the final netlist: the shift through every scan
chain, the reset from an unknown state, and the memory BIST. The BIST
numbers the banks 0 to 3, the stores of lane l 4 + 2l and 5 + 2l, and the
pattern memory 10, so its run with a stuck bit in the pattern memory model
must report memory 10.

2 Checks in every run
=====================

2.1 Rules
---------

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
                       ``tlast``, 47 beats in all. A gap inside it is
                       allowed only where its beat waited at TS in for a
                       full list, besides the source's own idle cycles.
                       Beats may be missing only in a core reset
                       (section 4.1), and then only as whole packets, and
                       TS out must not end inside a packet.
Dropped beats          After a core reset, beats taken up to the first
                       ``tlast`` may be missing only if the last beat taken
                       before ``ts_in_tready`` fell had no ``tlast``, and
                       only until a cycle with ``ts_in_tvalid`` low from
                       that fall on. After the power-up reset they may be
                       missing up to the first ``tlast`` or idle cycle.
                       Every other beat must leave, and no beat may be
                       taken from that fall to the release.
Slice payload          Each slice is its header bits unchanged, one version
                       of every macroblock in order (U0 or M0 after an
                       unmarked macroblock, U1 or M1 after a marked one),
                       then the original bits after the last macroblock
                       shifted by the slice's gain and zero fill to its end.
Marking conditions     A marked version is accepted only where the macroblock
                       is markable, the next one is markable or absent,
                       conditions 1 to 3 of doc/units.rst section 6.2 hold
                       and the lead rule allows it at the slice end
                       (section 2.2), and only in slices with ``MARK_EN``
                       set at arrival that were not aborted.
Unchanged slices       A slice that may not be marked leaves bit for bit
                       unchanged.
Silence                A slice in which two packets of its PID that both
                       carry its payload were taken more than
                       (SILENCE + 1) x 256 + 32 cycles apart was aborted and
                       leaves unchanged (section 2.4).
Store capacity         A slice whose records need more than the 256 words
                       of a lane store leaves unchanged (section 2.5).
Crowded slices         A slice offered while three slices that left marked
                       are open leaves unchanged (section 2.6).
``ts_in_tready``       Stays high except in a core reset, while BIST is
                       requested or running and no packet is open at the
                       port, or while the bench counts 96 runs of beats in
                       the line (two cycles of slack).
AHB responses          HREADYOUT is high and HRESP low from the second edge
                       in HRESETn. ERROR takes exactly two cycles. Outside a
                       transfer's data phase the slave gives OKAY with no
                       wait state. No transfer waits more than 2,000 cycles.
Configuration reads    Configuration registers answer with no wait state and
                       return the value last written, also to a read issued
                       in the data phase of the write.
Counters               Read at the end of the run (section 5).
Lane registers         Every lane's code words stay within its busy cycles,
                       plus 1% and 12, and the registers of lane 3, which is
                       not built, read 0 (section 5).
=====================  =======================================================

The macroblock sequence of a slice is found by a depth-first search over the
two choices of each macroblock, unmarked first.

2.2 Slice end and lead rule
---------------------------

The splicer decides a slice's macroblocks only after the slice's end has
arrived. The bench takes the end as the edge at which the beat holding the
last byte of the next start code prefix on the same PID was taken. It finds
that prefix in the rest of the slice's last packet or in the next packet of
the PID that carries a payload and is not a duplicate, skipping an
adaptation field and a PES header that lies inside that packet. Where the
prefix is not found there, it takes the edge of the slice's last payload
byte, which is never later.

In the cycle after edge c the egress reads the slot taken at edge c - 4,095.
Macroblock n can therefore be marked only if it is decided by edge

  d(n) = t(n) + 4,095 - 64 - (B - b(n)) - 32 S,

where t(n) is the edge at which the byte holding its first bit was taken,
b(n) is the index of that byte in the payload, B is the payload length in
bytes and S is the number of split runs of the slice. The bench counts as
split runs the payload beats after the first that are not the first beat of
a packet and were taken more than one edge after the beat before them. A
macroblock with d(n) before the slice end must go out unmarked.
Because d(n) grows with n, these macroblocks form the start of the slice.

2.3 Exact comparison
--------------------

In ``light``, ``dr07``, ``duplicate``, ``short_runs`` and ``dense_runs``
every record is on time by construction, so the decisions are fixed except for the lead rule. The bench first applies the
rule of doc/units.rst section 6.2 (markability, conditions 1 to 3 with
``D_MAX`` 511) with no lead and requires the result to equal ``ideal.hex``.
It then requires the output to equal the rule's decisions with the first k
macroblocks held unmarked, for the smallest k that matches, and k must be at
least the first macroblock that the lead allows at the slice end. This is
stricter than requiring the ideal's allowed marks. Holding a macroblock
unmarked sets d to 0 and changes the version of the next one, so later
decisions may differ from ``ideal.hex`` and still be right.

A boundary later than the lead's means that the splicer decided macroblock
k - 1 after d(k - 1). The specification gives no figure for the wait from a
slice's end to its decisions. The bench accepts up to 1,024 cycles
(``DECIDE_ALLOWANCE``), prints each such slice and the longest wait, and
fails beyond it. On the RTL of this version no slice of ``light``, ``dr07``
or ``duplicate`` needed any of it (run ``so/edges`` of section 8.1). The
comparison is made only for slices of which every payload byte left, and not
for slices that a silence may have aborted (section 2.4) or crowded slices
(section 2.6), which must leave unchanged.

2.4 Silence
-----------

A slice is aborted by the SILENCE rule of doc/interface.rst section 2.1.
The limit is counted in whole periods of 256 cycles, so the bench allows
one more period and 32 cycles. The bench measures gaps between the header beats of the
PID's packets, from the packet before the slice's first payload byte to the
one after its last. A gap between two packets that both carry payload of
the slice and that exceeds (SILENCE + 1) x 256 + 32 cycles means the slice
was aborted, and it must leave unchanged. A gap above SILENCE x 256 - 32
anywhere in that range takes the slice out of the exact comparison and the
MB_TOTAL rule, because the slice may or may not have been aborted.

2.5 Store capacity
------------------

The splicer takes a slice only once its END record is in the lane store
(doc/units.rst section 6.1), and it frees no word of a slice before it takes
it. A slice whose records need more words than the store holds is therefore
dropped whatever its timing. The bench counts, for every slice, one END word
and, for every macroblock, three header words and, when it is markable,
ceil(M0 length / 64) literal words. A slice above 256 words must leave
unchanged, and it is left out of the exact comparison. The model's self-test
keeps the slices of the exact cases at least 64 words away from that limit,
so that the record format alone decides them.

2.6 Lanes
---------

The ingress hands each offered slice to the lowest-numbered free lane, and a
slice that finds none passes unchanged and counts in SLICES_NO_LANE
(doc/interface.rst section 3.1). A lane takes one slice at a time and is
free again once it has decided the slice's last macroblock. A marked
macroblock is decided only after the slice end, so a slice that left with a
marked macroblock held its lane at least until its end (section 2.2).

A slice is therefore crowded when it is offered while three such slices are
open, each taken at an edge before its offer and ending after it. The offer
is the edge at which the byte holding ``slice_vertical_position`` was taken.
The bench finds it only where the start code lies in the packet of the
slice's first payload byte, and judges no other slice by this rule. A
crowded slice must leave unchanged, and SLICES_NO_LANE must count it
(section 5). Which of the other slices found a lane is not visible at the
ports, except through their marks. In the exact cases the model's self-test
requires every slice to be crowded or to find a lane in every way in which
the lanes and splicer contexts of earlier slices may have been freed
(model/README.rst section 3.1), so SLICES_NO_LANE must equal the crowded
slices there.

3 Runs
======

The runs, their cases and what each covers are listed in the table below.
Section 3 of tests/cases/README.rst describes the cases.

=================  ===============  ==========================================  =================
Run                Case             Adds to the checks of section 2             Covers
=================  ===============  ==========================================  =================
``workload``       workload         lane counters read every 8,192 cycles;      DR-06, throughput
                                    all three lanes busy; figures of            pattern access
                                    section 6; pattern reads in traffic         wait
                                    (section 4.9)
``cadence48``      cadence48        one idle cycle between packets              DR-01
``cadence60``      cadence60        13 idle cycles between packets              DR-01
``bubbles``        bubbles          seven bubbles inside packets                DR-01
``sparse``         sparse           packets about 6,000 cycles apart            DR-09, R2-2
``split_headers``  split_headers    exact SLICES_OFFERED and MB_TOTAL           DR-08
``light``          light            exact comparison (section 2.3); bus         AHB-Lite map,
                                    responses (section 4.4); the second         PID table,
                                    program moved to PID 0x1101 (section 4.5);  lane choice,
                                    a slice that overflows a lane store and     R3-1
                                    four slices open at once, the fourth
                                    crowded (section 4.7)
``duplicate``      duplicate        exact comparison; DUPLICATES above zero;    R2-1, R2-5
                                    program in entry 1, SILENCE 2 and a
                                    pause of 1,200 cycles before the second
                                    packet of slice 5 (section 4.6)
``dr07``           dr07             exact comparison (section 2.3); a second    DR-07,
                                    program whose slice start codes end         packet-list
                                    packets, with a null packet after each of   links
                                    its packets (section 4.8)
``core_reset``     short            section 4.1                                 DR-02, DR-03,
                                                                                DR-04, R2-4
``ahb_reset``      short            section 4.2                                 DR-04, R2-3
``bist``           short            section 4.3                                 DR-05
``linerate``       linerate         splicer pace at back-to-back marked         R3-3, pace of
                                    packets of one program (section 4.10);      doc/interface.rst
                                    an extra bench of the sign-off              section 3.2
``dr07``           corrupt          exact comparison (section 2.3) with         doc/units.rst
                                    ``+case=corrupt``: slice 3 holds a code     section 9, lane
                                    word of table B-14 that table B-15 lacks,   abort on a code
                                    so its lane aborts it and it must leave     word that
                                    unchanged, and the other nine must mark     matches no table
                                    as the rule says; an extra bench of the     entry
                                    sign-off (run ``test=dr07,case=corrupt``)
``short_runs``     short_runs       exact comparison (section 2.3); a marked    doc/units.rst
                                    slice whose bytes lie in six packets of     section 6.3,
                                    1 to 6 bytes after its first one, while     walks and the
                                    two marked macroblocks are rewritten,       one-pass limit
                                    then two slices of a second program in
                                    such packets throughout; an extra bench
                                    of the sign-off
``dense_runs``     dense_runs       exact comparison (section 2.3); two         doc/units.rst
                                    marked slices with a bubble of 3 cycles     section 6.2,
                                    before every beat, 70 and 62 split runs,    pace of the
                                    the first ending 159 cycles before its      writer and
                                    lead deadline without the split term, so    split runs
                                    that it must leave unchanged, the second
                                    140 cycles before it with the term, so
                                    that it must mark from macroblock 0; an
                                    extra bench of the sign-off
=================  ===============  ==========================================  =================

The twelve runs of design.json take about 10 seconds together on the RTL.
The sign-off accepts at most twelve runs, so ``linerate``,
``test=dr07,case=corrupt``, ``short_runs`` and ``dense_runs`` are given to it as an
``[[extra_bench]]`` of the same top (signoff/cobalt_wme.toml), which coverage and mutants take but the
bench check and a release run do not. Because flag bit 2 of the corrupt
slice is set, the bench leaves out its exact MB_TOTAL check in that run,
and the unchanged bytes, SLICES_OFFERED and SLICES_NO_LANE are still
checked exactly.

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
- A core-domain read started right after the first one ends with ERROR,
  because the reset then lasts for more than 15 AHB cycles, and configuration
  registers still read as written.
- ``core_rst_n`` rises on a falling AHB edge, more than 16 core cycles after
  it fell, and a read of PACKETS starts in that cycle. It must end with OKAY and
  a count no larger than the packets taken since the release.
- SLICES_MARKED, MB_MARKED, MB_TOTAL, SLICES_DROPPED and SLICES_LATE, read
  right after that, are zero, because no macroblock can be decided before
  the next sequence header of a program. SLICES_OFFERED is at most one more
  than the slices whose first payload beat was taken since the release.
- ``ts_in_tready`` is high again within 8 cycles of the release.
- Configuration registers and four pattern rows read as written.

Three short resets follow, 512 cycles, 4,608 cycles and a little over
4,608 cycles apart, the second while the egress sends and before the third
part of the case. For each the source ends a packet and holds
``ts_in_tvalid`` low. ``core_rst_n`` falls one (then three, then two)
cycles later, 0.3 of a core period after an edge, stays low for 8 (then 12,
then 11) cycles, and rises. One cycle after the release the source offers
beat 0 of a new packet and holds it until it is taken. Before the third
reset the source idles until the egress starts a packet and then sends one
more, so that this reset meets a packet that the egress is sending, and it
offers beat 0 of its new packet from the first cycle in which
``ts_in_tready`` is low instead, so that every cycle with ``ts_in_tvalid``
low comes before the fall. The run then checks the following.

- The beats in the line at the assertion may be missing, but only as whole
  packets. The new packet is not lossable, and all its 47 beats must leave,
  each 4,096 cycles after it was taken.
- ``ts_in_tready`` is high again within 8 cycles of the release, or within
  52 cycles of the assertion where that is later, which covers the egress
  ending a packet that it started up to the fourth edge after the
  assertion. The third reset's new packet must be taken 40 edges or more
  after the assertion, which shows that the egress was sending.

At the end, PACKETS is within one of the packets taken since the last
release, and, when ``config.hex`` sets ``MARK_EN``, SLICES_OFFERED, summed
over the four resets, is above zero and some macroblock of a slice that
arrived after the first release leaves marked.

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

SLICES_OFFERED is read 256 cycles after the release. The run then writes the
case's PID and SUB entries again, with MARK_EN left clear, so the slices of
the second half are found on enabled PIDs but must not be offered.

4.3 Memory BIST
---------------

Once a third of the beats are in, CTRL is cleared. The run then starts two
BISTs, each by writing BIST_CTRL.START while the source offers beat 20 of a
packet, followed by a read of BIST_STATUS (BUSY set) and a pattern read
(ERROR). For each BIST the run checks the following.

- ``ts_in_tready`` is never low inside a packet while the BIST is
  requested, unless the list is full. The packet being taken at START ends
  within 47 edges of the START write, and ``ts_in_tready`` is low from the
  next edge on.
- TS out carries whole packets only. Every packet has 47 beats and ends
  with ``tlast``, and a gap inside a packet is allowed only where its beat
  at TS in waited for a full list, besides the source's own idle cycles.

``core_rst_n`` falls 6,000 cycles after the first START write, inside the
march, and rises 20 cycles later. ``ts_in_tready`` must be low from the
end of the packet until the release and high again within 8 cycles of it.
The port was between packets when ``ts_in_tready`` fell, so the packet that
the source holds through the reset must leave whole.
BIST_STATUS must then read BUSY and DONE clear. The counters are read 1,024
cycles before the reset, when the line is empty and marking is off, and
added to those read at the end, which are then held to the checks of
section 5 as in the runs without a reset. The second START follows 1,024
cycles after the release. After 4,352 more cycles a pattern read and a
pattern write must both end with ERROR. BIST_STATUS is then polled every
512 cycles, at most 200 times, until BUSY falls, and must show DONE and
PASS. ``ts_in_tready`` must be low from the end of the packet until the
last poll that saw BUSY, and high again within 16 cycles of the poll that
saw it clear. Rows 0 and 255 must read zero. The pattern rows of
``config.hex`` are then written again and CTRL is restored. Every beat taken
before either START must leave with the exact delay, and slices that arrive
while CTRL is clear leave unchanged.

4.4 Bus responses
-----------------

The ``light`` run checks, before configuration, that byte and halfword
transfers, unaligned words and eight unmapped addresses (0x010, 0x01C,
0x064, 0x0FC, 0x120, 0x13C, 0x160 and 0x7FC) end with ERROR, that IDLE and
BUSY transfers get OKAY with no wait state, that writes to read-only
registers (SLICES_LATE among them) are ignored with OKAY, that BIST_CTRL
reads zero, that a transfer with HSEL low changes nothing, and that every
configuration field can be written with ones and set back.

4.5 PID move
------------

The ``light`` run changes PID 0x101 to 0x1101 in every packet header of the
input and of the expected output, and in the PID table entry that selects it
(entry 1). The other bytes of the case, the PMT included, are left as they
are, which the design does not read. The exact comparison and SLICES_OFFERED
then depend on that entry matching a PID with bit 12 set.

4.6 Silence
-----------

The ``duplicate`` run writes the PID and subscriber ID of its program to
entry 1 of the PID table instead of entry 0. After the configuration it
writes SILENCE = 2, a limit of 512 to 768 cycles, while the program's
packets come 302 cycles apart. The source then holds ``ts_in_tvalid`` low for 1,200 cycles before the second
packet that carries payload of slice 5, so that slice is aborted and must
leave unchanged (section 2.4), while every other slice is compared exactly.

4.7 Store overflow and crowded lanes
------------------------------------

The second part of ``light`` starts after the last slice of the first part
has ended, when every lane is free. It first sends one I slice of 40
macroblocks on PID 0x110 whose records need 407 store words. The
lowest-numbered lane takes it, fills its store and waits, and the slice is
dropped once its first byte has left. The slice must leave unchanged
(section 2.5) and SLICES_DROPPED must count it (section 5).

Sixteen null packets later, four programs (PIDs 0x111 to 0x114) each send
an I picture of one slice, one program after the other and one packet every
302 cycles. Each slice ends only with the B picture that its program sends
after all four I pictures, so the four slices are open at once and no fifth
slice starts meanwhile. Lane 0 must be free again by then, and each of the
first three slices must take a lane and finish its slice, because the exact
comparison requires the rule's marks in all three (2, 2 and 2 macroblocks).
The fourth slice is offered while the other three are open and is crowded
(section 2.6), so it must leave unchanged although the rule would mark 3 of
its macroblocks, and SLICES_NO_LANE must read 1. A slice among the first
three that finds no lane, or a lane that marks late, fails the decision
allowance of section 2.3.

4.8 Packet edges
----------------

The ``dr07`` case sends its DR-07 program from PID table entry 1 and then,
from packet 40, a second program (PID 0x101) from entry 0. Every slice
start code of the second program ends a packet, and in three of every four
slices the start code is also split inside, after its first, second or
third byte. The first packet of each slice therefore holds none of its
payload, and the splicer starts every such slice with a run of no bytes.

A null packet follows each packet of the second program, and 255 idle
cycles come before the next one, with one null packet more after every 48
program packets. The program's packets thus take each of the 96 entries of
the packet list, and after every one of them a packet of no listed PID
passes while a slice that marks is open and its lane waits for the next
link. A link that an entry shows before its program's next packet has
named it sends the lane into the wrong packet, and the slice then goes out
unmarked or changed. The model's self-test checks both properties
(model/README.rst section 3). All 57 slices of the part are compared
exactly, and 53 of them mark under the rule. No start code of the part lies
in the packet of its slice's first payload byte, so the crowded rule of
section 2.6 judges none of them, and the model finds a lane for every one.

4.9 Pattern reads in traffic
----------------------------

Throughout the traffic of ``workload``, in which all three lanes are busy
and fetch pattern rows, the bench reads one pattern word every 37 AHB
cycles, stepping through all 512 words. Every read must end with OKAY,
return the word written by the configuration and take no more wait states
than the bound of doc/interface.rst section 4.1, which is 9, plus one for
each AHB cycle short of two between the end of the previous transfer and
the address phase. At the end the run prints the reads made, the longest
wait of the reads that followed two idle cycles or more, and the count of
reads at each wait. A run with no such read fails.

4.10 Line rate
--------------

The ``linerate`` run sends 36 I slices of one marked program with a beat in
every cycle. Every slice marks under rules 1 to 3 from its first
macroblock on, so a slice handed to a lane must leave with exactly the
marks of ``ideal.hex``. The bench does not read ``lane_idle`` or
``ctx_free`` and infers the rest from the counters and the output, as the
table below gives.

=================================  ===============================================
Figure                             Rule
=================================  ===============================================
Marked of allowed macroblocks      in the slices that left marked, equal
Handed slices left unmarked        SLICES_OFFERED - SLICES_NO_LANE - slices that
                                   left marked, must be 0
Slices without a lane              SLICES_NO_LANE, printed
Refused with a lane idle           slices without a lane offered while fewer
                                   than three earlier slices that left marked
                                   may still hold a lane, must be 0
SLICES_LATE                        must be 0
=================================  ===============================================

A lane that took a slice that left marked is idle again by the decision
deadline of its first marked macroblock, because the splicer takes a slice
only after its END record. This bound lies about 4,000 cycles after the
slice, so at line rate a lane is seldom shown idle, and a slice refused
while every lane was still decoding cannot be told from one refused for
want of a context. The figure is a lower bound. A slice whose start code
lies outside the packet of its first payload byte has no offer edge and is
not judged.

5 Counters
===========

The counters are read at the end of every run and judged as the table below
gives. In the ``core_reset`` run only the checks of section 4.1 and the lane
rule apply.

==================  ==========================================================
Counter             Rule
==================  ==========================================================
PACKETS             equal to the packets taken, less those that the rules of
                    section 2.1 let the design drop after a reset
DUPLICATES          between the duplicates that the bench finds on enabled
                    PIDs and those on all PIDs except 0x1FFF, counting only
                    packets with a payload, whose counters alone advance
SLICES_OFFERED      equal to the listed slices with ``MARK_EN`` set, except in
                    ``ahb_reset`` and ``bist``
SLICES_NO_LANE      at least the crowded slices (section 2.6) and at most the
                    offered slices that did not leave marked, and in
                    ``light``, ``dr07`` and ``duplicate`` equal to the
                    crowded slices
SLICES_MARKED       equal to the slices that left with a marked macroblock,
                    plus at most the slices that failed their check
SLICES_DROPPED      not above SLICES_OFFERED, and, except in ``ahb_reset`` and
                    ``bist``, when SLICES_NO_LANE equals the crowded slices,
                    at least the slices with ``MARK_EN`` set that exceed a
                    lane store and are not crowded (section 2.5)
SLICES_LATE         not above SLICES_OFFERED
MB_TOTAL            equal to the macroblocks of the offered slices that are not
                    crowded when SLICES_NO_LANE equals the crowded slices and
                    no slice was dropped or aborted, and not below MB_MARKED
MB_MARKED           equal to the macroblocks that left marked, plus at most
                    the macroblocks of slices that failed their check
LANE_CODE_WORDS     for each of the three lanes, at most its LANE_BUSY_CYCLES
                    plus 1% and 12, read every 8,192 cycles in ``workload``
                    and once at the end elsewhere. Both registers of lane 3
                    read 0 at every read, and after reset.
==================  ==========================================================

A lane decodes at most one code word per cycle, and only with input and
room. The allowance covers the code words that the 12-entry element queue
takes while the store holds the lane back, which are decoded in cycles that
the busy count leaves out. On the RTL the excess was at most 36 in 15,600
(``workload``, lanes 1 and 2, run ``so/start`` of section 8.1).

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
  ``light``, ``dr07`` and ``duplicate``. Elsewhere the rules allow
  lateness, so only the allowed sequences are checked.
- The count of marked slices and macroblocks in ``workload``,
  ``cadence48``, ``cadence60``, ``bubbles``, ``core_reset`` and
  ``ahb_reset``. Their lane load is 0.75 to 1.03, so at many offers a lane
  may or may not have finished its slice, and which slices find a lane
  depends on decoding times that the specification does not give. The
  model's lane search (model/README.rst section 3.1) gives up on
  ``cadence48``, ``cadence60``, ``bubbles`` and ``short`` after 4,096 ways,
  and in ``cadence48`` 119 of the 235 offered slices found no lane. A slice
  without a lane leaves unchanged by the specification, so these counts are
  bounded (section 5) and not exact. The ``ahb_reset`` run also clears
  ``MARK_EN`` halfway.
- The record presence condition of doc/units.rst section 6.2 and the exact
  cycle of each decision, which are not visible at the ports. The lead rule
  is checked against the slice end, the earliest possible decision, so a
  macroblock that the splicer leaves unmarked because it decided a few
  cycles later is accepted outside the exact comparison.
- A slice end that lies in a packet whose PES header continues from the
  packet before. The bench then uses the last payload byte (section 2.2).
- Whether SLICES_LATE counts the right slices. No run brings a slice near
  the egress, and it stayed 0 in every run.
- A core-domain access that meets a core reset shorter than 15 AHB cycles,
  which must wait for the reset to end and then be served. Only an access in
  the first cycle after the release is made.
- The exact cycle at which ``ts_in_tready`` falls or rises in a reset or a
  BIST, within the margins of section 4.
- The lane figure when a lane counter moves by more than 65,535 between two
  reads, which the 8,192-cycle reads avoid.
- Whether a slice of at most 256 record words fits beside the records of
  its lane's previous slice. Such a slice may be dropped, which only the
  search outside the exact cases accepts.
- Outside the exact cases, whether a slice that is not crowded found a lane,
  and in every run which lane took a slice. Only the counts of section 5
  bound them.
- Scan, clock gating, the BIST on a failing memory, and ``FAIL_MEM``, which
  the netlist and unit testbenches cover (section 1.4).
- Both resets at once after power-up.

8 Status
========

8.1 Runs on the RTL
-------------------

All twelve runs pass on the RTL of this version at three lanes, in Verilator
through ``signoff run signoff/cobalt_wme.toml --only
design,bench,coverage,mutants -j 4 --out build/so/start`` (run ``so/start``),
and took 7.2 s together. The same command with ``--out build/so/final``
(run ``so/final``), made on the last commit of the unit benches, gave the
same verdicts, figures, coverage and mutants, with the runs taking 4.7 s.
The same command with ``--out build/so/edges`` (run ``so/edges``), made on
commit 329997c after the packet edges part was added to ``dr07`` (section
4.8), passed all twelve runs in 4.7 s together, of which ``dr07`` took
0.7 s for 94,287 cycles. Its ``dr07`` run marked 59 of 65 slices with no
wait past the lead. The workload run, which did not change, prints the
figures in the table below in all three runs.

=================================  ========  ==========================
Figure                             Value     Goal
=================================  ========  ==========================
``latency_cycles``                 4096      exactly 4096
``lane_code_words_per_kcycle``     1000      at least 1000
Marked share of offered slices     15.7%     none
Marked share of macroblocks        5.3%      none
=================================  ========  ==========================

All three lanes were busy in the workload (19,817, 15,627 and 15,472 busy
cycles), and 186 of its 319 offered slices found no lane.

On commit 7996901, which adds the pattern reads of section 4.9, all twelve
runs passed through ``signoff run signoff/cobalt_wme.toml --only bench
--out build/so/bench -j 4`` (run ``so/bench``) with the same figures. The
workload made 474 pattern reads in traffic. The 469 that followed two idle
cycles or more each took 7 wait states, and the 5 that followed a counter
read took 8, against the bound of 9 and 10 for those. The coverage of
all twelve runs together is given in the table below.

=====================  ======================  ======================  ======
Coverage               Run ``so/start``        Run ``so/edges``        Needed
=====================  ======================  ======================  ======
Lines                  98.7% (3,274 of 3,318)  98.8% (3,277 of 3,318)  90%
Branches               98.4% (1,820 of 1,850)  98.5% (1,822 of 1,850)  90%
=====================  ======================  ======================  ======

``tb/unit/run.sh`` met the verdict of 27 of its 28 runs. The splicer case
``back_to_back`` fails, as it did at four lanes, with a hand-over to lane 0
at cycle 1,571 while the splicer still holds both contexts of that lane
(doc/design_review.rst, R3-3). It stays in as a miss.

Three RTL faults found by the bench were fixed before this: the ingress
dropped the first packet after power-up, the splicer left stray bits in the
zero fill after a marked last macroblock, and a marked macroblock that began
inside the last byte of a recoded one restored an original bit over the
recoded Cr differential.

With the bench of this version, ``signoff run signoff/cobalt_wme.toml
--only bench --out build/bench_run`` passed all twelve runs of design.json
on the release 1.0 RTL in 19 s, the build included, with the workload's
figures unchanged. With ``+test=linerate`` added as a thirteenth entry the
bench check also passed, in 19 s, but the design check failed on
``13 runs (at most 12)``.

On the release 1.0 RTL, with this bench and ``+test=linerate`` on a
Verilator build of design.json's files, the run passed and printed the
lines below.

::

  counters: packets 176 duplicates 0 offered 36 no_lane 13 marked 23 dropped 0 mb_total 506 mb_marked 238 late 0
  linerate: 238 of 238 allowed macroblocks marked in 23 slices handed to a lane, 0 handed slices left unmarked
  linerate: 13 slices without a lane, 0 of them offered while a lane was idle, 1 not judged, SLICES_LATE 0

Release 1.0 therefore shows no loss to its pace in this case. The lanes
are the narrower stage there (lane load 1.19), so only 23 of the 36 slices
reach the splicer. Two harder drafts of the case (54 slices of 30
macroblocks, and 36 slices whose levels code in about 11 bits a code word,
lane load 0.96) also gave no marks lost in handed slices and no refusal
with a lane shown idle. The check has so far not been seen to fail on a
design, only on the bad input of section 8.2, and it stays listed as a
weakness until a case shows the loss of runs/splicer_rate.rst.

On commit a47c256 the twelve runs pass through ``signoff run
signoff/cobalt_wme.toml --only lock,design,bench --out build/so/lock``, and
the sixteen runs with the unit checkers through ``make bench-checkers`` (8 s
of runs). On commit a441cdb the bench check of the sign-off run of run 29
passed its 20 items (runs/run29.rst), the sixteen runs with the unit
checkers passed (11 s of runs), and the workload's marked shares stayed at
15.4% of offered slices and 5.2% of macroblocks. The workload's marked shares fell to 15.4% of offered slices and
5.2% of macroblocks (49 slices and 175 macroblocks, against 50 and 178),
with SLICES_DROPPED at 9 against 8. The same figures come from the RTL of
commit b5ce195, which adds only the splicer's second walk and its keep
bytes, so the loss comes from that change. How the one more dropped slice
follows from it was not traced.

8.2 Checks seen to fail
-----------------------

Against deliberately wrong design responses, the following checks have been
seen to fail: a missing or short case file, a shifted delay (missing beat,
cut packet, delay 4,095), a changed byte outside a slice, a changed payload
bit, a macroblock decision that differs from ``ideal.hex``, ``ts_in_tready``
low in traffic, high in a core reset and high during BIST, an unmapped
address answered with OKAY, a one-cycle ERROR, a wait state outside a
transfer, a configuration read in a write's data phase that returns the old
value, OKAY for a core-domain access in flight at or during a core reset, a
write after HRESETn that is lost, the counter rules, and the core-reset rule
on offered and marked slices.

The checks added for the mutation results (section 8.3) were each seen to
fail on a copy of the RTL outside the project with one change made by hand.
The counters read after the core reset failed when the splicer's counters
had no reset (SLICES_MARKED read 13, MB_MARKED 58 and MB_TOTAL 199). The
silence rule failed in ``duplicate`` when the silence flag was never set
(slice 5 left changed). The PID move failed in ``light`` when bit 12 of the
ingress copy of entry 1 was held at 0 (six slices went out unmarked where
the rule marks them). The lane rule failed in ``light``, ``dr07`` and
``workload`` when the busy count took the inverse of the store stall (for
example 592 code words in 0 busy cycles). The check that the pause of
``duplicate`` silences slice 5 failed with the pause cut to 100 cycles.

The store capacity rule of section 2.5 and the SLICES_DROPPED bound of
section 5 failed in ``light`` with ``STORE_WORDS`` lowered to 40 in a copy of
the bench (ten of the 14 slices above that size went out changed, and
SLICES_DROPPED read 5). At four lanes the four open slices of section 4.7
failed in ``light`` on four mutants of the last four-lane mutation run, each
with a slice that went out unmarked more than 1,024 cycles past its lead. The model's
self-test failed its new checks on cases not built for them: the four-lane
check on ``dr07`` (two slices open at once and no long slice), and the
checks for more than four open slices and for a slice within 64 words of
the store limit on ``cadence60`` (five open slices, and 197 words in slice
20).

On the RTL the first-packet check, the exact comparison with its decision
allowance, the zero fill after the last macroblock and the MB_MARKED and
SLICES_MARKED bounds were seen to fail. With ``REWRITE_LEAD`` raised to
3,000 in a copy of the bench, the lead rule failed marked macroblocks in
``workload`` (search) and ``light`` (exact comparison). With ``D_MAX``
lowered to 8 in a copy, the agreement of the bench's rule with
``ideal.hex`` failed in ``light``.

For the checks of three lanes, the message of commit de93bba records that
the bench failed on the four-lane RTL, with a register of lane 3 that reads
1, with an SLICES_NO_LANE that never counts and with a lane 2 that is never
chosen. Those runs were not made again.

The unit checks added for the mutants of section 8.3 were each seen to fail
on a copy of one RTL file outside the project. The grant order of
``regs_tb`` failed 704 times when the register block's search took
``last_grant[2]`` inverted (for example lane 0 granted where the register
block came next after lane 2), and ``pattern_check``, which took that
order over in release 1.3, failed 770 times on the same copy (order and
wait). The read behind the tail in ``ingress_db_tb`` failed when the packet
list also showed the entry 80 places behind the tail open while a run was
written (entry 52, 20 beats, closed 0). The link rule of the tail reader failed at cycle 29 (entry 0)
when the packet list wrote the held link into its entry in every cycle.
All three pass on the RTL, with 135 to 161 decisions in which the register
block met a lane request, 622 of 11,014 reads of a listed entry while a run
was open, and 28,490 tail reads of entries opened again.

The exact comparison of the packet edges part of ``dr07`` (section 4.8)
failed on mutant 98 of the sign-off's draw, run with the mutant bench of
run ``so/final`` and the new case. Slices 35 and 63 went out unmarked
although the lead allowed marks until 3,536 and 3,987 cycles after their
ends, and SLICES_DROPPED read 2. A copy of ``packet_list.sv`` outside the
project with the held link written into every entry in every cycle failed
``cadence48`` as well, with six slices that no allowed sequence explains.
The model's check of the part fails on ``light`` and on the part's program
without its extra null packets (model/README.rst section 3).

The pattern wait check of section 4.9 failed in ``workload`` on a copy of
``csr.sv`` outside the project whose register block raised the acknowledge
of a pattern read six core cycles after the read data. Its 444 reads took
10 or 11 wait states against the bound of 9. The check also failed with the
bound lowered to 6 in a copy of the bench, where 469 reads took 7 wait
states. Survivor 27 passes it (section 8.3).

The memory BIST check was run on the synthesized netlist
(``make check-mbist MBIST_NETLIST=build/synth/cobalt_wme.v``). It passed,
with the stuck bit in the pattern memory model reported as memory 10, and
failed with the bad input of ``tests/cases/mbist_bad``. It has not been run
on a final netlist at three lanes.

The SRAM clock check of the scan shift simulation (``make check-scan``)
failed on the final netlist of release 1.0, whose SRAMs are clocked in
shift, with all 11 SRAM clock pins toggling (4,656 to 4,657 edges each),
and on a copy of the gated netlist of run 25 whose SRAM gates take
``test_scan_en`` on their test pin, with the same 11 pins toggling. It
passes on the final netlist of run 25 with no SRAM clock edge. ``make
check-cases`` derives that copy from the build's netlist
(tests/cases/scan_sram_open), and CI's ``check_cases`` step runs it on the
placed netlist of its own flow, which holds the chains and the SRAM gates.
On the placed netlist of ``make ci-flow`` at commit 4d17fea the check
passed, and the copy failed it with the same 11 pins toggling (4,656 to
4,657 edges each). The shift drop check failed with the SRAM clock lines
taken out of the gated run's activity file (11 of 11 SRAM clock pins
without activity). The SRAM duty and power group scripts fail on their bad inputs
in tests/cases/sram_duty_bad and tests/cases/power_groups_bad.

The ``scan_sram_open``, ``mbist``, ``ir_shift`` and ``clocks`` cases run
on the build's netlist or DEF (the final ones by default). A case whose
input is missing cannot run, and ``make check-cases`` then fails with a
line that names the file. Each of these four cases must also print the
line of its own fault (for example ``MISS SRAM ... clock pin toggles``),
so one that fails for another reason fails the target too. CI points them
at the placed stage, where the clock report's case runs with ideal clocks
because no tree is built yet.

The marked-of-allowed figure of ``linerate`` failed with one more mark set
for slice 0 in a copy of ``ideal.hex`` outside the case folder (``CHECK
FAILED linerate: 238 of 239 allowed macroblocks marked``). Its rules on
handed slices left unmarked, on slices refused with a lane idle and on
SLICES_LATE have not been seen to fail.

The lane abort on a code word that matches no table entry (doc/units.rst
section 9) failed in run ``test=dr07,case=corrupt`` of the extra bench on a
copy of the RTL outside the project whose coefficient decoder took the long
codes of table B-14 in table B-15 too (``hit = long_hit`` in
``vlc_dec_coef.sv``). The lane then decoded slice 3 to its end, the
splicer marked five of its eight macroblocks, and the run ended with 121
failures, the first ``beat 585 byte 3 changed from 80 to a0 outside a slice
payload``, with SLICES_MARKED 10, MB_TOTAL 72 and MB_MARKED 30 where the
RTL gives 9, 64 and 25. On the RTL, a copy of the case whose expected
output marks slice 3 failed the exact comparison (slice 3: macroblock 7 went
out unmarked although the lead allowed it until 2,839 cycles after the
slice end) and the MB_TOTAL rule (64 against 72). The model's check of the
case fails on the same case written without the code word (model/README.rst
section 3).

The SLICES_OFFERED check of section 4.2 failed in the ``ahb_reset`` run on
the RTL of commit 6814923, whose dispatch counted every slice start on an
enabled PID whether MARK_EN was set or not (``CHECK FAILED SLICES_OFFERED
rose from 57 to 96 with marking off after the AHB reset``). The run passes
on the RTL of this version, which counts a slice only while MARK_EN is set.

The BIST checks of section 4.3 failed in the ``bist`` run on the RTL of
commit 6814923, whose ingress lowered ``ts_in_tready`` as soon as START
reached the core and whose drain counted from START. Both BISTs closed the
port inside a packet. The core reset in the first BIST cut that packet on
TS out, and the second BIST sent its packet with a gap of 24,580 cycles
inside, as the lines below show.

::

  CHECK FAILED ts_in_tready low from core edge 15166 inside a packet while BIST was requested
  CHECK FAILED no packet end within 47 edges of the START write at edge 15158
  CHECK FAILED packet cut on TS out: beat 5528 missing after beat 5527
  CHECK FAILED packet cut on TS out: a gap of 24580 cycles before beat 6561, which waited on ts_in_tready inside its packet

The run passes on the RTL of this version, whose ingress closes the port
at the end of the packet and whose drain counts from then.

The check of the short resets of section 4.1 failed in the ``core_reset``
run on the RTL of commit 6814923, whose ingress set ``dropping`` in every
cycle of its reset and so took no low ``ts_in_tvalid`` during the reset as
proof. Both new packets were dropped whole, as the lines below show.

::

  CHECK FAILED beat 6392 missing on TS out at edge 20296
  CHECK FAILED beat 10998 missing on TS out at edge 25018
  CHECK FAILED packet of beats 6392 to 6438, offered after a core reset that the source idled through, left 0 of 47 beats
  CHECK FAILED packet of beats 10998 to 11044, offered after a core reset that the source idled through, left 0 of 47 beats

The run passes on the RTL of this version, which sets ``dropping`` only on
entry into the reset (and while the AHB reset is asserted too).

The check of the third short reset of section 4.1 failed in the
``core_reset`` run, and the TS out check on the packet held through the
BIST's core reset of section 4.3 failed in the ``bist`` run, on the RTL of
commit a47c256. Its ingress set ``dropping`` on entry into the reset
whatever the port had shown, so the packet whose first beat the source held
through the reset was dropped whole, as the lines below show. In the third
reset ``ts_in_tvalid`` was low at edges 25694 to 25698 with
``ts_in_tready`` high, ``core_rst_n`` low at edges 25696 to 25707, and
``ts_in_tready`` low with beat 0 offered from edge 25699.

::

  CHECK FAILED beat 15651 missing on TS out at edge 29837
  CHECK FAILED packet of beats 15651 to 15697, offered after a core reset between packets, left 0 of 47 beats
  CHECK FAILED beat 5546 missing on TS out at edge 25279

Both runs pass on the RTL of this version, which sets ``dropping`` on entry
only while ``port_open`` shows a packet open at the port. The third reset's
packet was then taken at edges 25741 to 25787 and left whole.

The run ``short_runs`` failed on the RTL of commit 6814923, which had one
walk for the decision, the source and the merge (doc/units.rst section
6.3). The one-pass limit cleared slice 1 part-written, slice 3 was still
held part-written when the run ended, and the bench printed ``slice 1: output differs from the rule's decisions at macroblock 2
of 7, output bit 734``, ``slice 3: output differs from the rule's decisions
at macroblock 1 of 3, output bit 165`` and ``MB_TOTAL 12, the handed-over
slices hold 20 macroblocks``, with SLICES_LATE 2. With the checkers bound,
rule cut of ``splicer_merge_check`` failed in the same run (``cycle 14291,
slice cleared after a write-back and before its end (365 bytes)`` and
``cycle 16609, slice still open after a write-back at the end of the run
(80 bytes)``). On
commit 1d41e04, whose decision still held the first byte of the last
macroblock at the shared walk after the END record, slice 3 failed at
macroblock 2 of 3 and rule cut at cycle 16257 (80 bytes). On the RTL of
commit f1cd8be the run passes, with the four slices marked uuuMMMM,
uuMMMMM, uuM and uMu and SLICES_LATE 0.

The run ``dense_runs`` failed on the RTL of commit 1874b5a, whose lead
rule had no split term (doc/units.rst section 6.2). The splicer marked the
first dense slice from macroblock 0, wrote its entries back 10 or 11
cycles apart against 4 slots of egress each, came within 16 slots of the
egress (SLICES_LATE 1) and made its last two write-backs 6 and 13 slots
behind it. With the bench of commit 7438123 and with that of commit
1874b5a, both on the dense_runs case of commit 7438123, the lines were as
below.

::

  CHECK FAILED slice 1: output differs from the rule's decisions at macroblock 0 of 7, output bit 6
    slice 1: taken at edges 10635 to 14214, lead allows from macroblock 7, decisions so far
  CHECK FAILED slice 1: output differs from the rule's decisions at macroblock 6 of 7, output bit 1990
    slice 1: taken at edges 10635 to 14214, lead allows from macroblock 0, decisions so far MMMMMM

The first pair comes from the bench of commit 7438123, whose lead rule
refuses the slice, and the second from the bench of commit 1874b5a, whose
rule allows it and which finds the slice part-written. With the checkers
bound, rule behind of ``splicer_merge_check`` failed in the same run on
commit 1874b5a's RTL (``cycle 15034, entry 668 written back 3 slots after
the egress read its last slot`` and ``cycle 15045, entry 669 written back
10 slots after the egress read its last slot``). Such a write-back lands
after the ingress has written the entry again, so it would corrupt a packet
that arrived there. On the RTL of this version the run
passes, the first dense slice leaves unchanged, the second marks from
macroblock 0 with every write-back at least 1,975 slots ahead of the
egress, and SLICES_LATE stays 0.

The checks not yet seen to fail are the pattern ERROR and zero rows of the
``bist`` run, the reset values after an AHB reset, the unchanged slices
after an AHB reset, the SLICES_LATE reset value and rule, the lane figure
and the watchdog.

8.3 Mutants
-----------

The sign-off's mutation check was run on the RTL at three lanes in run
``so/start``, again in run ``so/edges`` (section 8.1), and on commit 7996901
with the pattern reads of section 4.9 through ``signoff run
signoff/cobalt_wme.toml --only mutants --out build/so/ports -j 4`` (run
``so/ports``). The change to three lanes drew a new set of mutants. At four
lanes the last whole run had caught 23 of 30 over all modules and 17 of 20
in control logic. The results are given in the table below.

=================  ================  ================  ================  ==========  ======
Draw               Run ``so/start``  Run ``so/edges``  Run ``so/ports``  Proved and  Needed
                                                                         replaced
=================  ================  ================  ================  ==========  ======
All modules        24 of 30 (80%)    24 of 30 (80%)    24 of 30 (80%)    3           85%
Control logic      17 of 20 (85%)    18 of 20 (90%)    18 of 20 (90%)    2           70%
=================  ================  ================  ================  ==========  ======

Run ``so/ports`` reported the check as follows.

::

  OPEN  mutants      1 of 2 items passed, 749 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Run ``so/edges`` drew the same mutants, and so did the whole sign-off run
of runs/signoff_run21.rst, which gave the same figures and the same six
survivors. The packet edges part of ``dr07``
catches survivor 98, which belongs to the control draw, so the check over
all modules still fails and two more of its six survivors would have to be
caught. The unit checks of section 1.4 were written for survivors 20, 27
and 98, and each catches a copy of the RTL with that change (section 8.2),
but the sign-off counts only the top bench.

The fourth attempt looked at the ports of the top bench for survivors 5, 20
and 27, and caught none of them. Run ``so/ports`` drew the same mutants and
left the same eight survivors. For survivor 27 the wait bound of
doc/interface.rst section 4.1 was derived from the arbiter and both
handshakes, and the ``workload`` run now checks it (section 4.9). With the
sign-off's mutant bench of run ``so/ports``, the mutant's 474 reads took 7
wait states 468 times and 8 wait states 6 times, against 469 and 5 without
a mutant, and the run passed. The mutant and the design were also run with
``+show_slices`` through ``light``, ``dr07``, ``duplicate``, ``workload``
and ``cadence48`` for survivors 5 and 20. Every line of their output equals
the design's, the decision of every macroblock included. No new case was
written for either, for the reasons in the table below.

Every survivor was also run through the twelve runs with the bench of run
``so/start``, and its output compared line by line with that of the design
without a mutant. Only survivor 98 changed any line. Survivor 17 was run
the same way through ``dr07`` with the case of section 4.8 and
``+show_slices``, and changed no line. The survivors of run ``so/edges``
are listed in the table below with the reason each was not caught.

=============================================  ==============================================
Survivor (draw)                                Reason
=============================================  ==============================================
4, lane 1 abort compare (``lane_marker.sv``,   Bit 1 of the element kind stuck at 0 makes
all)                                           kind 6 read as an abort. The decoder sends
                                               only kinds 0 to 4 (doc/units.rst section 9),
                                               so no input reaches it.
5, room after a step (``splicer_merge.sv``,    With 8 or more bytes of a run left after a
all)                                           step the room reads 0, and the merge looks
                                               the byte up again. On a copy of the file in
                                               ``splicer_tb`` every case gave the same bits,
                                               at 10.2 to 13.7 bits per busy cycle instead
                                               of 11.2 to 15.3. Both are above the 8 bits a
                                               cycle of doc/units.rst section 6.2, and no
                                               other figure of the specification separates
                                               them. The lead rule compares the egress slot
                                               with the macroblock's own slot and does not
                                               read the merge, but the two-entry command
                                               queue holds the decisions back to the
                                               merge's pace. The mutant can therefore only
                                               turn off marks near the lead boundary, by
                                               about a tenth of the merge time, some 300
                                               cycles for the longest slice that can mark.
                                               The specification gives no figure for that
                                               wait, and the bench accepts up to 1,024
                                               cycles (section 2.3). A case that shows it
                                               needs a lead check within that margin of its
                                               deadline, which the model cannot place
                                               because it does not give the splicer's
                                               cycles, and it would change the output
                                               without failing a rule.
17, zero-length run (``splicer_walk.sv``,      A linked entry always holds a stream byte, so
all)                                           only a slice whose start code ends a packet
                                               gives a run of zero bytes, which the mutant
                                               then queues. ``dr07`` has 57 such slices
                                               (section 4.8), and the output with the
                                               mutant equals the design's line for line.
                                               In the RTL the queue is cleared when the
                                               splicer takes a slice, so the empty run is
                                               at its head, no byte lookup hits it, and it
                                               leaves in the next cycle, before the walk
                                               can queue the next run. No input was found
                                               that shows it at the ports.
20, packet-list tail compare                   With bit 4 of the tail stuck at 1 in the
(``packet_list.sv``, all)                      compare, a tail whose bit 4 is 0 reads
                                               closed while it is written, and the entry 80
                                               places behind it reads open. At the ports no
                                               reader acts on the tail before its link is
                                               set. A lane that reads the old entry waits
                                               until the packet being written ends, at most
                                               47 cycles at one beat a cycle, and then goes
                                               on with the same beats. A lane that far
                                               behind reads beats taken 3,760 cycles or
                                               more before, close to the egress. The wait
                                               can only make its slice decide later and
                                               free the lane later, and the specification
                                               gives no time for either. The bench accepts
                                               later decisions (section 2.3), and only the
                                               exact cases judge which slices find a lane,
                                               in which the mutant changed no line. The
                                               model can write a long intra slice (section
                                               4.7), but no case with a lane 80 packets
                                               behind was written.
                                               ``ingress_db_tb`` catches both halves
                                               (section 1.4).
27, pattern memory arbiter                     After lane 2 is served, lane 0 goes before
(``pattern_mem.sv``, all)                      the register block, and after a grant to the
                                               register block that block goes first. The
                                               order is free at the ports (doc/interface.rst section 4). A
                                               lane asks again only five cycles after its
                                               grant, so with the mutant at most two lane
                                               grants come before the register block,
                                               against three in the design, and the wait
                                               stays within the bound of section 4.1 of
                                               that document (8 wait states in run
                                               ``so/ports``, bound 9). Only the grant order
                                               of ``regs_tb`` catches it.
32, lane 1 store read register                 The test pin (SE) of the clock gate of the
(``clock_gate.sv``, all)                       even-word store's read data register is
                                               inverted, so the register also loads after
                                               writes and idle cycles. The store takes the
                                               read data in the cycle after the load that
                                               follows the read, and the BIST compares in
                                               the same cycle, so no later load is used.
                                               The sign-off sets aside a mutant that shows
                                               only when a clock gate's test pin rises, but
                                               only once its analysis of the gate
                                               finishes, which it did not at this size in
                                               any run of this section or of release 1.0.
91, coefficient position, lane 2               The position follows the other elements
(``lane_decoder.sv``, control)                 instead of the AC coefficients. It is used
                                               only for the fault on more than 63
                                               coefficients in a block, which doc/mpeg2.rst
                                               does not name, so no case was written for it.
101, run end at an owed reset                  While a reset is owed the read side starts no
(``delay_buffer.sv``, control)                 run and ends every run by its 47th beat, so
                                               no run is left when the 48-cycle count ends.
                                               Only the unknown start state of a netlist
                                               reaches it (doc/interface.rst section 5.3),
                                               which a two-state RTL run cannot give. The
                                               sign-off did not prove it equivalent.
=============================================  ==============================================

The SRAM clock gates of release 1.2 changed the three wrappers, and the
check drew a new set of mutants on that RTL (commit 60d638f, ``signoff run
signoff/cobalt_wme.toml --only coverage,mutants -j 4``, run ``so/gates``).
It caught 25 of 30 over all modules (83.3%) and 18 of 20 in control logic
(90%), with 3 and 2 others proved equivalent. The survivors are mutants 4,
5, 17, 20, 27, 91 and 101, the same changes as in the table above, so none
is new. Survivor 32 of release 1.0, the inverted test pin of a read-data
gate, was not drawn again. The draw took four mutants in the wrappers, and
all were caught by ``duplicate``, among them mutant 28, which inverts the
enable of the pattern memory's macro gate. In that run the proof log of
every mutant is empty, for the survivors and for the mutants that the
check reports as equivalent alike. Each proof ran under a CPU limit of
20 s at the configuration's patience of 3, so no survivor has a verdict
from the proof.

The same check then ran on commit 8b4d91b with a copy of the configuration
whose only change was ``patience = 20`` (``signoff run
cobalt_wme_p20.toml --only mutants -j 4``, run ``so/p20``, 1,251 s; the
copy was not committed). It drew the same mutants and gave the same
figures: 25 of 30 caught over all modules, 3 proved equivalent, and the
same seven survivors. Each proof command of that run again carries a CPU
limit of 20 s (``prlimit --cpu=20``), and every proof log of a survivor is
empty. The configuration's patience therefore does not reach the proof's
CPU limit, and no patience that the project can set gives the survivors a
verdict from the proof.

Release 1.3 adds the unit checkers of section 9 and the corrupt case. The
check ran on commit 6e1142a, the RTL and bench of release 1.2, in run
``so/before`` (``signoff run signoff/cobalt_wme.toml --only mutants -j 4``
with an output folder of its own, 1,180 s), and on commit 1c10db7, with the
six checker files in the bench of ``design.json`` and the corrupt run in
the extra bench, in run ``so/after`` (1,078 s). Both drew the same mutants
and gave the same figures, as the table below shows.

=================  ==================  ==================  ======
Draw               Run ``so/before``   Run ``so/after``    Needed
=================  ==================  ==================  ======
All modules        25 of 30 (83.3%)    25 of 30 (83.3%)    85%
Control logic      18 of 20 (90%)      18 of 20 (90%)      70%
=================  ==================  ==================  ======

Run ``so/after`` compiled the checker files into its mutant bench, and the
model that Verilator built holds none of them, because the mutants live in
a flat copy of the design in which no unit has an instance (section 9.1).
The sign-off's design check also fails a bench that binds into the design,
so the release bench carries no checker, and the corrupt run belongs to the
extra bench, which a release does not count. The survivors, and what
catches each of them in the project's own runs, are given in the table
below. Each statement of the third column was seen in a run, where a run
is named, and is reasoning otherwise.

=========  ==========================================  ==========================================
Survivor   Checker or run that judges its rule         Why it stays a survivor
=========  ==========================================  ==========================================
4          ``lane_elem_check`` kind rule; the marker   The decoder sends only kinds 0 to 4, so
           takes kind 6 as an abort                    no input reaches the change, and the
                                                       checker sees the decoder's stream, which
                                                       the mutant leaves as it is.
5          ``splicer_merge_check`` lookup rule of      The extra lookup asks for a byte that the
           doc/units.rst section 6.3                   last answer covers, which the rule
                                                       allows. The merge's output is unchanged
                                                       (section 8.3 above).
17         ``splicer_walk_check`` lookup rule          The empty run is never hit by a lookup
                                                       and leaves in the next cycle, so the
                                                       walk's answers are unchanged.
20         ``packet_list_check`` entry rule, which     The sign-off's mutant bench has no
           fails the change in all 14 runs of          checker. The top ports show no change
           ``make bench-checkers``                     (section 8.3 above).
27         ``pattern_check`` order rule, which         The sign-off's mutant bench has no
           fails the change in ``workload`` and        checker, and the wait at the AHB port
           ``regs_tb`` (section 8.2)                   stays within the bound.
=========  ==========================================  ==========================================

The changes of survivors 20, 27, 5 and 17 were also made by hand in
copies of the RTL outside the project and run through ``make
bench-checkers``. Survivor 20 failed all 14 runs on the entry rule of
``packet_list_check`` (for example ``entry 4 shows ... closed 1 ...,
expected ... closed 0``), and survivor 27 failed ``workload`` on the order
rule of ``pattern_check`` (``grants 0001 after requests 1001 with requester
2 served last, expected 1000``). Survivors 5 and 17 passed all 14 runs. The
checkers therefore catch two survivors where they are bound, which would
make 27 of 30, but the count that the release takes does not see them. The
control draw's survivors 91 and 101 stay as the table above gives.

The repairs of commit a47c256 (ingress, BIST, SLICES_OFFERED and the
splicer's second walk and split-run lead) were checked with ``signoff run
signoff/cobalt_wme.toml --only coverage,mutants -j 4 --out
build/so/mut_final`` on that commit (run ``so/mut_final``). It caught 25 of
30 over all modules and 18 of 20 in control logic, with three mutants
proved equivalent, and coverage stayed at 98.8% of lines and 98.6% of
branches. The draw renumbered two survivors and left the same changes:
survivor 19 is the packet-list tail compare (20 before) and survivor 20 the
walk's zero-length run (17 before), beside 4, 5, 27, 91 and 101. An earlier
run on commit 005f2a5, before the splicer repair (run ``so/mut_h2``), gave
24 of 30, with mutant 10 (``engine_ctx[1]`` inverted in the splicer's
ready select) a survivor. On commit a47c256 the same change was proved to
change no output and was replaced. Why it was not proved on commit 005f2a5
was not traced.

The repair of commit a441cdb (the ingress's dropping after a core reset)
drew a new set of mutants in the sign-off run of run 29 (runs/run29.rst
section 3). It caught 24 of 30 over all modules (80%) and 18 of 20 in
control logic (90%), with two mutants proved equivalent in each draw, and
coverage stayed at 98.8% of lines and 98.6% of branches. The survivors are
4, 5, 19, 20 and 27 over all modules and 91 and 101 in control logic, the
same changes as on commit a47c256, and mutant 10, the inversion of
``engine_ctx[1]`` in the splicer's ready select of rtl/splicer.sv, which the
sign-off left unproved again. The changed term
``!(engine_busy && engine_ctx == c)`` acts only while ``engine_busy`` is
set, and ``ready`` reaches the rest of the splicer only through
``pop_ready``, which is ``!engine_busy && |ready``, and through ``pop_ctx``,
which is used only where ``pop_ready`` is set. ``make mutant-equiv``
(scripts/mutant_equiv.sh, the changes in tests/cases/mutant_equiv) reads
the splicer and a copy with the change, cuts every flip-flop into its
present state and its next state, and proves with Yosys's SAT solver that
no output and no next state differs, over every input and every present
state. It passes on mutant 10 in 6 s. The same inversion in the lane
release select, whose term reaches ``release_lane`` while the engine is
busy, fails the proof as it must. No bench can catch mutant 10, so it
stays counted as a survivor by the sign-off, and no test was written for
it.

9 Unit checkers
===============

9.1 Attachment
--------------

The top-level testbench judges the block at its ports, where several rules
of doc/units.rst show little (section 8.3). Observe-only checkers in
``tb/check/`` therefore judge those rules at the ports of the units that
hold them. Each checker is one module in a file of its own, and the same
file carries the ``bind`` statement that attaches it to every instance of
its unit, so every bench that compiles the file carries it. A checker reads
only the ports of its unit and drives nothing.

The sign-off's design check counts a ``bind`` into a unit as a bench that
reaches inside the design. With the six files in the bench of
``design.json`` it failed (``fail bench/inside: 6 places where the bench
reaches inside the design``, run ``so/func`` of commit 1c10db7), so the
bench that the sign-off runs carries no checker. ``make bench-checkers``
(scripts/bench_checkers.sh) builds the same bench with every file of
``tb/check/`` and runs the twelve runs of ``design.json`` and the two runs
of the extra bench. Each must end ``BENCH PASS`` with no ``CHECK FAILED``
line. CI runs it on every landing.

A checker keeps its own reference of the state that the rule needs (for
example the packet list's entries, built from the write and set ports) and
compares the unit's outputs with it in every cycle in which the rule
applies. It starts its reference again at the unit's own reset or clear,
and judges nothing while that input is high. A failure prints one line

::

  CHECK FAILED <unit> <rule>: cycle <n>, <values>

for the first 20 failures of a checker, and counts the rest. A checker that
failed reports its count with ``$error`` from its ``final`` block and then
prints ``BENCH FAIL``. The bench prints its verdict and calls ``$finish``
from a procedure, before any ``final`` block runs, so the run ends with
``BENCH FAIL`` after the bench's own line.

The unit benches carry the checkers of their units through the same files.
``tb/unit/run.sh`` compiles every file of ``tb/check/`` into each of them
and counts a unit run with a ``BENCH FAIL`` line as failed. ``regs_tb``
reads the counts of ``pattern_check``, and ``ingress_db_tb`` those of
``packet_list_check``, so neither builds without its checker.
``lane_decoder_tb``, which has no encoder, instantiates ``lane_elem_check``
at the decoder's element port and includes its file.

The sign-off's mutation check could not carry the checkers either. It
flattens the mutated RTL into one module ``cobalt_wme`` and compiles the
bench against it, with the units' modules compiled beside it but without an
instance, so a ``bind`` to them attaches nothing. A probe bound to
``packet_list`` was compiled with the mutant bench of run ``so/before``
(section 8.3) and ran ``light`` without printing, and the model that
Verilator built holds no instance of it. Run ``so/after``, with the six
files in the bench, built them and drew the same count (section 8.3). The
flat module keeps only 23 of the RTL's internal names, so a checker bound
to the top and reading internal names would not compile there, and no
smaller change to a checker keeps its rule in that build. The checkers
therefore strengthen the project's own runs and the unit benches, and the
mutant count of the sign-off rests on the top ports alone.

9.2 Rules
---------

The rules that each checker judges, with the section that states them, are
given in the table below. Sections are those of doc/units.rst unless
another document is named, and the rule's name is the word after the unit
in a ``CHECK FAILED`` line.

.. list-table::
   :header-rows: 1
   :widths: 20 8 58 14

   * - Checker, bound to
     - Rule
     - What is judged
     - Section
   * - ``packet_list_check``, ``packet_list``
     - entry
     - The entry shown in the cycle after a grant equals the reference from
       the write, set, link and pop ports as it stood at the start of the
       grant cycle. The set fields count only while ``es_known`` is set, and
       ``next`` only while ``next_valid`` is set. An entry not in the list
       reads 0 beats and not closed.
     - 2.1, 2.3
   * -
     - head
     - The head index is the oldest listed entry, the tail index the newest,
       empty follows the count, and no pop comes while the list is empty.
     - 2.1, 2.3
   * -
     - grant
     - One grant a cycle, only to a request waiting in the cycle before,
       none withheld, the splicer first and the lanes round robin.
     - 2.3
   * -
     - hold
     - A reader's index stays unchanged while its request stays up before its
       grant, the grant cycle included. A request withdrawn before its
       grant is counted and not failed.
     - 2.3
   * - ``fetch_check``, ``delay_buffer``
     - grant
     - One grant per bank and cycle, none in the bank's write and egress
       cycles, only to a request raised two cycles before or earlier, none
       withheld, the splicer first and the lanes round robin per bank, and
       every request granted within 19 cycles.
     - 3, interface 4
   * -
     - hold
     - A fetch entry, or a write-back entry and its data, stays unchanged
       while its request stays up before its grant, the grant cycle
       included. A request withdrawn before its grant is counted and not
       failed.
     - 3
   * -
     - data
     - Read data three cycles after the grant, equal to the reference from
       the beats written with ``wr_valid`` and the write-backs granted, the
       entry being collected included.
     - 1.1, 3
   * -
     - collect
     - No write-back is granted to the entry being collected.
     - 3
   * -
     - full
     - ``list_full`` is high from 94 entries in use and while a read-side
       reset is owed, and low otherwise.
     - 2.1
   * - ``pattern_check``, ``pattern_mem``
     - grant
     - At most one grant a cycle, only to a requester that asked in the
       cycle before and is not in its grant cycle.
     - 7
   * -
     - hold
     - Lanes hold their request and row, and the register block its row,
       write enable and write data, through the grant cycle. The register
       block may drop its request at an AHB reset, which is counted and not
       failed.
     - 7, interface 5.4
   * -
     - order
     - Every grant goes to the first request after the requester served
       last, in the order lane 0, 1, 2 and the register block, with the
       requester in its grant cycle left out.
     - 7, interface 4.1
   * -
     - wait
     - A register-block request is granted at most four cycles after its
       first cycle.
     - interface 4.1
   * -
     - data
     - Read valid two cycles after a read grant and none after a write, and
       read data equal to the row last written before the grant and held
       until the next read.
     - 7
   * - ``splicer_walk_check``, ``splicer_walk``
     - lookup
     - In every cycle the lookup hits exactly when its byte lies in a run
       that the reference holds, built from the start inputs, the entries
       shown at the walk's packet-list port and the keep bytes, and a hit
       gives that run's byte address and bytes left, at least 1.
     - 6.3
   * -
     - hold
     - The read request and its index are held until the grant, except
       that the walk's clear may withdraw it.
     - 2.3
   * - ``splicer_merge_check``, ``splicer_merge``
     - hold
     - Fetch, write-back and lookup requests are held until their grant,
       the write-back data included, except that the merge's clear may
       withdraw them.
     - 3, 6.3
   * -
     - writeback
     - An entry is written back at most once from one clear to the next,
       and one that holds bytes outside the runs of the merge's hits only
       after the merge fetched it in that slice.
     - 6.1, 6.3
   * -
     - outside
     - Those bytes are written back as fetched.
     - 6.1, 6.3
   * -
     - lookup
     - No lookup below ``position``, nor at or after ``slice_bytes``.
     - 6.3
   * -
     - idle
     - While ``idle`` is high, no request, no fetch in flight and ``near``
       low.
     - 6.3
   * -
     - cut
     - No ``clear`` after a granted write-back of the slice and before the
       merge pops the slice's END command, and no such slice still open at
       the end of the run.
     - 6.3
   * -
     - behind
     - No write-back granted for an entry whose last slot ``rd_slot`` has
       passed since the slice's ``clear``.
     - 6.2
   * - ``lane_elem_check``, ``lane_encoder``
     - kind, abort
     - Element kinds 0 to 4 only, and an abort with a zero ``elem_code``.
     - 9
   * -
     - end
     - No element outside a slice and none after its abort or
       ``elem_last``, and a ``slice_start`` only after one of them.
     - 9
   * -
     - last, first, block
     - ``elem_last`` only on an end of block of block 5, ``elem_block``
       never above 5, ``elem_first`` on the first escape or the address
       increment with only escapes between, and ``elem_column`` on the
       increment alone.
     - 9, mpeg2 2.4
   * -
     - len
     - ``elem_len`` within tables B-1 and B-12 to B-16, and for a DC that of
       its size code and its differential's bits.
     - 9, mpeg2 2.4
   * -
     - hold
     - ``elem_valid`` and every field held until ``elem_ready``.
     - 9

The rule that a slice with a code word matching no table entry ends with an
abort (doc/units.rst section 9) needs the code tables, which a port checker
does not hold, so the run ``test=dr07,case=corrupt`` of the extra bench
judges it at the ports (section 3). Section 6.3 of doc/units.rst, on the
walk and the merge at their own ports, and the cycle-level sentences of
sections 2.1, 2.3, 3, 7 and 9 were written with these checkers, and the
review of section 9.5 read them in their first form.

The checkers leave these out: the bytes of a slice that the output does not
reach (judged on TS out), the distance at which ``near`` rises and a fetch
of an entry being collected (no run reaches either), the order of the
splicer's fetch against its write-back, the abort fields other than
``elem_code``, and the rule that an ``abort_req`` gives an abort. Rows of
the pattern memory written in a reset or in shift, and every row after
``bist_en``, are not compared until they are written again. The
``list_full`` threshold and the 19-cycle fetch bound have not been seen to
fail.

9.3 States that must not fire a checker
---------------------------------------

Every checker must pass through a core reset in mid-traffic (run
``core_reset``), an owed read-side reset of the delay buffer, an AHB reset
(``ahb_reset``), the memory BIST (``bist``), whose start drains the line and
whose end restarts it empty, and a packet list and delay line that wrap many
times (``workload``). No RTL bench raises ``test_scan_en`` or
``test_mode``, and the netlist benches do not carry the checkers. The lane
round-robin pointers of the packet list and of each bank have no reset, so
their checkers learn each pointer from the first lane grant after a restart.
The pattern rows and the delay banks keep their contents across a core
reset, so their references do too, and the BIST makes every row and entry
unknown until it is written again.

With the checkers, the twelve runs and the four runs of the extra bench
end ``BENCH PASS`` on the RTL with no ``CHECK FAILED`` line
(scripts/bench_checkers.sh on commit 7438123's RTL, 16 runs in 8 s). On
commit 1c10db7's RTL, run one after another on a machine with a load of
about 7.5, the twelve runs took 11.1 s in both of two rounds, against 9.7
and 10.5 s without the checkers. ``make bench-checkers`` failed on a copy of the RTL
with the fault ``pattern_check_grant``: all 14 runs ended ``BENCH FAIL`` on ``CHECK FAILED pattern_mem grant`` lines.

9.4 Checkers seen to fail
-------------------------

Each rule was seen to fail on a copy of the RTL with one fault made by
hand, one patch of ``tests/cases/checker_faults/`` for each rule. The patch
names in its header the bench run and the line that the checker must
print. ``scripts/checker_faults.sh`` (``make checker-faults``) copies
``rtl/`` into ``build/checker_faults/``, applies the patch, builds the bench
with every checker, runs it and requires that line and a failed run. A
fault breaks the rule of its checker as a design error would, and none is a
mutant of the sign-off's draw. The faults and the first line that each
printed are given in the table below (scripts/checker_faults.sh on commit
f511cbc, 32 of 32 caught, every first line as in the table).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Patch
     - Run
     - Fault
     - First line, after ``CHECK FAILED``
   * - ``fetch_check_collect``
     - ``ingress_db_tb``
     - A write-back is no longer refused for the entry being collected.
     - ``delay_buffer collect: cycle 492, write-back of entry 116 granted at slot 467``
   * - ``fetch_check_data``
     - ``ingress_db_tb``
     - A fetch takes the write register when its entry is the one being collected instead of the one just completed.
     - ``delay_buffer data: cycle 331, port 0 entry 75 beat 0 granted at cycle 328: 00000000, expected b0e84276``
   * - ``fetch_check_full``
     - ``test=core_reset``
     - list_full follows the entry count only and drops while a read-side reset is owed.
     - ``delay_buffer full: cycle 15155, list_full 0 with 86 entries in use, reset owed 1``
   * - ``fetch_check_grant``
     - ``test=light``
     - Fetches and write-backs are kept out of a bank's write cycle only, not its egress read cycle.
     - ``delay_buffer grant: cycle 10317, bank 3: grant to port 0 in its fixed cycle, slot 2055``
   * - ``fetch_check_hold``
     - ``test=light``
     - The splicer's source takes its fetch entry from each new place it looks up, also while its last fetch still waits for its grant.
     - ``delay_buffer hold: cycle 14052, port 3 entry 394 before its grant, was entry 97``
   * - ``lane_elem_check_abort``
     - ``test=light``
     - The abort entry of the element queue keeps the code field of the element last held in stage 2 instead of zero.
     - ``lane_encoder abort: cycle 18759, lane 0, abort with elem_code 05b010``
   * - ``lane_elem_check_block``
     - ``test=light``
     - The block count of a macroblock ends one block late, so the decoder parses a seventh block and hands it over as block 6.
     - ``lane_encoder block: cycle 10366, lane 0, block 6 on kind 1``
   * - ``lane_elem_check_end``
     - ``test=light``
     - The decoder stays in its abort mode after queueing the abort, so it queues a further abort in every cycle with room.
     - ``lane_encoder end: cycle 18760, lane 0, kind 4 (2000000000) with no slice open``
   * - ``lane_elem_check_end_missing``
     - ``lane_decoder_tb`` ``+cases=tests/cases/unit_lane``
     - The decoder takes the slice end flag from stage 1, one stage early, so it finishes before it queues the last end of block and the slice ends with neither elem_last nor an abort.
     - ``lane_encoder end: cycle 77, lane_decoder_tb, slice_start before the slice before ended with an abort or elem_last``
   * - ``lane_elem_check_first``
     - ``test=light``
     - The decoder raises elem_first on the macroblock type instead of the first escape or the address increment.
     - ``lane_encoder first: cycle 10327, lane 0, address increment without elem_first on its macroblock``
   * - ``lane_elem_check_hold``
     - ``test=light``
     - The element queue frees its head in every cycle in which it shows one, without waiting for elem_ready.
     - ``lane_encoder hold: cycle 12751, lane 0, element 0812000017 held, then 1008000ffe with elem_valid 1``
   * - ``lane_elem_check_kind``
     - ``test=light``
     - The end of block takes its element kind from the parse op code (OP_EOB, 6), whose numbering differs from the element kinds.
     - ``lane_encoder kind: cycle 10331, lane 0, kind 6``
   * - ``lane_elem_check_last``
     - ``test=light``
     - Stage 2 leaves the block number of an end of block at 0, so the end of block that carries elem_last shows block 0.
     - ``lane_encoder last: cycle 11640, lane 0, elem_last on kind 3 block 0``
   * - ``lane_elem_check_len``
     - ``test=light``
     - Table B-12 in the decoder gives the luminance DC of size 1 (size code 00) a length of 4 bits instead of 3.
     - ``lane_encoder len: cycle 11549, lane 0, DC of 4 bits in block 2, differential 1``
   * - ``packet_list_check_entry``
     - ``ingress_db_tb``
     - A new entry keeps es_known from the run that used its index before, until its own set.
     - ``packet_list entry: cycle 8944, entry 0 shows slot 724 beats 2 closed 0 last 0 marked 1 pid 0 known 1 es 26 linked 1 next 3/0, expected slot 724 beats 2 closed 0 last 0 marked 1 pid 0 known 0 es 26 linked 1 next 3/0``
   * - ``packet_list_check_grant``
     - ``ingress_db_tb``
     - The lane round robin starts its search at the lane served last instead of the one after it.
     - ``packet_list grant: cycle 3028, lane 2 granted, lane 0 was next after lane 2, requests 0111``
   * - ``packet_list_check_head``
     - ``test=core_reset``
     - The clear resets the allocation and tail pointers but leaves the head pointer where it was.
     - ``packet_list head: cycle 15293, head 33 empty 1 tail 0, expected head 0 with 0 entries, tail 0``
   * - ``packet_list_check_hold``
     - ``test=light``
     - A lane loads the list index of a new slice one cycle after it raises the request, so the request first shows the index of the slice before.
     - ``packet_list hold: cycle 11529, port 1 index 4 in its grant cycle, was index 0``
   * - ``pattern_check_data``
     - ``test=workload``
     - A register-block write also raises csr_rvalid two cycles after its grant, as a read does.
     - ``pattern_mem data: cycle 552, read valid 1000 two cycles after read grants 0000``
   * - ``pattern_check_grant``
     - ``test=workload``
     - The arbiter no longer masks the requester in its grant cycle, so a request held through its grant is granted a second time.
     - ``pattern_mem grant: cycle 551, grants 1000 after requests 1000, of which 1000 were in their grant cycle``
   * - ``pattern_check_hold``
     - ``test=workload``
     - A lane raises pat_req for one cycle only, as if the grant came in the cycle of the request, and then waits for pat_rvalid.
     - ``pattern_mem hold: cycle 9931, lane 0 dropped its request for row 242 before its grant``
   * - ``pattern_check_order``
     - ``regs_tb``
     - A grant to the register block leaves last_grant at the lane served before it, so the next search starts after that lane instead of at lane 0.
     - ``pattern_mem order: cycle 10052, grants 0100 after requests 0111 with requester 3 served last, expected 0001``
   * - ``pattern_check_wait``
     - ``regs_tb``
     - The register block takes part in a decision only when no lane asks, so it waits behind lane traffic.
     - ``pattern_mem wait: cycle 9785, register block request for row 150 not granted within 4 cycles``
   * - ``splicer_merge_check_behind``
     - ``test=dense_runs``
     - ``SPLIT_LEAD`` is 0, so the writer of the first dense slice falls behind the egress.
     - ``splicer_merge behind: cycle 15034, entry 668 written back 3 slots after the egress read its last slot``
   * - ``splicer_merge_check_cut``
     - ``test=workload``
     - The one-pass limit falls 256 cycles after the start, so the splicer clears slices whose write-back has begun.
     - ``splicer_merge cut: cycle 12856, slice cleared after a write-back and before its end (602 bytes)``
   * - ``splicer_merge_check_hold``
     - ``splicer_tb`` ``+case=tests/cases/unit_splicer/marked/``
     - A write-back that is not granted at once is withdrawn, and the entry is fetched and merged again before it is offered again.
     - ``splicer_merge hold: cycle 279, write-back request 0 entry 35, held entry 35, data changed 0``
   * - ``splicer_merge_check_idle``
     - ``test=light``
     - idle leaves out the write-back state, so the merge reads idle while a write-back is still fetched or waits for its grant.
     - ``splicer_merge idle: cycle 12939, idle with lookup 0 fetch 1 write-back 0 near 0, 0 fetches in flight``
   * - ``splicer_merge_check_lookup``
     - ``splicer_tb`` ``+case=tests/cases/unit_splicer/restart_end/``
     - ``position`` is the output byte itself, so a restart that goes back to the byte in which the last step ended looks up below it.
     - ``splicer_merge lookup: cycle 324, byte 122 looked up below position 123``
   * - ``splicer_merge_check_outside``
     - ``test=light``
     - The bytes kept from a fetch are taken with the byte order inside each beat reversed.
     - ``splicer_merge outside: cycle 12878, entry 815 byte 0 written 00, fetched 30``
   * - ``splicer_merge_check_writeback``
     - ``splicer_tb`` ``+case=tests/cases/unit_splicer/restart_end/``
     - Every restart closes the open entry image and writes it back, so an entry that the output reaches again after the restart is written back a second time.
     - ``splicer_merge writeback: cycle 341, entry 46 written back again in the slice``
   * - ``splicer_walk_check_hold``
     - ``splicer_tb`` ``+case=tests/cases/unit_splicer/marked/``
     - A packet-list read that is not granted at once is withdrawn and asked again after the eight-cycle pause.
     - ``splicer_walk hold: cycle 231, request 0 index 2, held index 2``
   * - ``splicer_walk_check_lookup``
     - ``splicer_tb`` ``+case=tests/cases/unit_splicer/marked/``
     - The first run of a slice starts at start_offset, the last byte of the start code, instead of the byte after it.
     - ``splicer_walk lookup: cycle 236, byte 0 at address 542 with 22 left, expected 543 with 21 left``

Several faults pass every other check of their bench, and only the checker
fails the run: the pattern memory's grant, data and hold faults in
``workload``, four of the eight splicer faults, and the abort, first and
last faults of the lane in ``light``. A wait fault of the pattern memory
also breaks the order rule, whose failures come first.

9.5 Findings on the RTL
-----------------------

Writing and running the checkers, and the review of the plan
(doc/design_review.rst section 7), found two ways in which the RTL breaks
a rule of doc/units.rst in cases that no run reaches. Release 1.3 changes
no RTL, so both stay open.

The walk counts an entry's run at every read, also when it reads the entry
again for a missing link, and queues that run a second time (doc/units.rst
section 6.3 gives one run an entry). In a copy of ``splicer_tb`` outside
the project that withholds the link of entry 2 of case ``marked`` until
cycle 300, after the slice has started, ``splicer_walk_check`` failed on
the RTL (``CHECK FAILED splicer_walk lookup: cycle 259, byte 60 hits at
address 561 with 3 left, no held run holds it (1 held)``). Byte 21 was then
found at the slice's first byte, and the bench found slot 135 changed. A
link can be missing inside a slice only where the program's packets come
more than 3,072 cycles apart (finding R3-5) and the lane ends the slice
without the packet that follows, and no case brings that about.

When the splicer starts a slice in a cycle in which the walk of the slice
before still waits in its read state, the packet list may already have
decided for the old index, and the restarted walk takes that grant and
reads the old entry as its first run (finding CK-04). The hold rule of
``packet_list_check`` fails on it, because the index changes while the
request stays up, and it did not fail in any run. No unit case places the
start in that cycle.

One fault of the model was found beside these. ``mark.lane_records`` with
``aborted`` set writes the end bit into the END_ABORT word, whose other
fields doc/units.rst section 5.3 gives as zero, and the ``unit_splicer``
generator uses it. It was not changed.
