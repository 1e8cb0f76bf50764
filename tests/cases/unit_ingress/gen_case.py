#!/usr/bin/env python3
# ============================================================================
# gen_case.py : ingress and delay buffer unit case, with its expectations
# ============================================================================
"""Writes the stimulus and the expected results of tb/unit/ingress_db_tb.sv.

Run from the project root: python3 tests/cases/unit_ingress/gen_case.py
The output is fixed, so a second run rewrites every file byte for byte.
"""
import os
import random

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "tests/cases/unit_ingress/gen_case.py"

PACKET = 188
BEATS = PACKET // 4
LIST_DEPTH = 96

# PID table: entry index, PID, enable
TABLE = [(0, 0x100, 1), (1, 0x101, 1), (2, 0x200, 0), (3, 0x102, 1), (4, 0x103, 1)]

# The testbench moves entry 4 to another PID once the functional run is sent
CHANGED_ENTRY = 4
CHANGED_PID = 0x104
NULL_PID = 0x1FFF

# Lanes the testbench offers (lane 2 never reports idle)
LANES_OFFERED = 2

# Silence limit the testbench sets, in units of 256 cycles
SILENCE_LIMIT = 2

# Adaptation-only packets after the functional run, and the idle cycles
# before each of them
TRAILING_PACKETS = 12
TRAILING_GAP = 120

# Packets of the full-list run, and idle cycles between packets of the reset run
FULL_PACKETS = 120
RESET_CADENCE_GAP = 7

# Marks a packet sent without tlast in place of a bubble beat
NO_TLAST = -1

# Beat control bits
CTL_RESET = 1   # assert the core reset after this beat is taken
CTL_DRAIN = 2   # wait until the line is empty before offering this beat
CTL_CHANGE = 4  # move the changed PID entry before offering this beat

rng = random.Random(1)


# ----------------------------------------------------------------------------
# Elementary streams
# ----------------------------------------------------------------------------
def body(count):
    """Bytes that can never form a start code prefix."""
    return bytes(rng.randrange(0x20, 0xFF) for _ in range(count))


def code(value):
    return bytes([0, 0, 1, value])


def sequence_header():
    return code(0xB3) + bytes([0x2D, 0x01, 0xE0, 0x24, 0xFF, 0xFF, 0xE0, 0x18])


def sequence_extension(chroma_format):
    return code(0xB5) + bytes([0x14, 0x80 | (chroma_format << 1), 0x40, 0x20, 0x11, 0x23])


def picture_header(coding_type):
    return code(0x00) + bytes([0x10, (coding_type << 3) | 0x01, 0xFF, 0xF8])


def picture_coding_extension(dc_precision, concealment, vlc_format, frame_pred=0, structure=3):
    third = 0xF0 | (dc_precision << 2) | structure
    fourth = 0x80 | (frame_pred << 6) | (concealment << 5) | 0x10 | (vlc_format << 3) | 0x01
    return code(0xB5) + bytes([0x8F, 0xFF, third, fourth, 0x80])


def slice_(position, length):
    return code(position) + body(length)


def pes_header():
    return bytes([0, 0, 1, 0xE0, 0, 0, 0x80, 0x80, 5, 0x21, 0x33, 0x05, 0x44, 0x07])


# ----------------------------------------------------------------------------
# Transport packets
# ----------------------------------------------------------------------------
def packet(pid, pusi, cc, payload, adaptation=None):
    """One packet. The adaptation field stuffs whatever the payload leaves."""
    if adaptation is None and len(payload) < 184:
        adaptation = 183 - len(payload)
    control = 0x1 if adaptation is None else (0x3 if payload else 0x2)
    data = bytes([0x47, (pusi << 6) | (pid >> 8), pid & 0xFF, (control << 4) | cc])
    if adaptation is not None:
        field = bytes([adaptation])
        if adaptation:
            field += bytes([0x00]) + bytes([0xFF] * (adaptation - 1))
        data += field
    data += payload
    assert len(data) == PACKET, (pid, len(data))
    return data


