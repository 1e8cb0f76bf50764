# ============================================================================
# gen_cases.py : top-level test cases in tests/cases/
# ============================================================================
import argparse
import bisect
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from . import content, ingress, lanes, mark, ts, video, vlc
from .lanes import LANES, STORE_WORDS, beat_cycles, code_word_count
from .bits import NoTableEntry, from_bytes, to_bytes, words64
from .decode import PictureFields, start_codes
from .programs import VideoProgram, Psi, audio_packets, video_packets, video_program, with_psi

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

IDEAL_BITS = 128

REG_CTRL = 0x000
REG_PID = 0x100
REG_SUB = 0x140
REG_PATTERN = 0x800


@dataclass
class Case:
    name: str
    seed: int
    table: list
    pattern: list
    schedule: ts.Schedule
    mark_enable: bool = True
    notes: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def random_table(rng, pids, disabled=()):
    table = []
    for pid in pids:
        table.append(ingress.PidEntry(pid, pid not in disabled, rng.getrandbits(32)))
    return table


def random_pattern(rng):
    return [rng.getrandbits(64) for _ in range(256)]


def config_writes(case):
    writes = []
    for index, entry in enumerate(case.table):
        writes.append((REG_PID + 4 * index, (int(entry.enable) << 16) | entry.pid))
        writes.append((REG_SUB + 4 * index, entry.subscriber))
    for row, value in enumerate(case.pattern):
        writes.append((REG_PATTERN + 8 * row, value & 0xFFFFFFFF))
        writes.append((REG_PATTERN + 8 * row + 4, value >> 32))
    writes.append((REG_CTRL, int(case.mark_enable)))
    return writes


# ----------------------------------------------------------------------------
# Program mixes
# ----------------------------------------------------------------------------
MARKED_PIDS = [0x100, 0x101, 0x102, 0x103]

# Levels of magnitude 1 can only step to 2, which lengthens the code, so
# most programs draw fewer of them to let a fair share of macroblocks fit.
COARSE = (0.2, 0.45, 0.75, 0.92, 0.98)
PID_422 = 0x104
PID_DISABLED = 0x105
PID_UNMARKED = 0x200
PID_AUDIO = 0x300


