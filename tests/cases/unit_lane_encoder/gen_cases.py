#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : element streams and expected records for lane_encoder
# ============================================================================
"""Writes the cases of the lane_encoder unit bench.

Run from the project root as
``python3 tests/cases/unit_lane_encoder/gen_cases.py``. Every case has a
fixed seed, so the files come out the same each time. The expected records
are computed here from the coefficient values, with the code tables of
``model/vlc.py``, and not from the element stream that the bench drives.
"""
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))

from model import vlc  # noqa: E402

# ----------------------------------------------------------------------------
# Formats shared with the RTL
# ----------------------------------------------------------------------------
EL_COPY, EL_DC, EL_AC, EL_EOB, EL_ABORT = range(5)
REC_MB, REC_END, REC_END_ABORT = 1, 2, 3
SLICE_HEADER_BITS = 6
STEPPED_PAIRS = 5


def pack(fields):
    """Concatenate (value, width) pairs, first pair most significant."""
    value = 0
    for part, width in fields:
        if part < 0 or part >= 1 << width:
            raise ValueError(f"{part} does not fit in {width} bits")
        value = (value << width) | part
    return value


def element_word(kind, block=0, pos=0, bits="", run=0, level=0, dc_size=0, mb_col=0,
                 mb_first=0, slice_last=0):
    return pack([(kind, 3), (mb_first, 1), (slice_last, 1), (block, 3), (pos, 17),
                 (int(bits, 2) if bits else 0, 24), (len(bits), 5), (run, 6),
                 (level & 0xFFF, 12), (dc_size, 4), (mb_col, 8)])


def slice_info_word(subscriber, precision, table_one, vertical):
    # pid_idx, subscriber_id, intra_dc_precision, intra_vlc_format,
    # dct_type_present, vertical_position, start_entry, start_offset
    return pack([(0, 3), (subscriber, 32), (precision, 2), (table_one, 1), (1, 1),
                 (vertical, 8), (0, 7), (0, 8)])


# ----------------------------------------------------------------------------
# Stream contents
# ----------------------------------------------------------------------------
@dataclass
class Block:
    dc: int
    pairs: list
    escaped: set = field(default_factory=set)


@dataclass
class Macroblock:
    column: int
    increment: int
    quant: int
    dct_type: int
    blocks: list


@dataclass
class SliceCase:
    subscriber: int
    vertical: int
    precision: int
    table_one: int
    macroblocks: list
    abort_after: tuple = None
    quantiser: int = 1


def chroma(block_index):
    return block_index >= 4


def chain(block_index):
    return max(0, block_index - 3)


# ----------------------------------------------------------------------------
# Original bits and the element stream
# ----------------------------------------------------------------------------
def coefficient_code(table, run, level, escaped):
    if escaped:
        return vlc.ESCAPE + format(run, "06b") + format(level & 0xFFF, "012b")
    return vlc.encode_run_level(table, run, level)


def header_codes(mb):
    codes = []
    escapes = (mb.increment - 1) // 33
    codes += [vlc.MACROBLOCK_ESCAPE] * escapes
    codes.append(vlc.ADDRESS_INCREMENT.encode[mb.increment - 33 * escapes])
    codes.append("01" if mb.quant is not None else "1")
    codes.append(str(mb.dct_type))
    if mb.quant is not None:
        codes.append(format(mb.quant, "05b"))
    return codes


