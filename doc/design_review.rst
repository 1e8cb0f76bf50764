==============================================================================
Cobalt-WME design review
==============================================================================

The plan was reviewed from the requirements and the plan alone, before any
design work, by working concrete cases through it. A second review of the
plan followed later (findings R2-1 to R2-5). Each finding below gives the
failing case, its severity, the fix that is now in the specification, and the
testbench run or flow run that covers it. Run names are the testbench's
plusargs (doc/verification.rst) and the records in runs/.

1 Findings
==========

The findings of the first two reviews and their cover are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Packets at one per 48 or 60 cycles kept 69 to 86 runs live against a
       32-entry list, so ``ts_in_tready`` fell about 60% of the time.
     - serious
     - One list entry per packet (start slot, beat count, tlast), 96
       entries for at most 89 packets in the line.
     - runs ``cadence48``, ``cadence60``, ``bubbles``
   * - DR-02
     - A reset falling just after an edge let TS in take a beat on the edge
       at which the ingress entered reset.
     - serious
     - ``ts_in_tready`` is a register that falls before the ingress enters
       reset and rises one cycle after it leaves reset (see also R2-4).
     - run ``core_reset``
   * - DR-03
     - A core reset cut the packet leaving on TS out and let the tail of an
       incoming packet enter as a fragment.
     - serious
     - The ingress drops beats up to the first ``tlast`` after reset. The
       egress finishes its packet before taking the reset.
     - run ``core_reset``
   * - DR-04
     - After a reset of one domain a new request took the acknowledge of an
       old one, and a write was lost without error.
     - serious
     - Each reset reaches the other domain and clears both halves of every
       handshake. An access in flight ends with ERROR.
     - runs ``core_reset``, ``ahb_reset``
   * - DR-05
     - A BIST started during traffic overwrote the line, and TS out sent
       packets of zeros 4,096 cycles later.
     - serious
     - BIST is offline. START holds ``ts_in_tready`` low and drains the line
       for 4,096 cycles before the BIST takes the SRAMs.
     - run ``bist``, memory BIST simulation on the final netlist
   * - DR-06
     - A lane stayed busy until its slice had left, so 59% of slices found
       no free lane under back-to-back marked video.
     - serious
     - A lane is free once it has decoded its last macroblock. Its records
       wait in its store, and the splicer follows two slices per lane.
     - run ``workload`` (marked share)
   * - DR-07
     - After a marked macroblock, recoded differentials made the output run
       one bit behind the original across a packet boundary, where the
       needed bit had already left.
     - serious
     - The splicer keeps the last 8 original bits of every slice it
       follows, since d stays at or above -4.
     - run ``dr07``
   * - DR-08
     - A picture coding extension split across packets lost
       ``intra_vlc_format``, so lanes decoded with the wrong table.
     - serious
     - Each PID context keeps the header parser's state across packets.
     - run ``split_headers``
   * - DR-09
     - A sparse program's slices were never marked, because the first
       macroblock was due out long before the slice end arrived.
     - serious
     - The decision is made per macroblock, so macroblocks decided after the
       slice end has arrived can be marked.
     - run ``sparse``
   * - DR-10
     - Typical-only SRAM views with a 10% derate would hide a read path that
       fails at SS.
     - minor
     - SRAM arcs are derated late by 50% at the slow corner, every read
       output is registered next to its macro, and SRAM path figures are
       marked as estimates.
     - timing runs in runs/, SDC in constraints/
   * - DR-11
     - Acceptance within 5% of the period let the decoder loop stand at
       negative slack after placement.
     - minor
     - The decoder loop must have no negative slack at placement, and the
       whole design must be within 5%.
     - placed timing of each run in runs/; run 17 missed it on lane 2 by
       85.0 ps (open, signoff/pending), run 18 met it with setup repair at
       placement (runs/run18.rst)
   * - DR-12
     - Balancing scan groups by placement could put both ends of a lane
       window path on two clock trees.
     - minor
     - Only non-critical flip-flops move. Lane decoders, the splicer merge
       and the delay-buffer arbiter stay in one group each.
     - scan insertion report, functional timing after the tree
   * - R2-1
     - A legal duplicate packet inside a marked slice was parsed as new
       slice data, so the splicer filled bits from the copy and the slice
       became undecodable.
     - serious
     - The ingress keeps each PID's last ``continuity_counter``. A duplicate
       is neither parsed nor linked into the PID's stream, and a gap aborts
       the open slice.
     - run ``duplicate``
   * - R2-2
     - In a sparse program a macroblock split across packets had no record
       at its due time, rule 3 dropped the slice, and no macroblock was
       ever marked.
     - serious
     - Records are written without waiting for any decision, and the
       splicer decides only once the slice end has arrived, so a macroblock
       split across packets costs nothing until then (doc/units.rst
       section 6).
     - run ``sparse``
   * - R2-3
     - The first AHB access after HRESETn rose was accepted while the
       slave's synchronized reset was still asserted, and was lost.
     - serious
     - The address-phase capture and ``ahb_hreadyout`` take ``ahb_rst_n``
       directly as a timed input. A captured access waits until the
       internal reset has ended. ``ahb_rst_n`` is timed as an AHB-Lite
       input on ``ahb_clk`` (1.0 ns, hold checked).
     - run ``ahb_reset``; the port budget of ``ahb_rst_n`` in
       constraints/func.sdc, judged by the sign-off's slack check
   * - R2-4
     - An unsynchronized reset edge reached ``ts_in_tready`` and the egress
       flip-flops, so a beat could be counted twice or an outgoing packet
       cut.
     - serious
     - Reset assertion is synchronized too. ``ts_in_tready`` falls from its
       register one cycle before the ingress resets, and the egress uses the
       synchronized request.
     - run ``core_reset``
   * - R2-5
     - A lane whose program stopped after a slice start code never received
       a slice end and stayed busy until a core reset.
     - serious
     - A slice is aborted when its PID entry changes or its PID has been
       silent for the SILENCE limit.
     - run ``duplicate``

