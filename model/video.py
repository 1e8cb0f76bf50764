# ============================================================================
# video.py : MPEG-2 video elementary stream writer
# ============================================================================
from dataclasses import dataclass, field

from . import vlc
from .bits import BitWriter

I_PICTURE = 1
P_PICTURE = 2
B_PICTURE = 3

CHROMA_420 = 1
CHROMA_422 = 2

SEQUENCE_HEADER_CODE = 0xB3
EXTENSION_START_CODE = 0xB5
USER_DATA_START_CODE = 0xB2
SEQUENCE_END_CODE = 0xB7
GROUP_START_CODE = 0xB8
PICTURE_START_CODE = 0x00

SEQUENCE_EXTENSION_ID = 1
SEQUENCE_DISPLAY_EXTENSION_ID = 2
QUANT_MATRIX_EXTENSION_ID = 3
PICTURE_CODING_EXTENSION_ID = 8


# ----------------------------------------------------------------------------
# Stream contents
# ----------------------------------------------------------------------------
@dataclass
class Block:
    dc: int = None
    pairs: list = field(default_factory=list)


@dataclass
class Macroblock:
    column: int
    kind: str = "intra"
    quant: int = None
    dct_type: int = None
    motion: list = field(default_factory=list)
    blocks: list = field(default_factory=list)


@dataclass
class Slice:
    row: int
    qscale: int
    intra_slice: int = None
    macroblocks: list = field(default_factory=list)
    zero_bytes: int = 0


@dataclass
class Picture:
    coding_type: int
    temporal_reference: int = 0
    intra_dc_precision: int = 0
    frame_pred_frame_dct: int = 0
    concealment: int = 0
    intra_vlc_format: int = 0
    alternate_scan: int = 0
    q_scale_type: int = 0
    top_field_first: int = 1
    composite_display: int = 0
    f_code: tuple = (15, 15, 15, 15)
    sequence_header: bool = False
    gop: bool = False
    user_data: bytes = None
    quant_matrix_extension: bool = False
    slices: list = field(default_factory=list)


@dataclass
class Sequence:
    width: int
    height: int
    chroma_format: int = CHROMA_420
    intra_matrix: list = None
    non_intra_matrix: list = None
    display_extension: bool = False
    bit_rate: int = 15_000_000

    @property
    def mb_width(self):
        return (self.width + 15) // 16

    @property
    def mb_height(self):
        return (self.height + 15) // 16

    @property
    def block_count(self):
        return 6 if self.chroma_format == CHROMA_420 else 8


def dct_type_present(picture):
    return picture.frame_pred_frame_dct == 0


def chroma_block(index):
    """Component of block index: 0 luminance, 1 Cb, 2 Cr."""
    if index < 4:
        return 0
    return 1 if index % 2 == 0 else 2


def dc_reset(precision):
    return 1 << (7 + precision)


# ----------------------------------------------------------------------------
# Layout of a written stream
# ----------------------------------------------------------------------------
@dataclass
class SliceLayout:
    start_code: int          # byte offset of the 00 of the slice start code
    payload_start: int       # byte offset of slice bit 0
    payload_end: int         # byte offset of the next start code
    mb_starts: list          # bit offsets from slice bit 0
    mb_ends: list
    picture_index: int


@dataclass
class StreamLayout:
    header_spans: list = field(default_factory=list)   # (picture, first byte, end byte)
    headers: list = field(default_factory=list)        # per picture {name: (first, end)}
    picture_starts: list = field(default_factory=list)
    slices: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def _start_code(writer, value):
    writer.align()
    writer.u(0x000001, 24)
    writer.u(value, 8)


def _matrix(writer, matrix):
    writer.u(1 if matrix else 0, 1)
    for value in matrix or []:
        writer.u(value, 8)


