==============================================================================
Cobalt-WME MPEG-2 syntax and marking rules
==============================================================================

Cobalt-WME marks the intra slices of selected MPEG-2 video programs carried
in a transport stream. This document gives the parts of the transport stream
and video syntax that the design reads, the slices it offers for marking, and
the rules by which a marked macroblock is formed. The interfaces between the
units are in doc/units.rst, and the reference model in ``model/`` follows
this document.

The standards are cited by their numbers:

* ISO/IEC 13818-1, Information technology - Generic coding of moving
  pictures and associated audio information: Systems.
* ISO/IEC 13818-2, Information technology - Generic coding of moving
  pictures and associated audio information: Video.

1 Transport stream
==================

1.1 Packets
-----------

The ingress reads the header of every 188-byte transport packet (ISO/IEC
13818-1, section 2.4.3.2, table 2-2). The table lists the fields it uses.

============================  ====  ============================================
Field                         Bits  Use
============================  ====  ============================================
``sync_byte``                 8     0x47, first byte of beat 0
``payload_unit_start``        1     a PES packet starts in this payload
``PID``                       13    compared with the eight PID table entries
``adaptation_field_control``  2     payload present (bit 0), adaptation field
                                    present (bit 1)
``continuity_counter``        4     duplicate and gap detection
============================  ====  ============================================

The adaptation field (section 2.4.3.4, table 2-6) is skipped by its
``adaptation_field_length``. A packet with an adaptation field and no
payload carries no elementary-stream byte, and its continuity counter is not
checked. Packets of PIDs that are not in the PID table, or whose entry is not
enabled, pass unchanged and are not parsed further.

1.2 Continuity
--------------

The counter is kept per enabled PID and checked on every packet with a
payload (section 2.4.3.3). The table gives the three outcomes.

======================================  =====================================
Counter against the previous packet     Action
======================================  =====================================
previous + 1, modulo 16                 the payload is parsed
equal (duplicate packet)                the packet is neither parsed nor
                                        linked, and ``DUPLICATES`` counts it
any other value (gap)                   the payload is parsed, and the slice
                                        open on the PID is aborted
======================================  =====================================

The standard allows one duplicate of a packet, sent right after it with the
same content. The design does not compare the contents. The first packet
with a payload after reset, or after the PID entry is written, is accepted
with any counter. The ``discontinuity_indicator`` is not interpreted.

1.3 PES packets
---------------

A payload that starts a unit begins with a PES packet header (section
2.4.3.6, table 2-17). The ingress skips its nine fixed bytes and
``PES_header_data_length`` more, which may continue into the next packet of
the PID. Every later payload byte of the PID is an elementary-stream (ES)
byte. ``PES_packet_length`` is not used, so bounded and unbounded PES packets
both work, and a PES packet may start in the middle of a slice. After a reset
or a write of its PID entry, the PID's payload bytes are elementary-stream
bytes until its next PES header.

2 Video elementary stream
=========================

2.1 Start codes
---------------

The ingress finds every start code prefix (0x000001) in the ES bytes of a
PID, across packet and PES boundaries (ISO/IEC 13818-2, table 6-1). The table
lists the codes it acts on. Every other code, such as user data, is passed
over, and it still ends a slice.

==================  ===========  ============================================
Code                Value        Action
==================  ===========  ============================================
picture_start_code  0x00         takes ``picture_coding_type``
slice_start_code    0x01 - 0xAF  ends the open slice, may offer a new one
extension           0xB5         sequence extension (identifier 1) and
                                 picture coding extension (identifier 8)
sequence_end_code   0xB7         ends the open slice
==================  ===========  ============================================

2.2 Header fields
-----------------

Each enabled PID keeps the fields below in its parse context. A header split
across transport packets at any byte is parsed as if it were whole. The table
gives the fields and where they come from.

==============================  ==============================  ==========
Field                           Header                          Section
==============================  ==============================  ==========
``picture_coding_type``         picture header                  6.2.3
``chroma_format``               sequence extension              6.2.2.3
``intra_dc_precision``          picture coding extension        6.2.3.1
``picture_structure``           picture coding extension        6.2.3.1
``frame_pred_frame_dct``        picture coding extension        6.2.3.1
``concealment_motion_vectors``  picture coding extension        6.2.3.1
``intra_vlc_format``            picture coding extension        6.2.3.1
==============================  ==============================  ==========

``dct_type`` is present in an intra macroblock when ``picture_structure`` is
3 (frame picture) and ``frame_pred_frame_dct`` is 0 (section 6.2.5.1).

2.3 Offered slices
------------------

A slice is offered for marking when all of these hold at its start code:

1. its PID entry is enabled and ``CTRL.MARK_EN`` is set,
2. ``picture_coding_type`` is 1 (I picture),
3. ``chroma_format`` is 1 (4:2:0),
4. ``concealment_motion_vectors`` is 0.

Slices of P and B pictures, of other chroma formats and of pictures with
concealment motion vectors pass unchanged. The payload of an offered slice
runs from the byte after ``slice_vertical_position`` up to, and not
including, the first byte of the next start code prefix on the same PID. It
includes any zero stuffing before that prefix. A slice aborted by a
continuity gap leaves unchanged as a whole, because no macroblock of it can
have been marked before the gap was seen. So does a slice with a code word
that matches no entry of its table in section 2.4, for example one of the
six 12-bit codes of table B-14 that table B-15 lacks in a picture with
``intra_vlc_format`` 1. Its lane aborts it at that code word and ends its
records with END_ABORT in place of END, so the splicer never takes it.

2.4 Slice syntax
----------------

Within an offered slice the lane decodes the syntax of sections 6.2.4 to
6.2.6, restricted to intra macroblocks of a 4:2:0 frame picture. The table
lists every code word in stream order.

