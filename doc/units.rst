==============================================================================
Cobalt-WME unit interfaces
==============================================================================

This document fixes the signals between the units of ``cobalt_wme`` and the
formats that two units share. The port lists in ``rtl/cobalt_wme.sv`` and the
types in ``rtl/wme_pkg.sv`` are the reference. Every signal is in the core
domain unless stated otherwise. Every reset is synchronous and active high.

1 Timing of the delay line
==========================

1.1 Slots
---------

The delay buffer owns a free-running 12-bit slot counter ``now_slot``. The
beat that the ingress hands over with ``wr_valid`` in a cycle is written to
slot ``now_slot`` of that cycle. Every cycle has a slot, valid or not. Slot s
lives in entry s/4 (128 bits, beat s mod 4 in bits 32*(s mod 4) upward), and
entry e lives in bank e mod 4 at row e/4. The byte address of byte k (0 is
the first byte on the wire, bits 31:24 of ``tdata``) of slot s is 4*s + k.

1.2 Fixed delay
---------------

A beat handshaken at clock edge t (``ts_in_tvalid`` and ``ts_in_tready``
high at t) is driven on ``ts_out_*`` by the egress register from edge
t + 4096. The ingress registers the port at t and presents the beat on
``wr_*`` in the following cycle. The delay buffer presents the same beat on
``rd_*`` in the cycle before edge t + 4096, and ``ts_egress`` registers it
(``EGRESS_DEPTH`` is 1). ``rd_slot`` is the slot read for the egress in that
cycle, valid or not.

After a core reset the ingress hands over no beat while ``dropping`` is
set. ``port_open`` is set by a beat taken without ``tlast`` and cleared by
one with it, and in reset also by a cycle with ``ts_in_tvalid`` low.
``dropping`` is set in the first cycle of the ingress reset, one cycle
after ``ts_in_tready`` fell, if ``port_open`` is set then, and in every
cycle of that reset in which ``ahb_rst`` is high, because ``port_open`` and
the register that finds the first cycle start unknown at power-up. It is
cleared by a beat with ``tlast`` and by any cycle with ``ts_in_tvalid`` low
that it sees after it was set, in reset or out of it.

2 Packet list
=============

2.1 Entries
-----------

The packet list is a circular list of 96 entries of type ``pl_entry_t``. An
entry is one run of consecutive valid beats. A run ends at a beat with
``tlast``, or when ``tvalid`` falls inside a packet, which breaks the
interface rule but is absorbed. The second run of a packet split by a bubble
is set and linked like the first, with its own first ES offset. Each run
gets one ``pl_set``, at its first ES byte, or at its last beat if it has
none (then not linked). The delay buffer opens an entry at a beat with
``wr_first`` (the first beat after a ``tlast``, after an idle cycle, or after
reset), counts beats into it, and closes it at ``wr_last`` or at the first
cycle without ``wr_valid``. ``list_full`` rises at 94 entries in use, because
``ts_in_tready`` is a register and two more beats can still arrive, and it
stays high while a read-side reset is owed. The ingress then holds
``ts_in_tready`` low.

The ingress completes an entry through ``pl_set_*`` once the TS and PES
headers of the packet are parsed. ``es_start`` is the byte offset, from the
entry's first byte, of the first elementary-stream byte of a marked PID, and
``es_known`` says it is valid. An entry that is not in the list reads ``beats`` = 0 and
``closed`` = 0, so a reader that walks past the newest entry stops there.
``linked`` says that the entry's payload
belongs to the PID's elementary stream (false for duplicates and for PIDs
that are not marked). The ES bytes of a linked entry are bytes ``es_start``
to ``4*beats - 1``.

An entry is opened with ``start_slot`` set to ``now_slot`` of its first
beat, one beat, ``last`` set to that beat's ``wr_last``, and ``es_known``
and ``next_valid`` low. Every further beat of the run adds one to ``beats``
and copies its ``wr_last`` to ``last``, so an open entry shows the beats
counted so far with ``last`` low. Only the newest entry can be open, and
every other entry in the list reads ``closed`` = 1. The ``marked``,
``pid_idx``, ``es_start`` and ``linked`` fields hold the values of the
entry's ``pl_set`` and are not defined while ``es_known`` is low, and
``next`` is not defined while ``next_valid`` is low. An entry that is not
in the list has no defined field other than ``beats`` and ``closed``.

