==============================================================================
Splicer rate on the released RTL
==============================================================================

1 Measurement
=============

The splicer of release 1.0 (commit 0930e1c, the commit that the tag
``v1.0`` names where it exists) was measured on that release's RTL, which
commit 421254c holds unchanged. It was measured in two runs, the ``workload`` run of
the top-level testbench and the ``back_to_back`` case of ``splicer_tb``.
Both were built in Verilator 5.046 with the probes of
``tb/probe/splicer_probe.sv``, which are bound into ``splicer`` and
``cobalt_wme``, only read signals and print ``RATE`` lines with
``+splicer_probe``. The normal runs do not compile the probe file. With it
compiled and no plusarg, the workload log equals that of the plain build
except for the simulator's time lines. The command is as follows.

::

  make splicer-rate        (python3 scripts/splicer_rate.py --out build/rate)

It took 34 s, including both builds on 4 threads, and ended with
``PASS splicer rate``. The workload run passed (``BENCH PASS``).
``splicer_tb`` stops at its first error and ends with ``$fatal``, which
skips final blocks. The script therefore runs ``back_to_back`` with
``+verilator+error+limit+100000``, and the probe prints one cycle before
the bench's last cycle (6,079). That run fails as listed in
doc/verification.rst section 8.1. The hand-overs at cycles 1,571 and 1,856
find both contexts of lane 0 busy and are refused (R3-3). The bench's later
events for those two slices still reach the splicer, so the figures of
lane 0 after cycle 1,571 come from a run that has already failed.

The probes read the splicer's ports (``slice_start``, ``ctx_free``,
``slice_end``, ``slice_end_abort``, ``lane_drop``, ``fetch_req``,
``fetch_gnt``, ``fetch_rvalid``, ``wb_req``, ``wb_gnt`` and the ``cnt_*``
counters) and the internal signals in the table below. All of them are
listed at the top of the probe.

==================  =========================================================
Module              Signals
==================  =========================================================
``splicer``         ``busy``, ``ready``, ``engine_busy``, ``engine_ctx``,
                    ``engine_finish``, ``engine_clear``, ``lk_hit``,
                    ``mrg_valid``, ``src_fetch_req``
``splicer_merge``   ``advance``, ``take``, ``code_take``, ``out_byte``,
                    ``out_bit``, ``stall``, ``state``, ``wb_state``, ``lk_req``
``splicer_source``  ``tag_count``, ``lit_phase``, ``orig_phase``, ``lk_req``
``splicer_decide``  ``state``, ``pop_record``, ``emit``, ``marked``,
                    ``cur_ready``, ``next_ready``, ``cur``, ``nxt``,
                    ``mark_enable``, ``late``, ``lead_ok``, ``rule_first``,
                    ``rule_second``
``cobalt_wme``      ``u_ingress.u_dispatch.event_offer``, ``lane_idle``,
                    ``cfg_mark_enable``, ``g_lane[l].u_lane.u_encoder.room``
``bank_arbiter``    ``write_here``, ``egress_here``, ``pending``, ``entry_q``,
                    ``bank_grant``, ``wb_req_q``, ``wb_pending``,
                    ``wb_entry_q``, ``wb_bank_grant``, ``wb_refuse``
==================  =========================================================

A slice's busy cycles run from its ``engine_start`` to its
``engine_finish`` or ``engine_clear``. Its output bits run from the first
bit that a merge step (``advance``) writes to the last, and its writing
stretch runs from the cycle of the first step to that of the last. Each busy
cycle is put in exactly one class, by what the merge waits for and in this
order: a step, a write-back that holds the image (the read-modify-write
fetch or ``wb_gnt``), a run lookup that misses, the source's fetch (grant,
then data), literal words from the lane store, record words for the
decision, the decision's own states, and the merge's and source's control
cycles.

2 Output rate
=============

The rate of both runs is given in the table below.