============================  ==================================  ===========
Syntax element                Coding                              Table
============================  ==================================  ===========
``quantiser_scale_code``      5 bits
``intra_slice_flag`` and      ``1`` followed by 8 bits, any
``extra_bit_slice``           number of times, then ``0``
``macroblock_escape``         ``0000 0001 000`` adds 33           B-1
``macroblock_address_incr``   VLC, 1 to 33                        B-1
``macroblock_type``           ``1`` intra, ``01`` intra, quant    B-2
``dct_type``                  1 bit, when present (2.2)
``quantiser_scale_code``      5 bits, with quant
``dct_dc_size``               VLC, luminance or chrominance       B-12, B-13
``dct_dc_differential``       ``dct_dc_size`` bits
AC run and level              VLC and sign bit                    B-14, B-15
escape                        ``000001``, 6-bit run, 12-bit       B-16
                              level
end of block                  ``10`` (B-14), ``0110`` (B-15)      B-14, B-15
============================  ==================================  ===========

Table B-15 is used for the AC coefficients when ``intra_vlc_format`` is 1,
and table B-14 otherwise. The escape level is two's complement, and the
values 0 and -2048 are forbidden. Each 4:2:0 macroblock holds six blocks, in
the order of luminance blocks 0 to 3, Cb (block 4) and Cr (block 5). The
slice ends where the next 23 bits are zero.

2.5 DC prediction
-----------------

The DC value of a block is its predictor plus the decoded differential
(section 7.2.1). There are three predictors (luminance, Cb and Cr), each
reset to 2^(7 + ``intra_dc_precision``) at the start of every slice. Within
a slice, luminance blocks 0 to 3 of each macroblock predict one from the
next, and the predictor after a macroblock is the DC value of its block 3
(luminance), block 4 (Cb) and block 5 (Cr). A differential of size n > 0 is
sent as its value when positive and as the value plus 2^n - 1 when
negative.

3 Marking
=========

3.1 Steps
---------

The pattern row and the step bits of a macroblock are those of doc/units.rst
section 7. In every block the DC value and the first five AC levels in
coding order are stepped, each by one bit of the row. A step changes a value
by +1 for a 1 bit and by -1 for a 0 bit. When the result would be zero or
would leave the range, the value steps the opposite way. The rule applies to
the DC value as well, so a DC value never becomes zero, although zero is
inside its range (a DC value of 1 stepping down becomes 2). The table gives
the ranges.

=========  =====================================
Value      Range
=========  =====================================
DC value   0 to 2^(8 + ``intra_dc_precision``) - 1
AC level   -2047 to 2047
=========  =====================================

Runs never change. Blocks with fewer than five AC levels step only those
they have.

3.2 Versions of a macroblock
----------------------------

Every macroblock of an offered slice has four versions. Their DC
differentials are coded against the predictor that the decoder holds, which
depends on whether the macroblock before went out marked. The table defines
them.

=======  ============  =========================================================
Version  DC values     Predictor at the macroblock's start
=======  ============  =========================================================
U0       original      original DC values of the macroblock before (the
                       original bits)
U1       original      marked DC values of the macroblock before
M0       marked        original DC values of the macroblock before
M1       marked        marked DC values of the macroblock before
=======  ============  =========================================================

For the first macroblock of a slice the predictor is the reset value in all
four cases, so U1 equals U0 and M1 equals M0. In U1 only the first
luminance, Cb and Cr differentials differ from U0. In the marked versions
the five stepped AC levels of each block are coded again with the table of
the slice, and by escape when the table has no code for the new run and
level. Every other code word is copied bit for bit: the macroblock header,
AC code words after the fifth (escapes included) and the end of block.

A macroblock is markable when its original and its M0 version are each at
most 4,095 bits long, the offset of block 0's ``dct_dc_size`` is below 64
in both, and the offsets of the Cb and Cr ``dct_dc_size`` are below 4,096.
Because the macroblock before an unmarkable one is never marked, the
splicer never has to recode the differentials of a macroblock whose offsets
the record (doc/units.rst section 5.2) cannot describe.

3.3 Decisions and output
------------------------

Each macroblock goes out as one of its versions, chosen by the rule of
doc/units.rst section 6. The slice header bits are copied unchanged. After
the last macroblock, zero bits fill the slice to its original length. A
sequence of decisions is valid when every marked macroblock is markable, is
the last macroblock or is followed by a markable one, and meets conditions 1
and 2 of that rule at its turn. The output then never exceeds the original
length, and every macroblock decodes to the DC values and levels of its
version.

The ideal sequence marks every macroblock for which the rule holds, with
every record on time and the slice end arrived. Where the design is late it
marks fewer macroblocks, and every macroblock after a missing record goes
out unmarked.

4 Test streams
==============

The generator ``model/gen_cases.py`` writes streams with this syntax. The
table lists what they contain beyond the offered slices, all of which must
pass through the design unchanged apart from the slice payloads.

==================================  =========================================
Item                                Content
==================================  =========================================
pictures                            I, P and B frame pictures, closed GOPs
sequence header                     with and without loaded quantiser
                                    matrices, repeated before I pictures
extensions                          sequence display extension, quant matrix
                                    extension, composite display fields
P and B macroblocks                 intra, skipped (P only) and not coded with
                                    forward, backward or both motion vectors
I pictures not offered              concealment motion vectors, 4:2:2 chroma
transport                           PAT and PMT, null packets, adaptation
                                    fields with PCR and stuffing, packets
                                    with an adaptation field only, bounded
                                    and unbounded PES packets, audio PES
==================================  =========================================

Field pictures, coded non-intra blocks, scalable extensions and data
partitioning are not generated. The model decodes only what the generator
writes.