A read-side reset or a BIST clears the list, and the next entry opened is
entry 0. ``pl_tail_idx`` is the entry opened last, and ``pl_head_idx`` is
the oldest entry in the list, or the entry to be opened next while the list
is empty. The packet list's own ``full`` output is high from 94 entries in
use, and the delay buffer adds the owed reset to form ``list_full``. A
read-side reset is owed from the cycle after ``core_rst`` is first high
until ``read_rst``.

2.2 Links
---------

The ingress keeps, for each marked PID, the index of its last linked entry.
When a new linked entry of that PID is set, ``pl_link_*`` writes its index
into the ``next`` field of the previous one and sets ``next_valid``, but
only while the previous entry is younger than 3,072 cycles, so that an index
already reused is never written. A lane or the splicer follows a PID's
elementary stream by following ``next``. A program whose packets come
further apart therefore cannot be followed from one packet to the next
(finding R3-5).

2.3 Read port
-------------

The lanes and the splicer share one packet-list read port. A reader raises
``pl_rd_req[p]`` with ``pl_rd_idx[p]`` and keeps the index unchanged for as
long as the request stays high before ``pl_rd_gnt[p]``. A reader may
withdraw its request before the grant, as a lane does when its slice is
aborted or at a core reset, and as the splicer's walk does when it is
cleared. The grant of a decision already made may still arrive in the next
cycle, and the reader does not use it.
The delay buffer grants one reader a cycle, the splicer first and the lanes
round robin, and shows the granted entry on ``pl_rd_entry`` in the next
cycle. A lane that polls an open entry for new beats leaves at least four
cycles between its requests.

The arbiter decides among the requests of a cycle that were not granted in
it, and ``pl_rd_gnt`` follows in the next cycle. The round robin starts at
the lane after the one granted last. In the cycle after the grant,
``pl_rd_entry`` shows the entry as it stood at the start of the grant
cycle, with the opens, beats, sets, links and pops of the earlier cycles.

An entry leaves the list once its last beat has been read for the egress.
Readers must not use an entry at or after that point. ``pl_head_idx`` is the
oldest entry still in the list.

3 Delay-buffer fetch ports
==========================

Each lane and the splicer have one fetch port that reads one 128-bit entry.
A port keeps ``fetch_entry`` unchanged for as long as ``fetch_req`` stays
high before ``fetch_gnt``. A port may withdraw its request before the
grant, as a lane does at a core reset and as the splicer's source and merge
do when the splicer clears them. A grant that then arrives is not used. The data
arrives with ``fetch_rvalid`` a fixed number of cycles after the grant, in
order. Per bank, the write and the egress read have fixed cycles in every 16.
Of the remaining 14, the splicer goes first and the lanes share the rest
round robin. A fetch requested after the packet list has counted a beat
returns that beat, the entry still being collected included, so a reader
may use every beat that the packet list counts.

The splicer writes whole entries back with ``wb_req``, ``wb_entry`` and
``wb_data`` in a free cycle of the entry's bank, and keeps the entry and the
data unchanged for as long as the request stays high before ``wb_gnt``. The
splicer may withdraw a write-back before its grant when it clears its merge.
A grant that then arrives is not used, but the bank still writes the data of
the withdrawn request in that cycle. The entry that is still being collected
is never granted a write-back.

A bank decides in the cycle after a request is raised, and ``fetch_gnt`` or
``wb_gnt`` is high in the next cycle, the bank cycle, in which the bank is
read or written. A request raised in cycle t is therefore granted in cycle
t + 2 at the earliest, and one port is granted at most once in three
cycles. ``fetch_rvalid`` is high with ``fetch_rdata`` three cycles after
``fetch_gnt``. The order of the splicer's fetch and write-back is free, and
the lanes' round robin is kept per bank, starting at the lane after the one
that bank granted last.

Bank b is written in the bank cycle in which ``now_slot`` mod 16 is
4b + 4 (mod 16), the cycle after the last slot of the entry, and is read
for the egress in the bank cycle in which it is 4b + 11 (mod 16). No fetch
or write-back is granted in those cycles. In any six consecutive cycles of
a bank the splicer's fetch and write-back take at most two each and the
fixed cycles at most one, so a waiting lane is granted after at most two
grants to the other lanes, and every request is granted within 19 cycles of
the cycle in which it was raised.

A fetch returns every beat written in or before the cycle in which its
request was raised, and the data of every write-back granted before its
bank cycle. A beat written later may show its old or its new value. Only
beats written with ``wr_valid`` and entries written back are defined. An
entry is being collected from the cycle of its first slot until its bank
write.

4 Slices
========

4.1 Hand-over
-------------

