# ============================================================================
# decode.py : MPEG-2 video elementary stream parser and slice decoder
# ============================================================================
from dataclasses import dataclass, field

from . import vlc
from .bits import BitReader, NoTableEntry, SyntaxFault, from_bytes
from .video import (B_PICTURE, CHROMA_420, EXTENSION_START_CODE, GROUP_START_CODE,
                    I_PICTURE, P_PICTURE, PICTURE_CODING_EXTENSION_ID, PICTURE_START_CODE,
                    QUANT_MATRIX_EXTENSION_ID, SEQUENCE_DISPLAY_EXTENSION_ID,
                    SEQUENCE_END_CODE, SEQUENCE_EXTENSION_ID, SEQUENCE_HEADER_CODE,
                    USER_DATA_START_CODE, Block, Macroblock, Picture, Sequence, Slice,
                    chroma_block, dc_reset)


# ----------------------------------------------------------------------------
# Start codes
# ----------------------------------------------------------------------------
def start_codes(data):
    """Byte offsets of every 00 00 01 prefix, with the code value after it."""
    found = []
    position = data.find(b"\x00\x00\x01")
    while position >= 0 and position + 3 < len(data):
        found.append((position, data[position + 3]))
        position = data.find(b"\x00\x00\x01", position + 3)
    return found


def is_slice_code(code):
    return 0x01 <= code <= 0xAF


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------
@dataclass
class PictureFields:
    """What the ingress keeps per PID to offer slices and set up a lane."""
    coding_type: int = 0
    chroma_format: int = 0
    intra_dc_precision: int = 0
    picture_structure: int = 3
    frame_pred_frame_dct: int = 0
    concealment: int = 0
    intra_vlc_format: int = 0

    @property
    def dct_type_present(self):
        return int(self.picture_structure == 3 and self.frame_pred_frame_dct == 0)

    @property
    def offered(self):
        return (self.coding_type == I_PICTURE and self.chroma_format == CHROMA_420
                and self.concealment == 0)


def _matrix(reader):
    if reader.flag():
        return [reader.u(8) for _ in range(64)]
    return None


def parse_sequence_header(reader):
    width = reader.u(12)
    height = reader.u(12)
    reader.u(4)
    reader.u(4)
    bit_rate = reader.u(18)
    reader.marker()
    reader.u(10)
    reader.u(1)
    intra = _matrix(reader)
    non_intra = _matrix(reader)
    return width, height, bit_rate, intra, non_intra


def parse_picture_coding_extension(reader, fields):
    f_code = tuple(reader.u(4) for _ in range(4))
    fields.intra_dc_precision = reader.u(2)
    fields.picture_structure = reader.u(2)
    top_field_first = reader.u(1)
    fields.frame_pred_frame_dct = reader.u(1)
    fields.concealment = reader.u(1)
    q_scale_type = reader.u(1)
    fields.intra_vlc_format = reader.u(1)
    alternate_scan = reader.u(1)
    reader.u(3)
    reader.u(1)
    composite_display = reader.u(1)
    if composite_display:
        reader.u(20)
    return f_code, top_field_first, q_scale_type, alternate_scan, composite_display


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
@dataclass
class DecodedBlock:
    dc: int
    differential: int
    dc_offset: int            # offset of dct_dc_size from the macroblock's first bit
    dc_bits: str
    coefficients: list        # (run, level, escaped, bits)
    eob_bits: str


@dataclass
class DecodedMacroblock:
    start: int                # bit offset from slice bit 0
    end: int
    column: int
    increment: int
    kind: str
    quant: int
    dct_type: int
    motion: list
    header_bits: str
    blocks: list = field(default_factory=list)
    predictor_in: tuple = None

    def to_macroblock(self):
        return Macroblock(self.column, self.kind, self.quant, self.dct_type, list(self.motion),
                          [Block(block.dc, [(c[0], c[1]) for c in block.coefficients])
                           for block in self.blocks])