==============================================  ==============  ==============
Figure                                          ``workload``    ``back_to_back``
==============================================  ==============  ==============
Hand-overs, taken by the engine                 133, 125        15, 13
Taken slices that wrote output                  50              11
Busy cycles                                     13,860          1,805
Output bits, first to last rewritten bit        117,456         27,072
Bits per busy cycle                             8.47            15.00
Bits placed by merge steps, per busy cycle      8.31            14.01
Cycles of the writing stretches                 6,705           1,262
Bits per cycle of the writing stretches         17.52           21.45
Cycles with a merge step, bits per such cycle   3,526, 33.3     806, 33.6
Per writing slice, min / median / max           0.98 / 10.96 /  5.97 / 15.56 /
                                                18.48           20.86
==============================================  ==============  ==============

Over all 125 taken slices of ``workload`` the median is 0, because 75 of
them mark nothing and write no bit. In ``back_to_back`` the bench's own
figure is 25,280 bits in 1,460 cycles (17.3), because it counts only the
cycles from the first mark or while the merge is busy.

The busy cycles by class are given in the table below.

==============================================  ==============  ==============
Class                                           ``workload``    ``back_to_back``
==============================================  ==============  ==============
Merge step (writing)                            3,526 (25.4%)   806 (44.7%)
Write-back, read-modify-write fetch             849 (6.1%)      119 (6.6%)
Write-back, waiting for ``wb_gnt``              906 (6.5%)      65 (3.6%)
Fetch port, waiting for the grant               1,012 (7.3%)    63 (3.5%)
Fetch port, waiting for the data                473 (3.4%)      94 (5.2%)
Lane store, literal words                       274 (2.0%)      83 (4.6%)
Lane store, record words (decision)             1,624 (11.7%)   150 (8.3%)
Run lookup (walk)                               0               0
Decision states                                 3,987 (28.8%)   190 (10.5%)
Merge control                                   735 (5.3%)      138 (7.6%)
Source control                                  199 (1.4%)      69 (3.8%)
After the last decision, before the finish      275 (2.0%)      28 (1.6%)
Idle with a slice ready (the pop cycle)         125             13
Idle with a slice ended, END record not found   82              19
==============================================  ==============  ==============

3 Bank entries
==============

Each bank has 14 free cycles in every 16, so 3.50 bank entries a cycle are
free of the fixed ingress write and egress read. The splicer's use of them
while its engine was busy in ``workload`` is given in the table below.

==============================================  ===========  ===============
Bank entries in 13,860 busy cycles              Count        Per busy cycle
==============================================  ===========  ===============
Free of the fixed write and egress cycles       48,519       3.50
Splicer fetch grants                            996          0.072
Splicer write-back grants                       998          0.072
Lane fetch grants                               1,070        0.077
==============================================  ===========  ===============

Every splicer request spent one cycle in the arbiter's request register and
one while its grant was registered. The other cycles that a request waited
are given in the table below. No lane ever took a bank that the splicer
asked for, because the splicer goes first.

==============================================  ===========  ===============
Waiting cycles                                  Fetch        Write-back
==============================================  ===========  ===============
All waiting cycles                              2,124        2,092
Request register, grant register                996, 996     998, 998
Bank in its ingress write cycle                 64           42
Bank in its egress read cycle                   63           54
Bank taken by the splicer's write-back          5            -
Bank taken by a lane                            0            -
Entry still collected (refused)                 -            0
Requests that met one of these, of all          131 of 996   96 of 998
==============================================  ===========  ===============

In ``back_to_back`` the bench grants a fetch in three cycles of four and a
write-back in three of four when no fetch is granted, with no bank
schedule. The splicer had 180 fetch grants (0.100 a busy cycle) and 220
write-back grants (0.122) there.

4 Marked share and causes
=========================

The bench printed ``FIGURE marked_slices_pct 15.7`` and
``FIGURE marked_macroblocks_pct 5.3``, which are 50 of 319 offered slices
and 178 of their 3,340 macroblocks. The probe found the same 50 slices and
178 macroblocks, equal to SLICES_MARKED and MB_MARKED, and 1,132
decisions, equal to MB_TOTAL.

