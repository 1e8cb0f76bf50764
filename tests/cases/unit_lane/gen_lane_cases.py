#!/usr/bin/env python3
# ============================================================================
# gen_lane_cases.py : slices and expected elements for the lane decoder bench
# ============================================================================
"""Writes the stimulus of tb/unit/lane_decoder_tb.sv into this folder.

Run from anywhere: python3 tests/cases/unit_lane/gen_lane_cases.py
The seed is fixed, so the files come out the same on every run.
"""
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))

from model import vlc  # noqa: E402

SEED = 20261221

# ----------------------------------------------------------------------------
# Element kinds and end modes (rtl/wme_pkg.sv, tb/unit/lane_decoder_tb.sv)
# ----------------------------------------------------------------------------
EL_COPY, EL_DC, EL_AC, EL_EOB, EL_ABORT = range(5)

END_NORMAL = 0
END_ABORT_PULSE = 1
END_LANE_DROP = 2
END_SYNTAX = 3

PACKET_BEATS = 47
SLOTS = 4096
LINES = 1024
LIST_DEPTH = 96


def pack_element(kind, mb_first=0, slice_last=0, block=0, pos=0, bits=0, length=0, run=0,
                 level=0, dc_size=0, mb_col=0):
    word = kind
    for value, width in ((mb_first, 1), (slice_last, 1), (block, 3), (pos, 17), (bits, 24),
                         (length, 5), (run, 6), (level & 0xFFF, 12), (dc_size, 4),
                         (mb_col, 8)):
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{value} does not fit in {width} bits")
        word = (word << width) | value
    return word


# ----------------------------------------------------------------------------
# Slice writer with the elements the decoder must give
# ----------------------------------------------------------------------------
class Slice:
    """Every code word is one element. Elements stay dictionaries until the
    files are written, so that end() can flag the last one."""

    def __init__(self, intra_vlc_format, dct_type_present):
        self.table = vlc.dct_table(intra_vlc_format)
        self.intra_vlc_format = intra_vlc_format
        self.dct_type_present = dct_type_present
        self.bits = []
        self.elements = []
        self.column_sum = 0
        self.column = 0

    @property
    def pos(self):
        return sum(len(part) for part in self.bits)

    def put(self, code):
        self.bits.append(code)

    def emit(self, kind, code="", **fields):
        self.elements.append(dict(kind=kind, pos=self.pos, bits=int(code, 2) if code else 0,
                                  length=len(code), **fields))
        self.put(code)

    def header(self, qscale, extra_bytes):
        if not extra_bytes:
            self.emit(EL_COPY, format(qscale, "05b") + "0")
            return
        self.emit(EL_COPY, format(qscale, "05b"))
        for byte in extra_bytes:
            self.emit(EL_COPY, "1" + format(byte, "08b"))
        self.emit(EL_COPY, "0")

    def start(self, increment):
        """Escapes and address increment; the first carries mb_first."""
        self.column_sum += increment
        self.column = (self.column_sum - 1) & 0xFF
        first = 1
        while increment > 33:
            self.emit(EL_COPY, vlc.MACROBLOCK_ESCAPE, mb_first=first)
            increment -= 33
            first = 0
        self.emit(EL_COPY, vlc.ADDRESS_INCREMENT.encode[increment], mb_first=first,
                  mb_col=self.column)

    def copy(self, code):
        self.emit(EL_COPY, code, mb_col=self.column)

    def macroblock(self, increment, quant, dct_type, blocks):
        self.start(increment)
        self.copy(vlc.MB_TYPE_I.encode[(1 if quant is not None else 0, 0, 0, 0, 1)])
        if self.dct_type_present:
            self.copy(str(dct_type))
        if quant is not None:
            self.copy(format(quant, "05b"))
        for index, (differential, pairs) in enumerate(blocks):
            code = vlc.encode_dc(differential, index >= 4)
            self.emit(EL_DC, code, block=index, level=differential,
                      dc_size=vlc.dc_size(differential), mb_col=self.column)
            for run, level, escaped in pairs:
                if escaped:
                    code = vlc.ESCAPE + format(run, "06b") + format(level & 0xFFF, "012b")
                else:
                    code = vlc.encode_run_level(self.table, run, level)
                self.emit(EL_AC, code, block=index, run=run, level=level, mb_col=self.column)
            self.emit(EL_EOB, self.table.encode["eob"], block=index, mb_col=self.column)

    def end(self, extra_zero_bytes=0):
        self.elements[-1]["slice_last"] = 1
        self.put("0" * (-self.pos % 8))
        self.put("0" * (8 * extra_zero_bytes))

    def data(self):
        text = "".join(self.bits)
        return bytes(int(text[i:i + 8], 2) for i in range(0, len(text), 8))


