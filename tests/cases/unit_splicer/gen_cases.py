#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : stimulus and expected output for the splicer unit bench
# =============================================================================
"""Build one transport stream with marked slices, run the reference model of
the splicer on it and write the memory images that tb/unit/splicer_tb.sv
loads.  Every file written here is generated; run this script to rebuild
them.

    python3 gen_cases.py OUTDIR [--wrong]

--wrong flips one expected byte, so that the bench can be seen to fail.
"""

import random
import sys
from pathlib import Path

SLOTS = 4096
PL_DEPTH = 96
STORE_WORDS = 256
LEAD_SLOTS = 32
START_CYCLE = 400          # egress cycle of slot 0
SPLICE_DEPTH = 6
REC_MB, REC_END = 1, 2
NEVER = 1 << 30

# -----------------------------------------------------------------------------
# DC size codes (ISO/IEC 13818-2 tables B-12 and B-13)
# -----------------------------------------------------------------------------
LUMA_SIZE = ["100", "00", "01", "101", "110", "1110", "11110", "111110",
             "1111110", "11111110", "111111110", "111111111"]
CHROMA_SIZE = ["00", "01", "10", "110", "1110", "11110", "111110", "1111110",
               "11111110", "111111110", "1111111110", "1111111111"]


def dc_code(diff, chroma):
    size = abs(diff).bit_length()
    prefix = (CHROMA_SIZE if chroma else LUMA_SIZE)[size]
    if size == 0:
        return prefix
    value = diff if diff > 0 else diff + (1 << size) - 1
    return prefix + format(value, "0%db" % size)


def bits_of(rng, count):
    return "".join(rng.choice("01") for _ in range(count))


def to_bytes(bits):
    bits = bits + "0" * (-len(bits) % 8)
    return [int(bits[i:i + 8], 2) for i in range(0, len(bits), 8)]


# -----------------------------------------------------------------------------
# Slices and records
# -----------------------------------------------------------------------------
class Macroblock:
    def __init__(self):
        self.fields = {}


def make_slice(rng, count, pred_start, shrink, plan=None):
    """Original bits, marked versions and records of one slice.

    plan may fix the DC values of macroblocks (index -> dict)."""
    plan = plan or {}
    header = bits_of(rng, rng.randint(12, 30))
    original = header
    pred = dict(pred_start)
    blocks = []
    for index in range(count):
        fixed = plan.get(index, {})
        values = {
            "y_first": fixed.get("y_first", pred["y"] + rng.randint(-6, 6)),
            "y_last": fixed.get("y_last", rng.randint(90, 130)),
            "cb": fixed.get("cb", pred["cb"] + rng.randint(-5, 5)),
            "cr": fixed.get("cr", pred["cr"] + rng.randint(-5, 5)),
        }
        ups = {name: fixed.get(name + "_up", rng.random() < 0.5)
               for name in ("y_first", "y_last", "cb", "cr")}
        marked_value = {name: values[name] + (1 if ups[name] else -1) for name in values}

        head = bits_of(rng, rng.randint(6, 14))
        gaps = [bits_of(rng, rng.randint(20, 60)) for _ in range(3)]
        orig_codes = [dc_code(values["y_first"] - pred["y"], False),
                      dc_code(values["cb"] - pred["cb"], True),
                      dc_code(values["cr"] - pred["cr"], True)]
        mb_orig, offsets_orig = "", []
        mb_orig += head
        for code, gap in zip(orig_codes, gaps):
            offsets_orig.append(len(mb_orig))
            mb_orig += code + gap

        # Marked version: same layout, other filler, a few bits shorter
        lit_codes = [dc_code(marked_value["y_first"] - pred["y"], False),
                     dc_code(marked_value["cb"] - pred["cb"], True),
                     dc_code(marked_value["cr"] - pred["cr"], True)]
        cut = fixed.get("shrink", shrink(rng))
        if fixed.get("exact"):
            cut = sum(len(c) for c in lit_codes) - sum(len(c) for c in orig_codes)
        lit_gaps = list(gaps)
        lit_gaps[2] = "0" * max(0, len(gaps[2]) - cut)
        lit_head = bits_of(rng, len(head))
        mb_lit, offsets_lit = lit_head, []
        for code, gap in zip(lit_codes, lit_gaps):
            offsets_lit.append(len(mb_lit))
            mb_lit += code + bits_of(rng, len(gap))

        block = Macroblock()
        block.fields = dict(orig_start=len(original), orig_len=len(mb_orig),
                            lit=mb_lit, offsets_orig=offsets_orig,
                            offsets_lit=offsets_lit, values=values, ups=ups)
        blocks.append(block)
        original += mb_orig
        pred = {"y": values["y_last"], "cb": values["cb"], "cr": values["cr"]}
    end_pos = len(original)
    original += "0" * (-len(original) % 8)
    return original, blocks, end_pos