class Program:
    """Cuts a PID's PES packets into transport packets on demand."""

    def __init__(self, pid):
        self.pid = pid
        self.cc = 0
        self.data = b""
        self.pusi = False

    def start_pes(self, es):
        assert not self.data
        self.data = pes_header() + es
        self.pusi = True

    def next(self, size=184, adaptation=None, skip_cc=False):
        if skip_cc:
            self.cc = (self.cc + 1) & 0xF
        room = 184 if adaptation is None else 183 - adaptation
        take = min(size, room, len(self.data))
        payload, self.data = self.data[:take], self.data[take:]
        result = packet(self.pid, int(self.pusi), self.cc, payload, adaptation)
        self.pusi = False
        self.cc = (self.cc + 1) & 0xF
        return result


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
def functional_packets():
    a = Program(0x100)
    b = Program(0x101)
    unmarked = Program(0x200)
    null = Program(NULL_PID)

    # The first PES packet of A ends with a picture start code, so the second
    # one's stream bytes begin inside that picture header, on the last byte
    # of a beat
    group = code(0xB8) + bytes([0x08, 0x40, 0x20, 0x70])
    es_a1 = (sequence_header() + sequence_extension(1) + group + code(0xB2) + body(150)
             + picture_header(1) + picture_coding_extension(2, 0, 1) + slice_(1, 40)
             + slice_(2, 300) + picture_header(1)[:4])
    es_a2 = (picture_header(1)[4:] + picture_coding_extension(0, 0, 0) + slice_(1, 30)
             + sequence_header() + sequence_extension(2) + picture_header(1)
             + picture_coding_extension(0, 0, 0) + slice_(1, 20)
             + sequence_header() + sequence_extension(1) + picture_header(1)
             + picture_coding_extension(1, 0, 0, frame_pred=1) + slice_(3, 60) + code(0xB7))
    # A one-byte slice makes two hand-overs in consecutive cycles
    es_b = (sequence_header() + sequence_extension(1) + picture_header(1)
            + picture_coding_extension(0, 0, 0) + slice_(5, 400) + slice_(6, 88) + slice_(9, 1)
            + slice_(10, 29) + picture_header(1) + picture_coding_extension(0, 1, 0)
            + slice_(8, 20) + code(0xB7))
    unmarked.start_pes(sequence_header() + sequence_extension(1) + picture_header(1)
                       + picture_coding_extension(0, 0, 0) + slice_(1, 100))

    # The picture coding extension of A's I picture is cut after its third byte
    pcx_cut = len(pes_header()) + es_a1.index(picture_coding_extension(2, 0, 1)) + 4 + 3

    packets = []   # (bytes, bubble beat or None)
    a.start_pes(es_a1)
    packets.append((a.next(adaptation=7), None))
    packets.append((null.next(), None))
    b.start_pes(es_b)
    packets.append((b.next(), None))
    packets.append((a.next(size=pcx_cut - (184 - 8)), None))
    packets.append((unmarked.next(), None))
    packets.append((a.next(), 20))
    duplicate = a.next()
    packets.append((duplicate, None))
    packets.append((duplicate, None))
    packets.append((b.next(), None))
    packets.append((b.next(skip_cc=True), None))
    while a.data:
        packets.append((a.next(), None))
    a.start_pes(es_a2)
    packets.append((a.next(adaptation=183 - 3), None))
    packets.append((b.next(), None))
    while a.data or b.data:
        if a.data:
            packets.append((a.next(), None))
        if b.data:
            packets.append((b.next(), None))
    packets.append((null.next(), None))

    # A packet without tlast: the ingress cuts the run after 47 beats
    packets.append((null.next(), NO_TLAST))
    packets.append((null.next(), None))

    # A program that falls silent inside an offered slice, and one whose PID
    # entry changes inside an offered slice
    silent = Program(0x102)
    silent.start_pes(sequence_header() + sequence_extension(1) + picture_header(1)
                     + picture_coding_extension(0, 0, 0, structure=1) + slice_(7, 100))
    packets.append((silent.next(), None))
    changed = Program(0x103)
    changed.start_pes(sequence_header() + sequence_extension(1) + picture_header(1)
                      + picture_coding_extension(0, 0, 0) + slice_(11, 100))
    packets.append((changed.next(), None))

    # Adaptation-only packets of another marked PID keep arriving, which must
    # not put off the silent program's abort. Their stuffing holds a word that
    # looks like a header of the silent PID, on a beat that is no first beat.
    for number in range(TRAILING_PACKETS):
        data = bytearray(packet(0x100, 0, a.cc, b"", adaptation=183))
        data[8:12] = bytes([0x47, 0x01, 0x02, 0x10])
        packets.append((bytes(data), None, TRAILING_GAP, CTL_CHANGE if number == 0 else 0))
    return packets


def null_packets(count, seed):
    null = Program(NULL_PID)
    packets = []
    for number in range(count):
        null.data = bytes(((seed + number * 7 + k) & 0xFF) for k in range(184))
        packets.append(null.next())
    return packets


