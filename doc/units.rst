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
``pl_rd_req[p]`` with ``pl_rd_idx[p]`` and holds them until ``pl_rd_gnt[p]``.
The delay buffer grants one reader a cycle, the splicer first and the lanes
round robin, and shows the granted entry on ``pl_rd_entry`` in the next
cycle. A lane that polls an open entry for new beats leaves at least four
cycles between its requests.

An entry leaves the list once its last beat has been read for the egress.
Readers must not use an entry at or after that point. ``pl_head_idx`` is the
oldest entry still in the list.

3 Delay-buffer fetch ports
==========================

Each lane and the splicer have one fetch port that reads one 128-bit entry.
``fetch_req`` with ``fetch_entry`` is held until ``fetch_gnt``. The data
arrives with ``fetch_rvalid`` a fixed number of cycles after the grant, in
order. Per bank, the write and the egress read have fixed cycles in every 16.
Of the remaining 14, the splicer goes first and the lanes share the rest
round robin. A fetch of the entry that is still being collected returns the
beats collected so far from the collection register, so a reader may use
every beat that the packet list counts.

The splicer writes whole entries back with ``wb_req``, ``wb_entry`` and
``wb_data``, held until ``wb_gnt``, in a free cycle of the entry's bank. The
entry that is still being collected is never granted a write-back.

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
abandoned: its PID entry changed, its PID was silent for longer than
``cfg_silence_limit`` times 256 cycles, a continuity gap was found, or the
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
the first byte of n lies at least ``REWRITE_LEAD`` (64) slots plus the
slice's bytes from n to its end ahead of ``rd_slot`` (the splicer writes at
least 8 bits a cycle, so the rest of the slice is written before the egress
reaches n), and, with d the difference between original and output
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

Once a macroblock is marked, every later byte of the slice must be written
before the egress reads it, which the lead rule above ensures. If the entry
being written nevertheless comes within 16 slots of the egress, the rest of
the slice goes out unmarked, shifted by d, and SLICES_LATE counts it.
Stretches in which d is 0 after an unmarked macroblock are not written,
except that after a recoded macroblock brings d back to 0 inside a byte, the
next unmarked macroblock is written with its original bits up to the end of
its last byte. ``lane_drop`` pulses when a slice has ended and its first byte has left
the line before its lane has committed the END record. The splicer never
rewrites such a slice, so the lane abandons it. The tail of a slice whose
first byte has left is therefore not marked (finding R3-4). ``lane_drop`` may pulse while the lane is
idle, and the lane then ignores it.

7 Pattern memory
================

A lane requests a 64-bit pattern row with ``pat_req`` and ``pat_row`` and
holds them through the cycle of ``pat_gnt``, which is registered. The
requester just served is left out of the next decision. ``pat_rvalid`` marks
the row on the shared ``pat_rdata`` two cycles after ``pat_gnt``, and
``pat_rdata`` holds until the next read. The row for macroblock column c of a slice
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
