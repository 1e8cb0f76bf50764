#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : stimulus and expected buffer for the splicer unit bench
# =============================================================================
"""Write the case folders that tb/unit/splicer_tb.sv loads.  Every file in
them is generated; run this script from anywhere to rebuild them all.

    python3 tests/cases/unit_splicer/gen_cases.py [OUTDIR]

Streams come from the reference model in model/.  Packets sit back to back
from slot 0, slot s is written at cycle s + 1 and read for the egress at
cycle 4096 + s, so rd_slot equals the cycle modulo 4096.  The expected
buffer applies the splicer's decision rules to each handed-over slice at
the cycle its END record is committed.  A case stops if any lead decision
could change within the window in which the splicer may take it.
"""

import bisect
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model import content, ingress, mark, ts, video          # noqa: E402
from model.bits import from_bytes                             # noqa: E402
from model.gen_cases import (COARSE, LANES, LIGHT_PROFILE, MARKED_PIDS,  # noqa: E402
                             negative_boundary, random_pattern, random_table)
from model.programs import video_packets, video_program       # noqa: E402

SLOTS = 4096
PL_DEPTH = 96
STREAM_WORDS = 4096
D_MAX = 511
REWRITE_LEAD = 64
BEATS = 47

HAND_OVER_DELAY = 3       # cycles from the start code's slot to the hand-over
END_DELAY = 10            # cycles from the last payload slot to the slice end
RECORD_DELAY = 20         # cycles from a macroblock's last slot to its record
READY_DELAY = 12          # cycles from the slice end to the END record
RELEASE_ESTIMATE = 200    # cycles from the END record to a free context


# -----------------------------------------------------------------------------
# Stream layout
# -----------------------------------------------------------------------------
class Layout:
    """Packets back to back from slot 0, with their packet list entries."""

    def __init__(self, packets, table):
        assert len(packets) <= PL_DEPTH, len(packets)
        assert len(packets) * BEATS <= SLOTS - 200, len(packets)
        self.schedule = ts.schedule(packets, BEATS)
        self.table = table
        self.memory = [0] * SLOTS
        for beat, entry in enumerate(self.schedule.beats):
            self.memory[beat] = entry.data
        streams, _, _ = ingress._pid_streams(self.schedule, table)
        self.streams = streams
        first_beat = self.schedule.first_beat
        es_first = {}
        for pid_stream in streams.values():
            for beat, lane in pid_stream.locations:
                number = bisect.bisect_right(first_beat, beat) - 1
                offset = 4 * (beat - first_beat[number]) + lane
                es_first[number] = min(es_first.get(number, 188), offset)
        pid_of = {entry.pid: index for index, entry in enumerate(table)}
        self.entries = []
        last = {}
        for number, packet in enumerate(packets):
            pid = ((packet.data[1] & 0x1F) << 8) | packet.data[2]
            entry = dict(slot=BEATS * number, pid=pid_of.get(pid, 7), linked=number in es_first,
                         es_start=es_first.get(number, 4), next=None)
            if entry["linked"]:
                if entry["pid"] in last:
                    self.entries[last[entry["pid"]]]["next"] = number
                last[entry["pid"]] = number
            self.entries.append(entry)
        self.slots_used = BEATS * len(packets)

    def packet_of(self, beat):
        return bisect.bisect_right(self.schedule.first_beat, beat) - 1


# -----------------------------------------------------------------------------
# Decisions
# -----------------------------------------------------------------------------
def lead_ok(slot, cycle, remaining):
    """The rest of the slice, remaining bytes at one byte a cycle after
    REWRITE_LEAD cycles, is written before the egress reaches slot."""
    return (slot - cycle) % SLOTS >= REWRITE_LEAD + remaining