def write_sequence_header(writer, sequence):
    _start_code(writer, SEQUENCE_HEADER_CODE)
    writer.u(sequence.width & 0xFFF, 12)
    writer.u(sequence.height & 0xFFF, 12)
    writer.u(2, 4)
    writer.u(3, 4)
    writer.u((sequence.bit_rate // 400) & 0x3FFFF, 18)
    writer.u(1, 1)
    writer.u(112, 10)
    writer.u(0, 1)
    _matrix(writer, sequence.intra_matrix)
    _matrix(writer, sequence.non_intra_matrix)


def write_sequence_extension(writer, sequence):
    _start_code(writer, EXTENSION_START_CODE)
    writer.u(SEQUENCE_EXTENSION_ID, 4)
    writer.u(0x48 if sequence.chroma_format == CHROMA_420 else 0x85, 8)
    writer.u(0, 1)
    writer.u(sequence.chroma_format, 2)
    writer.u(sequence.width >> 12, 2)
    writer.u(sequence.height >> 12, 2)
    writer.u(0, 12)
    writer.u(1, 1)
    writer.u(0, 8)
    writer.u(0, 1)
    writer.u(0, 2)
    writer.u(0, 5)


def write_sequence_display_extension(writer, sequence):
    _start_code(writer, EXTENSION_START_CODE)
    writer.u(SEQUENCE_DISPLAY_EXTENSION_ID, 4)
    writer.u(1, 3)
    writer.u(1, 1)
    writer.u(1, 8)
    writer.u(1, 8)
    writer.u(1, 8)
    writer.u(sequence.width, 14)
    writer.u(1, 1)
    writer.u(sequence.height, 14)


def write_gop(writer, picture_number):
    _start_code(writer, GROUP_START_CODE)
    seconds, frames = divmod(picture_number, 25)
    minutes, seconds = divmod(seconds, 60)
    writer.u(0, 1)
    writer.u(minutes // 60, 5)
    writer.u(minutes % 60, 6)
    writer.u(1, 1)
    writer.u(seconds, 6)
    writer.u(frames, 6)
    writer.u(1, 1)
    writer.u(0, 1)


def write_picture_header(writer, picture):
    _start_code(writer, PICTURE_START_CODE)
    writer.u(picture.temporal_reference & 0x3FF, 10)
    writer.u(picture.coding_type, 3)
    writer.u(0xFFFF, 16)
    if picture.coding_type in (P_PICTURE, B_PICTURE):
        writer.u(0, 1)
        writer.u(7, 3)
    if picture.coding_type == B_PICTURE:
        writer.u(0, 1)
        writer.u(7, 3)
    writer.u(0, 1)


def write_picture_coding_extension(writer, picture):
    _start_code(writer, EXTENSION_START_CODE)
    writer.u(PICTURE_CODING_EXTENSION_ID, 4)
    for f_code in picture.f_code:
        writer.u(f_code, 4)
    writer.u(picture.intra_dc_precision, 2)
    writer.u(3, 2)
    writer.u(picture.top_field_first, 1)
    writer.u(picture.frame_pred_frame_dct, 1)
    writer.u(picture.concealment, 1)
    writer.u(picture.q_scale_type, 1)
    writer.u(picture.intra_vlc_format, 1)
    writer.u(picture.alternate_scan, 1)
    writer.u(0, 1)
    writer.u(0, 1)
    writer.u(0, 1)
    writer.u(picture.composite_display, 1)
    if picture.composite_display:
        writer.u(1, 1)
        writer.u(2, 3)
        writer.u(0, 1)
        writer.u(21, 7)
        writer.u(0x5A, 8)


def write_quant_matrix_extension(writer):
    _start_code(writer, EXTENSION_START_CODE)
    writer.u(QUANT_MATRIX_EXTENSION_ID, 4)
    _matrix(writer, [16 + (i % 23) for i in range(64)])
    _matrix(writer, None)
    _matrix(writer, None)
    _matrix(writer, None)


def write_user_data(writer, data):
    _start_code(writer, USER_DATA_START_CODE)
    for byte in data:
        writer.u(byte, 8)


class DcPredictor:
    def __init__(self, precision):
        self.precision = precision
        self.reset()

    def reset(self):
        self.values = [dc_reset(self.precision)] * 3


def encode_block(block, predictor, index, table):
    component = chroma_block(index)
    differential = block.dc - predictor.values[component]
    predictor.values[component] = block.dc
    parts = [vlc.encode_dc(differential, component > 0)]
    for run, level in block.pairs:
        parts.append(vlc.encode_run_level(table, run, level))
    parts.append(table.encode["eob"])
    return "".join(parts)


def encode_macroblock(mb, increment, picture, predictor, previous_intra):
    """Bits of one macroblock. previous_intra is False after a skip or a
    non-intra macroblock, which resets the DC predictors."""
    parts = [vlc.encode_address_increment(increment)]
    intra = mb.kind == "intra"
    if picture.coding_type == I_PICTURE:
        parts.append(vlc.MB_TYPE_I.encode[(1 if mb.quant else 0, 0, 0, 0, 1)])
    elif picture.coding_type == P_PICTURE:
        key = {"intra": (0, 0, 0, 0, 1), "forward": (0, 1, 0, 0, 0)}[mb.kind]
        parts.append(vlc.MB_TYPE_P.encode[key])
    else:
        key = {"intra": (0, 0, 0, 0, 1), "forward": (0, 1, 0, 0, 0),
               "backward": (0, 0, 1, 0, 0), "interpolated": (0, 1, 1, 0, 0)}[mb.kind]
        parts.append(vlc.MB_TYPE_B.encode[key])
    if intra and dct_type_present(picture):
        parts.append(str(mb.dct_type))
    if mb.quant:
        parts.append(format(mb.quant, "05b"))
    for code in mb.motion:
        parts.append(vlc.encode_motion_code(code))
    if intra and picture.concealment:
        parts.append("1")
    if intra:
        if not previous_intra:
            predictor.reset()
        table = vlc.dct_table(picture.intra_vlc_format)
        for index, block in enumerate(mb.blocks):
            parts.append(encode_block(block, predictor, index, table))
    return "".join(parts)


def write_slice(writer, picture, slice_, sequence, layout_slices, picture_index):
    writer.align()
    start_code = writer.length // 8
    writer.u(0x000001, 24)
    writer.u(slice_.row + 1, 8)
    payload_start = writer.length
    writer.u(slice_.qscale, 5)
    if slice_.intra_slice is not None:
        writer.u(1, 1)
        writer.u(slice_.intra_slice, 1)
        writer.u(0, 7)
    writer.u(0, 1)

    predictor = DcPredictor(picture.intra_dc_precision)
    previous_column = -1
    previous_intra = False
    starts = []
    ends = []
    for mb in slice_.macroblocks:
        increment = mb.column - previous_column
        if increment > 1 and previous_column >= 0:
            previous_intra = False
        starts.append(writer.length - payload_start)
        writer.put(encode_macroblock(mb, increment, picture, predictor, previous_intra))
        ends.append(writer.length - payload_start)
        previous_column = mb.column
        previous_intra = mb.kind == "intra"
    writer.align()
    for _ in range(slice_.zero_bytes):
        writer.u(0, 8)
    layout_slices.append(SliceLayout(start_code, payload_start // 8, writer.length // 8,
                                     starts, ends, picture_index))


def _span(writer, write, item):
    """Write one header and return its first and end byte offsets."""
    writer.align()
    first = writer.length // 8
    write(writer, item)
    writer.align()
    return first, writer.length // 8


def write_stream(sequence, pictures, end=True):
    """Write a video sequence. Returns the bytes and their layout."""
    writer = BitWriter()
    layout = StreamLayout()
    for index, picture in enumerate(pictures):
        writer.align()
        first = writer.length // 8
        spans = {}
        if picture.sequence_header:
            write_sequence_header(writer, sequence)
            spans["sequence_extension"] = _span(writer, write_sequence_extension, sequence)
            if sequence.display_extension:
                write_sequence_display_extension(writer, sequence)
        if picture.gop:
            write_gop(writer, index)
            if picture.user_data:
                write_user_data(writer, picture.user_data)
        writer.align()
        layout.picture_starts.append(writer.length // 8)
        spans["picture_header"] = _span(writer, write_picture_header, picture)
        spans["picture_coding_extension"] = _span(writer, write_picture_coding_extension, picture)
        layout.headers.append(spans)
        if picture.quant_matrix_extension:
            write_quant_matrix_extension(writer)
        writer.align()
        layout.header_spans.append((index, first, writer.length // 8))
        for slice_ in picture.slices:
            write_slice(writer, picture, slice_, sequence, layout.slices, index)
    if end:
        _start_code(writer, SEQUENCE_END_CODE)
    writer.align()
    return writer.data(), layout