At an offered slice start code the ingress picks the lowest-numbered lane
with ``lane_idle`` and ``ctx_free`` both high and pulses ``slice_start[l]``
with ``slice_info``. ``start_entry`` and ``start_offset`` give the byte that
holds ``slice_vertical_position`` (the last byte of the start code). Slice
bit 0 is the most significant bit of the next ES byte of the PID. The lane
and the splicer both take the hand-over. A slice that finds no lane passes
unchanged and is counted.

4.2 End
-------

The next start code on the same PID ends the slice. The ingress pulses
``slice_end[l]`` with ``slice_bytes``, the number of ES bytes from slice bit 0
up to, and not including, the first byte of that start code, once all of
those bytes are in the delay buffer. With ``slice_end_abort`` the slice is
abandoned: its PID entry changed, its PID was silent beyond the SILENCE
limit (doc/interface.rst section 2.1), a continuity gap was found, or the
core is resetting. An aborted slice is never marked after the abort.

5 Lane store and records
========================

5.1 Store
---------

Each lane's two ``sram_128x64`` form one circular store of 256 words of 64
bits. The lane writes records and advances ``rec_commit_ptr`` (9 bits, with
a wrap bit) past each complete record. The splicer reads committed words
through ``st_rd_*`` and returns space with ``rec_free_ptr``. Word address
bit 0 selects the macro (even words in the first), so a splicer read and a
lane write to words of opposite parity proceed in the same cycle. When they
meet on one macro the lane's write waits. Every read is granted in the cycle
it is requested, and its data comes with ``st_rd_valid`` four cycles later.
``rec_base_valid`` pulses with ``rec_base`` (equal to ``rec_commit_ptr``) when
the lane starts the records of a new slice, in the cycle after
``slice_start``. ``lane_drop`` may pulse while the lane is idle,
and the lane then ignores it.

5.2 Macroblock record
---------------------

The lane writes one record for each macroblock it has decoded, in order,
without waiting for any decision, except those dropped by an abort into a
full store (section 5.3). A record is three header words followed by
the literal words of the marked version.

The first header word carries the type and the spans.

========  ==========  ====================================================
Bits      Field       Meaning
========  ==========  ====================================================
63:60     type        ``REC_MB``
59:43     orig_start  bit offset of the macroblock's first bit from slice bit 0
42:30     orig_len    length of the original macroblock in bits
29:17     lit_len     length of the marked version in bits
16:10     lit_words   number of literal words that follow
9         markable    a marked version exists
8:0       zero
========  ==========  ====================================================

The second header word carries the DC values that the splicer needs to code
the differentials of a neighbouring macroblock.

========  ==========  ====================================================
Bits      Field       Meaning
========  ==========  ====================================================
63:53     y_first     original DC of luminance block 0
52:42     y_last      original DC of luminance block 3
41:31     cb          original DC of the Cb block
30:20     cr          original DC of the Cr block
19        y_first_up  marked DC of block 0 is y_first + 1, else y_first - 1
18        y_last_up   the same for block 3
17        cb_up       the same for Cb
16        cr_up       the same for Cr
15:0      zero
========  ==========  ====================================================

The third header word gives where the three first differentials lie.

========  ==========  ====================================================
Bits      Field       Meaning
========  ==========  ====================================================
63:58     y_orig      offset of block 0's ``dct_dc_size`` in the original
57:52     y_lit       the same in the marked version
51:40     cb_orig     offset of the Cb block's ``dct_dc_size`` in the original
39:28     cb_lit      the same in the marked version
27:16     cr_orig     offset of the Cr block's ``dct_dc_size`` in the original
15:4      cr_lit      the same in the marked version
3:0       zero
========  ==========  ====================================================

Offsets count from the macroblock's first bit. The literal words hold the
marked version, most significant bit first. In it, every differential is
coded against the predictor that the original stream holds at the
macroblock's start, so the three first differentials of a marked macroblock
after a marked macroblock must be coded again by the splicer. A macroblock
whose offsets do not fit, or whose original or marked version is longer than
4,095 bits, has ``markable`` low and no literal words, and its ``lit_len``
is not used. Lengths are written
modulo 8,192. The header codes are copied, so ``y_lit`` equals ``y_orig``.

5.3 End record
--------------

After the last macroblock the lane writes one word with type ``REC_END`` and
bits 59:43 holding the bit offset, from slice bit 0, of the end of the last
macroblock. An aborted or dropped slice ends with ``REC_END_ABORT``, whose
other fields are zero. An abort inside a macroblock, or between its last end
of block and the next macroblock, leaves no record of it. If an abort or a
drop finds the store full while a macroblock is open, the lane writes
END_ABORT over that macroblock's first header word at once and drops the
slice's code words not yet written.

