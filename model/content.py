# ============================================================================
# content.py : random but plausible pictures for the test streams
# ============================================================================
from dataclasses import dataclass

from .video import (B_PICTURE, CHROMA_420, I_PICTURE, P_PICTURE, Block, Macroblock,
                    Picture, Sequence, Slice, chroma_block)


@dataclass
class Profile:
    detail: float = 6.0              # mean AC pairs per luminance block
    chroma_detail: float = 2.0
    big_level: float = 0.03          # share of levels coded by escape
    edge_dc: float = 0.04            # share of DC values at the ends of the range
    quant_mb: float = 0.1
    huge_mb: float = 0.0             # macroblocks longer than 4,095 bits
    intra_slice_flag: float = 0.1
    zero_bytes: float = 0.1
    slices_per_row: tuple = (1, 2, 3)
    max_slice_mbs: int = 0           # 0: no limit
    # Cumulative shares of level magnitudes 1, 2, 3-5, 6-20, 21-45; the rest escape.
    levels: tuple = (0.55, 0.75, 0.87, 0.95, 0.985)


def _levels(rng, count, run_bias, shares):
    pairs = []
    position = 0
    for _ in range(count):
        if rng.random() < 0.85:
            run = min(int(rng.expovariate(1.0 / run_bias)), 20)
        else:
            run = rng.randrange(0, 32)
        if position + run + 1 > 63:
            break
        draw = rng.random()
        if draw < shares[0]:
            magnitude = 1
        elif draw < shares[1]:
            magnitude = 2
        elif draw < shares[2]:
            magnitude = rng.randrange(3, 6)
        elif draw < shares[3]:
            magnitude = rng.randrange(6, 21)
        elif draw < shares[4]:
            magnitude = rng.randrange(21, 46)
        else:
            magnitude = rng.choice([rng.randrange(46, 2048), 2047, 2046, 255, 256])
        pairs.append((run, magnitude if rng.random() < 0.5 else -magnitude))
        position += run + 1
    return pairs


def _huge_pairs(rng):
    return [(0, rng.choice([-1, 1]) * rng.randrange(100, 2048)) for _ in range(63)]


