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

The findings and their cover are listed in the table below.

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
     - placed timing run in runs/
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
     - While nothing in the slice has been marked, a missing record is no
       fault. The splicer copies the original bits and uses the first record
       that starts at or after its position (doc/units.rst section 6).
     - run ``sparse``
   * - R2-3
     - The first AHB access after HRESETn rose was accepted while the
       slave's synchronized reset was still asserted, and was lost.
     - serious
     - The address-phase capture and ``ahb_hreadyout`` take ``ahb_rst_n``
       directly as a timed input. A captured access waits until the
       internal reset has ended.
     - run ``ahb_reset``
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