2 Review of the changes
=======================

The in-place splicer and the shared packet-list port (doc/plan.rst section
1.2) were reviewed in the same way, from the requirements and the changed
documents alone. The findings are listed in the table below. Those marked
open are not fixed in this version and stand in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - R3-1
     - A slice becomes ready only with its END record, but a 45-macroblock
       slice needs about 270 store words against 256, so the lane waits for
       room that never comes and the slice is never marked.
     - serious
     - Open. The splicer must start a slice once its end has arrived, decide
       as records are committed and free them as it goes.
     - run ``workload`` (marked share)
   * - R3-2
     - Store space returned as records are read let the lane overwrite the
       literal words of a macroblock still to be decided.
     - serious
     - ``rec_free_ptr`` stops at the oldest unfinished record
       (doc/units.rst section 6.1).
     - unit bench of the splicer
   * - R3-3
     - Three header reads per macroblock with a four-cycle chase hold the
       splicer near 20 to 28 bits a cycle on small macroblocks, below the
       31 bits a cycle of back-to-back packets of one program, so the egress
       can overtake a slice that is half rewritten.
     - serious
     - Open. The splicer must stop marking and copy the rest shifted when
       its lead falls, and the delay buffer must refuse a write-back to an
       entry the egress has read.
     - run ``workload``, unit bench back-to-back case
   * - R3-4
     - The lead test modulo 4,096 passes bytes that have already left, so a
       late slice can be written into a later packet's slots.
     - serious
     - Open. The test must also hold that the entry is still in the list.
     - run ``sparse``
   * - R3-5
     - A sparse program's link is written into a list entry that has left
       and been reused by another program.
     - serious
     - Partly fixed. A link is written only while the previous entry is
       younger than 3,072 cycles, so a reused entry is never written. Open:
       the lane then cannot follow such a program across packets, so its
       slices are not marked. The ingress must hand each new linked entry
       of a slice to the lane and splicer context that follows it.
     - run ``sparse``
   * - R3-6
     - Two read-modify-writes of one entry, at a packet junction inside it,
       could restore original bytes over rewritten ones.
     - serious
     - Each changed entry is written once, and a re-read is served from a
       pending write-back (doc/units.rst section 6.1).
     - unit bench of the splicer
   * - R3-7
     - ``D_MAX`` at macroblock ends does not bound the look-ahead inside a
       recoded macroblock.
     - minor
     - The copy holds ``D_MAX`` + 32 bits ahead (doc/units.rst section 6.1).
     - unit bench of the splicer
   * - R3-8
     - Bank budget, interface tables and the R2-2 fix text still described
       the old splicer.
     - minor
     - Documents updated.
     - this document, doc/plan.rst section 6

3 Review of the three-lane floorplan and power grid
===================================================