# ----------------------------------------------------------------------------
# Reference parse of the functional run
# ----------------------------------------------------------------------------
def reference(schedule):
    """Runs, slice events and counters as the ingress must produce them.

    schedule is a list of (packet bytes, bubble beat or None); every packet
    is offered back to back, so runs change only at packets and bubbles.
    """
    table = {pid: index for index, pid, enable in TABLE if enable}
    runs = []          # dicts, in list order
    events = []        # (kind, lane, position, entry, offset, bytes)
    counts = {"packets": 0, "duplicates": 0, "offered": 0, "no_lane": 0}
    state = {index: {"cc": None, "header_left": 0, "header": [], "recent": b"",
                     "fields": {"type": 0, "chroma": 0, "dc": 0, "structure": 3,
                                "frame_pred": 0, "concealment": 0, "vlc": 0},
                     "pending": [], "slice": None, "last_run": None}
             for index in table.values()}
    # Cycle from which each lane takes a slice again. A lane is given back two
    # cycles after the beat that ends its slice, as the testbench's lanes do.
    lane_free_from = [0] * LANES_OFFERED
    packet_cycle = 0

    for item in schedule:
        data, bubble = item[0], item[1]
        packet_cycle += item[2] if len(item) > 2 else 0
        has_last = bubble != NO_TLAST
        bubble = bubble if has_last else None
        this_packet = packet_cycle
        packet_cycle += BEATS + (3 if bubble else 0)
        counts["packets"] += 1
        cuts = [0, bubble * 4, PACKET] if bubble else [0, PACKET]
        packet_runs = []
        for first, end in zip(cuts, cuts[1:]):
            run = {"index": len(runs) % LIST_DEPTH, "first": first, "beats": (end - first) // 4,
                   "last": end == PACKET and has_last, "marked": 0, "pid": 0,
                   "es_start": (end - first), "linked": 0, "next": None}
            runs.append(run)
            packet_runs.append(run)

        pid = ((data[1] & 0x1F) << 8) | data[2]
        if pid not in table:
            continue
        index = table[pid]
        ctx = state[index]
        for run in packet_runs:
            run["marked"] = 1
            run["pid"] = index
        pusi = bool(data[1] & 0x40)
        control = (data[3] >> 4) & 3
        cc = data[3] & 0xF
        if not control & 1:
            continue
        if ctx["cc"] is not None and cc == ctx["cc"]:
            counts["duplicates"] += 1
            continue
        if ctx["cc"] is not None and cc != (ctx["cc"] + 1) & 0xF and ctx["slice"] is not None:
            events.append(("abort", ctx["slice"]["lane"], 0, 0, 0, 0))
            lane_free_from[ctx["slice"]["lane"]] = this_packet + 2
            ctx["slice"] = None
        ctx["cc"] = cc

        start = 4 + (1 + data[4] if control & 2 else 0)
        if pusi:
            ctx["header_left"] = 9
            ctx["header"] = []
        for offset in range(start, PACKET):
            byte = data[offset]
            if ctx["header_left"]:
                ctx["header"].append(byte)
                ctx["header_left"] -= 1
                if len(ctx["header"]) == 9:
                    ctx["header_left"] = byte
                continue
            run = [r for r in packet_runs if r["first"] <= offset][-1]
            if not run["linked"]:
                run["linked"] = 1
                run["es_start"] = offset - run["first"]
                if ctx["last_run"] is not None:
                    ctx["last_run"]["next"] = run["index"]
                ctx["last_run"] = run
            beat = offset // 4
            when = this_packet + beat + (3 if bubble and beat >= bubble else 0)
            scan_byte(ctx, byte, run, offset - run["first"], index, events, counts,
                      lane_free_from, when)

    # The slice of the changed entry is aborted at the change, and the ones
    # still open after it for silence
    changed = state[CHANGED_ENTRY]
    if changed["slice"] is not None:
        events.append(("abort", changed["slice"]["lane"], 0, 0, 0, 0))
        changed["slice"] = None
    for ctx in state.values():
        if ctx["slice"] is not None:
            events.append(("abort", ctx["slice"]["lane"], 0, 0, 0, 0))
    return runs, events, counts


