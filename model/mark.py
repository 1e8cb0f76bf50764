# ============================================================================
# mark.py : macroblock marking, versions, decisions and lane records
# ============================================================================
from dataclasses import dataclass

from . import vlc
from .bits import BitReader, words64
from .video import chroma_block

MASK64 = (1 << 64) - 1
MAX_MARKED_BITS = 4095
LENGTH_MASK = 0x1FFF
AC_LIMIT = 2047
STEPPED_AC = 5

REC_MB = 0x1
REC_END = 0x2
REC_END_ABORT = 0x3


# ----------------------------------------------------------------------------
# Pattern and steps
# ----------------------------------------------------------------------------
def pattern_row(subscriber, vertical_position, column):
    return (((subscriber & 0xFF) ^ vertical_position) + column) & 0xFF


def step_word(row_value, subscriber):
    shift = (subscriber >> 8) & 0x3F
    return ((row_value >> shift) | (row_value << (64 - shift))) & MASK64


def step_value(value, up, low, high):
    """Step by one. A value that would become zero or leave [low, high]
    steps the other way, DC values included."""
    delta = 1 if up else -1
    stepped = value + delta
    if stepped == 0 or stepped < low or stepped > high:
        stepped = value - delta
    return stepped


# ----------------------------------------------------------------------------
# Versions of one macroblock
# ----------------------------------------------------------------------------
@dataclass
class MacroblockVersions:
    start: int
    orig_len: int
    markable: bool
    dc_orig: list            # DC values per block
    dc_marked: list
    u0: str
    u1: str
    m0: str
    m1: str
    offsets_orig: list       # dct_dc_size offsets from the macroblock's first bit
    offsets_marked: list
    steps: int


def _build(mb, dc_values, predictor, ac_codes):
    parts = [mb.header_bits]
    position = len(mb.header_bits)
    predictor = list(predictor)
    offsets = []
    for index, block in enumerate(mb.blocks):
        component = chroma_block(index)
        offsets.append(position)
        code = vlc.encode_dc(dc_values[index] - predictor[component], component > 0)
        predictor[component] = dc_values[index]
        parts.append(code)
        position += len(code)
        for code in ac_codes[index]:
            parts.append(code)
            position += len(code)
        parts.append(block.eob_bits)
        position += len(block.eob_bits)
    return "".join(parts), offsets


def last_dc(dc_values):
    """Predictor values after a macroblock: luminance block 3, Cb, Cr."""
    return (dc_values[3], dc_values[4], dc_values[5])


def macroblock_versions(mb, fields, steps, previous_marked_dc, slice_bits):
    """The four versions of intra macroblock mb of a 4:2:0 I picture.

    previous_marked_dc is the marked (Y3, Cb, Cr) of the macroblock before,
    or None for the first macroblock of the slice."""
    dc_high = (1 << (8 + fields.intra_dc_precision)) - 1
    table = vlc.dct_table(fields.intra_vlc_format)
    dc_orig = [block.dc for block in mb.blocks]
    dc_marked = []
    ac_orig = []
    ac_marked = []
    for index, block in enumerate(mb.blocks):
        bit = 6 * index
        dc_marked.append(step_value(block.dc, (steps >> bit) & 1, 0, dc_high))
        ac_orig.append([c[3] for c in block.coefficients])
        codes = []
        for number, (run, level, _, bits) in enumerate(block.coefficients):
            if number < STEPPED_AC:
                up = (steps >> (bit + 1 + number)) & 1
                codes.append(vlc.encode_run_level(table, run,
                                                  step_value(level, up, -AC_LIMIT, AC_LIMIT)))
            else:
                codes.append(bits)
        ac_marked.append(codes)

    u0, offsets_orig = _build(mb, dc_orig, mb.predictor_in, ac_orig)
    original = slice_bits[mb.start:mb.end]
    if u0 != original:
        raise AssertionError(f"macroblock at bit {mb.start} does not rebuild from its fields")
    m0, offsets_marked = _build(mb, dc_marked, mb.predictor_in, ac_marked)
    if previous_marked_dc is None:
        u1, m1 = u0, m0
    else:
        u1, _ = _build(mb, dc_orig, previous_marked_dc, ac_orig)
        m1, _ = _build(mb, dc_marked, previous_marked_dc, ac_marked)

    fits = (offsets_orig[0] < 64 and offsets_marked[0] < 64
            and max(offsets_orig[4:6] + offsets_marked[4:6]) < 4096)
    markable = fits and len(u0) <= MAX_MARKED_BITS and len(m0) <= MAX_MARKED_BITS
    return MacroblockVersions(mb.start, len(u0), markable, dc_orig, dc_marked, u0, u1, m0, m1,
                              offsets_orig, offsets_marked, steps)


@dataclass
class SliceVersions:
    header_bits: str
    macroblocks: list
    end_bit: int
    payload_bits: int


def slice_versions(decoded, slice_bits, fields, vertical_position, subscriber, pattern):
    """Versions of every macroblock of an offered slice.

    pattern is the list of 256 pattern rows."""
    versions = []
    previous = None
    for mb in decoded.macroblocks:
        row = pattern_row(subscriber, vertical_position, mb.column)
        steps = step_word(pattern[row], subscriber)
        entry = macroblock_versions(mb, fields, steps, previous, slice_bits)
        versions.append(entry)
        previous = last_dc(entry.dc_marked)
    return SliceVersions(slice_bits[:decoded.header_bits], versions, decoded.end_bit,
                         len(slice_bits))