6 Splicer
=========

6.1 Rewriting in place
----------------------

The splicer rewrites a handed-over slice in place, in the delay buffer,
before its bytes are read for the egress. A slice becomes ready when its end
has arrived (``slice_end`` without abort) and its lane has committed the END
record. The splicer takes ready slices one at a time, in the order in which
they became ready. It reads the slice's records in order, decides every
macroblock, and writes the output bits over the slice's payload bytes by
read-modify-write of whole entries, so bytes outside the slice keep their
values. Only entries that change are written. A slice that is aborted, whose
end never arrives, or in which no macroblock is marked, leaves unchanged.
The splicer holds two slice contexts for each lane. A context is taken at
hand-over and freed once its slice is rewritten, aborted or has left, and
``ctx_free[l]`` is high while lane l has a free context. The splicer returns
store space with ``rec_free_ptr``, which stops at the first word of the
oldest record that it has not finished, literal words included, and never
follows its read address. Ready slices are taken in the order of their first
byte's egress slot, the earliest first, and a tie goes to the lower lane.

Every entry that a slice changes is written back once, holding all of that
slice's bytes in it, and a re-read of an entry whose write-back is still
pending is served from the pending data, across slices too. The entry that
is still being collected is never re-read for a write-back.

If a slice is aborted after its rewriting has started, the splicer finishes
it unmarked, shifted by d, so the slice stays decodable. The local copy of
original bits holds D_MAX + 32 bits ahead of the writer (a recoded
differential can move d by its own old length inside a macroblock) and the
last 8 bits behind it.

The output bit o of the slice is the original bit o + d while copying, the
literal bits of a marked macroblock, a differential recoded with tables B-12
and B-13 of ISO/IEC 13818-2, or, after the last macroblock, a zero bit up to
``slice_bytes``. Inside a recoded macroblock the splicer skips the old
differential before it sends the new one, which keeps d at or above -4 at
every bit. The original bits come from a local copy that runs ahead of the
writer and keeps the last 8 bits it has passed, because the buffer already
holds output bits there.

6.2 Decisions
-------------

The splicer starts a slice at its first macroblock and decides each one in
order. Macroblock n is marked only if all of these hold: marking is enabled,
record n is markable, record n+1 is markable or n is the last macroblock,
the first byte of n lies at least L(n) slots ahead of ``rd_slot``, with

   L(n) = ``REWRITE_LEAD`` (64) + the slice's bytes from n to its end
   + ``SPLIT_LEAD`` (32) x the slice's split runs,

so that the rest of the slice is written before the egress reaches it (see
the pace below), and, with d the difference between original and output
positions before n,

1. d + orig_len(n) - len_marked(n) >= 0,
2. for a macroblock n+1, that sum + orig_len(n+1) - len_unmarked(n+1) >= 0,
   where len_unmarked(n+1) codes its three first differentials against the
   marked DC values of n, and
3. neither sum exceeds ``D_MAX`` (511), which bounds the local copy of
   original bits.

len_marked(n) is lit_len, corrected for the three first differentials when
n-1 went out marked. A macroblock that lies too close to the egress is
therefore unmarked, and so is every earlier one, because d is still 0 there
and nothing needs writing.

A split run is a linked run of the slice's PID whose ES bytes begin at its
first byte (``es_start`` 0). It begins inside a packet after a bubble
(section 2.1), because a run that begins with a packet holds the TS header
first. The splicer counts the split runs of each open context from its
hand-over to its slice end, up to 127, on the ``pl_set`` of each run, and
the decision sums ``REWRITE_LEAD``, ``slice_bytes`` and the split term once
at the slice start. A split run that begins in the slice's start code may
be counted or not.

Once a macroblock is marked, every later byte of the slice must be written
before the egress reads it. The writer is the merge, fed by the source and
its walk. It builds the image of an entry while the previous image is being
written back, so it spends on an entry the time of that entry's write-back.
The costs of one delay-buffer entry follow from the port and bank rules of
section 3 and are given in the table below.

============================  ==========  ============================================
Entry                         Bound       Steps
============================  ==========  ============================================
Full (16 bytes of the slice)  8 cycles    the source's fetch of the entry, write-back
                                          grant
Partial                       16 cycles   fetch grant after the source's, data 3
                                          cycles later, write-back grant
============================  ==========  ============================================

In the dense_runs run on commit 7438123 (doc/verification.rst section 3),
write-backs to successive entries of the second dense slice, whose entries
are all partial, came 10 to 14 cycles apart, and those of the other slices
4 to 14 cycles apart.