def record_words(blocks, end_pos):
    """Record words of a slice and the index of each record's first word."""
    words, starts = [], []
    for block in blocks:
        f = block.fields
        lit = f["lit"]
        lit_words = (len(lit) + 63) // 64
        w0 = (REC_MB << 60) | (f["orig_start"] << 43) | (f["orig_len"] << 30) \
            | (len(lit) << 17) | (lit_words << 10) | (1 << 9)
        v, u = f["values"], f["ups"]
        w1 = (v["y_first"] << 53) | (v["y_last"] << 42) | (v["cb"] << 31) | (v["cr"] << 20) \
            | (u["y_first"] << 19) | (u["y_last"] << 18) | (u["cb"] << 17) | (u["cr"] << 16)
        oo, ol = f["offsets_orig"], f["offsets_lit"]
        w2 = (oo[0] << 58) | (ol[0] << 52) | (oo[1] << 40) | (ol[1] << 28) | (oo[2] << 16) | (ol[2] << 4)
        starts.append(len(words))
        words += [w0, w1, w2]
        padded = lit + "0" * (lit_words * 64 - len(lit))
        words += [int(padded[i:i + 64], 2) for i in range(0, len(padded), 64)]
    starts.append(len(words))
    words.append((REC_END << 60) | (end_pos << 43))
    return words, starts


# -----------------------------------------------------------------------------
# Reference model of the splicer's rules
# -----------------------------------------------------------------------------
def step(value, up):
    return value + 1 if up else value - 1