def mixed_stream(rng, scale, cadence, bubbles=None):
    """Four marked 4:2:0 programs and the programs that must pass unchanged."""
    marked = [
        video_program(rng, MARKED_PIDS[0], 352, 96, 3 * scale, "intra"),
        video_program(rng, MARKED_PIDS[1], 320, 64, 2 * scale, "intra",
                      profile=content.Profile(detail=5.0, huge_mb=0.01, levels=COARSE)),
        video_program(rng, MARKED_PIDS[2], 720, 32, 4 * scale, "short",
                      pes_limit=1500, pcr_only_every=2),
        video_program(rng, MARKED_PIDS[3], 176, 144, 2 * scale + 1, "short",
                      profile=content.Profile(levels=COARSE)),
    ]
    marked[3].pictures[2] = _with_concealment(rng, marked[3])
    small = max(1, scale // 2)
    others = [
        video_program(rng, PID_422, 176, 48, small, "short", chroma=video.CHROMA_422),
        video_program(rng, PID_DISABLED, 176, 48, small, "normal"),
        video_program(rng, PID_UNMARKED, 176, 64, small, "normal"),
    ]
    queues = [video_packets(program, rng, 1000 * n) for n, program in enumerate(marked + others)]
    queues.append(audio_packets(rng, PID_AUDIO, 3 * scale))
    packets = ts.interleave(rng, queues, [1.0] * len(queues))
    for position in sorted(rng.sample(range(len(packets)), max(2, len(packets) // 100)),
                           reverse=True):
        packets.insert(position, ts.null_packet())
    psi = Psi([(1 + n, 0x1000 + n, [(0x02, pid)])
               for n, pid in enumerate(MARKED_PIDS + [PID_422, PID_DISABLED])]
              + [(7, 0x1006, [(0x02, PID_UNMARKED), (0x03, PID_AUDIO)])])
    packets = with_psi(packets, psi, 300)
    table = random_table(rng, MARKED_PIDS + [PID_422, PID_DISABLED], disabled=(PID_DISABLED,))
    return table, ts.schedule(packets, cadence, bubbles=bubbles(packets) if bubbles else None)


def _with_concealment(rng, program):
    """An I picture with concealment motion vectors, which is not offered."""
    source = content.ContentSource(rng, program.sequence, content.Profile())
    return source.picture(video.I_PICTURE, concealment=1, sequence_header=False)


def case_mix(name, seed, scale, cadence, bubbles=None):
    rng = random.Random(seed)
    table, schedule = mixed_stream(rng, scale, cadence, bubbles)
    return Case(name, seed, table, random_pattern(rng), schedule)


def _bubbles(packets):
    """Six bubbles within one delay window and one more much later."""
    count = len(packets)
    first = count // 4
    chosen = [first + 10 * i for i in range(6)] + [min(count - 2, first + 160)]
    return {index: (1 + (7 * n) % 46, 1 + n % 3) for n, index in enumerate(chosen)}


# ----------------------------------------------------------------------------
# Mix in three parts, for the reset and BIST runs
# ----------------------------------------------------------------------------
PARTS = 3

# The core reset of the reset run falls inside the packet at a third of the
# beats, or the one after it, and the rest of that packet is dropped. Each
# later part starts this many packets past its third to leave that packet
# and a few more before the new I pictures.
RESTART_MARGIN = 6


def split_evenly(queue, parts):
    size = -(-len(queue) // parts)
    return [queue[size * part:size * (part + 1)] for part in range(parts)]


def restart_stream(rng, cadence):
    """The mix of mixed_stream at scale 1, cut into parts. Every marked
    program opens each part with an I picture and its sequence header, so
    that marking can start again after a core reset in mid-traffic."""
    marked = [
        video_program(rng, MARKED_PIDS[0], 352, 96, PARTS, "intra"),
        video_program(rng, MARKED_PIDS[1], 320, 64, PARTS, "intra",
                      profile=content.Profile(detail=5.0, huge_mb=0.01, levels=COARSE)),
        video_program(rng, MARKED_PIDS[2], 720, 32, 2 * PARTS, "short",
                      pes_limit=1500, pcr_only_every=2),
        video_program(rng, MARKED_PIDS[3], 176, 144, 2 * PARTS, "short",
                      profile=content.Profile(levels=COARSE)),
    ]
    marked[3].pictures[1] = _with_concealment(rng, marked[3])
    others = [
        video_program(rng, PID_422, 176, 48, 1, "short", chroma=video.CHROMA_422),
        video_program(rng, PID_DISABLED, 176, 48, 1, "normal"),
        video_program(rng, PID_UNMARKED, 176, 64, 1, "normal"),
    ]

    # Packets of each part
    part_queues = [[] for _ in range(PARTS)]
    openers = [set() for _ in range(PARTS)]
    for n, program in enumerate(marked):
        packets = video_packets(program, rng, 1000 * n)
        per_part = len(program.pictures) // PARTS
        bounds = program.picture_packets[::per_part] + [len(packets)]
        for part in range(PARTS):
            part_queues[part].append(packets[bounds[part]:bounds[part + 1]])
            openers[part].add(id(packets[bounds[part]]))
    other_queues = [video_packets(program, rng, 1000 * (n + len(marked)))
                    for n, program in enumerate(others)]
    other_queues.append(audio_packets(rng, PID_AUDIO, 3))
    for queue in other_queues:
        for part, piece in enumerate(split_evenly(queue, PARTS)):
            part_queues[part].append(piece)
    segments = []
    for queues in part_queues:
        segment = ts.interleave(rng, queues, [1.0] * len(queues))
        for position in sorted(rng.sample(range(len(segment)), max(2, len(segment) // 100)),
                               reverse=True):
            segment.insert(position, ts.null_packet())
        segments.append(segment)

    # Null packets ahead of a part that would start too early
    pids = MARKED_PIDS + [PID_422, PID_DISABLED]
    padding = [0] * PARTS
    while True:
        psi = Psi([(1 + n, 0x1000 + n, [(0x02, pid)]) for n, pid in enumerate(pids)]
                  + [(7, 0x1006, [(0x02, PID_UNMARKED), (0x03, PID_AUDIO)])])
        packets = []
        for part, segment in enumerate(segments):
            packets.extend(ts.null_packet() for _ in range(padding[part]))
            packets.extend(segment)
        packets = with_psi(packets, psi, 300)
        starts = [sorted(index for index, packet in enumerate(packets) if id(packet) in ids)
                  for ids in openers]
        moved = False
        for part in range(1, PARTS):
            wanted = -(-part * len(packets) // PARTS) + RESTART_MARGIN
            if starts[part][0] < wanted:
                padding[part] += wanted - starts[part][0]
                moved = True
        if not moved:
            break
    table = random_table(rng, pids, disabled=(PID_DISABLED,))
    return table, ts.schedule(packets, cadence), starts


def case_restarts(name, seed, cadence):
    rng = random.Random(seed)
    table, schedule, starts = restart_stream(rng, cadence)
    case = Case(name, seed, table, random_pattern(rng), schedule)
    beats = len(schedule.beats)
    for part, indices in enumerate(starts):
        case.notes.append(f"part {part}: I pictures at beats "
                          f"{[schedule.first_beat[index] for index in indices]}")
    case.notes.append(f"a third of the beats is beat {beats // 3}, two thirds beat "
                      f"{2 * beats // 3}")
    return case


# ----------------------------------------------------------------------------
# Sparse program
# ----------------------------------------------------------------------------
def case_sparse(seed=41):
    rng = random.Random(seed)
    program = video_program(rng, MARKED_PIDS[0], 480, 32, 1, "intra",
                            profile=content.Profile(detail=3.0, slices_per_row=(1,),
                                                    levels=COARSE))
    filler_program = video_program(rng, PID_UNMARKED, 176, 48, 2, "normal")
    marked = video_packets(program, rng)
    filler = video_packets(filler_program, rng)
    packets = []
    extra_gaps = {}
    filler_iter = iter(filler)
    for number, packet in enumerate(marked):
        packets.append(packet)
        # About 6,000 cycles to the next marked packet: 19 fillers at 255 idle cycles.
        for _ in range(19):
            extra_gaps[len(packets)] = 255 - 13
            packets.append(next(filler_iter, None) or ts.null_packet())
    table = random_table(rng, [MARKED_PIDS[0]])
    schedule = ts.schedule(packets, 60, extra_gaps=extra_gaps)
    case = Case("sparse", seed, table, random_pattern(rng), schedule)
    case.notes.append(f"{len(marked)} marked packets, one every "
                      f"{47 + 13 + 19 * (47 + 255)} cycles")
    return case


# ----------------------------------------------------------------------------
# Headers split across packets
# ----------------------------------------------------------------------------
def case_split_headers(seed=51):
    rng = random.Random(seed)
    sequence = content.new_sequence(rng, 64, 16)
    sequence.display_extension = False
    source = content.ContentSource(rng, sequence, content.Profile(detail=4.0, slices_per_row=(1,),
                                                                  levels=COARSE))
    pictures = []
    for number in range(24):
        if number % 3 == 2:
            pictures.append(source.picture(video.P_PICTURE, composite_display=number % 6 == 2))
        else:
            pictures.append(source.picture(
                video.I_PICTURE, intra_vlc_format=number % 2,
                intra_dc_precision=(number // 2) % 4, sequence_header=True))
    program = VideoProgram(MARKED_PIDS[0], sequence, pictures)
    es, layout = video.write_stream(sequence, pictures)

    # Every interior byte boundary of each header, and the boundary before it
    positions = {"sequence_extension": [], "picture_header": [], "picture_coding_extension": []}
    for name in positions:
        longest = max(spans[name][1] - spans[name][0] for spans in layout.headers if name in spans)
        positions[name] = list(range(longest))
    breaks = set()
    covered = set()
    for index, spans in enumerate(layout.headers):
        for name, (first, end) in spans.items():
            # Two splits per header and picture, taken from the positions not yet covered
            taken = 0
            for k in positions[name]:
                if (name, pictures[index].coding_type, k) not in covered and first + k < end:
                    covered.add((name, pictures[index].coding_type, k))
                    breaks.add(first + k)
                    taken += 1
                    if taken == 2:
                        break
    program.es_breaks = breaks
    program.pes_header_splits = {4: 5, 10: 12}
    packets = video_packets(program, rng)
    table = random_table(rng, [MARKED_PIDS[0]])
    # 255 idle cycles before every packet keep a lane free for nearly every slice
    case = Case("split_headers", seed, table, random_pattern(rng),
                ts.schedule(packets, ts.BEATS_PER_PACKET + 255))
    existing = {(name, pictures[index].coding_type, k)
                for index, spans in enumerate(layout.headers)
                for name, (first, end) in spans.items() for k in range(end - first)}
    missing = sorted(existing - covered)
    case.notes.append(f"{len(breaks)} header splits, uncovered positions: {missing or 'none'}")
    return case


# ----------------------------------------------------------------------------
# Light load
# ----------------------------------------------------------------------------
LIGHT_PROFILE = content.Profile(detail=3.0, chroma_detail=1.0, slices_per_row=(1, 1, 2),
                                levels=COARSE)


def spread_out(packets, nulls, gap=255):
    """Each packet followed by null packets, every packet after 255 idle
    cycles, so that only a few short slices arrive per delay window."""
    spaced = []
    gaps = {}
    for packet in packets:
        gaps[len(spaced)] = gap
        spaced.append(packet)
        for _ in range(nulls):
            gaps[len(spaced)] = gap
            spaced.append(ts.null_packet())
    return spaced, gaps


def by_pictures(queues):
    """Alternate whole PES packets of the programs, so that the packets of
    one slice stay next to each other."""
    chunks = []
    for queue in queues:
        program_chunks = []
        for packet in queue:
            if packet.note == "pes start" or not program_chunks:
                program_chunks.append([])
            program_chunks[-1].append(packet)
        chunks.append(program_chunks)
    merged = []
    for turn in range(max(len(c) for c in chunks)):
        for program_chunks in chunks:
            if turn < len(program_chunks):
                merged.extend(program_chunks[turn])
    return merged


def light_programs(rng, pictures):
    return [
        video_program(rng, MARKED_PIDS[0], 128, 48, pictures, "short", profile=LIGHT_PROFILE),
        video_program(rng, MARKED_PIDS[1], 96, 32, pictures, "intra", profile=LIGHT_PROFILE),
    ]


def case_light(seed=61):
    """Programs are drawn again until every slice either surely finds a lane
    or is offered while every lane holds a slice that marks, so that the
    lane outcome of each slice follows from its timing."""
    rng = random.Random(seed)
    for attempt in range(50):
        programs = light_programs(rng, 4)
        queues = [video_packets(program, rng) for program in programs]
        packets, gaps = spread_out(by_pictures(queues), 3)
        table = random_table(rng, MARKED_PIDS[:2])
        pattern = random_pattern(rng)
        more_packets, more_gaps, more_table, notes = lane_part(random.Random(seed + 1), pattern)
        for index, gap in more_gaps.items():
            gaps[len(packets) + index] = gap
        packets += more_packets
        case = Case("light", seed, table + more_table, pattern, ts.schedule(packets, 47, gaps))
        timings = lanes.lane_outcomes(lanes.slice_timings(case))
        if all(timing.lane or timing.crowded for timing in timings):
            break
    else:
        raise RuntimeError("no light case with a known lane outcome for every slice")
    crowded = [timing.number for timing in timings if timing.crowded]
    case.notes += notes + [f"attempt {attempt}: slices {crowded} find no lane, every other slice finds one"]
    return case


# ----------------------------------------------------------------------------
# Light load, second part: a store overflow, then every lane at once
# ----------------------------------------------------------------------------
# Records of a slice stay in its lane's store until the splicer takes the
# slice, which needs the END record, so a slice with more record words than
# the store holds is always dropped.
LONG_PID = 0x110
ROUND_PIDS = [0x111 + n for n in range(LANES + 1)]
LONG_PROFILE = content.Profile(detail=9.0, chroma_detail=3.0, slices_per_row=(1,), levels=COARSE)
ROUND_PROFILE = content.Profile(detail=3.0, chroma_detail=1.0, slices_per_row=(1,), levels=COARSE)

# Null packets after the long slice, so that its first byte has left and its
# lane is free again before the round of slices starts
LONG_SETTLE = 16


def offered_versions(program, entry, pattern):
    """Versions and ideal decisions of every offered slice of a program."""
    fields_of = program_fields(program)
    result = []
    for layout in program.layout.slices:
        fields = fields_of[layout.picture_index]
        if not fields.offered:
            continue
        payload = program.es[layout.payload_start:layout.payload_end]
        bits = from_bytes(payload)
        decoded = ingress.decode_slice(bits, fields)
        row = program.es[layout.payload_start - 1]
        versions = mark.slice_versions(decoded, bits, fields, row, entry.subscriber, pattern)
        result.append((versions, mark.greedy_decisions(versions)))
    return result


def lane_part(rng, pattern):
    """One slice too long for a lane store, taken by lane 0 and dropped, then
    one program more than there are lanes, whose I slices are open at once.
    Each I picture is one slice, followed by a B picture in the program's
    next packet, so the slice ends there and no other slice starts
    meanwhile. The last of them is offered while every lane holds a slice
    and must find none."""
    table = random_table(rng, [LONG_PID] + ROUND_PIDS)
    for attempt in range(200):
        long_program = video_program(rng, LONG_PID, 640, 16, 1, "intra", profile=LONG_PROFILE)
        long_program.es, long_program.layout = video.write_stream(long_program.sequence,
                                                                  long_program.pictures)
        (versions, _), = offered_versions(long_program, table[0], pattern)
        words = len(mark.lane_records(versions))
        if words > STORE_WORDS + 64:
            break
    else:
        raise RuntimeError("no slice long enough to fill a lane store")

    for round_attempt in range(200):
        rounds = [video_program(rng, pid, 112, 16, 2, "short", profile=ROUND_PROFILE)
                  for pid in ROUND_PIDS]
        marked = []
        for program, entry in zip(rounds, table[1:]):
            program.es, program.layout = video.write_stream(program.sequence, program.pictures)
            marked += [sum(decisions) for _, decisions in offered_versions(program, entry, pattern)]
        if all(marked):
            break
    else:
        raise RuntimeError("no round of slices that all mark")

    packets, gaps = spread_out(video_packets(long_program, rng), 0)
    for _ in range(LONG_SETTLE):
        gaps[len(packets)] = 255
        packets.append(ts.null_packet())
    round_packets, round_gaps = spread_out(
        by_pictures([video_packets(program, rng) for program in rounds]), 0)
    for index, gap in round_gaps.items():
        gaps[len(packets) + index] = gap
    packets += round_packets
    notes = [f"second part: a slice of {words} record words (attempt {attempt}), "
             f"then {len(rounds)} slices marking {marked} macroblocks (attempt {round_attempt})"]
    return packets, gaps, table, notes


# ----------------------------------------------------------------------------
# Duplicate packet and continuity gap
# ----------------------------------------------------------------------------
def packet_es_ranges(packets, pid):
    """ES byte range [first, end) that each packet of one PID carries."""
    schedule = ts.schedule(packets, ts.BEATS_PER_PACKET)
    streams, _, _ = ingress._pid_streams(schedule, [ingress.PidEntry(pid, True, 0)])
    ranges = {}
    for offset, (beat, _) in enumerate(streams[0].locations):
        number = beat // ts.BEATS_PER_PACKET
        first, _ = ranges.get(number, (offset, offset))
        ranges[number] = (first, offset + 1)
    return ranges


def inner_packets(program, packets):
    """Packets whose ES bytes lie inside one slice payload, with the slice."""
    ranges = packet_es_ranges(packets, program.pid)
    found = []
    for number, (first, end) in sorted(ranges.items()):
        for index, layout in enumerate(program.layout.slices):
            if layout.payload_start + 4 <= first and end + 4 <= layout.payload_end:
                found.append((number, index))
    return found


def case_duplicate(seed=71):
    rng = random.Random(seed)
    program = video_program(rng, MARKED_PIDS[0], 352, 48, 2, "intra",
                            profile=content.Profile(detail=5.0, slices_per_row=(1,),
                                                    levels=COARSE))
    packets = video_packets(program, rng)
    candidates = inner_packets(program, packets)
    duplicated, duplicate_slice = candidates[0]
    dropped = next(number for number, index in candidates if index > duplicate_slice + 1)

    stream = []
    for number, packet in enumerate(packets):
        if number == dropped:
            continue
        stream.append(packet)
        if number == duplicated:
            stream.append(ts.TsPacket(packet.data, packet.pid, "duplicate"))
    spaced, gaps = spread_out(stream, 0)
    table = random_table(rng, [MARKED_PIDS[0]])
    case = Case("duplicate", seed, table, random_pattern(rng), ts.schedule(spaced, 47, gaps))
    case.notes.append(f"packet {duplicated} of the program sent twice (slice {duplicate_slice}), "
                      f"packet {dropped} left out")
    return case


# ----------------------------------------------------------------------------
# DR-07: output behind the original across a packet boundary
# ----------------------------------------------------------------------------
def negative_boundary(program, table_entry, pattern):
    """First slice whose ideal decisions leave d below zero over a whole
    byte inside an unmarked macroblock. Returns (ES offset, slice, output bit)."""
    fields_of = program_fields(program)
    for number, layout in enumerate(program.layout.slices):
        fields = fields_of[layout.picture_index]
        if not fields.offered:
            continue
        payload = program.es[layout.payload_start:layout.payload_end]
        bits = from_bytes(payload)
        decoded = ingress.decode_slice(bits, fields)
        row = program.es[layout.payload_start - 1]
        versions = mark.slice_versions(decoded, bits, fields, row, table_entry.subscriber, pattern)
        decisions = mark.greedy_decisions(versions)
        for first, end, d in mark.copy_pieces(versions, decisions):
            byte = (first + 7) // 8
            if d < 0 and 8 * byte + 8 <= end:
                return layout.payload_start + byte, number, 8 * byte
    return None


def program_fields(program):
    result = []
    for picture in program.pictures:
        result.append(PictureFields(picture.coding_type, program.sequence.chroma_format,
                                    picture.intra_dc_precision, 3, picture.frame_pred_frame_dct,
                                    picture.concealment, picture.intra_vlc_format))
    return result


def case_dr07(seed=81):
    rng = random.Random(seed)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    for attempt in range(200):
        program = video_program(rng, MARKED_PIDS[0], 128, 48, 2, "intra", profile=LIGHT_PROFILE)
        program.es, program.layout = video.write_stream(program.sequence, program.pictures)
        found = negative_boundary(program, table[0], pattern)
        if found:
            break
    else:
        raise RuntimeError("no slice with a negative d found")
    boundary, slice_number, output_bit = found
    program.es_breaks = {boundary}
    packets, gaps = spread_out(video_packets(program, rng), 3)
    case = Case("dr07", seed, table, pattern, ts.schedule(packets, 47, gaps))
    case.notes.append(f"attempt {attempt}: slice {slice_number} of the program, packet boundary "
                      f"before output bit {output_bit}, where d is below zero")
    return with_packet_edges(case, packets, gaps, random.Random(seed + 10))


# ----------------------------------------------------------------------------
# Packet edges: start codes that end packets, and null packets between links
# ----------------------------------------------------------------------------
EDGE_PROFILE = content.Profile(detail=5.0, chroma_detail=1.5, slices_per_row=(1,), levels=COARSE)
PACKET_LIST_ENTRIES = 96
EDGE_PID = 0x101

# More packet ends inside the start code, in bytes before slice bit 0,
# taken by the slices in turn
EDGE_SPLITS = [(), (2,), (1,), (3,)]


def edge_breaks(program):
    """A packet ends with the last byte of every slice start code, and the
    start code is split as well in three of every four slices."""
    breaks = set()
    for number, layout in enumerate(program.layout.slices):
        breaks.add(layout.payload_start)
        for back in EDGE_SPLITS[number % len(EDGE_SPLITS)]:
            breaks.add(layout.payload_start - back)
    return breaks


def open_slices(program, packets):
    """For each packet of the program, the slice that is open at the
    packet's last ES byte, from the last byte of its start code to the last
    byte of the next start code prefix, or None."""
    ranges = packet_es_ranges(packets, program.pid)
    found = {}
    for number, (first, end) in ranges.items():
        found[number] = None
        for index, layout in enumerate(program.layout.slices):
            if layout.payload_start <= end and end < layout.payload_end + 3:
                found[number] = index
    return found


def with_null_links(packets):
    """A null packet right after every program packet, which then comes
    after 255 idle cycles, and one null packet more after every 48 program
    packets, so that the program's packets take every entry of the packet
    list in turn."""
    spaced = []
    gaps = {}
    for number, packet in enumerate(packets):
        gaps[len(spaced)] = 255
        spaced.append(packet)
        spaced.append(ts.null_packet())
        if number % (PACKET_LIST_ENTRIES // 2) == PACKET_LIST_ENTRIES // 2 - 1:
            spaced.append(ts.null_packet())
    return spaced, gaps


def with_packet_edges(case, packets, gaps, rng):
    """Appends the packet edges part to a case. Every slice start code of
    its program ends a packet, so the first packet of each slice carries
    none of its payload. The program takes entry 0 of the PID table, and a
    packet of no listed PID comes between every two of its packets.
    Programs are drawn until each of the 96 packet-list entries holds, at
    least once, a packet after which a slice that marks is still open."""
    entry = random_table(rng, [EDGE_PID])[0]
    table = [entry] + case.table
    earlier = len(lanes.slice_timings(case))
    for attempt in range(100):
        program = video_program(rng, EDGE_PID, 160, 48, 19, "intra", profile=EDGE_PROFILE)
        program.es, program.layout = video.write_stream(program.sequence, program.pictures)
        program.es_breaks = edge_breaks(program)
        spaced, spaced_gaps = with_null_links(video_packets(program, rng))
        all_gaps = dict(gaps)
        for index, gap in spaced_gaps.items():
            all_gaps[len(packets) + index] = gap
        joined = Case(case.name, case.seed, table, case.pattern,
                      ts.schedule(packets + spaced, 47, all_gaps), notes=case.notes)
        timings = {timing.number: timing
                   for timing in lanes.lane_outcomes(lanes.slice_timings(joined))}
        if not all(timing.lane for timing in timings.values()):
            continue
        held = open_slices(program, spaced)
        entries = {(len(packets) + number) % PACKET_LIST_ENTRIES
                   for number, index in held.items()
                   if index is not None and timings[earlier + index].marks}
        if len(entries) == PACKET_LIST_ENTRIES:
            break
    else:
        raise RuntimeError("no program that holds a marking slice open in every entry")
    marking = sum(timing.marks for number, timing in timings.items() if number >= earlier)
    joined.notes.append(f"packet edges (attempt {attempt}): {len(spaced)} packets from "
                        f"packet {len(packets)}, {marking} of {len(timings) - earlier} "
                        f"slices mark")
    return joined


# ----------------------------------------------------------------------------
# Line rate: back-to-back I slices of one program
# ----------------------------------------------------------------------------
LINERATE_PROFILE = content.Profile(slices_per_row=(1,), levels=COARSE)


def case_linerate(seed=91):
    """Four I pictures of one marked program, 24 slices of 22 macroblocks,
    with a beat in every cycle. Programs are drawn again until every slice
    marks under the rules and the lead allows its first macroblock at the
    slice end, so that every slice handed to a lane must leave marked."""
    rng = random.Random(seed)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    for attempt in range(50):
        program = video_program(rng, MARKED_PIDS[0], 352, 144, 4, "intra",
                                profile=LINERATE_PROFILE)
        packets = video_packets(program, rng)
        case = Case("linerate", seed, table, pattern, ts.schedule(packets, 47, {0: 13}))
        timings = lanes.slice_timings(case)
        if all(timing.marks and timing.lead_first == 0 for timing in timings):
            break
    else:
        raise RuntimeError("no program whose every slice marks at line rate")
    case.notes.append(f"attempt {attempt}: {len(timings)} slices, every one marks from its "
                      f"first macroblock on")
    return case


# ----------------------------------------------------------------------------
# Corrupt slice: a code word that matches no table entry
# ----------------------------------------------------------------------------
# For runs 0 to 2, the lowest level whose code in table zero is one of the
# six 12-bit codes that table one leaves unused
ZERO_ONLY_LEVELS = {
    run: min(level for code in vlc.ZERO_ONLY_CODES
             for r, level in [vlc.DCT_TABLE_ZERO.decode[code]] if r == run)
    for run in range(3)
}


@dataclass
class CodePatch:
    picture: int             # picture index in the program
    slice_number: int        # slice of the program, in stream order
    macroblock: int
    block: int
    coefficient: int
    offset: int              # bit offset of the code word from slice bit 0
    code: str                # code word with its sign bit, from table zero


def corrupt_patch(program):
    """Codes one AC level of the middle macroblock of a slice with table
    zero's code in a picture with intra_vlc_format 1, where table one has
    no entry for it, and sets program.es_patches to write it over the ES.

    The slice is an I slice of at least three macroblocks that is neither
    the first nor the last slice of the program. The level is the first of
    the five stepped ones of a block with run 0 to 2, set to the level of
    ZERO_ONLY_LEVELS, and its table-zero code is at most 5 bits longer than
    its table-one code, which the zero stuffing at the slice end must
    absorb, so that no byte moves. Returns the CodePatch, or None."""
    fields_of = program_fields(program)
    numbers = [(index, slice_) for index, picture in enumerate(program.pictures)
               for slice_ in picture.slices]
    for number, (index, slice_) in enumerate(numbers):
        picture = program.pictures[index]
        if not (0 < number < len(numbers) - 1 and fields_of[index].offered
                and picture.intra_vlc_format == 1 and len(slice_.macroblocks) >= 3):
            continue
        k = len(slice_.macroblocks) // 2
        found = [(b, j) for b, block in enumerate(slice_.macroblocks[k].blocks)
                 for j, (run, _) in enumerate(block.pairs[:mark.STEPPED_AC]) if run <= 2]
        if not found:
            continue
        b, j = found[0]
        pairs = slice_.macroblocks[k].blocks[b].pairs
        saved = pairs[j]
        run, level = saved
        pairs[j] = (run, ZERO_ONLY_LEVELS[run] * (1 if level > 0 else -1))
        es, layout = video.write_stream(program.sequence, program.pictures)
        where = layout.slices[number]
        payload = es[where.payload_start:where.payload_end]
        bits = from_bytes(payload)
        decoded = ingress.decode_slice(bits, fields_of[index])
        block = decoded.macroblocks[k].blocks[b]
        offset = (decoded.macroblocks[k].start + block.dc_offset + len(block.dc_bits)
                  + sum(len(c[3]) for c in block.coefficients[:j]))
        old = block.coefficients[j][3]
        code = vlc.DCT_TABLE_ZERO.encode[(run, ZERO_ONLY_LEVELS[run])] + old[-1]
        patched = bits[:offset] + code + bits[offset + len(old):]
        if "1" in patched[len(bits):] or bits[offset:offset + len(old)] != old:
            pairs[j] = saved
            continue
        data = to_bytes(patched[:len(bits)])
        patched_es = es[:where.payload_start] + data + es[where.payload_end:]
        if start_codes(patched_es) != start_codes(es):
            pairs[j] = saved
            continue
        program.es_patches = {where.payload_start: data}
        return CodePatch(index, number, k, b, j, offset, code)
    return None


def case_corrupt(seed=101, patch=True):
    """Light-load I slices of one program, as in the first part of dr07,
    one of which holds a code word that matches no table entry (an AC level
    coded with table zero in a picture with intra_vlc_format 1). Its lane
    aborts it and it must leave unchanged. Programs are drawn again until
    every slice surely finds a lane, arrives within 2,500 cycles, and every
    other slice marks, and until the corrupt slice, read with the code
    word's meaning in table zero as a lane that missed the abort would,
    marks from its lead on, so that such a lane would change it. With patch
    False the same case is written without the corrupt code word."""
    rng = random.Random(seed)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    misread = (vlc.DCT_TABLE_ZERO, vlc.misread_table_one())
    for attempt in range(200):
        program = video_program(rng, MARKED_PIDS[0], 128, 48, 3, "intra", profile=LIGHT_PROFILE)
        chosen = corrupt_patch(program)
        if chosen is None:
            continue
        state = rng.getstate()
        packets, gaps = spread_out(video_packets(program, rng), 3)
        case = Case("corrupt", seed, table, pattern, ts.schedule(packets, 47, gaps))
        timings = lanes.lane_outcomes(lanes.slice_timings(case))
        aborting = [timing.number for timing in timings if timing.aborts]
        if len(aborting) != 1 or not all(timing.lane is True for timing in timings):
            continue
        if not all(timing.marks for timing in timings if not timing.aborts):
            continue
        if any(timing.last - timing.first > 2500 for timing in timings):
            continue
        misread_timing = {timing.number: timing for timing in lanes.slice_timings(case, misread)}
        if misread_timing[aborting[0]].marks:
            break
    else:
        raise RuntimeError("no program with a corrupt slice and every other slice marking")
    if not patch:
        rng.setstate(state)
        program.es_patches = {}
        packets, gaps = spread_out(video_packets(program, rng), 3)
        case = Case("corrupt", seed, table, pattern, ts.schedule(packets, 47, gaps))
    case.notes.append(f"attempt {attempt}: slice {aborting[0]} of {len(timings)} holds "
                      f"{chosen.code[:-1]} with sign {chosen.code[-1]} at bit {chosen.offset} "
                      f"(macroblock {chosen.macroblock}, block {chosen.block}, coefficient "
                      f"{chosen.coefficient}), which table B-15 lacks; every other slice marks")
    return case


# ----------------------------------------------------------------------------
# Short runs: a marked slice whose bytes lie in many short packets
# ----------------------------------------------------------------------------
SHORT_RUNS_PID = MARKED_PIDS[0]
SHORT_RUNS_PROFILE = content.Profile(detail=9.0, slices_per_row=(1,), levels=COARSE)
# ES bytes of the packets that follow the slice's first packet, each padded
# by its adaptation field
SHORT_PAYLOADS = (1, 6, 1, 5, 1, 3)
# Slice bytes from the end of the first packet to the next macroblock
SHORT_LEAD_IN = 12
# Second part: every slice in short packets after its first bytes
SHORT_ALL_PID = MARKED_PIDS[1]
SHORT_ALL_PROFILE = content.Profile(detail=3.0, slices_per_row=(1,), levels=COARSE)
SHORT_ALL_HEAD = 20


def offered_decisions(case):
    """Offered slices of a case with their versions and the decisions of the
    rule with the lead on time."""
    result = ingress.parse(case.schedule, case.table, case.mark_enable)
    found = []
    for offered in result.slices:
        bits = from_bytes(offered.payload)
        decoded = ingress.decode_slice(bits, offered.fields)
        versions = mark.slice_versions(decoded, bits, offered.fields, offered.vertical_position,
                                       offered.subscriber, case.pattern)
        found.append((offered, versions, mark.greedy_decisions(versions)))
    return found


def short_breaks(layout, first_end):
    """ES breaks that put a slice's start code at the head of a packet,
    slice bytes up to first_end in it, and the short packets after it."""
    breaks = {layout.start_code, layout.payload_start + first_end}
    position = first_end
    for size in SHORT_PAYLOADS:
        position += size
        breaks.add(layout.payload_start + position)
    return breaks


def all_short_breaks(layouts):
    """ES breaks that put every slice's start code at the head of a packet,
    its first SHORT_ALL_HEAD bytes in that packet and the rest in packets
    of SHORT_PAYLOADS bytes in turn."""
    breaks = set()
    for layout in layouts:
        breaks.add(layout.start_code)
        position = layout.payload_start + SHORT_ALL_HEAD
        count = 0
        while position < layout.payload_end:
            breaks.add(position)
            position += SHORT_PAYLOADS[count % len(SHORT_PAYLOADS)]
            count += 1
    return breaks


def case_short_runs(seed=111):
    """An I picture of one marked program, seven macroblocks a slice, at one
    packet every 47 cycles with every pattern row all ones. In one slice a
    macroblock n >= 2 that marks is followed by six packets with 1, 6, 1, 5,
    1 and 3 ES bytes, the first of them SHORT_LEAD_IN bytes before
    macroblock n + 1, so that the slice's bytes lie in many short runs while
    marked macroblocks are rewritten. Programs are drawn until such a slice
    marks macroblocks n and n + 1 under the rules and the lead allows every
    slice from its first macroblock on. A second marked program follows,
    three macroblocks a slice, each slice cut after its first SHORT_ALL_HEAD
    bytes into packets of 1, 6, 1, 5, 1 and 3 bytes in turn, drawn until
    every slice of the case marks, finds a lane and arrives within 2,500
    cycles, with the lead allowing it from its first macroblock on, and
    until one of its slices ends with an unmarked macroblock after a marked
    one, of at least as many bytes as the six packet sizes sum to."""
    rng = random.Random(seed)
    table = random_table(rng, [SHORT_RUNS_PID])
    pattern = [(1 << 64) - 1] * 256
    for attempt in range(200):
        program = video_program(rng, SHORT_RUNS_PID, 112, 32, 1, "intra",
                                profile=SHORT_RUNS_PROFILE)
        state = rng.getstate()
        plain = Case("short_runs", seed, table, pattern,
                     ts.schedule(video_packets(program, rng), 47))
        chosen = None
        for index, (offered, versions, decisions) in enumerate(offered_decisions(plain)):
            starts = [entry.start // 8 for entry in versions.macroblocks]
            for n in range(2, len(starts) - 1):
                first_end = starts[n + 1] - SHORT_LEAD_IN
                if (decisions[n] and decisions[n + 1] and first_end - starts[n] >= 12
                        and first_end + 4 <= ts.PAYLOAD_BYTES and len(offered.payload)
                        > first_end + sum(SHORT_PAYLOADS) + ts.PAYLOAD_BYTES):
                    chosen = (index, n, first_end, len(offered.payload), starts[n], starts[n + 1])
                    break
            if chosen:
                break
        if chosen is None:
            continue
        rng.setstate(state)
        program.es_breaks = short_breaks(program.layout.slices[chosen[0]], chosen[2])
        first_packets = video_packets(program, rng)
        case = Case("short_runs", seed, table, pattern, ts.schedule(first_packets, 47, {0: 13}))
        timings = lanes.lane_outcomes(lanes.slice_timings(case))
        if all(timing.marks and timing.lead_first == 0 and timing.lane for timing in timings):
            break
    else:
        raise RuntimeError("no program with a marking slice to split into short runs")
    index, n, first_end, size, start, following = chosen
    case.notes.append(f"attempt {attempt}: slice {index} of {len(timings)} ({size} bytes), "
                      f"macroblock {n} at byte {start}, {n + 1} at byte {following}, first "
                      f"packet to byte {first_end - 1}, then {', '.join(map(str, SHORT_PAYLOADS))} bytes")

    table.extend(random_table(rng, [SHORT_ALL_PID]))
    for second_attempt in range(200):
        second = video_program(rng, SHORT_ALL_PID, 48, 32, 1, "intra", profile=SHORT_ALL_PROFILE)
        state = rng.getstate()
        video_packets(second, rng)
        second.es_breaks = all_short_breaks(second.layout.slices)
        rng.setstate(state)
        packets = first_packets + video_packets(second, rng)
        case = Case("short_runs", seed, table, pattern, ts.schedule(packets, 47, {0: 13}),
                    notes=case.notes)
        timings = lanes.lane_outcomes(lanes.slice_timings(case))
        tails = [len(offered.payload) - versions.macroblocks[-1].start // 8
                 for offered, versions, decisions in offered_decisions(case)
                 if offered.pid == SHORT_ALL_PID and decisions[-2] and not decisions[-1]]
        if (all(timing.marks and timing.lead_first == 0 and timing.lane
                and timing.last - timing.first <= 2500 for timing in timings)
                and any(tail >= sum(SHORT_PAYLOADS) for tail in tails)):
            break
    else:
        raise RuntimeError("no second program whose every slice marks in short packets")
    case.notes.append(f"second program, attempt {second_attempt}: {len(second.layout.slices)} "
                      f"slices in packets of {', '.join(map(str, SHORT_PAYLOADS))} bytes after "
                      f"their first {SHORT_ALL_HEAD}")
    return case



# ----------------------------------------------------------------------------
# Dense runs: marked slices in one-beat runs near the lead limit
# ----------------------------------------------------------------------------
DENSE_PIDS = MARKED_PIDS[:2]
DENSE_PROFILE = content.Profile(detail=9.0, slices_per_row=(1,), levels=COARSE)
# A bubble of three idle cycles before a beat puts every beat of the slice
# in a run and a delay-buffer entry of its own
DENSE_BUBBLE = 3
DENSE_RUNS = 70
# Packet-list entries at most in one delay window, below list_full
DENSE_ENTRIES = 88
# Cycles from the slice end to the lead deadline of its first macroblock
DENSE_SLACK = (120, 160)
DENSE_SIZE = (200, 300)
# Null packets between the two parts, so that each has a delay window of
# its own
DENSE_PAUSE = 16


def packet_of_beat(schedule, beat):
    return bisect.bisect_right(schedule.first_beat, beat) - 1


def entries_in_window(schedule):
    """Most packet-list entries opened within one delay window."""
    cycles = beat_cycles(schedule)
    firsts = set(schedule.first_beat)
    opened = [cycles[beat] for beat, value in enumerate(schedule.beats)
              if beat in firsts or value.gap]
    most = 0
    low = 0
    for high, cycle in enumerate(opened):
        while opened[low] <= cycle - lanes.DELAY:
            low += 1
        most = max(most, high - low + 1)
    return most


def slice_timing(case, number):
    return [entry for entry in lanes.slice_timings(case) if entry.number == number][0]


def dense_layout(packets, slice_packets, bubbles, fillers, last_gap):
    """Packets 255 idle cycles apart, the slice's packets but its last two
    back to back with their bubbles, and null packets ahead of its last two
    packets, half before each, so that every link of the slice is written.
    Returns the packets, their extra gaps and their bubbles."""
    spaced = []
    gaps = {}
    inside = {}
    ahead = {}
    if slice_packets:
        ahead = {slice_packets[-2]: fillers // 2, slice_packets[-1]: fillers - fillers // 2}
    for index, packet in enumerate(packets):
        count = ahead.get(index, 0)
        for number in range(count):
            last = index == slice_packets[-1] and number == count - 1
            gaps[len(spaced)] = last_gap if last else 255
            spaced.append(ts.null_packet())
        if index not in slice_packets[1:-2]:
            gaps[len(spaced)] = 255
        if index in bubbles:
            inside[len(spaced)] = bubbles[index]
        spaced.append(packet)
    return spaced, gaps, inside


def joined_schedule(parts):
    """One schedule of several layouts, DENSE_PAUSE null packets apart."""
    spaced = []
    gaps = {}
    inside = {}
    for number, (packets, part_gaps, part_inside) in enumerate(parts):
        if number:
            for _ in range(DENSE_PAUSE):
                gaps[len(spaced)] = 255
                spaced.append(ts.null_packet())
        base = len(spaced)
        spaced.extend(packets)
        gaps.update({base + index: gap for index, gap in part_gaps.items()})
        inside.update({base + index: value for index, value in part_inside.items()})
    return ts.schedule(spaced, 47, gaps, inside)


def dense_part(rng, table, pattern, seed, pid, charged):
    """Layout of one I picture of a marked program with one slice of
    DENSE_SIZE bytes whose first macroblock the rule marks. The slice
    starts at the head of a packet, its packets but the last two follow
    each other, and a bubble of DENSE_BUBBLE idle cycles comes before every
    beat of the slice but the first of each packet, up to DENSE_RUNS
    bubbles. Null packets put the slice end DENSE_SLACK cycles ahead of the
    lead deadline of its first macroblock, counted with the SPLIT_LEAD
    slots of its split runs if charged and without them otherwise."""
    while True:
        program = video_program(rng, pid, 112, 48, 1, "intra", profile=DENSE_PROFILE)
        state = rng.getstate()
        first = Case("dense_runs", seed, table, pattern, ts.schedule(video_packets(program, rng), 47))
        offers = [entry for entry in offered_decisions(first) if entry[0].pid == pid]
        chosen = next((index for index, (offered, _, decisions) in enumerate(offers)
                       if DENSE_SIZE[0] <= len(offered.payload) <= DENSE_SIZE[1]
                       and decisions[0]), None)
        if chosen is not None:
            break
    layout = program.layout.slices[chosen]
    program.es_breaks = {layout.start_code, layout.payload_end - 6, layout.payload_end - 2}
    rng.setstate(state)
    packets = video_packets(program, rng)
    plain = ts.schedule(*dense_layout(packets, [], {}, 0, 0)[:1], 47)
    result = ingress.parse(plain, table, True)
    offered = [entry for entry in result.slices if entry.pid == pid][chosen]
    beats = sorted({beat for beat, _ in offered.locations})
    slice_packets = sorted({packet_of_beat(plain, beat) for beat in beats})
    bubbles = {}
    count = 0
    for beat in beats:
        index = packet_of_beat(plain, beat)
        within = beat - plain.first_beat[index]
        if (index in slice_packets[-2:] or count == DENSE_RUNS
                or beat - 1 not in beats or within == 0):
            continue
        bubbles.setdefault(index, {})[within] = DENSE_BUBBLE
        count += 1

    # Each null packet but the last adds 302 cycles ahead of the end
    charge = 0 if charged else lanes.SPLIT_LEAD * count
    bare = dense_layout(packets, slice_packets, bubbles, 0, 0)
    timing = slice_timing(Case("dense_runs", seed, table, pattern, ts.schedule(bare[0], 47, *bare[1:])),
                          offered.number)
    room = timing.due[0] + charge - timing.end - (DENSE_SLACK[0] + DENSE_SLACK[1]) // 2
    fillers = max(2, 1 + max(0, room - 47) // (255 + 47))
    last_gap = min(255, max(0, room - 47 - (fillers - 1) * (255 + 47)))
    part = dense_layout(packets, slice_packets, bubbles, fillers, last_gap)
    timing = slice_timing(Case("dense_runs", seed, table, pattern, ts.schedule(part[0], 47, *part[1:])),
                          offered.number)
    return part, chosen, count, fillers, timing.due[0] + charge - timing.end


def case_dense_runs(seed=121):
    """Two parts, each an I picture of its own marked program with every
    pattern row all ones and one slice in one-beat runs (dense_part). The
    first slice ends DENSE_SLACK cycles ahead of its lead deadline without
    the slots of its split runs, which the rule then refuses, and the
    second with them, so that it marks from its first macroblock on.
    Programs are drawn until every slice finds a lane, the first dense
    slice is left unmarked and every other slice marks with the lead from
    its first macroblock on, and until no delay window holds more than
    DENSE_ENTRIES packet-list entries."""
    rng = random.Random(seed)
    table = random_table(rng, DENSE_PIDS)
    pattern = [(1 << 64) - 1] * 256
    for attempt in range(50):
        parts = [dense_part(rng, table, pattern, seed, pid, charged)
                 for pid, charged in zip(DENSE_PIDS, (False, True))]
        schedule = joined_schedule([part[0] for part in parts])
        case = Case("dense_runs", seed, table, pattern, schedule)
        timings = lanes.lane_outcomes(lanes.slice_timings(case))
        ordered = sorted(timings, key=lambda entry: entry.first)
        refused = ordered[parts[0][1]]
        slacks_ok = all(DENSE_SLACK[0] <= part[4] <= DENSE_SLACK[1] for part in parts)
        if (slacks_ok and entries_in_window(schedule) <= DENSE_ENTRIES
                and all(entry.lane for entry in timings)
                and not refused.marks and refused.lead_first == len(refused.due)
                and all(entry.marks and entry.lead_first == 0
                        for entry in timings if entry is not refused)):
            break
    else:
        raise RuntimeError("no programs with dense slices near the lead limit")
    for number, (part, chosen, count, fillers, slack) in enumerate(parts):
        case.notes.append(f"part {number + 1}: slice {chosen}, {count} bubbles, {fillers} null "
                          f"packets, lead deadline {slack} cycles after the slice end "
                          f"{'with' if number else 'without'} the split runs")
    case.notes.append(f"attempt {attempt}: {entries_in_window(schedule)} entries at most in a "
                      f"delay window")
    return case


# ----------------------------------------------------------------------------
# All cases
# ----------------------------------------------------------------------------
CASE_MAKERS = {
    "workload": lambda: case_mix("workload", 11, 4, 47),
    "cadence48": lambda: case_mix("cadence48", 12, 3, 48),
    "cadence60": lambda: case_mix("cadence60", 13, 2, 60),
    "bubbles": lambda: case_mix("bubbles", 14, 2, 48, _bubbles),
    "sparse": case_sparse,
    "split_headers": case_split_headers,
    "light": case_light,
    "duplicate": case_duplicate,
    "dr07": case_dr07,
    "short": lambda: case_restarts("short", 15, 48),
    "linerate": case_linerate,
    "corrupt": case_corrupt,
    "short_runs": case_short_runs,
    "dense_runs": case_dense_runs,
}


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------
@dataclass
class CaseFiles:
    counts: list
    config: list
    beats: list
    expect: list
    slices: list
    index: list
    ideal: list
    summary: dict


def slices_in_flight(schedule, result):
    """Most slices held at once, each from its start code until its last
    payload byte has left, which bounds the lanes and splicer contexts used."""
    cycles = beat_cycles(schedule)
    events = []
    for offered in result.slices:
        events.append((cycles[offered.locations[0][0]], 1))
        events.append((cycles[offered.locations[-1][0]] + 4096 + 1, -1))
    held = 0
    most = 0
    for _, change in sorted(events):
        held += change
        most = max(most, held)
    return most


def build_files(case):
    result = ingress.parse(case.schedule, case.table, case.mark_enable)
    slice_words = []
    slice_index = []
    ideal = []
    marked_mbs = 0
    total_mbs = 0
    code_words = 0
    lane_aborted = set()
    for offered in result.slices:
        slice_index.append(len(slice_words))
        payload_bits = 8 * len(offered.payload)
        bits = from_bytes(offered.payload)
        decoded = None
        if not offered.aborted:
            try:
                decoded = ingress.decode_slice(bits, offered.fields)
            except NoTableEntry:
                # The lane aborts the slice and the splicer leaves it unchanged
                # (doc/units.rst sections 5.3, 6.1 and 9), as after a gap.
                lane_aborted.add(offered.number)
        flags = 1 | (int(offered.mark_enable) << 1) | (int(decoded is None) << 2)
        if decoded is None:
            slice_words.append((payload_bits << 32) | (flags << 8))
            slice_words.append(0)
            ideal.append(0)
            continue
        versions = mark.slice_versions(decoded, bits, offered.fields, offered.vertical_position,
                                       offered.subscriber, case.pattern)
        count = len(versions.macroblocks)
        if count > IDEAL_BITS:
            raise ValueError(f"slice {offered.number} has {count} macroblocks")
        slice_words.append((payload_bits << 32) | (count << 16) | (flags << 8))
        for entry in versions.macroblocks:
            slice_words.append((entry.start << 47) | (entry.orig_len << 34)
                               | (int(entry.markable) << 33))
            for name in ("u0", "u1", "m0", "m1"):
                version = getattr(entry, name)
                if name in ("m0", "m1") and not entry.markable:
                    version = ""
                slice_words.append(len(version))
                slice_words.extend(words64(version))
        slice_words.append(versions.end_bit << 47)
        decisions = mark.greedy_decisions(versions, offered.mark_enable)
        ideal.append(sum(1 << n for n, marked in enumerate(decisions) if marked))
        marked_mbs += sum(decisions)
        total_mbs += count
        code_words += sum(code_word_count(mb) for mb in decoded.macroblocks)

    masks, owners = ingress.expected_beats(case.schedule, result, lane_aborted)
    config = config_writes(case)
    beats = case.schedule.beats
    in_flight = slices_in_flight(case.schedule, result)
    expect = [(masks[i] << 48) | (owners[i] << 32) | beat.data for i, beat in enumerate(beats)]
    summary = {
        "packets": len(case.schedule.packets),
        "beats": len(beats),
        "cycles": sum(beat.gap + 1 for beat in beats),
        "slices": len(result.slices),
        "aborted": sum(offered.aborted for offered in result.slices) + len(lane_aborted),
        "macroblocks": total_mbs,
        "ideal_marked": marked_mbs,
        "code_words": code_words,
        "in_flight": in_flight,
        "duplicates": result.duplicates,
        "gaps": result.gaps,
    }
    counts = [(len(beats) << 96) | (len(result.slices) << 64) | (len(config) << 32)
              | len(slice_words)]
    return CaseFiles(counts, [(a << 32) | d for a, d in config],
                     [(b.gap << 33) | (b.last << 32) | b.data for b in beats], expect,
                     slice_words, slice_index, ideal, summary)


FILES = [
    ("counts.hex", "counts", 32),
    ("config.hex", "config", 11),
    ("input.hex", "beats", 11),
    ("expect.hex", "expect", 13),
    ("slices.hex", "slices", 16),
    ("slice_index.hex", "index", 8),
    ("ideal.hex", "ideal", 32),
]


def write_case(case, folder):
    files = build_files(case)
    folder.mkdir(parents=True, exist_ok=True)
    sizes = 0
    for name, attribute, digits in FILES:
        lines = [f"// Generated by model/gen_cases.py, case {case.name}. Do not edit."]
        lines.extend(format(value, f"0{digits}x") for value in getattr(files, attribute))
        text = "\n".join(lines) + "\n"
        (folder / name).write_text(text)
        sizes += len(text)
    files.summary["bytes"] = sizes
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("cases", nargs="*", help="names of the cases to write (default: all)")
    args = parser.parse_args(argv)
    print(f"{'case':<14} {'packets':>7} {'beats':>7} {'cycles':>7} {'slices':>6} "
          f"{'held':>4} {'mbs':>6} {'ideal':>6} {'load':>5} {'kbytes':>7}")
    unknown = set(args.cases) - set(CASE_MAKERS)
    if unknown:
        parser.error(f"unknown cases: {sorted(unknown)}")
    for name, make in CASE_MAKERS.items():
        if args.cases and name not in args.cases:
            continue
        case = make()
        files = write_case(case, args.out / case.name)
        s = files.summary
        print(f"{case.name:<14} {s['packets']:>7} {s['beats']:>7} {s['cycles']:>7} "
              f"{s['slices']:>6} {s['in_flight']:>4} {s['macroblocks']:>6} {s['ideal_marked']:>6} "
              f"{s['code_words'] / (LANES * s['cycles']):>5.2f} {s['bytes'] // 1024:>7}")
        for note in case.notes:
            print(f"{'':<14} {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