def slice_elements(case):
    """Element words of one slice: one per code word, the slice header's
    quantiser_scale_code and extra_bit_slice first."""
    table = vlc.dct_table(case.table_one)
    predictor = [1 << (7 + case.precision)] * 3
    words = [element_word(EL_COPY, pos=0, bits=format(case.quantiser, "05b") + "0")]
    pos = SLICE_HEADER_BITS
    last = len(case.macroblocks) - 1
    for mb_index, mb in enumerate(case.macroblocks):
        for code_index, code in enumerate(header_codes(mb)):
            escape = code == vlc.MACROBLOCK_ESCAPE and code_index < (mb.increment - 1) // 33
            words.append(element_word(EL_COPY, pos=pos, bits=code, mb_first=int(code_index == 0),
                                      mb_col=0 if escape else mb.column))
            pos += len(code)
        for index, block in enumerate(mb.blocks):
            if case.abort_after == (mb_index, index):
                words.append(element_word(EL_ABORT))
                return words
            diff = block.dc - predictor[chain(index)]
            predictor[chain(index)] = block.dc
            code = vlc.encode_dc(diff, chroma(index))
            words.append(element_word(EL_DC, block=index, pos=pos, bits=code, level=diff,
                                      dc_size=vlc.dc_size(diff), mb_col=mb.column))
            pos += len(code)
            for pair_index, (run, level) in enumerate(block.pairs):
                code = coefficient_code(table, run, level, pair_index in block.escaped)
                words.append(element_word(EL_AC, block=index, pos=pos, bits=code, run=run,
                                          level=level, mb_col=mb.column))
                pos += len(code)
            code = table.encode["eob"]
            words.append(element_word(EL_EOB, block=index, pos=pos, bits=code, mb_col=mb.column,
                                      slice_last=int(mb_index == last and index == 5
                                                     and case.abort_after is None)))
            pos += len(code)
        if case.abort_after == (mb_index, None):
            words.append(element_word(EL_ABORT))
            return words
    return words


# ----------------------------------------------------------------------------
# Expected records
# ----------------------------------------------------------------------------
def step_bits(pattern, case, column):
    row = (((case.subscriber & 0xFF) ^ case.vertical) + column) % 256
    rotate = (case.subscriber >> 8) & 63
    value = pattern[row]
    return ((value >> rotate) | (value << (64 - rotate))) & ((1 << 64) - 1)


def stepped_dc(value, up_bit, precision):
    top = (1 << (8 + precision)) - 1
    if up_bit:
        up = value != top
    else:
        up = value <= 1
    return (value + 1, True) if up else (value - 1, False)


def stepped_level(level, up_bit):
    moved = level + 1 if up_bit else level - 1
    if moved == 0 or abs(moved) > 2047:
        moved = level - 1 if up_bit else level + 1
    return moved


def literal_words(bits):
    return [int(bits[i:i + 64].ljust(64, "0"), 2) for i in range(0, len(bits), 64)]


