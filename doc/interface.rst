==============================================================================
Cobalt-WME interface
==============================================================================

Cobalt-WME takes an MPEG-2 transport stream on one AXI4-Stream port and
returns it on another exactly 4,096 core cycles later, with the intra slices
of the selected programs carrying a subscriber-specific watermark. Software
configures it over AHB-Lite. This document gives everything that is seen at
the ports and registers.

1 Ports
=======

1.1 Port list
-------------

The ports are listed by interface in the table below. Budgets count from the
mean clock arrival at the port registers, and every port is registered next
to its pins.

===================  ===  =====  =============  ========  ===================================
Port                 Dir  Width  Clock          Budget    Function
===================  ===  =====  =============  ========  ===================================
core_clk             in   1                               core clock, 1.0 GHz
core_rst_n           in   1      async                    core reset, active low
ahb_clk              in   1                               AHB clock, 500 MHz
ahb_rst_n            in   1      ahb_clk        1.0 ns    HRESETn of the bus, active low
ts_in_tdata          in   32     core_clk       400 ps    transport stream beat
ts_in_tvalid         in   1      core_clk       400 ps    beat valid
ts_in_tlast          in   1      core_clk       400 ps    last beat of a packet
ts_in_tready         out  1      core_clk       400 ps    beat accepted
ts_out_tdata         out  32     core_clk       450 ps    transport stream beat
ts_out_tvalid        out  1      core_clk       450 ps    beat valid
ts_out_tlast         out  1      core_clk       450 ps    last beat of a packet
ahb_hsel             in   1      ahb_clk        1.0 ns    slave select
ahb_haddr            in   12     ahb_clk        1.0 ns    byte address
ahb_htrans           in   2      ahb_clk        1.0 ns    transfer type
ahb_hwrite           in   1      ahb_clk        1.0 ns    write
ahb_hsize            in   3      ahb_clk        1.0 ns    transfer size
ahb_hburst           in   3      ahb_clk        1.0 ns    burst type, ignored
ahb_hprot            in   4      ahb_clk        1.0 ns    protection, ignored
ahb_hwdata           in   32     ahb_clk        1.0 ns    write data
ahb_hready           in   1      ahb_clk        1.0 ns    previous transfer done
ahb_hreadyout        out  1      ahb_clk        1.0 ns    transfer done
ahb_hresp            out  1      ahb_clk        1.0 ns    error response
ahb_hrdata           out  32     ahb_clk        1.0 ns    read data
test_mode            in   1      static                   test mode
test_scan_en         in   1      static                   scan shift enable
test_scan_in         in   16     test_clk(k/4)  2.0 ns    scan chain k input
test_scan_out        out  16     test_clk(k/4)  2.0 ns    scan chain k output
test_clk0..3         in   1                               shift clocks, 200 MHz, phases 1.25 ns apart
===================  ===  =====  =============  ========  ===================================

TS in sits on the west edge, TS out on the east edge, the clocks, resets and
AHB-Lite on the west half of the south edge and the test ports on its east
half.

1.2 Transport stream in
-----------------------

Beats follow AXI4-Stream. A 188-byte packet is 47 beats, the first byte on
the wire in bits 31:24 of ``ts_in_tdata``, and its last beat carries
``ts_in_tlast``. Inside a packet ``ts_in_tvalid`` must stay high from the
first beat to the last. Pauses are allowed between packets. A bubble inside a
packet is absorbed but costs one more packet-list entry.

``ts_in_tready`` is a register. It is low while the core is in reset, while
the packet list is full (96 runs of beats are in the line), and while a
memory BIST runs, from the end of the packet being taken when it was
requested (section 4). It is high otherwise, and with packets
at one every 47 cycles or slower and no bubbles it never falls.

1.3 Transport stream out
------------------------

A beat handshaken at clock edge t on TS in leaves on TS out from edge
t + 4,096, with its ``tvalid`` and ``tlast``. Cycles without a beat on TS in
give cycles without ``ts_out_tvalid`` 4,096 cycles later. TS out has no
TREADY, because the downstream multiplexer restamps PCR on a constant delay.
Every byte leaves unchanged except the payload bytes of slices that were
marked, as section 3 describes.