The floorplan at three lanes (doc/plan.rst section 4) and the power grid
with its drop budget (section 5) were reviewed from the requirements and
the changed plan alone, by working concrete cases with the plan's own
figures. The findings are listed in the table below. A case marked holds
was tried and did not break.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or status
     - Covered by
   * - R4-1
     - The outline holds the cells and the 11 SRAMs at 52.1% on the
       2.16 um step nearest 52%, but the plan gave the core as W = 1.5 H
       where the die is 3:2, its unit table did not add up to its total,
       and it stated no halo, while lane 1's stores abut bank 0.
     - minor
     - Text corrected. The stores abut the bank's west edge, which has no
       pins, and the halos are stated in section 4.2.
     - runs 19 and 20 (placement legal, utilization), floorplan check in
       CI
   * - R4-2
     - More than 1,000 signal pins of the four banks face two 20.52 um
       channels that are kept free of logic, so their registers sit at the
       channels' south ends, up to 84 um from the farthest pin.
     - serious
     - Holds in layout. The channels carry the banks' wires on M2 to M7
       and the registers stand at their mouths.
     - run 19 (setup +37.5 ps, no overflow, the tightest area 107% at the
       mouth of the channel of banks 0 and 1) and run 20
   * - R4-3
     - The plan gave no pin counts or layers per edge.
     - minor
     - The pin table with side, layer and offset is in
       doc/integration.rst section 2.
     - floorplan check in CI (pin sides), views read-back
   * - R4-4
     - Every store faces its lane, but lane 1's logic reaches the bank pins
       only around its own stores and bank 0, so "lane 1 sits nearest the
       banks" overstated it.
     - minor
     - Text corrected.
     - run 20 (setup)
   * - R4-5
     - The ingress's writes into the banks (about 263 um) and its slice
       offers to the lanes were not in the list of paths registered on
       both sides.
     - minor
     - The paths are named in section 4.2. Their registers at both ends
       were not traced in the RTL for this review; the layout meets setup
       on them.
     - runs 19 and 20 (setup at SS)
   * - R4-6
     - One bank entry per bank every 16 cycles gives the splicer exactly
       the 32 bits a cycle of the line, with no margin, and the plan does
       not state the splicer's latency against its 64-slot lead.
     - minor
     - Open. Marks lost to a long burst at line rate are accepted by the
       specification and counted by the workload run (R3-3).
     - run ``workload`` (marked share)
   * - R4-7
     - The bump table of section 5.1.2 did not match its text, the
       farthest point from a bump of one rail lies on the west and east
       edges (36.9 um), not at a corner, and rounding put the east
       landings 0.02 um off the die.
     - minor
     - Table and text corrected from the bumps that the flow writes.
     - sign-off ir on run 20
   * - R4-8
     - The layer shares add up to the budget (7.0 + 3.5 + 3.5 mV per rail),
       and a sheet solve of the M8/M9 mesh put the worst drop at the lane
       stores, 6.7 mV to a store (0.96%), 1.2% at 1.25 times the power.
     - holds
     - None needed.
     - sign-off ir on run 20, own shift-mode drop
   * - R4-9
     - If "bumps at a 50 um pitch" meant 50 um between any two bumps, each
       rail would have 12 bumps and the mesh share would break (7.6 mV),
       though the total would still hold (1.9% at 1.25 times the power).
     - minor
     - The plan read the pitch per rail, as the architecture then did, and
       doc/integration.rst gave the chip the positions it expects. The
       reading was wrong and is corrected by RL-01 (section 4).
     - sign-off ir on run 20
   * - R4-10
     - The plan's budget gave every SRAM 2.69 mW, where the specification
       sets 1.2, 1.5 and 2.5 mW for the drop analysis.
     - minor
     - Budget reworked with the specification's figures; the mesh share
       still holds.
     - sign-off ir on run 20
   * - R4-11
     - The block's share of the drop holds only if the chip lands its
       bumps at the block's positions with no grid of its own between.
     - minor
     - Stated for the chip in doc/integration.rst.
     - none (a chip-level condition)
   * - R4-12
     - The plan gave no figure for the drop in scan shift.
     - minor
     - The shift drop is measured by the project's own script.
     - own shift-mode drop on run 20

4 Review of the 50 um bump array
================================