def slice_records(case, pattern):
    """Record words of one slice, in store order."""
    table = vlc.dct_table(case.table_one)
    predictor = [1 << (7 + case.precision)] * 3
    pos = SLICE_HEADER_BITS
    records = []
    for mb_index, mb in enumerate(case.macroblocks):
        steps = step_bits(pattern, case, mb.column)
        start_predictor = list(predictor)
        original = "".join(header_codes(mb))
        literal = original
        y_offset = len(original)
        dc_values = []
        dc_up = []
        offsets = {}
        marked_previous = None
        for index, block in enumerate(mb.blocks):
            if case.abort_after == (mb_index, index):
                return records + [pack([(REC_END_ABORT, 4), (0, 60)])]
            offsets[index] = (len(original), len(literal))
            diff = block.dc - predictor[chain(index)]
            predictor[chain(index)] = block.dc
            original += vlc.encode_dc(diff, chroma(index))
            marked, up = stepped_dc(block.dc, (steps >> (6 * index)) & 1, case.precision)
            dc_values.append(block.dc)
            dc_up.append(up)
            if index in (0, 4, 5):
                marked_diff = marked - start_predictor[chain(index)]
            else:
                marked_diff = marked - marked_previous
            if index < 4:
                marked_previous = marked
            literal += vlc.encode_dc(marked_diff, chroma(index))
            for pair_index, (run, level) in enumerate(block.pairs):
                original += coefficient_code(table, run, level, pair_index in block.escaped)
                if pair_index < STEPPED_PAIRS:
                    bit = (steps >> (6 * index + 1 + pair_index)) & 1
                    literal += vlc.encode_run_level(table, run, stepped_level(level, bit))
                else:
                    literal += coefficient_code(table, run, level, pair_index in block.escaped)
            original += table.encode["eob"]
            literal += table.encode["eob"]

        markable = y_offset < 64 and len(original) < 4096 and len(literal) < 4096
        words = literal_words(literal) if markable else []
        header = [
            pack([(REC_MB, 4), (pos, 17), (len(original) % 8192, 13),
                  (len(literal) % 8192, 13), (len(words), 7), (int(markable), 1), (0, 9)]),
            pack([(dc_values[0] % 2048, 11), (dc_values[3] % 2048, 11),
                  (dc_values[4] % 2048, 11), (dc_values[5] % 2048, 11),
                  (int(dc_up[0]), 1), (int(dc_up[3]), 1), (int(dc_up[4]), 1),
                  (int(dc_up[5]), 1), (0, 16)]),
            pack([(y_offset % 64, 6), (y_offset % 64, 6),
                  (offsets[4][0] % 4096, 12), (offsets[4][1] % 4096, 12),
                  (offsets[5][0] % 4096, 12), (offsets[5][1] % 4096, 12), (0, 4)]),
        ]
        if case.abort_after == (mb_index, None):
            # The macroblock is still open, because only the next one or the
            # slice end closes it, so the abort takes its place.
            return records + [pack([(REC_END_ABORT, 4), (0, 60)])]
        records += header
        records += words
        pos += len(original)
    return records + [pack([(REC_END, 4), (pos, 17), (0, 43)])]


# ----------------------------------------------------------------------------
# Random contents
# ----------------------------------------------------------------------------
def random_level(rng):
    if rng.random() < 0.04:
        magnitude = rng.choice([rng.randint(41, 2047), 2046, 2047, rng.randint(2, 60)])
    elif rng.random() < 0.5:
        magnitude = 1
    else:
        magnitude = rng.choice([2, 2, 3, 4, 5, 8, 15, 16, 17, 18, 19, 39, 40, 41])
    return magnitude if rng.random() < 0.5 else -magnitude


def random_block(rng, value_range, pair_count, escape_share=0.03):
    dc = rng.randrange(value_range)
    pairs = []
    total = 0
    for _ in range(pair_count):
        run = rng.choice([0, 0, 0, 1, 1, 2, 3, 5, 8, 16, 17, 26, 27, 31, 32, 40])
        if total + run + 1 > 63:
            break
        total += run + 1
        pairs.append((run, random_level(rng)))
    escaped = {i for i in range(len(pairs)) if rng.random() < escape_share}
    return Block(dc, pairs, escaped)


def random_slice(rng, precision, table_one, mb_count, first_column=0, pair_mean=6):
    value_range = 1 << (8 + precision)
    macroblocks = []
    for index in range(mb_count):
        column = first_column + index
        blocks = [random_block(rng, value_range, rng.randint(0, 2 * pair_mean))
                  for _ in range(6)]
        quant = rng.randrange(1, 32) if rng.random() < 0.3 else None
        macroblocks.append(Macroblock(column, column + 1 if index == 0 else 1, quant,
                                      rng.randrange(2), blocks))
    return SliceCase(rng.getrandbits(32), rng.randrange(256), precision, table_one,
                     macroblocks, quantiser=rng.randrange(1, 32))