1.4 AHB-Lite
------------

The slave takes 32-bit word transfers (``ahb_hsize`` = 2, aligned). Any other
size, and an unmapped address, ends with a two-cycle ERROR response. IDLE and
BUSY transfers get OKAY with no wait state. ``ahb_hreadyout``, ``ahb_hresp``
and ``ahb_hrdata`` come from flip-flops. Configuration registers answer with
no wait state. Core-domain registers answer after a handshake into the core
domain, which takes about six AHB cycles.

1.5 Test
--------

With ``test_mode`` high every register clock comes from the test clocks,
reset synchronizers are held released, and the 16 scan chains shift with
``test_scan_en`` high. Chain k shifts on ``test_clk(k/4)``. In shift every
SRAM chip enable is held low. The chains are defined in the hand-off's chain
file.

2 Registers
===========

2.1 Register map
----------------

The register map is given in the table below. Addresses are byte offsets in
the 4 KB window. Configuration registers live in the AHB domain, and the
rest in the core domain.

========  ================  ====  ========  =======================================================================================================
Offset    Name              Type  Reset     Fields
========  ================  ====  ========  =======================================================================================================
0x000     CTRL              RW    0         bit 0 MARK_EN
0x004     SILENCE           RW    0x0400    bits 15:0 S, the silence limit in periods of 256 core cycles. Counted from the edge at which the first beat
                                            of a packet of the slice's PID is taken to the edge at which the first beat of its next packet is
                                            taken, a gap of up to S x 256 + 7 cycles never aborts the slice, and one of S x 256 + 270 or more
                                            aborts it, unless another slice starts or ends at each of the PID's turns, every 8 cycles, until
                                            that next packet
0x008     BIST_CTRL         W               bit 0 START
0x00C     BIST_STATUS       R     0         bit 0 BUSY, bit 1 DONE, bit 2 PASS, bits 7:4 FAIL_MEM
0x020     PACKETS           R     0         bits 15:0 packets taken
0x024     DUPLICATES        R     0         bits 15:0 duplicate packets left out of parsing
0x028     SLICES_OFFERED    R     0         bits 15:0 slices offered for marking
0x02C     SLICES_NO_LANE    R     0         bits 15:0 offered slices that found no lane
0x030     SLICES_MARKED     R     0         bits 15:0 slices with a marked macroblock
0x034     SLICES_DROPPED    R     0         bits 15:0 handed-over slices whose first byte left before their lane had written the slice's end record
0x038     MB_TOTAL          R     0         bits 15:0 macroblocks of handed-over slices
0x03C     MB_MARKED         R     0         bits 15:0 macroblocks sent marked
0x060     SLICES_LATE       R     0         bits 15:0 slices whose rewriting came near the egress
0x040+4l  LANE_CODE_WORDS   R     0         bits 15:0 code words decoded by lane l
0x050+4l  LANE_BUSY_CYCLES  R     0         bits 15:0 cycles lane l had input and room in its store
0x100+4p  PID               RW    0x1FFF    bits 12:0 PID of program p, bit 16 ENABLE (reset 0), no two enabled entries may hold the same PID
0x140+4p  SUB               RW    0         bits 31:0 subscriber ID of program p
0x800+8r  PATTERN           RW              +0 bits 31:0 of row r, +4 bits 63:32
========  ================  ====  ========  =======================================================================================================

Counters are 16 bits wide, wrap, clear at a core reset and are kept
through a BIST. The block is
built with three lanes, so the lane registers of lane 3 (0x04C and 0x05C)
read 0. FAIL_MEM gives the first memory that failed the BIST: 0 to 3 are the
delay-buffer banks, 4 + 2l and 5 + 2l the even-word and odd-word stores of
lane l, and 10 the pattern memory. FAIL_MEM reads 0 while PASS is set.
BUSY is set from the START write, through the 4,096-cycle drain, until the
BIST ends, and a START written while BUSY is set is ignored. Reads of
write-only bits
return 0, and writes to read-only registers are ignored with OKAY.