def model_slice(original, blocks, end_pos, slice_bytes, present, end_arrived, run_of_bit,
                enable=True):
    """Output bits of one slice, and its counts.

    present(i, run) tells whether record i (len(blocks) is the end record) is
    committed when the generator works on run number run; end_arrived(run)
    does the same for the slice end.  run_of_bit(o) is the run that holds
    output bit o."""
    total = 8 * slice_bytes
    out = []
    r = 0
    mode = "seek"
    prev_marked = False
    pred = None
    any_marked = False
    end_seen = False
    dropped = False
    counts = {"mb": 0, "marked": 0, "first": 0}
    record = 0
    d_track = []

    def orig_bit(position):
        return original[position] if position < len(original) else "0"

    def lengths(block, prev_pred, marked):
        f = block.fields
        v, u = f["values"], f["ups"]
        if marked:
            mine = [step(v["y_first"], u["y_first"]), step(v["cb"], u["cb"]), step(v["cr"], u["cr"])]
        else:
            mine = [v["y_first"], v["cb"], v["cr"]]
        orig_pred = [prev_pred["y"], prev_pred["cb"], prev_pred["cr"]]
        mark_pred = [step(prev_pred["y"], prev_pred["y_up"]), step(prev_pred["cb"], prev_pred["cb_up"]),
                     step(prev_pred["cr"], prev_pred["cr_up"])]
        new = [dc_code(mine[k] - mark_pred[k], k != 0) for k in range(3)]
        old = [len(dc_code(mine[k] - orig_pred[k], k != 0)) for k in range(3)]
        return new, old

    def emit(index, d):
        nonlocal prev_marked, pred, any_marked, r
        block = blocks[index]
        f = block.fields
        run = run_of_bit(len(out))
        next_present = present(index + 1, run)
        marked_len = len(f["lit"])
        if prev_marked:
            new, old = lengths(block, pred, True)
            marked_len += sum(len(c) for c in new) - sum(old)
        margin = d + f["orig_len"] - marked_len
        fits = margin >= 0
        if fits and next_present and index + 1 < len(blocks):
            nv = blocks[index + 1].fields["values"]
            v, u = f["values"], f["ups"]
            grow = 0
            for k, (mine, nxt, up) in enumerate([(v["y_last"], nv["y_first"], u["y_last"]),
                                                 (v["cb"], nv["cb"], u["cb"]),
                                                 (v["cr"], nv["cr"], u["cr"])]):
                grow += len(dc_code(nxt - step(mine, up), k != 0)) - len(dc_code(nxt - mine, k != 0))
            fits = margin - grow >= 0
        marked = enable and end_arrived(run) and next_present and fits
        source = f["lit"] if marked else original[r:r + f["orig_len"]]
        points = f["offsets_lit"] if marked else f["offsets_orig"]
        start = len(out)
        if prev_marked:
            new, old = lengths(block, pred, marked)
            bits, position = "", 0
            for k in range(3):
                for bit in source[position:points[k]]:
                    bits += bit
                    d_track.append((start + len(bits), r + points[k] - (start + len(bits))))
                position = points[k] + old[k]
                for bit in new[k]:
                    bits += bit
                    d_track.append((start + len(bits), r + position - (start + len(bits))))
            bits += source[position:]
        else:
            bits = source
        out.extend(bits)
        counts["mb"] += 1
        counts["marked"] += marked
        counts["first"] += marked and not any_marked
        r += f["orig_len"]
        v, u = f["values"], f["ups"]
        pred = {"y": v["y_last"], "cb": v["cb"], "cr": v["cr"],
                "y_up": u["y_last"], "cb_up": u["cb"], "cr_up": u["cr"]}
        prev_marked = marked
        any_marked |= marked

    while len(out) < total:
        run = run_of_bit(len(out))
        if mode == "seek":
            if present(record, run):
                if record == len(blocks):
                    if end_pos <= r:
                        end_seen = True
                        mode = "zero" if end_pos == r else "copy"
                        continue
                else:
                    start = blocks[record].fields["orig_start"]
                    if start < r:
                        record += 1
                        continue
                    if start == r:
                        emit(record, r - len(out))
                        mode = "after"
                        continue
            out.append(orig_bit(r))
            r += 1
        elif mode == "after":
            record += 1
            run = run_of_bit(len(out))
            d = r - len(out)
            if not present(record, run):
                if any_marked or d != 0:
                    mode = "copy"
                    dropped = True
                else:
                    mode = "seek"
            elif record == len(blocks):
                end_seen = True
                mode = "zero"
            else:
                emit(record, d)
        elif mode == "copy":
            out.append(orig_bit(r) if r < total else "0")
            r += 1
        else:
            out.append("0")
    return "".join(out[:total]), counts, end_seen, dropped, d_track


# -----------------------------------------------------------------------------
# Stream assembly
# -----------------------------------------------------------------------------
class Stream:
    def __init__(self):
        self.entries = []          # dicts in list order
        self.memory = {}           # slot -> 32-bit beat
        self.slot = 0

    def packet(self, pid_idx, linked, es_start, payload):
        """One 188-byte packet; payload fills bytes es_start..187."""
        data = [0x47, 0x40 | pid_idx, 0x00, 0x10] + [0xff] * (es_start - 4) + payload
        assert len(data) == 188, len(data)
        index = len(self.entries)
        entry = dict(index=index, slot=self.slot, beats=47, pid=pid_idx, linked=linked,
                     es_start=es_start, next=None, data=data)
        self.entries.append(entry)
        for beat in range(47):
            word = data[4 * beat:4 * beat + 4]
            self.memory[self.slot + beat] = (word[0] << 24) | (word[1] << 16) | (word[2] << 8) | word[3]
        self.slot += 47
        return entry

    def idle(self, cycles):
        self.slot += cycles