The bump array of doc/plan.rst section 5.1.2 was reviewed from the
requirements, the plan's power section and the bump table alone, by
working concrete cases with numbers and a sheet solve of the M8 and M9
mesh. RL-01 is the finding that led to the new array. The findings are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or status
     - Covered by
   * - RL-01
     - The three-lane array put a VSS bump 25.168 um from each VDD
       bump along a row (four rows of eleven), because the plan read
       the 50 um pitch as that of each rail. A package whose bump
       pitch is 50 um cannot build it.
     - major
     - One array of 6 columns and 4 rows, 24 bumps, 12 a rail, rails
       alternating, closest two bumps 50.336 um apart (section 5.1.2).
       Feed points and sign-off sources are written from it.
     - sign-off ir on the new bumps (run so/ir21 in runs/bumps_50um.rst
       and the release run in runs/release_1.0.rst), own shift-mode drop
       on them (runs/release_1.0.rst section 5), floorplan check items
       bump pitch, landings and rails, and its case bumps_close, which
       fails
   * - R5-1
     - Farthest point of the die from a bump of each rail: 57.8 um at
       the corners that hold the other rail's bump, 50.5 um at least
       20 um inside the die.
     - holds
     - None needed.
     - floorplan check item bump rails
   * - R5-2
     - The corner lane stores lie under a landing of one rail and up
       to 55.3 um from a bump of the other.
     - holds
     - None needed. The plan's 55.4 um is rounded up.
     - sign-off ir on the new bumps (worst points at these stores, runs/release_1.0.rst)
   * - R5-3
     - The disc bound at the corner stores (14.4 mV) plus the strap
       and bar estimates exceeds the 16.8 mV limit, and the table's
       mesh figure of 4.8 mV was the measured drop less the other
       parts, not an estimate. A sheet solve gives 7.5 to 7.9 mV for
       the mesh there, within its 9.1 mV share, and 10.4 to 10.8 mV
       for the path, above the measured 7.7 mV.
     - minor
     - The table takes the solved 7.6 mV. The 2.9 mV between the
       estimate and the measured path is listed as not traced.
     - sign-off ir on the new bumps
   * - R5-4
     - The plan's 7.2 mW at 3.38 W/mm2 implies an area of 2,130 um2,
       not the 3,921 um2 a bump of one rail serves, where a lane's
       stores and logic draw 9.6 mW (2.44 W/mm2).
     - minor
     - Section 5.1.1 states both areas and keeps the larger density
       for the estimate.
     - none (text)
   * - R5-5
     - Cells around the keep-out lie at most 49.7 um from a bump of
       each rail, 3.4 mV of mesh drop, and a rail cut at its edge
       drops 0.5 mV within its share. The plan did not say how the
       monitor inside it is fed.
     - minor
     - Section 5 states that the M6 to M9 straps cross the keep-out
       whole and that the monitor takes its supply from M6 and M7
       there.
     - floorplan check items keep-out supply and straps at the keep-
       out
   * - R5-6
     - The SRAM path added up to 13.3 mV, not the 14.0 mV stated, and
       its row added the rails' share, which an SRAM path does not
       cross.
     - minor
     - SRAM bar share raised to 0.4% (2.8 mV) and the row names its
       parts.
     - none (text)
   * - R5-7
     - At 1.25 times the power the solved worst path is 13.5 mV
       (1.93%), below 3%, and the Liberty SRAM power bounds the
       specification's figures.
     - holds
     - None needed.
     - sign-off ir on the new bumps
   * - R5-8
     - Over a store the M6 straps and M5 to M6 vias (1.8 mV) exceeded
       the stated strap total (1.7 mV), and 3.1 mV for three tap pairs
       was called near a 2.1 mV share.
     - minor
     - Text and table corrected.
     - none (text)
   * - R5-9
     - The closest two bumps are 50.336 um apart and always of
       different rails, bumps of one rail are 74.1 um apart, and 6
       columns and 4 rows are the most the pitch allows.
     - holds
     - None needed.
     - floorplan check item bump pitch
   * - R5-10
     - Every landing lies inside the die, and 16 of the 24 touch a die
       edge, with no clearance left for a seal ring or the package.
     - minor
     - The requirements ask for none. Listed in doc/integration.rst
       section 3.2, since a clearance means a new array.
     - floorplan check item bump landings
   * - R5-11
     - Every point of the die lies within 57.8 um of a bump of each
       rail.
     - holds
     - None needed.
     - floorplan check item bump rails
   * - R5-12
     - The table of bumps, their names and the corner rails match the
       text.
     - holds
     - None needed.
     - doc/integration.rst section 3.2, written from
       build/final/bumps.csv
   * - R5-13
     - Clocked on every shift cycle, an SRAM would draw 0.54 mW at 200
       MHz by its Liberty view, against the 0.05 mW that the
       specification sets for the shift drop, and the plan gave no
       shift estimate.
     - minor
     - The shift drop uses the specification's 0.05 mW. With 0.54 mW
       for each of the 11 SRAMs the shift power would rise by 5.4 mW,
       and the drop, which scales with current, would rise from 0.287%
       to about 0.39%, far below 3%. From release 1.2 the SRAM gates keep
       every SRAM clock still in shift, and the shift drop takes each
       SRAM's power from its clock activity in the shift simulation
       (CG-04). On the release 1.0 layout that gives 0.588 mW an SRAM,
       20.82 mW in all and 0.452% and 0.459%.
     - own shift-mode drop on the new bumps
   * - R5-14
     - The regions add up to 61.5 mW and the unit counts to 93,608
       cells.
     - holds
     - None needed.
     - sign-off power on run 21
   * - R5-15
     - The disc formula, Rs of 1.33 ohm a square and the factor of
       three for a single feed point check out.
     - holds
     - None needed.
     - none (text)

5 Review of the release 1.1 splicer
===================================