LANE_CODE_WORDS counts one code word for each syntax element of the table
in doc/mpeg2.rst section 2.4, with these pairs and groups counted once: a
``dct_dc_size`` with its differential, an AC code word with its sign bit, an
escape with its run and level, and each ``extra_bit_slice`` of 1 with its
8 bits. The slice's ``quantiser_scale_code`` counts together with the final
``extra_bit_slice`` when no ``extra_bit_slice`` of 1 comes between them.
A code word counts when the lane's encoder takes it from the decoder's
12-entry element queue. A busy cycle is one in which lane l has input to
decode and its lane store does not hold the lane back. While the store holds
the lane back, the decoder goes on decoding into the element queue until the
queue is full; these code words count in LANE_CODE_WORDS but not in
LANE_BUSY_CYCLES, so LANE_CODE_WORDS can exceed LANE_BUSY_CYCLES, by up to
12 for each time the store holds the lane back.
A slice that its lane aborts or drops can count up to four busy cycles in
LANE_BUSY_CYCLES without a code word, because the code words that the
decoder has begun when the abort takes effect are never counted. The run
``test=dr07,case=corrupt`` shows these four on lane 0 (1,153 code words in
1,157 busy cycles).

2.2 Pattern rows
----------------

A write to the low word of a pattern row is held in a register. A write to
the high word writes the whole row, with the held low word, in one memory
write. A read returns the addressed half as stored. Software therefore writes
each row low word first. While the memory BIST is requested or running, every
pattern access ends with ERROR. After a BIST the pattern memory holds zeros
and must be written again. The rows and the held low word are kept through
a reset of either domain.

2.3 Configuration transfer
--------------------------

Every write to CTRL, SILENCE, PID or SUB, and the end of either reset, starts
a transfer of the whole configuration into the core domain. The core takes
all of it at once when the transfer completes, a few AHB cycles after the
write. A write that arrives during a transfer is taken, and a new transfer
follows.

3 Marking
=========

3.1 Offered slices
------------------

A slice is offered for marking when its PID is enabled in the PID table,
MARK_EN is set, its picture is an I picture with 4:2:0 chroma and
``concealment_motion_vectors`` is 0. The lowest-numbered free lane takes it.
A slice that finds no lane passes unchanged and counts in SLICES_NO_LANE.
A slice with a code word that matches no entry of its table (doc/mpeg2.rst
section 2.4) is aborted by its lane at that code word and passes bit for bit
unchanged. It counts in SLICES_OFFERED, and none of its macroblocks counts
in MB_TOTAL. A slice aborted because its PID entry changed, because its PID
fell silent (SILENCE) or because of a continuity gap also leaves unchanged
and counts in SLICES_OFFERED alone.
doc/mpeg2.rst gives the supported syntax, the pattern and the step rule.

3.2 Macroblock decisions
------------------------

Each macroblock of a handed-over slice goes out either unmarked or marked.
A macroblock goes out marked only when all of the following hold:

- MARK_EN is still set when its decision is made.
- The whole slice had arrived in the line when the decision was made.
- Its lane had recorded it, the macroblock after it and the slice end while
  it still lay far enough ahead of the egress for the rest of the slice to be
  rewritten in time (64 slots, plus one slot for each remaining byte, plus
  32 slots for each split run of the slice). A split run begins inside a
  packet after a cycle with ``ts_in_tvalid`` low, and its first byte is
  payload of the slice's PID. A slice with many bubbles inside its packets
  is therefore marked only if it arrives early enough, and otherwise leaves
  unchanged.
- The difference between original and output positions stays within 511
  bits.
- The slice's bits up to the end of the marked macroblock do not exceed the
  original bits up to the same point.
- The macroblock after it, unmarked and with its first luminance and both
  chroma DC differentials coded against the marked DC values, still fits
  the same count.

At back-to-back marked packets of one program the splicer keeps pace. No
macroblock of a slice handed to a lane is then left unmarked by the lead
rule or by a late slice (SLICES_LATE stays 0), and a lane that is idle at an
offered slice always has a free splicer context.