A walk reads a run in about 4 cycles and queues up to four runs ahead of
its unit, so it keeps ahead of the partial entries that the runs bring. The
egress passes the 4 slots of an entry in 4 cycles, and the lead gives one
cycle for each byte of the slice. Contiguous beats fill every entry they
touch except the first and the last, so partial entries come only where
the stream of slice bytes breaks:

- A full entry costs at most 8 cycles and passes 4 slots, and its 16 bytes
  give 16 cycles of lead, so every full entry adds 12 slots to the lead.
- A packet of the slice leaves at most two partial entries, where its slice
  bytes begin and end, 32 cycles. The line holds at least 47 slots from the
  end of one packet's slice bytes to the end of the next packet's, so each
  packet pays for its own two.
- A split run leaves at most two partial entries, after as little as one
  idle slot, 32 cycles, and ``SPLIT_LEAD`` pays for them.
- At any point of the slice at most three partial entries are not yet paid
  for: the slice's first, its last and the first of the packet being
  passed, 48 cycles of ``REWRITE_LEAD``.

The writer therefore stays at least 16 slots, the guard below, ahead of the
egress, plus the lead that the bytes add, from which the cycles from the
decision to the merge's first step are taken. This holds whatever the
sizes of the packets, the bubbles and the gaps between them, and other
programs' packets and idle cycles only add slots. A slice holds at most 96
runs, the entries of the packet list, so the split term is at most 3,072
slots, and a slice with that many split runs is marked only if it arrives
early in the line.

If the entry being written nevertheless comes within 16 slots of the
egress, the rest of the slice goes out unmarked, shifted by d, and
SLICES_LATE counts it. Stretches in which d is 0 after an unmarked macroblock are not written,
except that after a recoded macroblock brings d back to 0 inside a byte, the
next unmarked macroblock is written with its original bits up to the end of
its last byte. ``lane_drop`` pulses when a slice has ended and its first byte has left
the line before its lane has committed the END record. The splicer never
rewrites such a slice, so the lane abandons it. The tail of a slice whose
first byte has left is therefore not marked (finding R3-4). ``lane_drop`` may pulse while the lane is
idle, and the lane then ignores it.

6.3 Walk and merge
------------------

Inside the splicer, two walks (``splicer_walk``) find where the bytes of a
slice lie in the delay buffer, and the merge (``splicer_merge``) writes the
output bits into entry images and writes those back. The decision and the
source of original bits look up bytes at the walk ``u_walk``, and the merge
at its own walk ``u_merge_walk``. A slice starts with ``start`` and
``clear`` high in the same cycle. The walks and the merge drop their runs,
images and pending requests at ``clear``. Slice byte b holds slice bits 8b
to 8b + 7 (section 4.1), and the bytes of the slice are 0 to
``slice_bytes`` - 1.

The ports of the walk are given in the table below.

=================  =========  ===============================================
Port               Direction  Meaning
=================  =========  ===============================================
``start``          in         start of a slice, with ``clear``
``start_entry``    in         entry of the start code's last byte (4.1)
``start_offset``   in         offset of that byte in its entry
``slice_bytes``    in         ES bytes of the slice (4.2)
``pl_rd_req``      out        packet-list read request (2.3)
``pl_rd_idx``      out        entry requested
``pl_rd_gnt``      in         grant of the request
``pl_rd_entry``    in         entry granted, in the cycle after the grant
``keep_byte[u]``   in         lowest slice byte that unit u may still look up
``keep_valid[u]``  in         ``keep_byte[u]`` is valid
``lookup_byte``    in         slice byte looked up
``lookup_hit``     out        the byte lies in a held run
``lookup_addr``    out        byte address of the byte (1.1)
``lookup_left``    out        bytes from it to the end of its run
=================  =========  ===============================================

Unit u is the decision for 0, the source for 1 and the merge for 2, and
each gives its ``position`` output as its keep byte. ``u_walk`` takes the
keep byte of the decision, always valid, and that of the source, valid
while the source has a command or a read in flight. ``u_merge_walk`` takes
the keep byte of the merge alone, always valid. The positions are given in
the table below.

========  ====================================================================
Unit      ``position``
========  ====================================================================
decision  first byte of the macroblock being decided, or ``slice_bytes``
          from the END record on
source    first byte of the last chunk read, or the first byte of the
          command from the command's start
merge     first byte of the last step, or the first byte of a restart or of
          the slice's first command from its placing
========  ====================================================================