Every macroblock of every offered slice is given one cause in the table
below. The script joins the n-th offer with lane to the n-th hand-over and
takes the count of each slice's macroblocks from ``slices.hex``. It fails if
the offers differ from the 319 listed slices, if a slice's causes do not add
up to its macroblocks, if the sum differs from 3,340, or if the probe's
marks differ from the counters. A macroblock that the engine decided
unmarked counts under rules 1 to 3 where those failed, then under the lead
rule. No macroblock failed both. The last column gives the marks that
``ideal.hex`` (rules alone, every record on time) holds for slices that
were lost whole to that cause.

==============================================  ===========  ======  ========
Cause                                           Macroblocks  Share   Ideal
                                                                     marks
==============================================  ===========  ======  ========
Marked                                          178          5.3%    -
(a) Rules 1 to 3 (d limits, ``D_MAX``)          952          28.5%   -
(a) Markable flags                              2            0.1%    -
(b) Lead rule                                   0            0.0%    -
(c) Lane store full, 8 dropped slices (R3-1)    318          9.5%    18
(d) First byte left before END (R3-4, R3-5)     0            0.0%    0
(e) No lane idle, 178 slices                    1,778        53.2%   336
(e) Lane idle but ``ctx_free`` low, 8 slices    112          3.4%    14
Aborted, late or engine time-out                0            0.0%    0
Total                                           3,340        100.0%  368
==============================================  ===========  ======  ========

In the 125 slices that the engine took, ``ideal.hex`` marks 178
macroblocks, which are the marks the splicer made. Of the 546 marks of
``ideal.hex``, the other 368 were lost in slices without a lane or with a
full store. All 8 dropped slices had their lane stalled by ``room`` low
during their records.

5 Attempts at the line rate
===========================

Release 1.1 set out to raise the splicer to at least 32 output bits a
cycle over back-to-back marked slices, by the design of doc/units.rst
sections 3 and 6 at commit 5a80ac4 (push and credit ports into queues of
four fetches and two write-backs in the delay buffer, a parked re-read,
record and command queues of four, a lead rule of
REWRITE_LEAD + W(n) + 5 (M - n) slots and ``GUARD_SLOTS`` of 40). Each
attempt below was built on that
design and measured with ``make splicer-rate`` and ``make synth``, as in
sections 1 to 4. Their RTL is kept in the history of main and is not the
design of this version.

The table below gives the figures of release 1.0 and of each attempt.
Rates are output bits per busy cycle over the whole run, counted as in
section 2, so ``back_to_back`` includes the slices after its first refused
hand-over. Cells are those of synthesis, buffers and ties included.

=============================================  =======  =========  =========  =========
Figure                                         1.0      Attempt 1  Attempt 2  Attempt 3
=============================================  =======  =========  =========  =========
``back_to_back``, bits per busy cycle          15.00    16.46      17.46      see below
``back_to_back``, bits a cycle while writing   21.5     26.81      29.19      29.59
``back_to_back``, bits per merge step cycle    -        37.40      39.28      38.05
``back_to_back``, first refused hand-over      1,571    1,723      1,723      1,856
``workload``, bits per busy cycle              8.47     10.72      11.09      12.27
``workload``, marked slices                    15.7%    16.0%      15.0%      16.3%
``workload``, marked macroblocks               5.3%     5.3%       5.1%       5.4%
Lane idle without a splicer context (MBs)      112      9          0          0
No lane idle at the hand-over (MBs)            1,778    1,829      1,841      1,866
Lane store full, R3-1 (MBs)                    318      363        360        318
Synthesized cells, whole design                93,616   98,191     101,204    102,188
Splicer cells                                  18,535   22,120     24,856     25,936
Delay buffer cells                             23,273   24,257     24,254     24,311
=============================================  =======  =========  =========  =========

Attempt 1 (commits 7c722b2 to 90dccd8 of the data path, e3b8fb5 to
8ad6ce6 of the decisions and d489832 to 126a20b of the delay buffer,
measured on a merge of the three that is not kept) put the splicer on the push and credit ports with a 64-byte ring of
original bytes and a parked re-read, and gave the decision queues of four
records and four commands and the new lead rule. Its decision gap fell from
a mean of 10.5 to 8.3 cycles. The writer stayed at 26.8 bits a cycle,
because a merge step stopped at each half entry and starved once the ring
emptied.