@dataclass
class DecodedSlice:
    qscale: int
    intra_slice: int
    header_bits: int
    macroblocks: list
    end_bit: int


def _zero_from(bits, position):
    return bits.find("1", position) < 0


def decode_block(reader, index, predictor, table, mb_start):
    component = chroma_block(index)
    offset = reader.pos - mb_start
    start = reader.pos
    differential = vlc.decode_dc(reader, component > 0)
    dc_bits = reader.bits[start:reader.pos]
    predictor[component] += differential
    coefficients = []
    position = 0
    while True:
        run, level, escaped, bits = vlc.decode_coefficient(reader, table)
        if run == "eob":
            return DecodedBlock(predictor[component], differential, offset, dc_bits,
                                coefficients, bits)
        position += run + 1
        if position > 63:
            raise SyntaxFault(f"more than 63 AC positions at bit {reader.pos}")
        coefficients.append((run, level, escaped, bits))


def decode_slice(bits, fields, block_count=6, f_code=(1, 1, 1, 1), dct_tables=None):
    """Decode a slice payload from slice bit 0 up to the next start code.

    dct_tables gives the AC tables for intra_vlc_format 0 and 1, by default
    B-14 and B-15. A code word that matches no table entry raises
    NoTableEntry, which then carries the macroblocks decoded before it."""
    if fields.frame_pred_frame_dct == 0 and fields.coding_type != I_PICTURE:
        raise SyntaxFault("only frame prediction is decoded in P and B pictures")
    reader = BitReader(bits)
    qscale = reader.u(5)
    intra_slice = None
    if reader.peek(1) == "1":
        reader.u(1)
        intra_slice = reader.u(1)
        reader.u(7)
        while reader.peek(1) == "1":
            reader.u(9)
    reader.u(1)
    header_bits = reader.pos

    table = (dct_tables[fields.intra_vlc_format] if dct_tables
             else vlc.dct_table(fields.intra_vlc_format))
    macroblocks = []
    try:
        _decode_macroblocks(reader, bits, fields, block_count, f_code, table, macroblocks)
    except NoTableEntry as fault:
        fault.macroblocks = macroblocks
        raise
    return DecodedSlice(qscale, intra_slice, header_bits, macroblocks,
                        macroblocks[-1].end if macroblocks else header_bits)


def _decode_macroblocks(reader, bits, fields, block_count, f_code, table, macroblocks):
    precision = fields.intra_dc_precision
    predictor = [dc_reset(precision)] * 3
    column = -1
    previous_intra = False
    while not _zero_from(bits, reader.pos):
        start = reader.pos
        increment = vlc.decode_address_increment(reader)
        if increment > 1 and column >= 0:
            previous_intra = False
        column += increment
        if fields.coding_type == I_PICTURE:
            flags = reader.vlc(vlc.MB_TYPE_I)
        elif fields.coding_type == P_PICTURE:
            flags = reader.vlc(vlc.MB_TYPE_P)
        elif fields.coding_type == B_PICTURE:
            flags = reader.vlc(vlc.MB_TYPE_B)
        else:
            raise SyntaxFault(f"picture_coding_type {fields.coding_type}")
        quant_flag, forward, backward, pattern, intra = flags
        if pattern:
            raise SyntaxFault("coded non-intra macroblocks are not decoded")
        dct_type = None
        if intra and fields.dct_type_present:
            dct_type = reader.u(1)
        quant = reader.u(5) if quant_flag else None
        motion = []
        vectors = forward + backward + (1 if intra and fields.concealment else 0)
        for _ in range(2 * vectors):
            motion.append(reader.vlc(vlc.MOTION_CODE))
        if intra and fields.concealment:
            reader.marker()
        kind = "intra" if intra else {(1, 0): "forward", (0, 1): "backward",
                                      (1, 1): "interpolated"}[(forward, backward)]
        if any(f != 1 for f in f_code[:2]) and motion and not intra:
            raise SyntaxFault("motion residuals are not decoded")
        predictor_in = tuple(predictor)
        if intra and not previous_intra:
            predictor = [dc_reset(precision)] * 3
            predictor_in = tuple(predictor)
        mb = DecodedMacroblock(start, 0, column, increment, kind, quant, dct_type, motion,
                               bits[start:reader.pos], predictor_in=predictor_in)
        if intra:
            for index in range(block_count):
                mb.blocks.append(decode_block(reader, index, predictor, table, start))
        mb.end = reader.pos
        macroblocks.append(mb)
        previous_intra = bool(intra)