A unit never looks up a byte below its own position. The run of the last
byte that a unit used therefore stays held, because a restart may begin in
that byte.

A run is the stretch of slice bytes that one entry holds. At ``start`` the
walk reads entry ``start_entry``, whose run is its bytes ``start_offset`` + 1
to 4 ``beats`` - 1, and then follows ``next`` (section 2.2). The run of
every later entry is its ES bytes, ``es_start`` to 4 ``beats`` - 1 (section
2.1). The walk takes each entry from ``pl_rd_entry`` in the cycle after its
grant. Run r holds slice bytes B(r) to B(r) + n(r) - 1, where B(0) is 0
and B(r + 1) is B(r) + n(r), and the walk stops after the run that brings
the sum to ``slice_bytes`` or beyond. The last run ends with its entry, so
it may hold bytes after the end of the slice. A run of no bytes, which the
first run is when the start code ends its packet, is not queued. An entry
that shows no link before all bytes of the slice are found is read again
after a pause until ``next_valid`` is set, and it still gives one run.

Each walk holds up to four runs. A run is held from the second cycle after
its entry was shown or, while four runs are held, from the second cycle
after one of them is released. The oldest held run is released at the end
of the first cycle in which no valid keep byte of its walk lies below its
end, B(r) + n(r).

A step of the source or the merge never crosses the end of a run, so every
lookup of a unit lies in the run of its keep byte or in the next one. Once
the decision has read the record that follows a command it has sent, its
position lies at or after the last byte of that command. The source
therefore holds ``u_walk`` back only while it works on a command, which
needs no lookup of the decision, and the decision never holds back a byte
that the source still needs. A walk answers every lookup once its run is
queued, however many runs hold the slice.

The two walks share the splicer's read port of the packet list. The
request of one walk is shown on the port until its grant, that of
``u_merge_walk`` first when both ask, and the grant and the entry shown in
the next cycle go to the walk whose request was shown.

A lookup is answered in its own cycle. ``lookup_hit`` is high exactly when
``lookup_byte`` b lies in a held run r. ``lookup_addr`` is then the byte
address of b, 4 ``start_slot`` + lo(r) + b - B(r) modulo 2^14, where lo(r)
is the entry byte at which run r begins, and ``lookup_left`` is n(r) - (b -
B(r)), which is at least 1. A miss therefore means that the run of b has
not been queued yet or has been released, or that b lies beyond the last
run.

The ports of the merge are given in the table below.

==================  =========  ==============================================
Port                Direction  Meaning
==================  =========  ==============================================
``cmd_*``           in         commands of the decision, in order
``slice_bytes``     in         ES bytes of the slice
``lk_req``          out        lookup request at the walk
``lk_byte``         out        slice byte looked up
``lk_gnt``          in         grant of the lookup
``lk_hit``          in         the walk's answer in the cycle of the grant
``lk_addr``         in         byte address of the byte
``lk_left``         in         bytes from it to the end of its run
``ring``            in         bit FIFO of the source
``push_count``      in         bytes that the source adds to the FIFO
``read_ptr``        out        FIFO bits that the merge has used
``fetch_req``       out        fetch request (3)
``fetch_entry``     out        entry to fetch
``fetch_gnt``       in         grant of the fetch
``fetch_rvalid``    in         fetch data valid, in grant order
``fetch_rdata``     in         fetch data
``wb_req``          out        write-back request (3)
``wb_entry``        out        entry written back
``wb_data``         out        its 128 bits
``wb_gnt``          in         grant of the write-back
``rd_slot``         in         slot read for the egress (1.2)
``near``            out        the entry being written is near the egress
``position``        out        lowest slice byte that the merge may still use
``idle``            out        every output bit taken has been written back
==================  =========  ==============================================

The merge raises ``lk_req`` with ``lk_byte`` and holds them until
``lk_gnt``. The walk's answer belongs to the merge in the cycle of
``lk_gnt``, and a miss is asked again. ``u_merge_walk`` answers the merge
in every cycle, and at ``u_walk`` the source goes first, then the decision.
The merge looks up the first byte of a command that restarts the output
(``cmd_restart``) or finds no place held, and the byte that follows its run
once it reaches the end of the run. Inside a run it counts on from the
address of the last hit. It looks up only bytes of the slice, and never a
byte below its own ``position`` of the same cycle.