Attempt 2 (integ at 853b95d) let a step run up to 64 bits anywhere in an
entry, reserved ring bytes when a fetch or a literal read is issued, and
worked out the four segment lengths of a command in parallel for timing.
Steps that stopped at a half entry fell from 271 to 138, but the ring then
ran empty instead (152 steps), and the merge's 39 bits per step cycle bound
the writer even with every other stage free. Placed on the frozen floorplan
(run 24), it met setup with +28.5 ps at estimated wires and 106,837 placed
cells at 54.4% utilization. Its 101,204 synthesized cells leave no room
under the ceiling of 100,000 once buffers and ties are set aside.

In the workload both attempts freed contexts earlier, so lanes that were
idle took slices they had refused before (cause e, idle lane without a
context, fell from 112 macroblocks to 9 and 0). The lanes then had those
slices in hand when later slices came, and more macroblocks were lost to
no idle lane and to a full store, so the marked share did not rise. At
line rate on one program (run ``linerate``, 36 slices) the lanes take 23
slices and refuse 13 with every lane busy, and release 1.0 marks all 238
allowed macroblocks of the 23. The lanes, not the splicer, limit the
marked share at the workload and at line rate.

Attempt 3 (9ce5466) started the re-read of an entry covered in part while
the writer is still in it (dd1708b), read the next record's first word in
the cycle the previous one returns, 4 cycles a record (2451a2f), and took
the lead distance from the slot latched at the take (1a98a9c, finding
R6-14). The workload's record reads fell from 1,939 to 1,232 busy cycles
and its marked share rose to 16.3% of slices and 5.4% of macroblocks. The
unit case still refused a hand-over, at cycle 1,856, because slice 10 of
lane 0 waited behind a 404-byte slice of lane 2. After that refusal the
bench goes on and the probe counts a later slice as a 4,097-cycle time-out,
so the whole-run rate of this attempt (3.9 bits per busy cycle) does not
compare. Over slices 0 to 10, which both runs completed, attempt 2 gave
16.94 and attempt 3 17.43 bits per busy cycle. Synthesis put the worst
path inside the splicer, from the decision's command head to the merge's
segment sums, and the design at 102,188 cells.

None of the three attempts passed ``back_to_back`` or came near 32 bits
per busy cycle, and attempts 2 and 3 exceed the cell ceiling. The gains in
the workload's marked share are within 0.6 points of release 1.0, against
four to seven thousand added cells. This version therefore keeps the RTL
of release 1.0. A splicer at the line rate would need a writer of well
over 39 bits per step cycle (steps of a whole entry, or more than one
segment a step) and a record loop of one word a cycle, and would still not
raise the marked share much while the lanes refuse more than half of the
offered macroblocks.

6 Not measured or uncertain
===========================

The classes of section 2 are a fixed order over the merge's wait. Work that
overlaps a step, for example a fetch during a step, is counted as writing.
The decision states class holds the decision's own cycles, its lookup
grants among them, and was not split further. The per-lane store
interface, the packet-list port and the END chase were not measured beyond
the two idle classes.

The bank figures exist for ``workload`` only, because ``splicer_tb`` has
no bank schedule. The ceiling of one grant in three cycles per port was
read from ``bank_arbiter.sv`` (the two registered request copies after a
grant are masked) and was not measured. Causes were counted for
``workload`` only. The lead rule and causes (d) took no macroblock there.
The ``sparse`` run, which covers R3-4 and R3-5, was not measured. Cause (c)
is taken from the encoder's ``room`` while the lane is busy, and a dropped
slice without it would count under (d). The sign-off was not run, because
nothing in the design or the bench's checks changed.

The script's check was seen to fail on the bad input of
``tests/cases/splicer_rate_bad`` (``MISS slice 1: causes add to 18, it has
19 macroblocks``, ``FAIL splicer rate``, exit 1), also through ``make
splicer-rate`` with ``RATE_LOGS`` naming its two logs. ``check-cases`` now
lists this bad input, but that target was not run as a whole.