# ----------------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------------
def decode_stream(data):
    """Decode a written stream back into its Sequence and Picture objects."""
    codes = start_codes(data)
    sequence = None
    pictures = []
    fields = PictureFields()
    pending = {"sequence_header": False, "gop": False, "user_data": None}
    ended = False
    for number, (offset, code) in enumerate(codes):
        end = codes[number + 1][0] if number + 1 < len(codes) else len(data)
        body = from_bytes(data[offset + 4:end])
        reader = BitReader(body)
        if ended:
            raise SyntaxFault(f"start code {code:02X} after the sequence end")
        if code == SEQUENCE_HEADER_CODE:
            width, height, bit_rate, intra, non_intra = parse_sequence_header(reader)
            sequence = Sequence(width, height, 0, intra, non_intra, False, bit_rate * 400)
            pending["sequence_header"] = True
        elif code == EXTENSION_START_CODE:
            identifier = reader.u(4)
            if identifier == SEQUENCE_EXTENSION_ID:
                reader.u(8)
                reader.u(1)
                sequence.chroma_format = reader.u(2)
                fields.chroma_format = sequence.chroma_format
            elif identifier == SEQUENCE_DISPLAY_EXTENSION_ID:
                sequence.display_extension = True
            elif identifier == PICTURE_CODING_EXTENSION_ID:
                picture = pictures[-1]
                (picture.f_code, picture.top_field_first, picture.q_scale_type,
                 picture.alternate_scan, picture.composite_display) = \
                    parse_picture_coding_extension(reader, fields)
                picture.intra_dc_precision = fields.intra_dc_precision
                picture.frame_pred_frame_dct = fields.frame_pred_frame_dct
                picture.concealment = fields.concealment
                picture.intra_vlc_format = fields.intra_vlc_format
            elif identifier == QUANT_MATRIX_EXTENSION_ID:
                pictures[-1].quant_matrix_extension = True
        elif code == GROUP_START_CODE:
            pending["gop"] = True
        elif code == USER_DATA_START_CODE:
            pending["user_data"] = data[offset + 4:end]
        elif code == PICTURE_START_CODE:
            temporal_reference = reader.u(10)
            fields.coding_type = reader.u(3)
            pictures.append(Picture(fields.coding_type, temporal_reference,
                                    sequence_header=pending["sequence_header"],
                                    gop=pending["gop"], user_data=pending["user_data"]))
            pending = {"sequence_header": False, "gop": False, "user_data": None}
        elif is_slice_code(code):
            decoded = decode_slice(body, fields, 6 if fields.chroma_format == CHROMA_420 else 8,
                                   pictures[-1].f_code)
            used = (decoded.end_bit + 7) // 8
            if not _zero_from(body, decoded.end_bit):
                raise SyntaxFault("slice has data after its last macroblock")
            slice_ = Slice(code - 1, decoded.qscale, decoded.intra_slice,
                           [mb.to_macroblock() for mb in decoded.macroblocks],
                           len(body) // 8 - used)
            pictures[-1].slices.append(slice_)
        elif code == SEQUENCE_END_CODE:
            ended = True
        else:
            raise SyntaxFault(f"unexpected start code {code:02X} at byte {offset}")
    return sequence, pictures