# ----------------------------------------------------------------------------
# Decisions and output
# ----------------------------------------------------------------------------
def chosen_version(entry, marked, previous_marked):
    if marked:
        return entry.m1 if previous_marked else entry.m0
    return entry.u1 if previous_marked else entry.u0


def next_allows(mbs, n):
    """Record n+1 is markable, or n is the last macroblock."""
    return n + 1 == len(mbs) or mbs[n + 1].markable


def greedy_decisions(versions, enabled=True, first=0):
    """Decisions under the marking rule, with every record on time and the
    slice end arrived. Macroblocks before first are held unmarked, as the
    lead rule holds those that are due before the slice end."""
    decisions = []
    d = 0
    previous_marked = False
    mbs = versions.macroblocks
    for n, entry in enumerate(mbs):
        marked = False
        if enabled and n >= first and entry.markable and next_allows(mbs, n):
            after = d + entry.orig_len - len(entry.m1 if previous_marked else entry.m0)
            if after >= 0 and n + 1 < len(mbs):
                after += mbs[n + 1].orig_len - len(mbs[n + 1].u1)
            marked = after >= 0
        d += entry.orig_len - len(chosen_version(entry, marked, previous_marked))
        decisions.append(marked)
        previous_marked = marked
    return decisions


def check_sequence(versions, decisions):
    """Reasons why a decision sequence breaks the marking rule, if any."""
    faults = []
    d = 0
    previous_marked = False
    mbs = versions.macroblocks
    for n, (entry, marked) in enumerate(zip(mbs, decisions)):
        if marked:
            if not entry.markable:
                faults.append(f"macroblock {n} marked but not markable")
            if not next_allows(mbs, n):
                faults.append(f"macroblock {n} marked before an unmarkable macroblock")
            after = d + entry.orig_len - len(entry.m1 if previous_marked else entry.m0)
            if after < 0:
                faults.append(f"macroblock {n} breaks condition 1")
            elif n + 1 < len(mbs) and after + mbs[n + 1].orig_len - len(mbs[n + 1].u1) < 0:
                faults.append(f"macroblock {n} breaks condition 2")
        d += entry.orig_len - len(chosen_version(entry, marked, previous_marked))
        previous_marked = marked
    if d < 0:
        faults.append("slice grew")
    return faults


def splice(versions, decisions):
    """Output payload bits of a slice for a sequence of decisions."""
    parts = [versions.header_bits]
    previous_marked = False
    for entry, marked in zip(versions.macroblocks, decisions):
        parts.append(chosen_version(entry, marked, previous_marked))
        previous_marked = marked
    bits = "".join(parts)
    if len(bits) > versions.payload_bits:
        raise AssertionError("spliced slice is longer than the original")
    return bits.ljust(versions.payload_bits, "0")


def copy_pieces(versions, decisions):
    """Runs of output bits that the splicer copies from the original.

    Each run is (first output bit, end output bit, d), output bit o holding
    original bit o + d. Inside an unmarked macroblock after a marked one the
    three first DC codes are recoded, so d changes at each of them and can
    fall below zero."""
    pieces = []
    previous_marked = False
    output = len(versions.header_bits)
    for entry, marked in zip(versions.macroblocks, decisions):
        base = entry.start - output
        if not marked and previous_marked:
            grow = 0
            copied_from = 0
            for index in (0, 4, 5):
                offset = entry.offsets_orig[index]
                pieces.append((output + copied_from + grow, output + offset + grow, base - grow))
                old = _dc_code_length(entry.u0, offset, index)
                new = _dc_code_length(entry.u1, offset + grow, index)
                grow += new - old
                copied_from = offset + old
            pieces.append((output + copied_from + grow, output + entry.orig_len + grow,
                           base - grow))
        elif not marked:
            pieces.append((output, output + entry.orig_len, base))
        output += len(chosen_version(entry, marked, previous_marked))
        previous_marked = marked
    return pieces


def _dc_code_length(bits, start, index):
    reader = BitReader(bits, start)
    vlc.decode_dc(reader, chroma_block(index) > 0)
    return reader.pos - start


# ----------------------------------------------------------------------------
# Lane records
# ----------------------------------------------------------------------------
def lane_records(versions, aborted=False):
    """Store words a lane writes for one slice, in order."""
    words = []
    for entry in versions.macroblocks:
        lit_len = len(entry.m0) if entry.markable else 0
        literal = words64(entry.m0) if entry.markable else []
        orig_len = entry.orig_len & LENGTH_MASK
        words.append((REC_MB << 60) | (entry.start << 43) | (orig_len << 30)
                     | (lit_len << 17) | (len(literal) << 10) | (int(entry.markable) << 9))
        orig = entry.dc_orig
        up = [int(entry.dc_marked[i] > orig[i]) for i in (0, 3, 4, 5)]
        words.append((orig[0] << 53) | (orig[3] << 42) | (orig[4] << 31) | (orig[5] << 20)
                     | (up[0] << 19) | (up[1] << 18) | (up[2] << 17) | (up[3] << 16))
        offsets_orig = entry.offsets_orig
        offsets_marked = entry.offsets_marked if entry.markable else [0] * 6
        words.append(((offsets_orig[0] & 0x3F) << 58) | ((offsets_marked[0] & 0x3F) << 52)
                     | ((offsets_orig[4] & 0xFFF) << 40) | ((offsets_marked[4] & 0xFFF) << 28)
                     | ((offsets_orig[5] & 0xFFF) << 16) | ((offsets_marked[5] & 0xFFF) << 4))
        words.extend(literal)
    end_type = REC_END_ABORT if aborted else REC_END
    words.append((end_type << 60) | (versions.end_bit << 43))
    return words