The splicer pace of release 1.1 (doc/units.rst sections 3 and 6, doc/plan.rst
sections 1.2 and 6, and the reset sections of doc/interface.rst) was
reviewed from the requirements and those sections alone, before the RTL
was written, by working the cases below with cycle and slot counts. R6-5
rests on a short cycle model of the two queues and the fixed bank cycles,
built for the review and not kept. The fixes went into the design text of
commit 5a80ac4 and into the RTL of the three attempts built on it. No
attempt reached the pace or fitted the cell ceiling (runs/splicer_rate.rst
section 5), so this version keeps the splicer of release 1.0, and the
fixes and the attempts' covering tests are not in it. R6-14 holds for
release 1.0 as finding R3-4, and R6-4, R6-9 and R6-19 concern the lanes
of release 1.0. The findings are listed in the table below, with the
cover that the attempts had.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Case
     - Severity
     - Fix or status
     - Covered by
   * - R6-1
     - A slice of 60 markable 40-bit macroblocks: the slowest stage keeps
       2 cycles a macroblock in hand against the lead term, and the last
       image closes 26 slots above the guard.
     - holds
     - Section 6.3 now says that the lead covers the time from a decision
       to the close of the last image and the guard.
     - open: no bench case of small macroblocks yet
   * - R6-2
     - Flat I-frames of about 30-bit macroblocks: the record loop costs 5
       cycles a macroblock while the lanes deliver one every 4.7 cycles
       (three lanes), so the splicer, not the lanes, would hold contexts.
     - medium
     - Open. The pace is stated per macroblock in section 6.3; a record
       loop that reads the store in order is the known remedy.
     - open
   * - R6-3
     - Three 4,095-bit marked macroblocks: 76 cycles each against a lead
       term of 72, covered because such a macroblock moves the egress 128
       slots.
     - holds
     - None needed.
     - open: no bench case of the largest macroblocks yet
   * - R6-4
     - A slice whose records exceed the 256-word store never becomes
       ready, and its lane refuses hand-overs until ``lane_drop``.
     - medium
     - Open, as R3-1. The lanes are outside the release 1.1 change.
     - run ``workload`` (full-store cause in runs/splicer_rate.rst)
   * - R6-5
     - A re-read behind four fetches and two write-backs, with the fixed
       cycles of its bank in a row, reaches its bank up to 19 cycles after
       the image closes, not 16.
     - medium
     - ``GUARD_SLOTS`` raised from 32 to 40, and the fixed cycles and the
       19-cycle bound stated (sections 3 and 6.3).
     - unit bench of the splicer (write-back into the drop window is an
       error)
   * - R6-6
     - The text did not say when the drop window is checked or to which
       slot the guard counts.
     - low
     - Checked in the bank cycle; the guard counts to the image's first
       slot (sections 3 and 6.2).
     - unit bench of the ingress and delay buffer
   * - R6-7
     - After a guard hit the shifted rest of the slice closes later still
       and can be dropped.
     - low
     - A guard hit is a design fault that the unit benches check (section
       6.2).
     - unit bench of the splicer (SLICES_LATE stays 0)
   * - R6-8
     - The abort of a taken slice named no event.
     - low
     - A taken slice is no longer aborted; the guard is the only event
       (section 6.1).
     - none (text)
   * - R6-9
     - An abort into a store that is full at a macroblock edge leaves no
       word for END_ABORT.
     - medium
     - Open. The lanes are outside the release 1.1 change.
     - open
   * - R6-10
     - A core reset with both queues full: if the queues followed the
       later read-side reset, stale credits and data would reach the
       splicer.
     - high
     - The queues, the credits and the fetch data pipe reset with the
       splicer in one cycle (section 3).
     - run ``core_reset``
   * - R6-11
     - A configuration write in flight at an AHB reset.
     - low
     - Open. Outside the release 1.1 change.
     - run ``ahb_reset``
   * - R6-12
     - Ingress, egress, lanes and the splicer's three requests on one bank.
     - holds
     - None needed.
     - unit bench of the ingress and delay buffer
   * - R6-13
     - A re-read of an entry that the slice before wrote back.
     - holds
     - None needed.
     - unit bench of the splicer, case ``shared_byte``
   * - R6-14
     - Slot numbers wrap at 4,096, so a byte that has left seems 4,093
       slots ahead and passes the lead rule and the guard.
     - high
     - Distances are taken from ``rd_slot`` latched at the take, less the
       cycles since, as signed values (section 6.2).
     - open: no bench case of a late take yet
   * - R6-15
     - A step inside half an entry brings a recoded 230-bit macroblock to
       about 9 merge steps, 26 bits a cycle.
     - medium
     - Steps anywhere inside an entry (attempt 2) gave 37 to 39 bits per
       step cycle, which still bounds the writer near 39 bits a cycle.
     - ``make splicer-rate`` (runs/splicer_rate.rst section 5)
   * - R6-16
     - The 64-byte copy against ``D_MAX`` + 40 bits.
     - medium
     - Open. The attempts kept a 64-byte copy.
     - open
   * - R6-17
     - Two rules for the order of ready slices.
     - low
     - Egress order only (section 6.1).
     - none (text)
   * - R6-18
     - A credit returned and spent in the same cycle at a full queue.
     - low
     - A credit is spent from the next cycle (section 3).
     - unit benches (a push without a credit is an error)
   * - R6-19
     - ``lane_drop`` decided from an older commit pointer could reach the
       lane after it has taken its next slice.
     - low
     - Open. The lanes are outside the release 1.1 change.
     - open

6 Review of the release 1.2 SRAM clock gates
============================================