Unmarked macroblocks after a marked one carry those three recoded
differentials. After the last macroblock, zero bits fill the slice up to the
next start code, so the slice keeps its length and every later byte keeps
its place. A slice that is not marked at all leaves bit for bit unchanged.

4 Shared resources and ordering
===============================

Where two requests can meet on one address or resource, the outcome is the
one given in the table below.

==================================  ================================================================
Requests                            Outcome
==================================  ================================================================
AHB pattern write and a lane read   The arbiter serves one per cycle, round robin. A lane read before
of the same row                     the write returns the old row and one after it the new row. A row
                                    is written in one memory write and read once per macroblock, so
                                    a macroblock is marked with one whole row. The order is free.
Configuration transfer and a        A slice keeps the subscriber ID and picture fields it took at
slice in progress                   hand-over. A change of its PID entry aborts the slice, and its
                                    remaining macroblocks go out unmarked. Clearing MARK_EN stops
                                    marking from the next macroblock decision on.
Two lanes and the splicer on one    Each bank gives one cycle in 16 to the write and one to the
delay bank                          egress read. In the other 14 the splicer's reads and
                                    write-backs go first and the lanes take turns round robin.
                                    Every request is served.
Memory BIST and traffic             BUSY is set in the cycle after START reaches the core, and the
                                    packet being taken is taken whole. ``ts_in_tready`` falls in the
                                    cycle after its last beat, at most 47 cycles after BUSY is set
                                    when the source keeps ``ts_in_tvalid`` high inside the packet,
                                    or in the cycle after BUSY is set when no packet is being taken.
                                    A source that stalls inside the packet delays the BIST for as
                                    long as it stalls, because the port never closes inside a
                                    packet. From the fall of ``ts_in_tready`` the block waits 4,096
                                    cycles for the line and the lanes to drain, then gives the BIST
                                    every SRAM for 20,480 cycles. BUSY falls 24,580 cycles after
                                    that fall, and ``ts_in_tready`` rises one cycle later with the
                                    line empty. Pattern accesses end with ERROR until BUSY falls. TS
                                    out carries the packets taken before the port closed, whole,
                                    then nothing. A core reset during the BIST ends it with BUSY and
                                    DONE clear, and the pattern memory must be written again.
Two AHB masters                     AHB-Lite has one master, so none can meet.
==================================  ================================================================

4.1 Pattern access wait
-----------------------

A pattern access crosses into the core domain and meets the lanes at the
pattern memory arbiter. The arbiter grants one requester a cycle, in the
order lane 0, 1, 2 and the register block, starting after the requester
served last. After a lane grant the register block always comes before
every lane that is not above the lane just served, so at most one grant to
each of the three lanes can come before it, however often the lanes ask.
The order is the one of doc/units.rst section 7. The arbiter decides in the
first cycle of the register block's request, so the grant comes at the
latest four cycles after that cycle, and at the earliest in the next one.

The steps of a pattern access, with their longest time while all lanes
read, are given in the table below. The wait is counted from the edge that
samples the address phase to the edge at which ``ahb_hreadyout`` rises.

=====================================================  ==========  ===========
Step                                                   AHB cycles  Core cycles
=====================================================  ==========  ===========
Address phase to the request into the core domain      1
Request through the core synchroniser                               2
Register block to pattern memory request                            1
Arbitration, one cycle and one per lane served first                4
Grant to read data and acknowledge                                  3
Acknowledge through the AHB synchroniser               2
``ahb_hreadyout`` register                             1
Total                                                  4           10
=====================================================  ==========  ===========

At 2.0 ns on ``ahb_clk`` and 1.0 ns on ``core_clk`` the total is 18 ns, so a
pattern access takes at most 9 wait states. A pattern write of the high word
skips the read and is two core cycles shorter. The AHB side raises a new
request only once the acknowledge of the previous core-domain access has
fallen. An access whose address phase follows the end of the previous
core-domain access by fewer than two AHB cycles can therefore take one wait
state more for each cycle short, up to 11 wait states when it follows with
no idle cycle.