def main():
    out_dir = Path(sys.argv[1])
    wrong = "--wrong" in sys.argv
    rng = random.Random(20261221)
    stream = Stream()
    pred0 = {"y": 128, "cb": 128, "cr": 128}

    # Slices: (name, pid, lane, macroblocks, record plan, end plan, shrink)
    slices = []

    def shrink_some(r):
        return r.randint(0, 10)

    # A: two slices on PID 0 back to back (lane 0 both contexts), B on PID 1
    # interleaved, so contexts switch at every packet.
    slices.append(dict(name="a1", pid=0, lane=0, mbs=9, shrink=shrink_some))
    # a2: the macroblock after a marked one grows its luminance code by two
    # bits and shrinks both chroma codes by one, so d dips to -2.
    dip = {0: dict(shrink=-8), 1: dict(shrink=-8), 2: dict(shrink=-8),
           3: dict(y_last=100, y_last_up=False, cb=50, cb_up=True, cr=60, cr_up=True, exact=True),
           4: dict(y_first=103, cb=52, cr=62, shrink=-8)}
    slices.append(dict(name="a2", pid=0, lane=0, mbs=7, shrink=shrink_some, plan=dip, dip=True,
                       missing_from=5))
    slices.append(dict(name="b1", pid=1, lane=1, mbs=10, shrink=shrink_some))
    # c1: sparse program with late records and a late slice end
    slices.append(dict(name="c1", pid=2, lane=2, mbs=14, shrink=shrink_some, sparse=True))

    for spec in slices:
        original, blocks, end_pos = make_slice(rng, spec["mbs"], pred0, spec["shrink"], spec.get("plan"))
        spec.update(original=original, blocks=blocks, end_pos=end_pos,
                    slice_bytes=len(original) // 8)

    # ES byte streams per PID: start code, vertical position, slice bytes
    def es_for(names):
        data, marks = [0x00, 0x00, 0x01, 0xb2, 0x11, 0x22], []
        for name in names:
            spec = next(s for s in slices if s["name"] == name)
            data += [0x00, 0x00, 0x01, 0x05]
            spec["es_vpos"] = len(data) - 1
            data += to_bytes(spec["original"])
        data += [0x00, 0x00, 0x01, 0xb3, 0x12, 0x34]
        return data

    es = {0: es_for(["a1", "a2"]), 1: es_for(["b1"]), 2: es_for(["c1"])}

    # a2's packet boundary: place it where d < 0 in the model output
    a2 = next(s for s in slices if s["name"] == "a2")
    all_present = lambda i, run: i < a2["missing_from"] if a2.get("missing_from") else True
    _, _, _, _, d_track = model_slice(a2["original"], a2["blocks"], a2["end_pos"], a2["slice_bytes"],
                                      all_present, lambda run: True, lambda o: 0)
    dip_bytes = [o // 8 for o, d in d_track if d < 0 and o % 8 == 0]
    assert dip_bytes, "no byte boundary with d below zero"
    dip_byte = dip_bytes[0]

    # Packetize: choose es_start per packet so that a2's dip falls on a
    # packet boundary of PID 0.
    def packetize(pid, data, boundary=None):
        packets, position, first = [], 0, True
        while position < len(data):
            room = 184
            if boundary is not None and position < boundary < position + room:
                room = max(boundary - position, 1)
            take = data[position:position + room]
            es_start = 188 - len(take)
            if len(take) < room:
                es_start = 188 - len(take)
            packets.append((es_start, take))
            position += len(take)
            first = False
        return packets

    a2_start = a2["es_vpos"] + 1
    packets = {0: packetize(0, es[0], a2_start + dip_byte), 1: packetize(1, es[1]), 2: packetize(2, es[2])}

    # Lay out: fillers first so the egress is running, then interleave PIDs
    # 0 and 1, and PID 2 with long gaps of filler traffic.
    filler = lambda: stream.packet(7, False, 4, [0xaa] * 184)
    for _ in range(3):
        filler()
    order = []
    queues = {pid: list(p) for pid, p in packets.items()}
    c_gap_after = 2
    c_sent = 0
    while any(queues.values()):
        for pid in (0, 1):
            if queues[pid]:
                order.append(pid)
                es_start, take = queues[pid].pop(0)
                entry = stream.packet(pid, True, es_start, take)
        if queues[2] and (len(order) % 3 == 0):
            es_start, take = queues[2].pop(0)
            entry = stream.packet(2, True, es_start, take)
            c_sent += 1
            if c_sent == c_gap_after:
                for _ in range(4):
                    filler()
        filler()
    for _ in range(2):
        filler()
    assert len(stream.entries) < PL_DEPTH
    assert stream.slot < SLOTS - 64

    # Links and ES byte positions of each PID
    last = {}
    es_map = {0: [], 1: [], 2: []}
    for entry in stream.entries:
        if entry["linked"]:
            if entry["pid"] in last:
                last[entry["pid"]]["next"] = entry["index"]
            last[entry["pid"]] = entry
            for offset in range(entry["es_start"], 188):
                es_map[entry["pid"]].append((entry["index"], offset))

    def egress_cycle(entry_index, offset=0):
        entry = stream.entries[entry_index]
        return START_CYCLE + entry["slot"] + offset // 4

    # Slice timing, records and model
    events = []
    store = {lane: {} for lane in range(4)}
    commit = {lane: 0 for lane in range(4)}
    expected = dict(stream.memory)
    totals = {"mb": 0, "marked": 0, "first": 0, "dropped": 0}
    lane_base = {lane: 0 for lane in range(4)}
    for spec in slices:
        pid, lane = spec["pid"], spec["lane"]
        start_entry, start_offset = es_map[pid][spec["es_vpos"]]
        first_byte = spec["es_vpos"] + 1
        byte_loc = es_map[pid][first_byte:first_byte + spec["slice_bytes"]]
        runs = []
        for entry_index, _ in byte_loc:
            if not runs or runs[-1] != entry_index:
                runs.append(entry_index)
        run_start_cycle = [egress_cycle(e) - LEAD_SLOTS - 4 for e in runs]

        def run_of_bit(o, byte_loc=byte_loc, runs=runs):
            index = min(o // 8, len(byte_loc) - 1)
            return runs.index(byte_loc[index][0])

        words, starts = record_words(spec["blocks"], spec["end_pos"])
        base = lane_base[lane]
        commit_cycle = [1] * len(starts)
        end_cycle = 2
        if spec.get("missing_from") is not None:
            for i in range(spec["missing_from"], len(starts)):
                commit_cycle[i] = NEVER
        if spec.get("sparse"):
            # Slice end and all records arrive in the long gap before the
            # third packet of the slice.
            gap_cycle = egress_cycle(runs[1], 187) + 40
            assert gap_cycle < run_start_cycle[2] - 20
            end_cycle = gap_cycle
            commit_cycle = [gap_cycle] * len(starts)
        present = lambda i, run, cc=commit_cycle, rs=run_start_cycle: cc[i] < rs[run]
        arrived = lambda run, ec=end_cycle, rs=run_start_cycle: ec < rs[run]
        bits, counts, end_seen, dropped, _ = model_slice(spec["original"], spec["blocks"], spec["end_pos"],
                                                         spec["slice_bytes"], present, arrived, run_of_bit)
        for key in ("mb", "marked", "first"):
            totals[key] += counts[key]
        newer_started = any(s["lane"] == lane and slices.index(s) > slices.index(spec) for s in slices)
        if dropped or (not end_seen and not newer_started):
            totals["dropped"] += 1
        spec["counts"] = counts
        for (entry_index, offset), value in zip(byte_loc, to_bytes(bits)):
            slot = stream.entries[entry_index]["slot"] + offset // 4
            shift = 24 - 8 * (offset % 4)
            expected[slot] = (expected[slot] & ~(0xff << shift)) | (value << shift)

        # Events: hand-over early, records into the lane store
        events.append((10 + 2 * slices.index(spec), 1, lane, pid, start_entry, start_offset))
        events.append((20 + 2 * slices.index(spec), 4, lane, base, 0, 0))
        for i, word in enumerate(words):
            store[lane][(base + i) % STORE_WORDS] = word
        record_of_word = []
        for i in range(len(starts)):
            stop = starts[i + 1] if i + 1 < len(starts) else len(words)
            record_of_word += [i] * (stop - starts[i])
        for i in range(len(starts)):
            if commit_cycle[i] < NEVER:
                stop = starts[i + 1] if i + 1 < len(starts) else len(words)
                events.append((max(commit_cycle[i], 21 + 2 * slices.index(spec)), 3, lane,
                               (base + stop) % (2 * STORE_WORDS), 0, 0))
        lane_base[lane] = (base + len(words)) % (2 * STORE_WORDS)
        events.append((end_cycle + 22 + 2 * slices.index(spec) if end_cycle < 100 else end_cycle,
                       2, lane, spec["slice_bytes"], 0, 0))
    events.sort()

    if wrong:
        victim = next(s for s in slices if s["name"] == "a1")
        entry_index, offset = es_map[0][victim["es_vpos"] + 20]
        slot = stream.entries[entry_index]["slot"] + offset // 4
        expected[slot] ^= 0x01000000 >> (8 * (offset % 4))

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------
    out_dir.mkdir(parents=True, exist_ok=True)
    note = "// Generated by tests/cases/unit_splicer/gen_cases.py; do not edit\n"

    def write(name, lines):
        (out_dir / name).write_text(note + "".join(line + "\n" for line in lines))

    entry_lines = []
    for index in range(PL_DEPTH):
        if index < len(stream.entries):
            e = stream.entries[index]
            nxt = e["next"] if e["next"] is not None else 0
            value = (e["slot"] << 30) | (e["beats"] << 24) | (1 << 23) | (1 << 22) | (e["linked"] << 21) \
                | (e["pid"] << 18) | (1 << 17) | (e["es_start"] << 9) | (e["linked"] << 8) \
                | (nxt << 1) | (e["next"] is not None)
        else:
            value = 0
        entry_lines.append("%011x" % value)
    write("entries.hex", entry_lines)
    write("memory.hex", ["%08x" % stream.memory.get(s, 0) for s in range(SLOTS)])
    slot_lines = []
    owner = {}
    for e in stream.entries:
        for beat in range(47):
            owner[e["slot"] + beat] = (e["index"], beat)
    for s in range(SLOTS):
        if s in owner:
            index, beat = owner[s]
            slot_lines.append("%04x" % ((1 << 15) | ((beat == 46) << 14) | (index << 6) | beat))
        else:
            slot_lines.append("0000")
    write("slots.hex", slot_lines)
    write("expected.hex", ["%08x" % expected.get(s, 0) for s in range(SLOTS)])
    write("store.hex", ["%016x" % store[lane].get(a, 0) for lane in range(4) for a in range(STORE_WORDS)])
    write("events.hex", ["%08x_%1x_%1x_%04x_%02x_%02x" % e for e in events] + ["ffffffff_0_0_0000_00_00"])
    write("counts.hex", ["%04x" % totals[k] for k in ("mb", "marked", "first", "dropped")]
          + ["%04x" % stream.slot])
    summary = ["%s: %d macroblocks, %d marked, %d bytes" % (s["name"], s["counts"]["mb"], s["counts"]["marked"],
                                                           s["slice_bytes"]) for s in slices]
    (out_dir / "summary.txt").write_text("".join(line + "\n" for line in summary))
    print("\n".join(summary))

    # Differential codes for the encoder check: every input, both tables
    codes = []
    for chroma in (0, 1):
        for raw in range(4096):
            diff = raw - 4096 if raw >= 2048 else raw
            if -2047 <= diff <= 2047:
                code = dc_code(diff, chroma)
                codes.append("%06x_%02x" % (int(code, 2), len(code)))
            else:
                codes.append("000000_00")
    write("dc_codes.hex", codes)


if __name__ == "__main__":
    main()