def decisions_for(versions, slot_of_byte, ready, window, slice_bytes):
    """Decisions of the splicer for a slice taken at cycle ready or up to
    window(n) cycles later for macroblock n."""
    mbs = versions.macroblocks
    decisions = []
    d = 0
    previous = False
    for n, entry in enumerate(mbs):
        last = n + 1 == len(mbs)
        slot = slot_of_byte(entry.start // 8)
        remaining = slice_bytes - entry.start // 8
        early = lead_ok(slot, ready, remaining)
        late = lead_ok(slot, ready + window(n), remaining)
        if early != late:
            raise ValueError(f"macroblock {n}: lead changes inside the window")
        marked = False
        if entry.markable and (last or mbs[n + 1].markable) and early:
            first = d + entry.orig_len - len(entry.m1 if previous else entry.m0)
            second = first if last else first + mbs[n + 1].orig_len - len(mbs[n + 1].u1)
            marked = 0 <= first <= D_MAX and 0 <= second <= D_MAX
        d += entry.orig_len - len(mark.chosen_version(entry, marked, previous))
        decisions.append(marked)
        previous = marked
    return decisions


# -----------------------------------------------------------------------------
# Case assembly
# -----------------------------------------------------------------------------
class Case:
    def __init__(self, name, layout, pattern):
        self.name = name
        self.layout = layout
        self.pattern = pattern
        self.expected = list(layout.memory)
        self.events = []
        self.store = {lane: [] for lane in range(LANES)}
        self.lane_free_at = [0] * LANES
        self.lane_open = {lane: [] for lane in range(LANES)}
        self.lane_commit = [0] * LANES
        self.totals = dict(mb=0, marked=0, slices=0, dropped=0, bytes=0)
        self.summary = []
        self.spliced = []

    def add_slices(self, result, ready_at=None, abort=(), window=None):
        """Hand over every offered slice. ready_at maps a slice number to the
        cycle of its END record, abort lists slices that end aborted."""
        ready_at = ready_at or {}
        window = window or (lambda n: 200 + 20 * n)
        layout = self.layout
        for offered in result.slices:
            assert not offered.aborted
            bits = from_bytes(offered.payload)
            decoded = ingress.decode_offered(offered)
            versions = mark.slice_versions(decoded, bits, offered.fields,
                                           offered.vertical_position, offered.subscriber,
                                           self.pattern)
            locations = layout.streams[offered.pid_index].locations
            start_index = locations.index(offered.locations[0]) - 1
            start_beat, start_lane = locations[start_index]
            start_entry = layout.packet_of(start_beat)
            start_offset = 4 * (start_beat - layout.schedule.first_beat[start_entry]) + start_lane

            def slot_of_byte(index, offered=offered):
                return offered.locations[min(index, len(offered.locations) - 1)][0]

            packet_ends = {index for index in range(len(offered.locations) - 1)
                           if layout.packet_of(offered.locations[index][0])
                           != layout.packet_of(offered.locations[index + 1][0])}

            hand_over = start_beat + 1 + HAND_OVER_DELAY
            end_cycle = offered.locations[-1][0] + 1 + END_DELAY
            aborted = offered.number in abort
            ready = ready_at.get(offered.number, end_cycle + READY_DELAY)

            # Lowest lane that is idle and has a free context. A slice that
            # finds none passes unchanged and is not handed over.
            open_count = [sum(1 for release in self.lane_open[l] if release > hand_over)
                          for l in range(LANES)]
            idle = [l for l in range(LANES) if self.lane_free_at[l] < hand_over and open_count[l] < 2]
            if not idle:
                self.summary.append(f"slice {offered.number}: no free lane, passes unchanged")
                continue
            lane = idle[0]
            self.lane_free_at[lane] = ready
            self.lane_open[lane].append(ready + RELEASE_ESTIMATE)

            words = mark.lane_records(versions, aborted)
            base = len(self.store[lane])
            self.store[lane].extend(words)
            self.events.append((hand_over, 1, lane, offered.pid_index, start_entry, start_offset))
            self.events.append((hand_over + 1, 4, lane, base % 512, 0, 0))
            position = base
            for entry in versions.macroblocks:
                position += 3 + (len(mark.words64(entry.m0)) if entry.markable else 0)
                last_slot = slot_of_byte((entry.start + entry.orig_len - 1) // 8)
                commit = min(max(hand_over + 2, last_slot + 1 + RECORD_DELAY), ready - 1)
                commit = max(commit, self.lane_commit[lane])
                self.lane_commit[lane] = commit
                self.events.append((commit, 3, lane, position, 0, 0))
            ready = max(ready, self.lane_commit[lane] + 1)
            self.lane_commit[lane] = ready
            self.events.append((ready, 3, lane, position + 1, 0, 0))
            self.events.append((end_cycle, 2, lane, len(offered.payload), int(aborted), 0))

            marked = 0
            if not aborted:
                decisions = decisions_for(versions, slot_of_byte, max(ready, end_cycle), window,
                                          len(offered.payload))
                assert not mark.check_sequence(versions, decisions)
                marked = sum(decisions)
                if marked:
                    self.spliced.append((offered.number, versions, decisions, packet_ends))
                    output = mark.splice(versions, decisions)
                    for (beat, byte_lane), value in zip(offered.locations, to_bytes(output)):
                        shift = 24 - 8 * byte_lane
                        self.expected[beat] = (self.expected[beat] & ~(0xFF << shift)) | (value << shift)
                    self.totals["bytes"] += len(offered.payload)
                self.totals["mb"] += len(decisions)
                self.totals["marked"] += marked
                self.totals["slices"] += marked > 0
            self.summary.append(
                f"slice {offered.number}: PID index {offered.pid_index}, lane {lane}, "
                f"{len(versions.macroblocks)} macroblocks, {marked} marked, "
                f"{len(offered.payload)} bytes, slots {start_beat}..{offered.locations[-1][0]}, "
                f"ready {ready}" + (", aborted" if aborted else ""))
        return self

    def write(self, out_dir, wrong=False):
        out_dir.mkdir(parents=True, exist_ok=True)
        note = f"// Generated by tests/cases/unit_splicer/gen_cases.py, case {self.name}\n"
        layout = self.layout

        def write(name, lines):
            (out_dir / name).write_text(note + "".join(line + "\n" for line in lines))

        entry_lines = []
        for index in range(PL_DEPTH):
            if index < len(layout.entries):
                e = layout.entries[index]
                nxt = e["next"] if e["next"] is not None else 0
                value = ((e["slot"] << 30) | (BEATS << 24) | (1 << 23) | (1 << 22)
                         | (e["linked"] << 21) | (e["pid"] << 18) | (1 << 17)
                         | (e["es_start"] << 9) | (e["linked"] << 8) | (nxt << 1)
                         | (e["next"] is not None))
            else:
                value = 0
            entry_lines.append("%011x" % value)
        write("entries.hex", entry_lines)
        write("memory.hex", ["%08x" % word for word in layout.memory])
        expected = list(self.expected)
        if wrong:
            changed = [s for s in range(SLOTS) if expected[s] != layout.memory[s]]
            assert changed, "nothing rewritten to spoil"
            expected[changed[len(changed) // 2]] ^= 0x00010000
        write("expected.hex", ["%08x" % word for word in expected])
        for lane in range(LANES):
            assert len(self.store[lane]) <= STREAM_WORDS, len(self.store[lane])
        write("store.hex", ["%016x" % (self.store[lane][a] if a < len(self.store[lane]) else 0)
                            for lane in range(LANES) for a in range(STREAM_WORDS)])
        events = sorted(self.events)
        write("events.hex", ["%08x_%1x_%1x_%04x_%02x_%02x" % e for e in events]
              + ["ffffffff_0_0_0000_00_00"])
        write("counts.hex", ["%04x" % self.totals[k] for k in ("mb", "marked", "slices", "dropped")]
              + ["%04x" % layout.slots_used, "%04x" % self.totals["bytes"]])
        lines = self.summary + [
            f"{len(layout.entries)} packets, {self.totals['mb']} macroblocks, "
            f"{self.totals['marked']} marked, {self.totals['slices']} slices marked"]
        if wrong:
            lines.append("one expected byte is deliberately wrong, so the bench must fail")
        (out_dir / "summary.txt").write_text(note.replace("// ", "# ") + "\n".join(lines) + "\n")


def d_after(versions, decisions):
    """d after each macroblock of a decision sequence."""
    values = []
    d = 0
    previous = False
    for entry, marked in zip(versions.macroblocks, decisions):
        d += entry.orig_len - len(mark.chosen_version(entry, marked, previous))
        values.append(d)
        previous = marked
    return values


def ends_marked_in_byte(versions, decisions, packet_ends):
    """The last macroblock goes out marked with d = 0 and ends inside a
    byte, so only zero fill completes that byte."""
    return (decisions[-1] and d_after(versions, decisions)[-1] == 0
            and versions.end_bit % 8 != 0)


def marked_after_shared_byte(versions, decisions, packet_ends):
    """Macroblock n+1 is marked and starts inside the last byte of an
    unmarked macroblock n that follows a marked one and brings d back to 0,
    and that byte's leading bits differ from the original ones."""
    mbs = versions.macroblocks
    d = d_after(versions, decisions)
    output = mark.splice(versions, decisions)
    original = mark.splice(versions, [False] * len(mbs))
    for n in range(1, len(mbs) - 1):
        start = mbs[n + 1].start
        first = start - start % 8
        if (decisions[n - 1] and not decisions[n] and decisions[n + 1] and d[n] == 0
                and start % 8 and output[first:start] != original[first:start]):
            return True
    return False


def restart_at_packet_end(versions, decisions, packet_ends):
    """Macroblocks n-1 to n+2 go out marked, unmarked with d = 0 and an end
    inside a byte, unmarked, and marked, and n+2 starts inside the last byte
    of a packet's payload. Macroblock n is written up to the end of that
    byte, and n+2 starts again from its beginning."""
    mbs = versions.macroblocks
    d = d_after(versions, decisions)
    for n in range(1, len(mbs) - 2):
        start = mbs[n + 2].start
        if (decisions[n - 1] and not decisions[n] and not decisions[n + 1] and decisions[n + 2]
                and d[n] == 0 and mbs[n + 1].start % 8 and start % 8
                and start // 8 in packet_ends):
            return True
    return False


def to_bytes(bits):
    bits = bits + "0" * (-len(bits) % 8)
    return [int(bits[i:i + 8], 2) for i in range(0, len(bits), 8)]


def parse(layout):
    return ingress.parse(layout.schedule, layout.table, True)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def case_marked(seed=3):
    rng = random.Random(seed)
    program = video_program(rng, MARKED_PIDS[0], 176, 32, 1, "intra",
                            profile=content.Profile(detail=2.0, levels=COARSE, max_slice_mbs=11))
    packets = [ts.null_packet(), ts.null_packet()] + video_packets(program, rng)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    layout = Layout(packets, table)
    return Case("marked", layout, pattern).add_slices(parse(layout))


def case_late(seed=5):
    """The first slice's END record comes when the egress is close to its
    first byte, so that the lead rule cuts the slice into two parts."""
    rng = random.Random(seed)
    program = video_program(rng, MARKED_PIDS[0], 352, 16, 1, "intra",
                            profile=content.Profile(detail=2.0, levels=COARSE, max_slice_mbs=22))
    packets = [ts.null_packet()] * 4 + video_packets(program, rng)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    layout = Layout(packets, table)
    result = parse(layout)
    first = result.slices[0]
    start_slot = first.locations[0][0]
    # Ready cycles from late to early, until the lead lets the tail of the
    # slice be marked and no decision lies near the window's edges
    for offset in range(-3, -2000, -3):
        ready = SLOTS + start_slot + offset
        try:
            case = Case("late", Layout(packets, table), pattern)
            case.add_slices(parse(case.layout), ready_at={first.number: ready},
                            window=lambda n: 40 + 16 * n)
        except ValueError:
            continue
        mbs = case.totals["mb"]
        if 0 < case.totals["marked"]:
            case.summary.append(f"slice {first.number} ready at cycle {ready}, {mbs} macroblocks "
                                f"in the case")
            return case
    raise RuntimeError("no unambiguous ready cycle")


def case_dr07(seed=81):
    rng = random.Random(seed)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    for attempt in range(200):
        program = video_program(rng, MARKED_PIDS[0], 128, 48, 1, "intra", profile=LIGHT_PROFILE)
        program.es, program.layout = video.write_stream(program.sequence, program.pictures)
        found = negative_boundary(program, table[0], pattern)
        if found:
            break
    else:
        raise RuntimeError("no slice with a negative d found")
    boundary, slice_number, output_bit = found
    program.es_breaks = {boundary}
    packets = [ts.null_packet()] + video_packets(program, rng)
    layout = Layout(packets, table)
    case = Case("dr07", layout, pattern).add_slices(parse(layout))
    case.summary.append(f"attempt {attempt}: slice {slice_number}, packet boundary before output "
                        f"bit {output_bit}, where d is below zero")
    return case


def case_aborted(seed=7):
    rng = random.Random(seed)
    program = video_program(rng, MARKED_PIDS[0], 176, 32, 1, "intra",
                            profile=content.Profile(detail=2.0, levels=COARSE, max_slice_mbs=11))
    packets = [ts.null_packet()] + video_packets(program, rng)
    table = random_table(rng, [MARKED_PIDS[0]])
    pattern = random_pattern(rng)
    layout = Layout(packets, table)
    result = parse(layout)
    return Case("aborted", layout, pattern).add_slices(result, abort={result.slices[0].number})


def case_back_to_back(seed=11):
    rng = random.Random(seed)
    programs = [
        video_program(rng, MARKED_PIDS[0], 352, 48, 1, "intra",
                      profile=content.Profile(detail=2.0, levels=COARSE, max_slice_mbs=22)),
        video_program(rng, MARKED_PIDS[1], 320, 48, 1, "intra",
                      profile=content.Profile(detail=5.0, levels=COARSE, max_slice_mbs=20)),
        video_program(rng, MARKED_PIDS[2], 352, 32, 1, "intra",
                      profile=content.Profile(detail=2.0, levels=COARSE, max_slice_mbs=22)),
        video_program(rng, MARKED_PIDS[3], 176, 64, 1, "intra",
                      profile=content.Profile(levels=COARSE, max_slice_mbs=11)),
    ]
    queues = [video_packets(program, rng, 1000 * n) for n, program in enumerate(programs)]
    packets = [ts.null_packet()] + ts.interleave(rng, queues, [1.0] * len(queues))
    packets = packets[:PL_DEPTH - 2]
    table = random_table(rng, MARKED_PIDS[:4])
    pattern = random_pattern(rng)
    layout = Layout(packets, table)
    return Case("back_to_back", layout, pattern).add_slices(parse(layout),
                                                            window=lambda n: 1500)


def small_program_case(name, seed, wanted, note):
    """First small marked program, from seed on, in which some marked slice
    meets wanted(versions, decisions, packet_ends)."""
    for attempt in range(seed, seed + 500):
        rng = random.Random(attempt)
        program = video_program(rng, MARKED_PIDS[0], 176, 32, 1, "intra",
                                profile=content.Profile(detail=2.0, levels=COARSE, max_slice_mbs=11))
        packets = [ts.null_packet(), ts.null_packet()] + video_packets(program, rng)
        table = random_table(rng, [MARKED_PIDS[0]])
        pattern = random_pattern(rng)
        layout = Layout(packets, table)
        case = Case(name, layout, pattern).add_slices(parse(layout))
        found = [number for number, versions, decisions, packet_ends in case.spliced
                 if wanted(versions, decisions, packet_ends)]
        if found:
            case.summary.append(f"seed {attempt}: in slice {found[0]}, {note}")
            return case
    raise RuntimeError(f"no program for case {name}")


def case_end_fill(seed=10):
    """The bits left unwritten in the last byte hold whatever the entry
    image held there. In the first match (seed 8) that was zero, so the
    search starts at seed 10, where it is not."""
    return small_program_case("end_fill", seed, ends_marked_in_byte,
                              "the last macroblock is marked and ends inside a byte with d = 0")


def case_shared_byte(seed=1):
    return small_program_case("shared_byte", seed, marked_after_shared_byte,
                              "a marked macroblock starts in a byte that holds recoded bits")


def case_restart_end(seed=1):
    return small_program_case("restart_end", seed, restart_at_packet_end,
                              "a marked macroblock starts again in a byte that ends a packet")


CASES = {
    "marked": case_marked,
    "late": case_late,
    "dr07": case_dr07,
    "aborted": case_aborted,
    "back_to_back": case_back_to_back,
    "end_fill": case_end_fill,
    "shared_byte": case_shared_byte,
    "restart_end": case_restart_end,
}


def main():
    out_root = Path(sys.argv[1]) if len(sys.argv) > 1 else HERE
    for name, build in CASES.items():
        case = build()
        case.write(out_root / name)
        print(f"{name}: " + case.summary[-1])
        if name == "marked":
            case.write(out_root / "marked_wrong", wrong=True)


if __name__ == "__main__":
    main()
