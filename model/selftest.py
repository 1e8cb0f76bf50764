# ============================================================================
# selftest.py : round trips of the model and checks of the case files
# ============================================================================
import argparse
import random
import sys
from pathlib import Path

from . import content, gen_cases, ingress, lanes, mark, ts, video, vlc
from .bits import NoTableEntry, SyntaxFault, from_bytes
from .decode import decode_slice, decode_stream, start_codes
from .programs import audio_packets, video_packets, video_program

ROOT = Path(__file__).resolve().parent.parent


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults):
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"pass {name}")


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def random_streams(seed):
    """A few sequences covering both chroma formats and every picture type."""
    rng = random.Random(seed)
    streams = []
    shapes = [(352, 64, video.CHROMA_420, "normal"), (720, 32, video.CHROMA_420, "short"),
              (176, 48, video.CHROMA_422, "normal"), (320, 48, video.CHROMA_420, "intra")]
    for width, height, chroma, pattern in shapes:
        sequence = content.new_sequence(rng, width, height, chroma)
        profile = content.Profile(huge_mb=0.02, levels=gen_cases.COARSE if width == 320
                                  else content.Profile().levels)
        source = content.ContentSource(rng, sequence, profile)
        pictures = content.pictures_for(source, 6, pattern)
        pictures.append(source.picture(video.I_PICTURE, concealment=1))
        pictures[0].sequence_header = True
        pictures[0].gop = True
        streams.append((sequence, pictures))
    return streams