The SRAM clock gates of release 1.2 (doc/plan.rst sections 2.1, 3, 4.1 and
5, doc/units.rst section 8 and doc/integration.rst sections 3.4 and 6.2)
were reviewed from the requirements and those sections alone, before the
RTL, by working the cases in the table through the design. Findings CG-01
to CG-04 came from a review of the plan's clock tree, drive and test pin.
Each finding is given with its severity, the fix or the reason for none,
and the run that covers it. The runs are recorded in
runs/sram_clock_gating.rst.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-01
     - The clock-tree stage took an SRAM clock pin's net as that SRAM's
       root. Behind a gate it finds no register leaves and no feed net, and
       stops with "no tree net found" for all 11 SRAMs. Hanging the pin on a
       tree net instead bypasses the gate.
     - high
     - The stage takes the gate's clock pin off its net before the trees
       are built, keeps the net from the gate to the macro, and hangs the
       gate's clock pin on the register tree (plan section 2.1.1).
     - clock-tree log of each layout, one line a gate
   * - CG-02
     - An ICGx1 driving the 25 fF SRAM clock pin gives about 184 ps of delay
       and 357 ps of slew at SS, over the SRAM's 227 ps transition limit
       and the 60 ps clock-path limit, and clocks the macro 78 ps late at
       FF, which raises the hold need on 1,064 macro inputs.
     - high
     - A leaf buffer beside the macro, behind the gate, drives the pin, and
       its size is chosen for arrival within the slew aim of 48 ps.
     - clock slew in the flow's reports and the sign-off's clock and
       electrical checks
   * - CG-03
     - The gate does not by itself cut core_clk's 156 ps skew. Lane 1's
       store is early because of the feed net that the clock-tree stage
       chooses, and the gated pins stay core_clk sinks.
     - medium
     - No claim is made beyond the run. The skew and the SRAM pins'
       arrivals are reported before and after the change. The figure of
       release 1.2 turned out to be the enable check of lane 0's clock
       gate, not an SRAM pin (runs/clock_skew.rst).
     - ``make check-clocks`` on both layouts, runs/clock_skew.rst
   * - CG-04
     - If the SRAM gates took ``test_scan_en``, all 11 would open in shift
       at about 0.67 mW each, 7.4 mW in all against 0.05 mW each, and the
       shift drop script, which set 0.05 mW per SRAM, would hide it.
     - high
     - The test pin is tied low and the enable holds ``~test_scan_en``. The
       scan shift simulation checks that no SRAM clock pin toggles, and the
       shift drop takes each SRAM's power from its clock activity there.
     - ``make check-scan``, seen to fail on a netlist whose SRAM gates take
       ``test_scan_en`` (``make check-cases``), and ``make check-ir-shift``
   * - CG-05
     - A read followed by a write to the same SRAM in the next cycle, and a
       write followed by a read.
     - none
     - The chip enable is high in the low phase before both edges, so both
       pass. An idle cycle between them removes only an edge with
       ``ce_in`` low.
     - runs ``workload`` and ``bist`` (March C- reads and writes one
       address in consecutive cycles), ``make check-mbist``
   * - CG-06
     - A read whose data register loads in the next cycle, when the
       macro's gate is closed.
     - none
     - Without an edge the macro holds ``rd_out``, in the kit's views and
       the project's models. With an access in that cycle the register's
       hold is the one of release 1.0.
     - every bench run, gate-level simulation of the final netlist
   * - CG-07
     - BIST start and end. The gate's enable switches from ``ce`` to
       ``bist_sel`` at ``bist_en``.
     - none
     - ENA and ``ce_in`` are one net, so the gate and the macro agree on
       every edge. ``bist_en`` and ``bist_sel`` come from core_clk
       registers, and a glitch after the launching edge falls in the high
       phase, with the latch closed, or in the low phase, with the gated
       clock held low.
     - run ``bist``, ``make check-mbist`` on the final netlist
   * - CG-08
     - Entering and leaving shift, and the first functional cycle after it.
     - none
     - With ``test_scan_en`` high the latch holds low before the first test
       edge. After shift the latch holds the scanned chip enable, and the
       first core edges before the reset may write scanned data into an
       SRAM, as in release 1.0, whose contents are undefined after the
       power-up sequence that the protocol requires.
     - ``make check-scan``
   * - CG-09
     - A core reset alone in mid-traffic, and an access in the first cycle
       after it.
     - none
     - core_clk runs through the reset, so the latch samples the enable in
       every low phase and holds no stale enable. A stale enable would
       also be on ``ce_in``, where it acts as in release 1.0.
     - run ``core_reset``
   * - CG-10
     - An AHB reset alone during a pattern write, and an access in the
       first cycle after it.
     - none for the gates
     - The gates run on core_clk and see the AHB reset only through the
       synchronized handshake. The outcome of the interrupted write is the
       one of doc/interface.rst section 5.2.
     - run ``ahb_reset``
   * - CG-11
     - The enable path at SS with 5% OCV against the gate's setup. The
       gate's clock pin leads the macro's by the gate and leaf buffer, an
       estimated 75 to 100 ps, and the gate's setup is added, so each
       ``macro_ce`` path loses about 80 to 130 ps against release 1.0.
     - medium
     - The gate's setup check is timed at ENA against its own clock arrival
       in every repair of the flow and in the sign-off, so a short path
       shows as negative slack. The lead and the slack at each gate are
       recorded.
     - setup at SS in the flow and the sign-off, runs/sram_clock_gating.rst
   * - CG-12
     - Hold at the SRAM pins at FF, and the balance of the tree. The mean
       arrival under the feed net sets no bound on the skew to the
       registers that launch into or capture from the macro.
     - low
     - Hold at every macro input is repaired and signed off at SS and FF
       with the ECO's 13 ps margin, and the SRAM pins' arrivals are
       recorded. The gate hangs on a net of the group tree, not on a leaf.
     - hold at SS and FF in the sign-off, ``make check-clocks``
   * - CG-13
     - Timing in shift, where the SRAMs are not clocked.
     - low
     - Case analysis makes the enable low, and the timer then carries no
       test clock through the gate, so the macro pins have no check in
       shift. The flow's constraint check and the sign-off judge
       unconstrained endpoints.
     - ``make ci-flow`` constraint check, the sign-off's constraint checks
   * - CG-14
     - Scan cannot test the gate's latch, its enable logic or the gated
       clock, because its test pin is tied low and its enable is forced
       low in shift.
     - low
     - None in the design. A gate stuck closed fails the memory BIST. A gate
       stuck open, or a stuck ``~test_scan_en`` term, shows only as power,
       because ``ce_in`` still qualifies every edge, and these faults stay
       untested by scan. Scan insertion swaps flip-flops only and leaves
       the gates' pins as drawn.
     - run ``bist``, ``make check-mbist``, ``make check-scan``
   * - CG-15
     - The power figures and the drop analysis.
     - none
     - The added macro power keeps every SRAM at the specified active power
       in the drop analysis, and the gates make the specified 0.05 mW in
       shift hold.
     - the sign-off's power and drop checks, ``make check-ir-shift``
   * - CG-16
     - The argument that removing edges without an access changes nothing.
     - none, given CG-11
     - It holds because ENA and ``ce_in`` are one net and the gate samples
       it before the macro's edge. It rests on the setup at the gate, which
       CG-11 covers.
     - setup at SS, gate-level simulation of the final netlist