The merge writes output bits into the image of one entry at a time, and
only into bytes of the runs that its lookups gave, below ``slice_bytes``.
Once the output enters another entry, or the slice ends, the image is
written back with ``wb_req``, ``wb_entry`` and ``wb_data``, held until
``wb_gnt``. An image that does not cover all 16 bytes of its entry is
first fetched with ``fetch_req`` and ``fetch_entry``, held until
``fetch_gnt``, and the bytes that it does not cover are written back as
they came with ``fetch_rvalid``. The merge asks for no fetch while the
entry is being collected, which is the entry of slot ``rd_slot`` - 1.
Fetch data that arrives after a ``clear`` is not used. Each entry is
written back at most once a slice, holding all of the slice's output bits
in it, and bytes outside the slice keep their values (section 6.1).

``near`` is high while an image is open whose entry's first slot lies
fewer than ``GUARD_SLOTS`` (16) slots ahead of ``rd_slot``, counted modulo
4,096. The splicer then finishes the slice unmarked (section 6.2).

``idle`` is high while the merge has no command under way, no step and no
open image, and no fetch or write-back pending. The merge then raises no
``lk_req``, ``fetch_req`` or ``wb_req``, waits for no fetch data and holds
``near`` low. The splicer ends a slice when the decision has sent its END
command and the merge and the source are idle.

A slice that is still running one pass of the delay line (4,096 cycles)
after its start is ended by ``clear`` alone. Its last byte arrived before
its start, so every byte of it has left the line by then and none can be
written. A slice whose first write-back has been granted must therefore
never meet this limit. It is cleared only after the merge has taken its
END command, and it is never left open. No wait of the walks, the source
or the merge depends on the number of runs, and a slice with a marked
macroblock keeps the pace of section 6.2, so it is written before its last
byte leaves, which is less than one pass after its start. The limit
therefore ends only a slice that writes nothing. If it ends a slice after a
write-back, SLICES_LATE counts it.

7 Pattern memory
================

A lane requests a 64-bit pattern row with ``pat_req`` and ``pat_row`` and
holds them through the cycle of ``pat_gnt``, which is registered. The
register block requests in the same way and also holds ``pat_we`` and, for a
write, ``pat_wdata`` through that cycle. It drops a request that an AHB reset
meets (doc/interface.rst section 5.4), and such a request may still be
granted in the next cycle.

The arbiter decides in every cycle from that cycle's requests, and the grant
follows in the next cycle. The requester in its grant cycle is left out of
that cycle's decision. The grant goes to the first other requester in the
order lane 0, 1, 2 and the register block, counted cyclically from the
requester of the last grant, however many cycles ago that grant was. After a
core reset the register block counts as served last. A cycle without a
request changes nothing.

``pat_rvalid`` marks the row on the shared ``pat_rdata`` two cycles after the
``pat_gnt`` of a read, and ``pat_rdata`` holds until the next read. A read
returns the row as last written before its grant. A write gives no
``pat_rvalid`` and leaves ``pat_rdata`` unchanged. A core reset leaves the
rows as written, and a write whose grant cycle meets the reset may or may
not take effect.

The row for macroblock column c of a slice
with vertical position v and subscriber ID s is
((s[7:0] xor v) + c) mod 256. The step bits are that row rotated right by
s[13:8] places. Bit 6b + k gives the step of coefficient k of block b in
coding order (k = 0 is the DC, k = 1 to 5 are the first five nonzero AC
levels); 1 steps up and 0 steps down. A level or DC value that would become
zero, or leave its range, steps the other way (a DC value of 1 stepping down
becomes 2). The range is 0 to 2^(8 +
intra_dc_precision) - 1 for DC values and -2047 to 2047 for AC levels.

8 Memories and BIST
===================

Every SRAM sits in its ``sram_*`` wrapper. The wrapper registers ``rd_out``,
so read data is valid two cycles after the request. All chip enables are held
low while ``test_scan_en`` is high. The wrapper clocks its macro through a
``clock_gate`` (``u_macro_gate``) whose enable is the macro's chip enable
and whose test enable is tied low, so the macro is clocked only in a cycle
with a functional or BIST access and never in shift (doc/plan.rst section
2.1). The output register has its own gate (``u_rdata_gate``), opened in
the cycle after a read. With ``bist_en`` high, the wrapper takes
``bist_sel``, ``bist_we``, ``bist_addr`` and a solid background
``bist_data`` in place of its functional inputs, and reports
``bist_zero`` (read data all zero) and ``bist_ones`` (all one) from its
output register. The memory numbers are: delay banks 0 to 3, then the lane
stores (lane 0 even words, lane 0 odd words, lane 1 ...), then the pattern
memory as number 10 (with three lanes; 4 + 2 LANES in general).