def corrupt(data, rng):
    """Flip one bit inside the slice data of a stream."""
    layout_bytes = bytearray(data)
    position = rng.randrange(len(data) // 4, len(data) - 8)
    layout_bytes[position] ^= 1 << rng.randrange(8)
    return bytes(layout_bytes)


def stream_round_trip(sequence, pictures, damage=None):
    faults = []
    data, _ = video.write_stream(sequence, pictures)
    if damage:
        data = damage(data)
    try:
        decoded_sequence, decoded_pictures = decode_stream(data)
    except SyntaxFault as fault:
        return [f"decode failed: {fault}"]
    if decoded_sequence != sequence:
        faults.append("sequence header or extension differs")
    if len(decoded_pictures) != len(pictures):
        faults.append(f"{len(decoded_pictures)} pictures decoded, {len(pictures)} written")
    for number, (written, read) in enumerate(zip(pictures, decoded_pictures)):
        if written != read:
            names = [name for name in written.__dataclass_fields__
                     if getattr(written, name) != getattr(read, name)]
            faults.append(f"picture {number} differs in {names}")
    return faults


def coverage(streams):
    """Syntax that the streams must contain, and what is missing."""
    seen = set()
    for sequence, pictures in streams:
        data, _ = video.write_stream(sequence, pictures)
        seen.add(("chroma", sequence.chroma_format))
        for picture in pictures:
            seen.add(("type", picture.coding_type))
            if picture.coding_type == video.I_PICTURE:
                seen.add(("precision", picture.intra_dc_precision))
                seen.add(("vlc", picture.intra_vlc_format))
                seen.add(("dct_type", video.dct_type_present(picture)))
                seen.add(("concealment", picture.concealment))
            for slice_ in picture.slices:
                seen.add(("intra_slice", slice_.intra_slice is not None))
                seen.add(("zero_bytes", slice_.zero_bytes > 0))
                for mb in slice_.macroblocks:
                    if mb.column >= 33 and mb is slice_.macroblocks[0]:
                        seen.add(("address_escape", True))
                    if mb.quant:
                        seen.add(("quant", True))
                    seen.add(("kind", mb.kind))
                    for block in mb.blocks:
                        for run, level in block.pairs:
                            table = vlc.dct_table(picture.intra_vlc_format)
                            if (run, abs(level)) not in table.encode:
                                seen.add(("escape", True))
    wanted = ({("chroma", c) for c in (1, 2)} | {("type", t) for t in (1, 2, 3)}
              | {("precision", p) for p in range(4)} | {("vlc", v) for v in (0, 1)}
              | {("dct_type", p) for p in (True, False)} | {("concealment", c) for c in (0, 1)}
              | {("intra_slice", True), ("zero_bytes", True), ("address_escape", True),
                 ("quant", True), ("escape", True)}
              | {("kind", k) for k in ("intra", "forward", "backward", "interpolated")})
    return [f"no {name} {value}" for name, value in sorted(wanted - seen, key=str)]


# ----------------------------------------------------------------------------
# Transport stream
# ----------------------------------------------------------------------------
def ts_round_trip(seed):
    rng = random.Random(seed)
    programs = [
        video_program(rng, 0x100, 352, 48, 4, "normal", pes_limit=700),
        video_program(rng, 0x101, 176, 48, 3, "short", pcr_only_every=1),
    ]
    programs[0].pes_header_splits = {1: 4}
    programs[1].es_breaks = {100, 101, 350}
    queues = [video_packets(program, rng) for program in programs]
    queues.append(audio_packets(rng, 0x300, 5))
    packets = ts.interleave(rng, queues, [1, 1, 1])
    schedule = ts.schedule(packets, 48)
    faults = []
    for packet in packets:
        if len(packet.data) != ts.PACKET_BYTES or packet.data[0] != ts.SYNC_BYTE:
            faults.append("packet is not 188 bytes with a sync byte")
    table = [ingress.PidEntry(program.pid, True, 0) for program in programs]
    streams, duplicates, gaps = ingress._pid_streams(schedule, table)
    for index, program in enumerate(programs):
        if bytes(streams[index].es) != program.es:
            faults.append(f"PID {program.pid:#x}: elementary stream does not survive the packets")
    if duplicates or gaps:
        faults.append(f"{duplicates} duplicates and {gaps} gaps found in a clean stream")
    section = ts.pat(0, [(1, 0x1000)]).data[5:5 + 16]
    if ts.crc32_mpeg(section) != 0:
        faults.append("PAT section CRC does not check")
    return faults


# ----------------------------------------------------------------------------
# Marking
# ----------------------------------------------------------------------------
def check_marked_slice(versions, decisions, offered, pattern):
    """Decode a spliced slice and compare every value with the decisions."""
    faults = []
    bits = mark.splice(versions, decisions)
    if len(bits) != 8 * len(offered.payload):
        faults.append("spliced slice changed length")
    try:
        decoded = decode_slice(bits, offered.fields)
    except SyntaxFault as fault:
        return [f"spliced slice does not decode: {fault}"]
    if len(decoded.macroblocks) != len(versions.macroblocks):
        return ["spliced slice has a different number of macroblocks"]
    original = decode_slice(from_bytes(offered.payload), offered.fields)
    high = (1 << (8 + offered.fields.intra_dc_precision)) - 1
    for n, (got, was, entry, marked) in enumerate(zip(decoded.macroblocks, original.macroblocks,
                                                      versions.macroblocks, decisions)):
        if got.column != was.column or got.header_bits != was.header_bits:
            faults.append(f"macroblock {n}: header changed")
        steps = mark.step_word(pattern[mark.pattern_row(offered.subscriber,
                                                         offered.vertical_position, was.column)],
                               offered.subscriber)
        for index, (new, old) in enumerate(zip(got.blocks, was.blocks)):
            bit = 6 * index
            if marked:
                faults += _step_faults(n, index, "DC", old.dc, new.dc, (steps >> bit) & 1, 0, high)
            elif new.dc != old.dc:
                faults.append(f"macroblock {n} block {index}: DC {old.dc} became {new.dc}")
            if len(new.coefficients) != len(old.coefficients):
                faults.append(f"macroblock {n} block {index}: coefficient count changed")
                continue
            for number, (a, b) in enumerate(zip(new.coefficients, old.coefficients)):
                if a[0] != b[0]:
                    faults.append(f"macroblock {n} block {index}: run changed")
                if marked and number < mark.STEPPED_AC:
                    up = (steps >> (bit + 1 + number)) & 1
                    faults += _step_faults(n, index, "level", b[1], a[1], up, -2047, 2047)
                elif a[1] != b[1]:
                    faults.append(f"macroblock {n} block {index}: level {b[1]} became {a[1]}")
    used = len(versions.header_bits) + sum(
        len(mark.chosen_version(entry, marked, previous))
        for entry, marked, previous in zip(versions.macroblocks, decisions,
                                           [False] + list(decisions[:-1])))
    if "1" in bits[used:]:
        faults.append("fill after the last macroblock is not zero")
    return faults


def _step_faults(n, index, what, old, new, up, low, high):
    """The step rule restated: one step the way the pattern bit says,
    unless that gives zero or leaves the range, then one step back."""
    wanted = old + (1 if up else -1)
    if wanted == 0 or not low <= wanted <= high:
        wanted = old - (1 if up else -1)
    if new != wanted or new == 0 or not low <= new <= high:
        return [f"macroblock {n} block {index}: {what} {old} marked as {new}, rule gives {wanted}"]
    return []


def marking(case):
    faults = []
    rng = random.Random(7)
    result = ingress.parse(case.schedule, case.table, True)
    checked = 0
    for offered in result.slices:
        if offered.aborted:
            continue
        bits = from_bytes(offered.payload)
        try:
            decoded = decode_slice(bits, offered.fields)
        except NoTableEntry:
            continue
        versions = mark.slice_versions(decoded, bits, offered.fields, offered.vertical_position,
                                       offered.subscriber, case.pattern)
        greedy = mark.greedy_decisions(versions)
        faults += mark.check_sequence(versions, greedy)
        sequences = [greedy, [False] * len(greedy)]
        for _ in range(3):
            candidate = [entry.markable and rng.random() < 0.5 for entry in versions.macroblocks]
            if not mark.check_sequence(versions, candidate):
                sequences.append(candidate)
        for decisions in sequences:
            faults += [f"slice {offered.number}: {f}"
                       for f in check_marked_slice(versions, decisions, offered, case.pattern)]
            checked += 1
        words = mark.lane_records(versions)
        faults += [f"slice {offered.number}: {f}" for f in check_records(words, versions)]
    if checked == 0:
        faults.append("no slice was checked")
    return faults


def check_records(words, versions):
    faults = []
    position = 0
    for entry in versions.macroblocks:
        header = words[position]
        if header >> 60 != mark.REC_MB:
            return [f"record at word {position} has type {header >> 60}"]
        count = (header >> 10) & 0x7F
        lit_len = (header >> 17) & 0x1FFF
        literal = "".join(format(w, "064b") for w in words[position + 3:position + 3 + count])
        if (header >> 43) & 0x1FFFF != entry.start or (header >> 30) & 0x1FFF != entry.orig_len:
            faults.append(f"record at word {position}: span differs")
        if entry.markable and literal[:lit_len] != entry.m0:
            faults.append(f"record at word {position}: literal words are not the marked version")
        third = words[position + 2]
        if entry.markable and entry.m0[(third >> 28) & 0xFFF:][:2] != entry.m0[
                entry.offsets_marked[4]:][:2]:
            faults.append(f"record at word {position}: Cb offset differs")
        position += 3 + count
    if words[position] >> 60 != mark.REC_END or (words[position] >> 43) & 0x1FFFF != versions.end_bit:
        faults.append("end record differs")
    return faults


def made_up_slice(markable):
    """Macroblocks of 20 bits whose marked versions take 12, with the given
    markable flags."""
    entries = []
    for n, flag in enumerate(markable):
        original = format(n, "020b")
        marked = original[:12] if flag else ""
        entries.append(mark.MacroblockVersions(20 * n, 20, flag, [128] * 6, [129] * 6,
                                               original, original, marked, marked,
                                               [2, 0, 0, 0, 8, 14], [2, 0, 0, 0, 6, 10], 0))
    return mark.SliceVersions("", entries, 20 * len(markable), 20 * len(markable))


def rule_faults():
    """Step, record and decision rules of doc/units.rst on chosen values."""
    faults = []

    # Steps, as (value, up, low, high, result)
    steps = [(1, 0, 0, 255, 2), (0, 0, 0, 255, 1), (255, 1, 0, 255, 254), (2, 0, 0, 255, 1),
             (1, 0, -2047, 2047, 2), (-1, 1, -2047, 2047, -2), (2047, 1, -2047, 2047, 2046),
             (-2047, 0, -2047, 2047, -2046)]
    for value, up, low, high, wanted in steps:
        got = mark.step_value(value, up, low, high)
        if got != wanted:
            faults.append(f"{value} stepped {'up' if up else 'down'} gave {got}, not {wanted}")

    # Macroblock n is marked only if record n+1 is markable or n is the last
    flags = [True, True, False, True, True]
    decisions = mark.greedy_decisions(made_up_slice(flags))
    if decisions != [True, False, False, True, True]:
        faults.append(f"decisions {decisions} before an unmarkable macroblock")
    if not mark.check_sequence(made_up_slice(flags), [True, True, False, True, True]):
        faults.append("a macroblock marked before an unmarkable one was accepted")

    # Record lengths modulo 8,192
    versions = made_up_slice([False])
    versions.macroblocks[0].orig_len = 8192 + 20
    header = mark.lane_records(versions)[0]
    if header != (mark.REC_MB << 60) | (20 << 30):
        faults.append(f"record header {header:016x} for an original of 8,212 bits")
    return faults


# ----------------------------------------------------------------------------
# Restarts in the short case
# ----------------------------------------------------------------------------
def restart_faults(case):
    """Each marked program carries an I picture with its sequence header
    after a third and after two thirds of the beats, and some macroblock
    after each of those points is marked under the ideal decisions."""
    faults = []
    beats = len(case.schedule.beats)
    table = [ingress.PidEntry(pid, True, 0) for pid in gen_cases.MARKED_PIDS]
    streams, _, _ = ingress._pid_streams(case.schedule, table)
    result = ingress.parse(case.schedule, case.table, True)
    for part in range(1, gen_cases.PARTS):
        after = (-(-part * beats // gen_cases.PARTS)
                 + ts.BEATS_PER_PACKET * gen_cases.RESTART_MARGIN)
        for index, pid in enumerate(gen_cases.MARKED_PIDS):
            stream = streams[index]
            headers = [stream.locations[offset][0] for offset, code in
                       start_codes(bytes(stream.es)) if code == video.SEQUENCE_HEADER_CODE]
            if not any(beat >= after for beat in headers):
                faults.append(f"PID {pid:#x}: no sequence header after beat {after}")
        marked = 0
        for offered in result.slices:
            if offered.locations[0][0] < after or offered.aborted:
                continue
            bits = from_bytes(offered.payload)
            versions = mark.slice_versions(decode_slice(bits, offered.fields), bits,
                                           offered.fields, offered.vertical_position,
                                           offered.subscriber, case.pattern)
            marked += sum(mark.greedy_decisions(versions))
        if not marked:
            faults.append(f"no macroblock after beat {after} is marked")
    return faults


# ----------------------------------------------------------------------------
# Assumptions of the exact cases
# ----------------------------------------------------------------------------
def exact_case_faults(case):
    """The ideal decisions hold only if every slice that the bench compares
    finds a lane and ends before its first macroblock is due. A slice with
    more record words than a lane store holds is dropped whatever its
    timing, and the testbench requires it to leave unchanged, as it does a
    slice offered while every lane holds a slice that marks."""
    faults = []
    result = ingress.parse(case.schedule, case.table, True)
    for timing in lanes.lane_outcomes(lanes.slice_timings(case)):
        if timing.lane is None:
            faults.append(f"slice {timing.number} may or may not find a lane")
        elif not timing.lane and not timing.crowded:
            faults.append(f"slice {timing.number} finds no lane, and the bench cannot tell")
    cycles = lanes.beat_cycles(case.schedule)
    for offered in result.slices:
        if not offered.aborted and ingress.lane_abort(offered) is None:
            bits = from_bytes(offered.payload)
            versions = mark.slice_versions(decode_slice(bits, offered.fields), bits,
                                           offered.fields, offered.vertical_position,
                                           offered.subscriber, case.pattern)
            words = len(mark.lane_records(versions))
            if lanes.STORE_WORDS - 64 < words <= lanes.STORE_WORDS + 64:
                faults.append(f"slice {offered.number} has {words} record words, too near the "
                              f"store's {lanes.STORE_WORDS} to say whether it fits")
            if words > lanes.STORE_WORDS:
                continue
        span = cycles[offered.locations[-1][0]] - cycles[offered.locations[0][0]]
        if span > 2500:
            faults.append(f"slice {offered.number} arrives over {span} cycles")
    return faults


def lane_part_faults(case):
    """The light case holds a slice too long for a lane store, and later
    one slice more than there are lanes open at once, the last of which
    finds no lane."""
    faults = []
    result = ingress.parse(case.schedule, case.table, True)
    long_words = 0
    for offered in result.slices:
        if offered.pid == gen_cases.LONG_PID:
            bits = from_bytes(offered.payload)
            versions = mark.slice_versions(decode_slice(bits, offered.fields), bits,
                                           offered.fields, offered.vertical_position,
                                           offered.subscriber, case.pattern)
            long_words = len(mark.lane_records(versions))
    if long_words <= lanes.STORE_WORDS:
        faults.append(f"the long slice has {long_words} record words")
    timing_of = {timing.number: timing for timing in lanes.lane_outcomes(lanes.slice_timings(case))}
    rounds = [timing_of[offered.number] for offered in result.slices
              if offered.pid in gen_cases.ROUND_PIDS]
    if [timing.crowded for timing in rounds] != [False] * lanes.LANES + [True]:
        faults.append(f"the round of slices finds lanes {[timing.lane for timing in rounds]}")
    elif not all(timing.marks for timing in rounds):
        faults.append("a slice of the round marks no macroblock")
    return faults


def dr07_faults(case):
    """Some output byte that starts a packet needs an original bit of the
    packet before, because d is below zero there under the ideal decisions."""
    result = ingress.parse(case.schedule, case.table, True)
    for offered in result.slices:
        bits = from_bytes(offered.payload)
        decoded = decode_slice(bits, offered.fields)
        versions = mark.slice_versions(decoded, bits, offered.fields, offered.vertical_position,
                                       offered.subscriber, case.pattern)
        decisions = mark.greedy_decisions(versions)
        packet_of = [beat // ts.BEATS_PER_PACKET for beat, _ in offered.locations]
        for first, end, d in mark.copy_pieces(versions, decisions):
            for byte in range((first + 7) // 8, end // 8):
                if d < 0 and byte and packet_of[byte] != packet_of[byte - 1]:
                    return []
    return ["no packet boundary falls where d is below zero"]


def packet_sizes(offered):
    """Payload bytes of the slice in each transport packet, in order."""
    sizes = []
    for beat, _ in offered.locations:
        packet = beat // ts.BEATS_PER_PACKET
        if sizes and packet == sizes[-1][0]:
            sizes[-1][1] += 1
        else:
            sizes.append([packet, 1])
    return [count for _, count in sizes]


def dense_slices(case):
    """Slices with 60 split runs or more, each with the first macroblock
    that the lead allows with the SPLIT_LEAD slots of its split runs and
    without them, and its macroblock count."""
    streams, _, _ = ingress._pid_streams(case.schedule, case.table)
    cycles = lanes.beat_cycles(case.schedule)
    found = []
    for offered, versions, _ in gen_cases.offered_decisions(case):
        locations = streams[offered.pid_index].locations
        first_index = locations.index(offered.locations[0])
        last_index = locations.index(offered.locations[-1])
        splits = [index for index in lanes.split_starts(case.schedule, locations)
                  if first_index < index <= last_index]
        if len(splits) < 60:
            continue
        end = cycles[locations[last_index + 3][0]]
        size = len(offered.payload)
        charged = lanes.first_allowed(lanes.lead_dues(cycles, offered, versions, size,
                                                      len(splits)), end)
        free = lanes.first_allowed(lanes.lead_dues(cycles, offered, versions, size, 0), end)
        found.append((offered.number, charged, free, len(versions.macroblocks)))
    return found


def dense_run_faults(case):
    """Two slices of dense_runs lie in one-beat runs, at least 60 split runs
    each. The lead allows the first from its first macroblock on only
    without the SPLIT_LEAD slots of its split runs, and the second with
    them."""
    found = dense_slices(case)
    if len(found) != 2:
        return [f"{len(found)} slices with 60 split runs or more, not 2"]
    faults = []
    _, charged, free, count = found[0]
    if free != 0 or charged != count:
        faults.append(f"the first dense slice is not refused for its split runs alone ({found[0]})")
    if found[1][1] != 0:
        faults.append(f"the lead refuses the second dense slice ({found[1]})")
    return faults


def dense_ideal_faults(case):
    """exact_case_faults, except that the first dense slice, which the lead
    refuses by far more than a lane's delay, may arrive over a longer time."""
    refused = dense_slices(case)[:1]
    late = [f"slice {number} arrives over" for number, *_ in refused]
    return [fault for fault in exact_case_faults(case)
            if not any(fault.startswith(text) for text in late)]


def short_run_faults(case):
    """Some slice of short_runs has a macroblock n >= 2 that the rule marks,
    with n + 1 marked too, and packet runs after its first one that carry
    exactly the bytes of gen_cases.SHORT_PAYLOADS, with n + 1 beginning
    inside them. Every slice of the second program carries its first
    SHORT_ALL_HEAD bytes in one packet and the rest in packets of those
    sizes in turn, and one of them ends with an unmarked macroblock after a
    marked one, of at least as many bytes as the sizes sum to."""
    faults = []
    wanted = list(gen_cases.SHORT_PAYLOADS)
    split = False
    second = []
    tail = False
    for offered, versions, decisions in gen_cases.offered_decisions(case):
        counts = packet_sizes(offered)
        if offered.pid == gen_cases.SHORT_ALL_PID:
            rest = counts[1:]
            cycle = [wanted[k % len(wanted)] for k in range(len(rest))]
            if counts[0] != gen_cases.SHORT_ALL_HEAD or rest[:-1] != cycle[:-1] or rest[-1] > cycle[-1]:
                faults.append(f"slice {offered.number} of the second program is not cut into "
                              f"the short packets ({counts[:8]})")
            second.append(offered.number)
            last = len(offered.payload) - versions.macroblocks[-1].start // 8
            tail = tail or (decisions[-2] and not decisions[-1] and last >= sum(wanted))
            continue
        for first in range(1, len(counts) - len(wanted) + 1):
            if counts[first:first + len(wanted)] != wanted:
                continue
            low = sum(counts[:first])
            high = low + sum(wanted)
            for n in range(2, len(decisions) - 1):
                following = versions.macroblocks[n + 1].start // 8
                if decisions[n] and decisions[n + 1] and low <= following < high:
                    split = True
    if not split:
        faults.append("no slice marks a macroblock whose successor begins inside the short packets")
    if not second:
        faults.append("no slice of the second program")
    elif not tail:
        faults.append("no slice of the second program ends unmarked after a marked macroblock "
                      "in the short packets")
    return faults


def packet_edge_faults(case):
    """Every slice start code of the program in PID table entry 0 ends a
    packet, and each of the 96 packet-list entries holds, at least once, a
    packet of that program after whose last byte a slice that finds a lane
    and marks is still open, from the last byte of its start code to the
    last byte of the next start code prefix."""
    faults = []
    result = ingress.parse(case.schedule, case.table, True)
    streams, _, _ = ingress._pid_streams(case.schedule, case.table)
    timing_of = {timing.number: timing for timing in lanes.lane_outcomes(lanes.slice_timings(case))}
    spans = {}
    for offered in result.slices:
        if offered.pid_index != 0:
            continue
        locations = streams[offered.pid_index].locations
        first = locations.index(offered.locations[0])
        last = locations.index(offered.locations[-1])
        beat, lane = locations[first - 1]
        if not (case.schedule.beats[beat].last and lane == 3):
            faults.append(f"the start code of slice {offered.number} does not end a packet")
        timing = timing_of.get(offered.number)
        if timing is not None and timing.lane and timing.marks:
            spans.setdefault(offered.pid_index, []).append((first - 1, last + 3))
    entries = set()
    for pid_index, slice_spans in spans.items():
        last_byte = {}
        for index, (beat, _) in enumerate(streams[pid_index].locations):
            last_byte[beat // ts.BEATS_PER_PACKET] = index
        for packet, index in last_byte.items():
            if any(first <= index < end for first, end in slice_spans):
                entries.add(packet % gen_cases.PACKET_LIST_ENTRIES)
    missing = gen_cases.PACKET_LIST_ENTRIES - len(entries)
    if missing:
        faults.append(f"{missing} packet-list entries never hold a packet with a marking slice open")
    return faults


def corrupt_faults(case):
    """Exactly one offered slice holds a code word that matches no table
    entry, after at least one whole macroblock: one of the six 12-bit codes
    of table B-14 in a picture with intra_vlc_format 1, which the lane's
    coefficient decoder finds in its long-code table and rejects for table
    B-15. Read with the code's meaning in table B-14, as a lane that missed
    the abort would read it, the slice decodes to its end, holds
    macroblocks after that one, and marks from its lead on, so that such a
    lane would change it. Every other slice finds a lane and marks."""
    faults = []
    result = ingress.parse(case.schedule, case.table, True)
    found = []
    for offered in result.slices:
        if offered.aborted:
            faults.append(f"slice {offered.number} is aborted by a continuity gap")
            continue
        fault = ingress.lane_abort(offered)
        if fault is not None:
            found.append((offered, fault))
    if len(found) != 1:
        return faults + [f"{len(found)} slices hold a code word that matches no table entry"]
    offered, fault = found[0]
    bits = from_bytes(offered.payload)
    code = bits[fault.position:fault.position + 12]
    if offered.fields.intra_vlc_format != 1 or code not in vlc.ZERO_ONLY_CODES:
        faults.append(f"slice {offered.number}: code {code} at bit {fault.position} is not one "
                      f"of table B-14's codes that table B-15 lacks")
    if not fault.macroblocks:
        faults.append(f"slice {offered.number}: the code word lies in its first macroblock")
    misread = (vlc.DCT_TABLE_ZERO, vlc.misread_table_one())
    try:
        decoded = decode_slice(bits, offered.fields, dct_tables=misread)
    except SyntaxFault as error:
        return faults + [f"slice {offered.number} does not decode when misread: {error}"]
    if len(decoded.macroblocks) <= len(fault.macroblocks) + 1:
        faults.append(f"slice {offered.number}: no macroblock follows the one with the code word")
    timings = lanes.lane_outcomes(lanes.slice_timings(case))
    for timing in timings:
        if timing.lane is not True:
            faults.append(f"slice {timing.number} may find no lane")
        if timing.number == offered.number:
            if not timing.aborts or timing.marks:
                faults.append(f"slice {timing.number} is not timed as aborted by its lane")
        elif not timing.marks:
            faults.append(f"slice {timing.number} marks no macroblock")
    misread_timing = {timing.number: timing for timing in lanes.slice_timings(case, misread)}
    if not misread_timing[offered.number].marks:
        faults.append(f"slice {offered.number} marks nothing when misread, so a lane that "
                      f"missed the abort would leave it unchanged too")
    return faults


def corrupt_file_faults(folder, case):
    """The files of the corrupt case are those the model writes, and its
    corrupt slice is listed as aborted (flags 1, 2 and 4), with no
    macroblock, end word 0, an ideal line of 0 and no masked byte, so that
    every byte of it must leave unchanged, while every other slice is
    offered with MARK_EN, has masked bytes and marks in ideal.hex."""
    faults = []
    files = gen_cases.build_files(case)
    for name, attribute, _ in gen_cases.FILES:
        if read_hex(folder / name) != getattr(files, attribute):
            faults.append(f"{folder.name}: {name} differs from what the model writes")
    if faults:
        return faults
    result = ingress.parse(case.schedule, case.table, True)
    masked = {(word >> 32) & 0xFFFF for word in files.expect if word >> 48}
    for offered in result.slices:
        first = files.index[offered.number]
        header = files.slices[first]
        flags = (header >> 8) & 0xFF
        corrupt = ingress.lane_abort(offered) is not None
        if corrupt:
            if (flags, (header >> 16) & 0xFFFF, files.slices[first + 1],
                    files.ideal[offered.number]) != (7, 0, 0, 0):
                faults.append(f"corrupt slice {offered.number} is not listed as aborted, "
                              f"unmarked and without macroblocks")
            if offered.number in masked:
                faults.append(f"corrupt slice {offered.number} has masked bytes")
        elif flags != 3 or offered.number not in masked or not files.ideal[offered.number]:
            faults.append(f"slice {offered.number}: flags {flags}, masked "
                          f"{offered.number in masked}, ideal {files.ideal[offered.number]:x}")
    return faults


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line and not line.startswith("//")]


def check_case_folder(folder):
    faults = []
    counts = read_hex(folder / "counts.hex")[0]
    beats_count, slice_count = counts >> 96, (counts >> 64) & 0xFFFFFFFF
    config_count, word_count = (counts >> 32) & 0xFFFFFFFF, counts & 0xFFFFFFFF
    beats = read_hex(folder / "input.hex")
    expect = read_hex(folder / "expect.hex")
    words = read_hex(folder / "slices.hex")
    index = read_hex(folder / "slice_index.hex")
    ideal = read_hex(folder / "ideal.hex")
    config = read_hex(folder / "config.hex")
    if (len(beats), len(expect), len(index), len(ideal), len(config), len(words)) != (
            beats_count, beats_count, slice_count, slice_count, config_count, word_count):
        return [f"{folder.name}: file lengths do not match counts.hex"]
    if config[-1] >> 32 != gen_cases.REG_CTRL:
        faults.append(f"{folder.name}: CTRL is not written last")

    # Packets: sync byte on the first beat, tlast on the 47th
    beat_in_packet = 0
    for number, beat in enumerate(beats):
        data = beat & 0xFFFFFFFF
        last = (beat >> 32) & 1
        if beat_in_packet == 0 and data >> 24 != ts.SYNC_BYTE:
            faults.append(f"{folder.name}: beat {number} starts a packet without a sync byte")
            break
        if last != (beat_in_packet == ts.BEATS_PER_PACKET - 1):
            faults.append(f"{folder.name}: tlast misplaced at beat {number}")
            break
        beat_in_packet = (beat_in_packet + 1) % ts.BEATS_PER_PACKET
        if expect[number] & 0xFFFFFFFF != data:
            faults.append(f"{folder.name}: expected data differs from input at beat {number}")
            break

    # Masked bytes of each slice
    payloads = {}
    for number, word in enumerate(expect):
        mask = word >> 48
        owner = (word >> 32) & 0xFFFF
        for lane in range(4):
            if mask & (8 >> lane):
                payloads.setdefault(owner, bytearray()).append((word >> (24 - 8 * lane)) & 0xFF)

    for number, first in enumerate(index):
        header = words[first]
        payload_bits = header >> 32
        count = (header >> 16) & 0xFFFF
        flags = (header >> 8) & 0xFF
        if flags & 4:
            if number in payloads:
                faults.append(f"{folder.name}: aborted slice {number} has masked bytes")
            continue
        payload = bytes(payloads.get(number, b""))
        if 8 * len(payload) != payload_bits:
            faults.append(f"{folder.name}: slice {number} has {8 * len(payload)} masked bits, "
                          f"{payload_bits} listed")
            continue
        bits = from_bytes(payload)
        position = first + 1
        entries = []
        for _ in range(count):
            mb_word = words[position]
            position += 1
            entry = {"start": mb_word >> 47, "orig_len": (mb_word >> 34) & 0x1FFF,
                     "markable": (mb_word >> 33) & 1}
            for name in ("u0", "u1", "m0", "m1"):
                length = words[position]
                data_words = (length + 63) // 64
                entry[name] = "".join(format(w, "064b") for w in
                                      words[position + 1:position + 1 + data_words])[:length]
                position += 1 + data_words
            entries.append(entry)
        end_bit = words[position] >> 47
        rebuilt = bits[:entries[0]["start"]] if entries else ""
        for entry in entries:
            if bits[entry["start"]:entry["start"] + entry["orig_len"]] != entry["u0"]:
                faults.append(f"{folder.name}: slice {number} U0 differs from the input bytes")
                break
            rebuilt += entry["u0"]
        if rebuilt != bits[:end_bit] or "1" in bits[end_bit:]:
            faults.append(f"{folder.name}: slice {number} does not rebuild from U0")
        faults += [f"{folder.name}: slice {number}: {f}"
                   for f in _ideal_faults(entries, ideal[number], flags)]
    return faults


def _ideal_faults(entries, bitmap, flags):
    """The rule of the marking decision, computed again from the file lengths."""
    faults = []
    d = 0
    previous = False
    for n, entry in enumerate(entries):
        marked = bool((bitmap >> n) & 1)
        if entry["markable"] and max(len(entry["u0"]), len(entry["m0"])) > mark.MAX_MARKED_BITS:
            faults.append(f"macroblock {n} is markable and longer than 4,095 bits")
        marked_len = len(entry["m1"] if previous else entry["m0"])
        allowed = (bool(entry["markable"]) and bool(flags & 2)
                   and (n + 1 == len(entries) or bool(entries[n + 1]["markable"]))
                   and d + entry["orig_len"] - marked_len >= 0)
        if allowed and n + 1 < len(entries):
            following = entries[n + 1]
            allowed = (d + entry["orig_len"] - marked_len
                       + following["orig_len"] - len(following["u1"])) >= 0
        if marked != allowed:
            faults.append(f"macroblock {n} ideal decision {int(marked)}, rule gives {int(allowed)}")
            break
        chosen = (entry["m1"] if previous else entry["m0"]) if marked else (
            entry["u1"] if previous else entry["u0"])
        d += entry["orig_len"] - len(chosen)
        previous = marked
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit in every round-trip stream; the test must then fail")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases",
                        help="folder of generated cases to check")
    args = parser.parse_args(argv)
    results = Results()
    rng = random.Random(99)
    damage = (lambda data: corrupt(data, rng)) if args.corrupt else None

    results.check("VLC tables", vlc.check_tables())

    streams = random_streams(5)
    for number, (sequence, pictures) in enumerate(streams):
        results.check(f"stream round trip {number}",
                      stream_round_trip(sequence, pictures, damage))
    results.check("stream syntax coverage", coverage(streams))

    # The round trip itself must see a damaged stream.
    detected = stream_round_trip(*streams[0], lambda data: corrupt(data, random.Random(3)))
    results.check("damaged stream is detected", [] if detected else ["damage went unseen"])

    results.check("transport stream round trip", ts_round_trip(8))
    light = gen_cases.case_light()
    dr07 = gen_cases.case_dr07()
    results.check("marking, light case", marking(light))
    results.check("marking, dr07 case", marking(dr07))
    results.check("light case meets the ideal assumptions", exact_case_faults(light))
    results.check("light case fills a lane store and crowds every lane", lane_part_faults(light))
    results.check("dr07 case meets the ideal assumptions", exact_case_faults(dr07))
    results.check("duplicate case meets the ideal assumptions",
                  exact_case_faults(gen_cases.case_duplicate()))
    results.check("dr07 case puts d below zero at a packet boundary", dr07_faults(dr07))
    results.check("dr07 case ends a packet with every start code of its second part, "
                  "in every packet-list entry", packet_edge_faults(dr07))
    results.check("step, record and decision rules", rule_faults())
    corrupt_case = gen_cases.case_corrupt()
    results.check("corrupt case aborts one slice at a code word that matches no table entry",
                  corrupt_faults(corrupt_case))
    results.check("corrupt case meets the ideal assumptions", exact_case_faults(corrupt_case))
    results.check("marking, corrupt case", marking(corrupt_case))
    # The check must see the same case without its corrupt code word.
    unseen = corrupt_faults(gen_cases.case_corrupt(patch=False))
    results.check("corrupt case check sees the case without its code word",
                  [] if unseen else ["the case without the code word passed"])
    short_runs = gen_cases.case_short_runs()
    results.check("short_runs case meets the ideal assumptions", exact_case_faults(short_runs))
    results.check("marking, short_runs case", marking(short_runs))
    results.check("short_runs case splits a marked slice into the short packets",
                  short_run_faults(short_runs))
    results.check("short_runs check sees the case without its short packets",
                  [] if short_run_faults(gen_cases.case_mix("workload", 11, 1, 47)) else
                  ["a case without the short packets passed"])
    dense_runs = gen_cases.case_dense_runs()
    results.check("dense_runs case meets the ideal assumptions", dense_ideal_faults(dense_runs))
    results.check("marking, dense_runs case", marking(dense_runs))
    results.check("dense_runs case puts two slices in split runs about the lead limit",
                  dense_run_faults(dense_runs))
    results.check("dense_runs check sees a case without split runs",
                  [] if dense_run_faults(gen_cases.case_mix("workload", 11, 1, 47)) else
                  ["a case without split runs passed"])
    short = gen_cases.CASE_MAKERS["short"]()
    results.check("marking, short case", marking(short))
    results.check("short case restarts after a third and two thirds", restart_faults(short))

    for name in gen_cases.CASE_MAKERS:
        folder = args.cases / name
        if not (folder / "counts.hex").exists():
            results.check(f"case files {name}", [f"{folder} has no counts.hex"])
        else:
            results.check(f"case files {name}", check_case_folder(folder))
            if name == "corrupt":
                results.check("case files corrupt leave the corrupt slice unchanged",
                              corrupt_file_faults(folder, corrupt_case))

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