7 Review of the release 1.3 unit checkers
=========================================

The plan of the unit checkers (doc/verification.rst section 9, in its first
form) was reviewed from the requirements, doc/units.rst and that plan
alone, with the RTL as the object under review, before the checkers were
run. The review worked each case by hand through the RTL and ran nothing.
Its findings came while the checkers were being written, and several of
them were also met by the checkers' first runs. Each finding is given with
its severity, the fix or the reason for none, and the run that covers it.
The runs and faults are those of doc/verification.rst sections 9.3 and 9.4.
CK-26 came from the sign-off and is entered with the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CK-01
     - The packet list shows a granted entry in the cycle after the grant,
       as it stood before the grant cycle's write, set, link and pop. A
       reference taken at the grant reads one beat more on an entry that
       grows in that cycle, and a run that ends in an idle cycle still
       reads open.
     - high
     - doc/units.rst section 2.3 states the cycle, and
       ``packet_list_check`` takes its expected entry at the start of the
       grant cycle.
     - every run, fault ``packet_list_check_entry``
   * - CK-02
     - Opening an entry resets only its slot, beats, last, ``es_known`` and
       ``next_valid``. The set fields and ``next`` keep the earlier
       occupant's values, also after a clear, so an entry read between its
       open and its set shows stale fields.
     - high
     - doc/units.rst section 2.1 leaves those fields undefined until
       ``pl_set`` and the link, and the checker compares them only while
       ``es_known`` or ``next_valid`` is set.
     - runs ``core_reset`` and ``bist``
   * - CK-03
     - Readers withdraw requests without a grant on correct traffic: a lane
       whose slice stops, a lane in a core reset, the walk at a clear and
       the splicer's source and merge at its clear. The packet list and the
       delay buffer see none of these events. ``duplicate`` and ``bist``
       failed the first hold rule on the RTL because of the first.
     - high
     - doc/units.rst sections 2.3 and 3 allow a reader to withdraw a
       request before its grant and to leave a grant that then comes
       unused. The hold rule judges only that an index, entry or data stays
       unchanged while its request stays up.
     - runs ``duplicate`` and ``bist``, faults ``packet_list_check_hold``
       and ``fetch_check_hold``
   * - CK-04
     - If the splicer starts a slice in a cycle in which the walk of the
       slice before waits in its read state, the packet list may already
       have decided for the old index. The restarted walk takes that grant
       and reads the old entry as its first run, because
       ``engine_finish`` does not wait for the walk.
     - high (RTL)
     - None in release 1.3, which changes no RTL. The hold rule of
       ``packet_list_check`` fails on it. The RTL would ignore a grant in
       the cycle after a clear, or finish the engine only with the walk
       idle.
     - open, doc/verification.rst section 9.5; no run reaches it
   * - CK-05
     - The three arbiters decide from requests of different cycles, and
       doc/units.rst gave none of this. A checker that relates a grant to
       its own cycle's requests reports the splicer skipped after every
       splicer grant.
     - medium
     - doc/units.rst sections 2.3, 3 and 7 give the decision cycle and the
       grant cycle of each port, and the checkers relate each grant to the
       requests of its decision cycle.
     - every run, faults of the grant and order rules
   * - CK-06
     - The bank arbiter grants a write-back before the splicer's fetch and
       keeps one round-robin pointer for each bank. doc/units.rst section 3
       gave neither.
     - medium
     - Section 3 leaves the order of the splicer's fetch and write-back
       free and keeps the lanes' round robin per bank, and
       ``fetch_check`` judges it so.
     - every run, fault ``fetch_check_grant``
   * - CK-07
     - The lane round-robin pointers of the packet list and of the banks
       have no reset and start unknown. A checker that expects lane 0 first
       after a restart fails after ``bist`` or ``core_reset``.
     - high
     - Both checkers learn each pointer from the first lane grant after
       their restart. The pattern memory's pointer is reset, and its
       checker follows the reset.
     - runs ``bist`` and ``core_reset``
   * - CK-08
     - Section 3 gave neither the fixed cycles of a bank nor the fetch
       latency, and the write cycle moves once at a read-side reset.
     - medium
     - Section 3 gives both, and ``fetch_check`` is quiet at a read-side
       reset and for two cycles after it.
     - every run, faults ``fetch_check_grant`` and ``fetch_check_data``
   * - CK-09
     - The banks take ``wr_data`` in every slot, valid or not, and no path
       leads from the collection register to the fetch data, although
       section 3 said so. The outcome held, because a beat that the packet
       list counts reaches the bank before any fetch that can ask for it.
     - medium
     - Section 3 now says that a fetch requested after a beat is counted
       returns it. The checker compares only beats written with
       ``wr_valid`` and bytes written back.
     - every run, fault ``fetch_check_data``
   * - CK-10
     - The BIST overwrites every SRAM, and the pattern memory has no clear,
       so a reference that keeps the rows written before it fails on the
       first read after it.
     - high
     - ``pattern_check`` takes every row as unknown from ``bist_en`` until
       it is written again, and ``fetch_check`` starts again after the
       BIST.
     - run ``bist``
   * - CK-11
     - The pattern rows and the delay banks keep their contents across a
       core reset. A reference cleared at the reset either fails or judges
       nothing afterwards.
     - medium
     - ``pattern_check`` keeps its rows across the reset, as doc/units.rst
       section 7 now states. ``fetch_check`` starts again at the read-side
       reset, after which the line restarts empty.
     - run ``core_reset``
   * - CK-12
     - Registers of the bank arbiter's pipeline and the packet list's
       grant register have no reset, so a grant or data can come up to five
       cycles after a short core reset for a request that was dropped.
     - medium
     - The checkers are quiet for their pipeline's depth after a restart,
       and a grant that follows a withdrawn request is allowed (CK-03).
     - run ``core_reset``
   * - CK-13
     - An AHB reset alone makes the register block drop its pattern
       request, and the arbiter may still grant it, so a write may land.
     - high
     - doc/units.rst section 7 states the drop and the grant that may
       follow. ``pattern_check`` counts such a drop and takes a write at
       its grant.
     - run ``ahb_reset``, ``regs_tb`` at the slow AHB clock (one drop)
   * - CK-14
     - doc/units.rst had no section on the walk and the merge, so their
       checkers would judge rules that nobody had read. The walk also has a
       path that queues an entry's run again at a re-read.
     - medium
     - Section 6.3 was written with the checkers, from sections 2.1 and
       4.1, and states one run an entry. It has not had a review of its
       own. The re-read path breaks it (doc/verification.rst section 9.5).
     - every run; open for the re-read
   * - CK-15
     - Section 7 did not state the pattern order, and with four lanes the
       register block waits one cycle more.
     - low
     - Section 7 states the order for every requester, and the checker
       takes the lane count as a parameter. No bench runs four lanes.
     - every run
   * - CK-16
     - No checker judges the lane store's rules of doc/units.rst section 5,
       although they show only at the lane's ports.
     - medium
     - None in release 1.3. The store rules are judged by ``lane_tb``,
       ``lane_encoder_tb`` and the top bench's store capacity rule.
     - open
   * - CK-17
     - The bank arbiter refuses a write-back by the decision cycle's entry,
       so a write-back decided in the last slot before an entry's first
       slot lands while that entry is collected, and is then overwritten.
       No checker judges that every rewrite lands before the egress reads
       the byte.
     - medium
     - ``fetch_check`` takes an entry as collected from its first slot to
       its bank write. The rewrite before the egress is judged on TS out.
     - every run; the timing before the egress open
   * - CK-18
     - The checker files are in the bench list, so the mutation check
       compiles them against its flat module. Types of ``wme_pkg`` in
       their ports must still compile there.
     - medium
     - The mutation build compiles ``rtl/wme_pkg.sv`` with the units'
       modules, and the run with the checkers in the bench built them and
       passed its runs without a mutant.
     - run ``so/after`` (doc/verification.rst section 8.3)
   * - CK-26
     - Found by the sign-off's design check on commit 1c10db7, not by the
       review. The check counts a ``bind`` into a unit as a bench that
       reaches inside the design and fails, so the checkers cannot stand
       in the bench that the sign-off runs.
     - high
     - The bench of ``design.json`` keeps its three files, and ``make
       bench-checkers`` runs the same runs with every checker, in CI. The
       sign-off's bench and its mutant count carry no checker.
     - CI step ``bench_checkers``, run ``so/func``
   * - CK-19
     - Final procedures run in no defined order, so a verdict printed from
       a final block could come after a checker's ``BENCH FAIL``.
     - none
     - The bench prints its verdict from a procedure before ``$finish``,
       so every checker's line comes after it.
     - every fault of section 9.4, which needs ``BENCH FAIL`` last
   * - CK-20
     - The plan said that the benches hold ``test_scan_en`` low in shift,
       while no RTL bench enters shift.
     - low
     - Section 9.3 now says that no RTL bench raises it.
     - none needed
   * - CK-21
     - The plan gave no run time, and a scan of 96 entries or of the bank
       image in every cycle would be slow.
     - low
     - The checkers work on events, and section 9.3 gives the run times.
     - the twelve runs, timed
   * - CK-22
     - The lane's element stream at an abort, at the end of a slice and at
       a drop while idle.
     - none
     - An abort is queued behind the elements already decoded with every
       field zero, nothing follows the end, and a drop outside a running
       slice is ignored. The checker drops the open slice at a core reset.
     - runs ``core_reset``, ``light`` and ``test=dr07,case=corrupt``
   * - CK-23
     - A fetch served from the write register against a write-back of the
       same entry close behind the writer.
     - none
     - Every order of the two was worked through and agrees.
     - every run
   * - CK-24
     - Wrapping of the packet list and of the slot counter, and the reuse
       of an index.
     - none
     - Ages are taken modulo 96, a link is written only to a listed entry,
       and a 12-bit slot cannot alias within one lap.
     - runs ``workload`` and ``core_reset``
   * - CK-25
     - Pattern read timing.
     - none
     - The grant is registered, the write lands in the grant cycle, and
       read data follows two cycles after the grant.
     - every run, fault ``pattern_check_data``