def scan_byte(ctx, byte, run, offset, index, events, counts, lane_free_from, when):
    recent = ctx["recent"]
    fields = ctx["fields"]
    if ctx["slice"] is not None:
        ctx["slice"]["count"] += 1
    # End of the open slice on the 01 of a prefix
    if recent[-2:] == b"\x00\x00" and byte == 1 and ctx["slice"] is not None:
        events.append(("end", ctx["slice"]["lane"], 0, 0, 0, ctx["slice"]["count"] - 3))
        lane_free_from[ctx["slice"]["lane"]] = when + 2
        ctx["slice"] = None
    # Header bytes after a code value
    for pending in list(ctx["pending"]):
        pending["bytes"].append(byte)
    if recent[-3:] == b"\x00\x00\x01":
        ctx["pending"] = [{"code": byte, "bytes": []}]
        if 0x01 <= byte <= 0xAF and fields["type"] == 1 and fields["chroma"] == 1 \
                and fields["concealment"] == 0:
            counts["offered"] += 1
            free = [lane for lane in range(LANES_OFFERED) if lane_free_from[lane] <= when]
            if free:
                lane = free[0]
                lane_free_from[lane] = float("inf")
                ctx["slice"] = {"lane": lane, "count": 0}
                dct_type = int(fields["structure"] == 3 and fields["frame_pred"] == 0)
                events.append(("start", lane, byte, run["index"], offset,
                               (index << 8) | (fields["dc"] << 6) | (fields["vlc"] << 5)
                               | (dct_type << 4)))
            else:
                counts["no_lane"] += 1
    if recent[-3:] != b"\x00\x00\x01":
        for pending in ctx["pending"]:
            got = pending["bytes"]
            if pending["code"] == 0x00 and len(got) == 2:
                fields["type"] = (got[1] >> 3) & 7
            if pending["code"] == 0xB5 and got[0] >> 4 == 1 and len(got) == 2:
                fields["chroma"] = (got[1] >> 1) & 3
            if pending["code"] == 0xB5 and got[0] >> 4 == 8 and len(got) == 3:
                fields["dc"] = (got[2] >> 2) & 3
                fields["structure"] = got[2] & 3
            if pending["code"] == 0xB5 and got[0] >> 4 == 8 and len(got) == 4:
                fields["frame_pred"] = (got[3] >> 6) & 1
                fields["concealment"] = (got[3] >> 5) & 1
                fields["vlc"] = (got[3] >> 3) & 1
    ctx["recent"] = (recent + bytes([byte]))[-3:]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write(name, width, words):
    digits = (width + 3) // 4
    with open(os.path.join(HERE, name), "w") as out:
        out.write(f"// generated by {GENERATOR}, do not edit\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def beat_words(data, bubble, control_at=None, packet_gap=0):
    words = []
    for beat in range(BEATS):
        value = int.from_bytes(data[4 * beat:4 * beat + 4], "big")
        gap = 3 if bubble not in (None, NO_TLAST) and beat == bubble else 0
        if beat == 0:
            gap = packet_gap
        control = control_at.get(beat, 0) if control_at else 0
        last = int(beat == BEATS - 1 and bubble != NO_TLAST)
        words.append((control << 41) | (gap << 33) | (last << 32) | value)
    return words


def main():
    functional = functional_packets()
    runs, events, counts = reference(functional)

    beats = []
    for item in functional:
        gap = item[2] if len(item) > 2 else 0
        control = {0: item[3]} if len(item) > 3 and item[3] else None
        beats += beat_words(item[0], item[1], control, gap)
    functional_beats = len(beats)
    # Full list: a bubble in every packet makes two runs of it, so the list
    # fills and TS in ready falls
    for number, data in enumerate(null_packets(FULL_PACKETS, 0x40)):
        control = {0: CTL_DRAIN} if number == 0 else {}
        beats += beat_words(data, 20, control)

    # Reset run: seven idle cycles between packets put the egress near the
    # start of a packet when the reset comes late in packet 95, so the read
    # side owes its reset for longer than the ingress drops the cut packet
    for number, data in enumerate(null_packets(100, 0)):
        control = {0: CTL_DRAIN} if number == 0 else {}
        if number == 95:
            control[42] = CTL_RESET
        beats += beat_words(data, None, control, RESET_CADENCE_GAP)

    run_words = []
    for run in runs:
        next_valid = int(run["next"] is not None)
        run_words.append((run["marked"] << 31) | (run["pid"] << 28) | (run["es_start"] << 20)
                         | (run["linked"] << 19) | (run["beats"] << 13) | (int(run["last"]) << 12)
                         | (next_valid << 11) | ((run["next"] or 0) << 4))
    kinds = {"start": 1, "end": 2, "abort": 3}
    event_words = []
    for kind, lane, position, entry, offset, extra in events:
        event_words.append((kinds[kind] << 46) | (lane << 44) | (position << 36) | (entry << 29)
                           | (offset << 21) | (extra & 0x1FFFFF))
    count_word = ((len(beats) << 96) | (functional_beats << 80) | (len(runs) << 64)
                  | (len(events) << 48) | (counts["packets"] << 32) | (counts["duplicates"] << 24)
                  | (counts["offered"] << 16) | counts["no_lane"])
    table_words = [(index << 16) | (enable << 13) | pid for index, pid, enable in TABLE]
    table_words.append((0xF << 16) | SILENCE_LIMIT)
    table_words.append((0xE << 16) | (CHANGED_ENTRY << 13) | CHANGED_PID)

    write("beats.hex", 44, beats)
    write("runs.hex", 32, run_words)
    write("events.hex", 48, event_words)
    write("counts.hex", 112, [count_word])
    write("table.hex", 20, table_words)
    print(f"beats {len(beats)} (functional {functional_beats}), runs {len(runs)}, "
          f"events {len(events)}, counts {counts}")


if __name__ == "__main__":
    main()