# ----------------------------------------------------------------------------
# Random macroblock content
# ----------------------------------------------------------------------------
def random_differential(rng):
    size = rng.choice([0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11])
    if size == 0:
        return 0
    magnitude = rng.randrange(1 << (size - 1), 1 << size)
    return magnitude if rng.random() < 0.5 else -magnitude


def random_pairs(rng, dense=False):
    pairs = []
    position = 0
    count = 63 if dense else rng.choice([0, 1, 2, 3, 5, 8, 12, 20])
    for _ in range(count):
        run = 0 if dense else rng.choice([0, 0, 0, 1, 1, 2, 3, 5, 8, 13, 20, 31])
        if position + run + 1 > 63:
            break
        position += run + 1
        roll = rng.random()
        if roll < 0.7:
            magnitude = rng.randint(1, 3)
        elif roll < 0.9:
            magnitude = rng.randint(4, 40)
        else:
            magnitude = rng.randint(41, 2047)
        level = magnitude if rng.random() < 0.5 else -magnitude
        escaped = (run, magnitude) not in vlc.RUN_LEVEL_PAIRS or rng.random() < 0.05
        pairs.append((run, level, escaped))
    return pairs


def random_blocks(rng, dense_block=None):
    return [(random_differential(rng), random_pairs(rng, dense=(index == dense_block)))
            for index in range(6)]


def random_slice(rng, intra_vlc_format, dct_type_present, macroblocks, escapes=False):
    piece = Slice(intra_vlc_format, dct_type_present)
    piece.header(rng.randrange(1, 32), [rng.randrange(256) for _ in range(rng.choice([0, 0, 1, 3]))])
    for number in range(macroblocks):
        increment = rng.choice([1, 1, 1, 1, 2, 5, 17, 33])
        if escapes and number == 0:
            increment = rng.choice([34, 67, 100])
        quant = rng.randrange(1, 32) if rng.random() < 0.3 else None
        piece.macroblock(increment, quant, rng.randrange(2), random_blocks(rng))
    piece.end(rng.choice([0, 0, 1, 2]))
    return piece


# ----------------------------------------------------------------------------
# Transport layout: packets, packet list entries and delay-buffer lines
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, piece, end_mode=END_NORMAL, expected=None, slice_bytes=None):
        self.name = name
        self.piece = piece
        self.end_mode = end_mode
        self.expected = piece.elements if expected is None else expected
        self.payload = piece.data()
        self.slice_bytes = len(self.payload) if slice_bytes is None else slice_bytes
        self.prefix = 5
        self.header_bytes = (4, 30)
        self.gap_cycles = 0
        self.split_packets = False
        self.others = False
        self.base_slot = 0
        self.first_index = 0
        self.end_delay = 5
        self.random_ready = False
        self.abort_cycle = 0
        self.tail_delay = 0