def edge_slice(rng, precision, table_one):
    """DC values at the ends of their range and levels next to zero, the
    table limits and the escape range, for both step directions."""
    top = (1 << (8 + precision)) - 1
    dc_values = [0, 1, 2, top - 1, top, top // 2]
    levels = [1, -1, 2, -2, 2046, -2046, 2047, -2047, 39, 40, 41, -40, -41, 17, 18, 19]
    macroblocks = []
    column = 3
    for dc_first in dc_values:
        for offset in range(0, len(levels), 5):
            blocks = []
            for index in range(6):
                dc = dc_values[(dc_values.index(dc_first) + index) % len(dc_values)]
                run = [0, 1, 2, 5, 31, 32][index]
                pairs = [(run if k == 0 else 0, levels[(offset + k + index) % len(levels)])
                         for k in range(6)]
                blocks.append(Block(dc, pairs, {1, 3}))
            macroblocks.append(Macroblock(column, column + 1 if column == 3 else 1, None,
                                          rng.randrange(2), blocks))
            column += 1
    return SliceCase(rng.getrandbits(32), rng.randrange(256), precision, table_one,
                     macroblocks)


def long_macroblock(rng, column, precision, escape_all):
    """Every coefficient coded, by escape when escape_all is set."""
    blocks = []
    for _ in range(6):
        pairs = [(0, rng.choice([41, -41, 100, -300]) if escape_all else rng.choice([40, -40]))
                 for _ in range(63)]
        blocks.append(Block(rng.randrange(1 << (8 + precision)), pairs,
                            set(range(63)) if escape_all else set()))
    return Macroblock(column, 1, None, 0, blocks)


def grows_macroblock(rng, column):
    """Run 0 level 40 codes take 16 bits and level 41 takes 24, so stepping
    the first five pairs of every block up lengthens the macroblock by 240
    bits. Filler pairs bring the original close below 4,096 bits."""
    blocks = []
    for _ in range(6):
        pairs = [(0, 40)] * 5 + [(0, 40)] * 36
        blocks.append(Block(rng.randrange(256), pairs))
    return Macroblock(column, 1, None, 0, blocks)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
@dataclass
class Case:
    name: str
    slices: list
    pattern: list
    element_gap: int = 10
    read_gap: int = 10
    grant_gap: int = 50
    read_repeat: int = 1
    read_delay: int = 0
    flip_word: int = None


def case_basic(rng, pattern):
    slices = [
        random_slice(rng, 0, 0, 12),
        random_slice(rng, 1, 1, 10, first_column=7),
        random_slice(rng, 2, 0, 9, first_column=44),
        random_slice(rng, 3, 1, 11),
    ]
    return Case("basic", slices, pattern)


def case_edges(rng, pattern):
    slices = [edge_slice(rng, precision, table_one)
              for precision, table_one in ((0, 0), (0, 1), (3, 0), (2, 1))]
    return Case("edges", slices, pattern, element_gap=0, read_gap=0)


def case_unfit(rng, pattern):
    # Macroblock 0 of the first slice starts at column 200, behind six
    # address escapes, so block 0's DC lies beyond offset 63.
    first = random_slice(rng, 0, 0, 3, first_column=200)
    second = random_slice(rng, 1, 1, 4)
    second.macroblocks.insert(2, long_macroblock(rng, 2, 1, True))
    for later in second.macroblocks[3:]:
        later.column += 1
    third = random_slice(rng, 0, 0, 2)
    # The pattern row of every macroblock in this slice is forced to all ones
    third.subscriber = 0x0000_0055
    third.vertical = 0x55
    third.macroblocks.append(grows_macroblock(rng, 2))
    third.macroblocks.append(long_macroblock(rng, 3, 0, False))
    for index in (2, 3, 4):
        pattern[index] = (1 << 64) - 1
    # Column 255 is also the value the lane holds before a slice's first row
    last = random_slice(rng, 1, 1, 1, first_column=255)
    return Case("unfit", [first, second, third, last], pattern)


def case_abort(rng, pattern):
    inside = random_slice(rng, 0, 1, 5)
    inside.abort_after = (3, 4)
    between = random_slice(rng, 1, 0, 4)
    between.abort_after = (1, None)
    at_start = random_slice(rng, 2, 1, 3)
    at_start.abort_after = (0, 0)
    after = random_slice(rng, 0, 0, 4)
    return Case("abort", [inside, between, at_start, after], pattern)


def case_pressure(rng, pattern):
    slices = [random_slice(rng, 0, rng.randrange(2), 24, pair_mean=12) for _ in range(3)]
    return Case("pressure", slices, pattern, element_gap=0, read_gap=60, read_delay=3000)


def case_slow_rows(rng, pattern):
    """Short slices, each starting one column after the last one ended,
    with a pattern memory that seldom grants. A row fetched for the old slice
    can then arrive after the new slice has started."""
    slices = []
    column = 0
    for _ in range(12):
        slice_case = random_slice(rng, rng.randrange(4), rng.randrange(2), 2, first_column=column,
                                  pair_mean=0)
        slices.append(slice_case)
        column = (column + 2) % 200
    # No row has arrived when the first macroblock of column 255 is taken
    slices.append(random_slice(rng, 0, 0, 1, first_column=255, pair_mean=0))
    return Case("slow_rows", slices, pattern, element_gap=0, read_gap=0, grant_gap=95)


def case_starved(rng, pattern):
    """Small macroblocks while the reader reads every word 20 times in a
    row, so writes to one macro wait and header words fall behind."""
    slices = [random_slice(rng, 0, 1, 40, pair_mean=0), random_slice(rng, 1, 0, 30)]
    return Case("starved", slices, pattern, element_gap=0, read_gap=0, read_repeat=20,
                read_delay=400)


def case_bad(rng, pattern):
    """The basic case with one expected bit inverted, which the bench must
    report as a failure."""
    case = case_basic(rng, pattern)
    case.name = "bad_expect"
    case.flip_word = 40
    return case


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_hex(path, case_name, width, values):
    digits = (width + 3) // 4
    lines = [f"// generated by tests/cases/unit_lane_encoder/gen_cases.py, case {case_name}"]
    lines += [format(value, f"0{digits}x") for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(case):
    folder = HERE / case.name
    folder.mkdir(exist_ok=True)
    elements = []
    slice_words = []
    expect = []
    for slice_case in case.slices:
        elements += slice_elements(slice_case)
        slice_words.append(slice_info_word(slice_case.subscriber, slice_case.precision,
                                           slice_case.table_one, slice_case.vertical))
        expect += slice_records(slice_case, case.pattern)
    if case.flip_word is not None:
        expect[case.flip_word] ^= 1 << 17
    # The source may be held only while the store is full, unless the pattern
    # memory is so slow that the input queue fills while waiting for a row.
    hold_check = int(case.grant_gap <= 50)
    counts = pack([(len(elements), 32), (len(expect), 32), (len(slice_words), 8),
                   (case.element_gap, 8), (case.read_gap, 8), (case.grant_gap, 8),
                   (case.read_repeat, 8), (case.read_delay, 12), (hold_check, 12)])
    write_hex(folder / "counts.hex", case.name, 128, [counts])
    write_hex(folder / "slices.hex", case.name, 62, slice_words)
    write_hex(folder / "elements.hex", case.name, 84, elements)
    write_hex(folder / "pattern.hex", case.name, 64, case.pattern)
    write_hex(folder / "expect.hex", case.name, 64, expect)
    return len(elements), len(expect)


def main():
    failures = vlc.check_tables()
    if failures:
        sys.exit("\n".join(failures))
    builders = [(case_basic, 1), (case_edges, 2), (case_unfit, 3), (case_abort, 4),
                (case_pressure, 5), (case_slow_rows, 6), (case_starved, 7), (case_bad, 1)]
    for builder, seed in builders:
        rng = random.Random(seed)
        pattern = [rng.getrandbits(64) for _ in range(256)]
        case = builder(rng, pattern)
        elements, words = write_case(case)
        print(f"{case.name}: {elements} elements, {words} record words")


if __name__ == "__main__":
    main()