The BIST controller (``mbist``) raises ``hold`` with BUSY. The ingress
closes its port only between packets, and knows the packet from the port
itself: a beat handshaken without ``tlast`` opens it and the beat with
``tlast`` closes it, and in reset a cycle with ``tvalid`` low also closes
it. The ingress sets ``ts_in_tready`` low and ``bist_closed`` high at the
edge at which the last beat of the packet is handshaken. The drain
counter counts only while ``bist_closed`` is high, so the march starts
4,096 cycles after that last beat was taken, when it leaves TS out.

9 Lane decoder to lane encoder
==============================

Inside a lane, ``lane_decoder`` hands ``lane_encoder`` one element per cycle
with ``elem_valid`` and ``elem_ready``. Every element but an abort is one
code word of the slice, so a lane that hands over one element per cycle
decodes one code word per cycle. The decoder holds the elements in a
12-entry queue, and ``elem_ready`` may fall while the encoder waits for a
pattern row. Bit positions are not carried: the encoder rebuilds them from
the code lengths.

The element's fields are given in the table below.

=============  =====  ===========================================================
Field          Bits   Meaning
=============  =====  ===========================================================
elem_kind      3      copy, DC, AC, end of block or abort
elem_first     1      first code word of a macroblock (its first escape or its
                      address increment)
elem_last      1      end of block of the last block of the slice's last
                      macroblock, found by the 23 zero bits that follow it
elem_block     3      block 0 to 3 luminance, 4 Cb, 5 Cr
elem_len       5      code length in bits
elem_column    1      the code is the address increment and carries the column
elem_code      24     see below
=============  =====  ===========================================================

``elem_code`` holds, for a copied code, its bits right aligned in bits 15:0
and, on the address increment, the column in bits 23:16; for a DC, the
signed differential in bits 11:0; for a coefficient coded by VLC,
{4'b0, long_code, 1'b0, run, level}; for an escape, its 24 bits; for an end
of block, its bits; for an abort, zero. Copies are the slice header's
``quantiser_scale_code``, ``extra_bit_slice`` and extra bytes, and each
macroblock's ``macroblock_escape``, address increment, type, ``dct_type``
and ``quantiser_scale_code``. A macroblock ends where the next first element
or the last element's last bit is. A slice with no macroblock, and any code
word that matches no table entry, ends with an abort.

An element is handed over in a cycle in which ``elem_valid`` and
``elem_ready`` are both high. Once ``elem_valid`` is high, it stays high and
every field stays unchanged until that cycle. The codes of ``elem_kind``
are given in the table below, and no other code is sent.

====  ============  ===============================================
Code  Name          Element
====  ============  ===============================================
0     ``EL_COPY``   copied code
1     ``EL_DC``     ``dct_dc_size`` code and differential together
2     ``EL_AC``     AC coefficient, by VLC or by escape
3     ``EL_EOB``    end of block
4     ``EL_ABORT``  abort, which is no code word
====  ============  ===============================================

The elements of a slice follow its ``slice_start``. Every slice ends with
exactly one element that is an abort or carries ``elem_last``. No element
is shown after it until the next ``slice_start``, which comes only after
that element has been handed over. A ``slice_end`` with
``slice_end_abort``, or a ``lane_drop``, while the slice is open ends it
with an abort, unless its last element is already queued. A core reset
ends the slice with neither.

Before its first macroblock a slice holds only copies. In every macroblock
the first escape, or the address increment where there is no escape,
carries ``elem_first``, only escapes lie between it and the increment, and
only the increment carries ``elem_column``. ``elem_last`` is set only on an
end of block of block 5, and ``elem_block`` is never above 5.

The lengths that ``elem_len`` takes follow from tables B-1 and B-12 to B-16
of ISO/IEC 13818-2 (doc/mpeg2.rst section 2.4) and are given in the table
below. A DC element is as long as the size code of its differential's size
plus that size.

======================  ===================================================
Element                 ``elem_len``
======================  ===================================================
copy                    1 to 16
address increment       1, 3, 4, 5, 7, 8, 10 or 11
``macroblock_escape``   11
DC, blocks 0 to 3       3, 3, 4, 6, 7, 9, 11, 13, 15, 17, 19 or 20 for
                        sizes 0 to 11
DC, blocks 4 and 5      2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20 or 21 for
                        sizes 0 to 11
AC by VLC               3 to 17, sign bit included
AC by escape            24, and only an escape has ``elem_code`` bits
                        23:18 equal to 000001
end of block            2 with table B-14, 4 with table B-15
abort                   not used
======================  ===================================================