def layout(case, rng):
    """Place the elementary stream in packets, list entries and lines."""
    es = bytes(rng.randrange(1, 256) for _ in range(case.prefix))
    es += b"\x00\x00\x01" + bytes([rng.randrange(1, 0xB0)])
    start_byte = len(es) - 1
    es += case.payload
    last_slice_byte = start_byte + case.slice_bytes
    cut_at = last_slice_byte + 1 if case.tail_delay else None
    es += b"\x00\x00\x01\xB5" + bytes(rng.randrange(256) for _ in range(40))

    entries = []
    image = {}
    slot = case.base_slot
    index = case.first_index
    cycle = 0
    consumed = 0
    start_entry = start_offset = None
    previous_linked = None
    arrived = 0
    while consumed < len(es):
        if case.others and rng.random() < 0.4:
            entries.append(dict(index=index, arrival=cycle, slot=slot, beats=PACKET_BEATS,
                                es_start=0, linked=False))
            for k in range(4 * PACKET_BEATS):
                image[(4 * slot + k) % (4 * SLOTS)] = 0x47 if k == 0 else rng.randrange(256)
            slot = (slot + PACKET_BEATS) % SLOTS
            index = (index + 1) % LIST_DEPTH
            cycle += PACKET_BEATS + case.gap_cycles
            continue
        header = rng.randint(*case.header_bytes)
        packet = bytearray([0x47] + [rng.randrange(256) for _ in range(header - 1)])
        take = min(4 * PACKET_BEATS - header, len(es) - consumed)
        if cut_at is not None and consumed < cut_at:
            take = min(take, cut_at - consumed)
        packet += es[consumed:consumed + take]
        packet += bytes(0xFF for _ in range(4 * PACKET_BEATS - len(packet)))
        parts = [(0, PACKET_BEATS)]
        if case.split_packets and rng.random() < 0.5:
            cut = rng.randint((header + 3) // 4 + 1, PACKET_BEATS - 1)
            parts = [(0, cut), (cut, PACKET_BEATS - cut)]
        for first_beat, beats in parts:
            es_start = header if first_beat == 0 else 0
            entry = dict(index=index, arrival=cycle + first_beat, slot=(slot + first_beat) % SLOTS,
                         beats=beats, es_start=es_start, linked=True)
            low = 4 * first_beat + (es_start if first_beat == 0 else 0)
            high = 4 * (first_beat + beats)
            packet_offset = header
            if start_entry is None and low <= packet_offset + start_byte - consumed < high:
                start_entry = index
                start_offset = packet_offset + start_byte - consumed - 4 * first_beat
            if low <= packet_offset + last_slice_byte - consumed < high:
                arrived = entry["arrival"] + beats
            if previous_linked is not None:
                previous_linked["next"] = index
            previous_linked = entry
            entries.append(entry)
            index = (index + 1) % LIST_DEPTH
        for k in range(4 * PACKET_BEATS):
            image[(4 * slot + k) % (4 * SLOTS)] = packet[k]
        slot = (slot + PACKET_BEATS) % SLOTS
        consumed += take
        cycle += PACKET_BEATS + case.gap_cycles
        if consumed == cut_at:
            cycle += case.tail_delay

    first_line = (4 * case.base_slot) // 16
    last_byte = 4 * ((slot - case.base_slot) % SLOTS) + 4 * case.base_slot
    line_count = (last_byte + 15) // 16 - first_line
    lines = []
    for number in range(line_count):
        line = (first_line + number) % LINES
        value = 0
        for n in range(16):
            byte = image.get((16 * line + n) % (4 * SLOTS), 0)
            value |= byte << (32 * (n // 4) + 24 - 8 * (n % 4))
        lines.append(value)
    return entries, lines, first_line, start_entry, start_offset, arrived


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def hand_built():
    cases = []

    # Table B-14, one macroblock, codes chosen by hand
    piece = Slice(0, 1)
    piece.header(8, [])
    blocks = [(0, [(0, 1, False), (1, -1, False), (0, 2, False)]),
              (-1, []),
              (3, [(2, 1, False), (0, 40, False)]),
              (255, [(31, 1, False)]),
              (-2047, [(5, 300, True)]),
              (1, [(0, -2047, True), (1, 18, False)])]
    piece.macroblock(1, None, 0, blocks)
    piece.macroblock(2, 17, 1, [(0, [])] * 6)
    piece.end()
    cases.append(Case("hand_b14", piece))

    # Table B-15, extra slice bytes, a macroblock escape
    piece = Slice(1, 0)
    piece.header(31, [0x80, 0x00])
    blocks = [(7, [(0, 15, False), (9, 1, False), (1, 3, False)]),
              (0, [(2, 3, False), (16, 1, False), (0, -8, False)]),
              (-5, [(0, 1, False), (0, 1, False)]),
              (100, [(4, 2, False), (5, -2, False)]),
              (-1, [(14, 1, False), (1, 18, False)]),
              (2, [(0, 16, False), (3, 3, False)])]
    piece.macroblock(34, 3, 0, blocks)
    piece.end(3)
    cases.append(Case("hand_b15_escape", piece))
    return cases


def fault_case(name, rng, intra_vlc_format, bad_bits, good_pairs=()):
    """A slice whose third macroblock has a fault in its first block."""
    piece = Slice(intra_vlc_format, 1)
    piece.header(4, [])
    for _ in range(2):
        piece.macroblock(1, None, 0, random_blocks(rng))
    piece.start(1)
    piece.copy("1")
    piece.copy("0")
    piece.emit(EL_DC, "100", block=0, dc_size=0, mb_col=piece.column)
    for run, level in good_pairs:
        piece.emit(EL_AC, vlc.encode_run_level(piece.table, run, level), block=0,
                   run=run, level=level, mb_col=piece.column)
    expected = list(piece.elements)
    piece.put(bad_bits)
    piece.put("1" * 64)
    piece.put("0" * (-piece.pos % 8))
    return Case(name, piece, END_SYNTAX, expected)


def faults(rng):
    cases = [
        fault_case("fault_no_code", rng, 0, "000000000000" + "1"),
        fault_case("fault_b15_gap", rng, 1, "000000011101" + "0"),
        fault_case("fault_escape_zero", rng, 0, "000001" + "000011" + "000000000000"),
        fault_case("fault_escape_2048", rng, 1, "000001" + "000000" + "100000000000"),
        fault_case("fault_positions", rng, 0, "000001" + "111111" + "000000000101", [(0, 1)]),
    ]

    # 64 coefficient positions: 63 are legal, one more is a fault
    piece = Slice(0, 0)
    piece.header(2, [])
    piece.macroblock(1, None, 0, [(0, [(0, 1, False)] * 63)] + [(0, [])] * 5)
    piece.start(1)
    piece.copy("1")
    piece.emit(EL_DC, "100", block=0, dc_size=0, mb_col=piece.column)
    for _ in range(63):
        piece.emit(EL_AC, "110", block=0, run=0, level=1, mb_col=piece.column)
    expected = list(piece.elements)
    piece.put("110" + "10" + "1" * 40)
    piece.put("0" * (-piece.pos % 8))
    cases.append(Case("fault_64_positions", piece, END_SYNTAX, expected))

    # Address increment from the unused region 0000 0010
    piece = Slice(0, 0)
    piece.header(2, [])
    piece.macroblock(1, None, 0, random_blocks(rng))
    expected = list(piece.elements)
    piece.put("00000010101" + "1" * 40)
    piece.put("0" * (-piece.pos % 8))
    cases.append(Case("fault_increment", piece, END_SYNTAX, expected))

    # Eight macroblock escapes exceed the seven the lane counts. The first
    # seven are handed over before the eighth is seen.
    piece = Slice(0, 0)
    piece.header(2, [])
    piece.macroblock(1, None, 0, random_blocks(rng))
    for number in range(7):
        piece.emit(EL_COPY, vlc.MACROBLOCK_ESCAPE, mb_first=int(number == 0))
    expected = list(piece.elements)
    piece.put(vlc.MACROBLOCK_ESCAPE + "1" + "1" * 40)
    piece.put("0" * (-piece.pos % 8))
    cases.append(Case("fault_eight_escapes", piece, END_SYNTAX, expected))

    # The slice ends inside an escape code word
    piece = Slice(0, 0)
    piece.header(9, [])
    piece.macroblock(1, None, 0, random_blocks(rng))
    piece.start(1)
    piece.copy("1")
    piece.emit(EL_DC, "100", block=0, dc_size=0, mb_col=piece.column)
    escape_start = piece.pos
    expected = list(piece.elements)
    piece.put(vlc.ESCAPE + "000001" + "000000000011" + "10")
    piece.put("1" * (-piece.pos % 8))
    piece.put("10" * 40)
    case = Case("fault_cut_escape", piece, END_SYNTAX, expected,
                slice_bytes=(escape_start + 12) // 8)
    case.tail_delay = 3000
    cases.append(case)

    # A slice header with the next start code behind it
    for extra in ([], [0x5A]):
        piece = Slice(0, 1)
        piece.header(12, extra)
        expected = list(piece.elements)
        piece.put("0" * (-piece.pos % 8))
        cases.append(Case(f"fault_no_macroblock_{len(extra)}", piece, END_SYNTAX, expected))
    return cases


def sweep_cases():
    """Every code word of B-1, B-12, B-13 and both coefficient tables, both signs."""
    cases = []
    for table_one in (0, 1):
        pairs = [(run, level * sign) for run, level in vlc.RUN_LEVEL_PAIRS for sign in (1, -1)]
        blocks = []
        current = []
        position = 0
        for run, level in pairs:
            if position + run + 1 > 63:
                blocks.append(current)
                current = []
                position = 0
            current.append((run, level, False))
            position += run + 1
        blocks.append(current)
        blocks.append([(0, 1, True), (60, -2047, True), (0, 2047, True)])
        differentials = [0] + [sign * ((1 << size) - 1 - offset)
                               for size in range(1, 12) for sign in (1, -1) for offset in (0, 1)
                               if (1 << size) - 1 - offset >= 1 << (size - 1)]
        piece = Slice(table_one, 1 - table_one)
        piece.header(1 + table_one, [0xFF] * table_one)
        increment = 1
        while blocks or differentials or increment <= 33:
            content = []
            for index in range(6):
                differential = differentials.pop(0) if differentials else index
                content.append((differential, blocks.pop(0) if blocks else []))
            quant = increment % 32 if increment % 2 else None
            piece.macroblock(increment, quant, increment % 2, content)
            increment += 1
        piece.end()
        cases.append(Case(f"sweep_table_{table_one}", piece))
    return cases


def random_cases(rng):
    cases = []
    for number in range(14):
        table_one = number % 2
        piece = random_slice(rng, table_one, number % 3 != 0, rng.randint(1, 8),
                             escapes=(number % 5 == 4))
        case = Case(f"random_{number:02d}", piece)
        case.gap_cycles = rng.choice([0, 0, 1, 13, 400, 3000])
        case.split_packets = number % 4 == 1
        case.others = number % 3 == 2
        case.base_slot = rng.randrange(SLOTS)
        case.first_index = rng.randrange(LIST_DEPTH)
        case.end_delay = rng.choice([1, 5, 100, 2000])
        case.random_ready = number % 2 == 1
        case.header_bytes = rng.choice([(4, 4), (4, 30), (9, 183)]) if number % 7 else (4, 184)
        case.prefix = rng.choice([0, 5, 150, 183])
        cases.append(case)

    # Long slices at full data rate for the throughput figure
    for number in range(2):
        piece = random_slice(rng, number, 1, 40)
        case = Case(f"throughput_{number}", piece)
        case.base_slot = 4096 - 200
        case.first_index = 90
        cases.append(case)

    # Slice bit 0 in the next entry: the start code ends a packet
    piece = random_slice(rng, 0, 1, 2)
    case = Case("start_at_packet_end", piece)
    case.header_bytes = (4, 4)
    case.prefix = 4 * PACKET_BEATS - 4 - 4
    cases.append(case)

    # Aborts from the ingress and from the splicer in mid-slice
    for mode, name in ((END_ABORT_PULSE, "abort_slice_end"), (END_LANE_DROP, "abort_lane_drop")):
        piece = random_slice(rng, 1, 1, 12)
        case = Case(name, piece, mode)
        case.abort_cycle = 150
        case.random_ready = True
        cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def main():
    rng = random.Random(SEED)
    cases = hand_built() + sweep_cases() + faults(rng) + random_cases(rng)

    table, list_words, line_words, expect_words, names = [], [], [], [], []
    for case in cases:
        entries, lines, first_line, start_entry, start_offset, arrived = layout(case, rng)
        flags = (case.piece.intra_vlc_format | case.piece.dct_type_present << 1
                 | case.end_mode << 2 | case.random_ready << 4
                 | start_offset << 8 | start_entry << 16)
        table += [flags,
                  case.slice_bytes | case.end_delay << 16,
                  len(list_words) | len(entries) << 16,
                  len(line_words) | len(lines) << 16,
                  first_line,
                  len(expect_words) | len(case.expected) << 16,
                  arrived,
                  case.abort_cycle]
        for entry in entries:
            nxt = entry.get("next")
            list_words.append(entry["arrival"] << 48 | entry["index"] << 41 | entry["slot"] << 29
                              | entry["beats"] << 23 | entry["es_start"] << 15
                              | (nxt or 0) << 8 | (nxt is not None) << 7 | entry["linked"] << 6)
        line_words += lines
        expect_words += [pack_element(**element) for element in case.expected]
        names.append(case.name)

    def write(name, words, digits, title):
        with open(HERE / name, "w") as out:
            out.write(f"// Generated by gen_lane_cases.py ({title}). Do not edit.\n")
            for word in words:
                out.write(f"{word:0{digits}x}\n")

    write("cases.hex", table, 8, "8 words per case")
    write("list.hex", list_words, 16, "packet list entries")
    write("lines.hex", line_words, 32, "delay-buffer lines")
    write("expect.hex", expect_words, 21, "lane_elem_t per element")
    with open(HERE / "count.hex", "w") as out:
        out.write("// Generated by gen_lane_cases.py (case count). Do not edit.\n")
        out.write(f"{len(cases):08x}\n")
    with open(HERE / "names.txt", "w") as out:
        out.write("# Generated by gen_lane_cases.py (case names in bench order). Do not edit.\n")
        out.write("\n".join(names) + "\n")
    print(f"{len(cases)} cases, {len(expect_words)} elements, {len(line_words)} lines, "
          f"{len(list_words)} list entries")


if __name__ == "__main__":
    main()