5 Resets
========

5.1 Core reset alone
--------------------

``core_rst_n`` is synchronized for assertion and release, and must stay low
for at least 8 ``core_clk`` cycles so that the AHB side sees every reset.
``ts_in_tready`` falls two to three core cycles after ``core_rst_n`` falls,
and the ingress enters reset one cycle after ``ts_in_tready`` has fallen, so
a beat handshaken before the reset is taken whole and none is handshaken
while the logic behind the port is in reset. The egress finishes the packet
it is sending, and every other packet in the line is dropped, so TS out
never carries a cut packet. Counting the first ``core_clk`` edge after
``core_rst_n`` falls as edge 1, the egress may still start a packet between
edges 3 and 4, and that packet's 47th beat leaves TS out from edge 51. After
the reset the ingress drops the beats it takes up to and including the first
``ts_in_tlast`` only if the last beat taken before ``ts_in_tready`` fell had
no ``ts_in_tlast``, so a packet cut upstream never enters the line and a
source that was between packets loses none, whether it idles through the
reset or holds the first beat of its next packet. A cycle with
``ts_in_tvalid`` low before that beat, from the cycle in which
``ts_in_tready`` has fallen on, proves a packet boundary and ends the
dropping at once. While the AHB reset is asserted as well, as at power-up,
the ingress drops whatever the source showed before, and only a cycle with
``ts_in_tvalid`` low from the third ``core_clk`` edge after ``core_rst_n``
rises ends the dropping. ``ts_in_tready`` rises at the fourth
edge after ``core_rst_n`` rises, or two edges after the last beat that the
egress sends after the reset if that is later, which is edge 53 at the
latest, because the read side is reset only after the egress has sent its
last packet. After the shortest reset of 8 cycles it therefore rises at most
45 edges after ``core_rst_n`` rises. The configuration is kept and transferred again at the
end of the reset. Every PID's parse context is cleared, so marking resumes
at the next sequence header of each program.
Counters clear. A core-domain register access that meets the reset waits up
to 15 AHB cycles for the core to leave it, so an access in the first cycle
after the reset ends is served normally. An access during a longer reset
ends with ERROR.

5.2 AHB reset alone
-------------------

``ahb_rst_n`` is the bus's HRESETn. It may be asserted at any time and is
released synchronously to ``ahb_clk``. ``ahb_hreadyout`` is high from the first
``ahb_clk`` edge in reset. The configuration returns to its reset values, with
marking off, and the core follows at the end of the reset. Traffic keeps
flowing, and macroblocks decided after the transfer go out unmarked. An
access whose address phase comes in the first cycle after ``ahb_rst_n``
rises is held with wait states until the slave's own reset has ended, and is
then performed.

5.3 Power-up
------------

At power-up both resets must be asserted together, and ``core_rst_n`` must
stay low for at least 64 ``core_clk`` cycles. The delay buffer starts from
unknown contents and takes a core reset only at the end of a run, so a
device that samples TS out at each ``core_clk`` edge of that reset, counting
its first as edge 1, may see up to 53 beats of unknown data, at edges 1 to
53. The two output registers, which start unknown, give the beats sampled
at edges 1 and 2, and the read side, which may start and end runs until it
owes the reset from the fourth edge on, those at edges 3 to 6, so these six
come in any pattern. From edge 7 on the beats form at most one run without
a gap, the run that the read side is sending from the fourth edge. It ends
at its 47th beat at the latest, counted from a beat count that may have
wrapped to 0 at that edge, so its last beat is sampled at edge 53. From the
end of the power-up reset on, TS out carries only beats taken at TS in, and
the control outputs are known.

5.4 Accesses in flight
----------------------

A core-domain access in flight when either reset asserts ends with ERROR if
the AHB side is out of reset. A write in flight may or may not have taken
effect, so software writes it again. After either reset both sides of each
handshake start idle, and the receiving side accepts a request only after it
has seen the request line low. A request that was left high across a reset
is answered with ERROR and has no effect. A configuration transfer left
pending across a reset is still taken, because its words are held stable.