class ContentSource:
    """Draws pictures for one program from its own seeded generator."""

    def __init__(self, rng, sequence, profile):
        self.rng = rng
        self.sequence = sequence
        self.profile = profile
        self.picture_number = 0

    def _dc(self, around, precision):
        high = (1 << (8 + precision)) - 1
        if self.rng.random() < self.profile.edge_dc:
            return self.rng.choice([0, 1, 2, high, high - 1])
        spread = 6 << precision
        return max(0, min(high, around + int(self.rng.gauss(0, spread))))

    def intra_macroblock(self, column, picture, around):
        rng = self.rng
        profile = self.profile
        precision = picture.intra_dc_precision
        mb = Macroblock(column, "intra")
        if picture.coding_type == I_PICTURE and rng.random() < profile.quant_mb:
            mb.quant = rng.randrange(1, 32)
        if picture.frame_pred_frame_dct == 0:
            mb.dct_type = rng.randrange(2)
        if picture.concealment:
            mb.motion = [rng.randrange(-3, 4), rng.randrange(-3, 4)]
        huge = rng.random() < profile.huge_mb
        for index in range(self.sequence.block_count):
            component = chroma_block(index)
            dc = self._dc(around[component], precision)
            around[component] = dc
            if huge and index in (2, 3, 5):
                pairs = _huge_pairs(rng)
            else:
                mean = profile.detail if component == 0 else profile.chroma_detail
                count = int(rng.expovariate(1.0 / mean)) if mean > 0 else 0
                pairs = _levels(rng, count, 1.5 if component == 0 else 2.5, profile.levels)
            mb.blocks.append(Block(dc, pairs))
        return mb

    def inter_macroblock(self, column, picture):
        rng = self.rng
        if picture.coding_type == P_PICTURE:
            return Macroblock(column, "forward", motion=[rng.randrange(-4, 5), rng.randrange(-4, 5)])
        kind = rng.choice(["forward", "backward", "interpolated"])
        vectors = 2 if kind == "interpolated" else 1
        return Macroblock(column, kind, motion=[rng.randrange(-4, 5) for _ in range(2 * vectors)])

    def _split_row(self, width):
        rng = self.rng
        count = min(rng.choice(self.profile.slices_per_row), width)
        if self.profile.max_slice_mbs:
            count = max(count, -(-width // self.profile.max_slice_mbs))
        while True:
            cuts = sorted(rng.sample(range(1, width), count - 1)) if count > 1 else []
            bounds = [0] + cuts + [width]
            spans = [(bounds[i], bounds[i + 1]) for i in range(count)]
            if not self.profile.max_slice_mbs or all(
                    b - a <= self.profile.max_slice_mbs for a, b in spans):
                return spans

    def picture(self, coding_type, **options):
        rng = self.rng
        sequence = self.sequence
        picture = Picture(coding_type, temporal_reference=self.picture_number % 1024)
        self.picture_number += 1
        if coding_type == I_PICTURE:
            picture.intra_dc_precision = options.get("intra_dc_precision", rng.randrange(4))
            picture.frame_pred_frame_dct = options.get("frame_pred_frame_dct", rng.randrange(2))
            picture.intra_vlc_format = options.get("intra_vlc_format", rng.randrange(2))
            picture.concealment = options.get("concealment", 0)
            picture.f_code = (1, 1, 15, 15) if picture.concealment else (15, 15, 15, 15)
        else:
            picture.intra_dc_precision = rng.randrange(3)
            picture.frame_pred_frame_dct = 1
            picture.intra_vlc_format = rng.randrange(2)
            picture.f_code = (1, 1, 15, 15) if coding_type == P_PICTURE else (1, 1, 1, 1)
        picture.alternate_scan = rng.randrange(2)
        picture.q_scale_type = rng.randrange(2)
        picture.top_field_first = rng.randrange(2)
        picture.composite_display = int(options.get("composite_display", rng.random() < 0.15))
        picture.quant_matrix_extension = rng.random() < 0.05
        picture.sequence_header = options.get("sequence_header", coding_type == I_PICTURE)
        picture.gop = picture.sequence_header
        if picture.gop and rng.random() < 0.3:
            picture.user_data = b"cobalt-wme test stream"

        rows = options.get("rows", range(sequence.mb_height))
        for row in rows:
            for first, end in self._split_row(sequence.mb_width):
                picture.slices.append(self._slice(picture, row, first, end))
        return picture

    def _slice(self, picture, row, first, end):
        rng = self.rng
        profile = self.profile
        slice_ = Slice(row, rng.randrange(1, 32))
        if rng.random() < profile.intra_slice_flag:
            slice_.intra_slice = int(picture.coding_type == I_PICTURE)
        if rng.random() < profile.zero_bytes:
            slice_.zero_bytes = rng.randrange(1, 4)
        around = [1 << (7 + picture.intra_dc_precision)] * 3
        for column in range(first, end):
            if picture.coding_type == I_PICTURE:
                slice_.macroblocks.append(self.intra_macroblock(column, picture, around))
                continue
            inner = first < column < end - 1
            if picture.coding_type == P_PICTURE and inner and rng.random() < 0.1:
                continue
            if rng.random() < 0.1:
                slice_.macroblocks.append(self.intra_macroblock(column, picture, around))
            else:
                slice_.macroblocks.append(self.inter_macroblock(column, picture))
        return slice_


def new_sequence(rng, width, height, chroma_format=CHROMA_420):
    sequence = Sequence(width, height, chroma_format)
    if rng.random() < 0.3:
        sequence.intra_matrix = [8] + [rng.randrange(8, 84) for _ in range(63)]
    if rng.random() < 0.2:
        sequence.non_intra_matrix = [16 + (i % 17) for i in range(64)]
    sequence.display_extension = rng.random() < 0.3
    return sequence


GOP_PATTERNS = {
    "intra": "I",
    "short": "IB",
    "normal": "IPBB",
}


def pictures_for(source, count, pattern="normal"):
    order = GOP_PATTERNS[pattern]
    types = {"I": I_PICTURE, "P": P_PICTURE, "B": B_PICTURE}
    return [source.picture(types[order[i % len(order)]]) for i in range(count)]
