# ============================================================================
# vlc.py : variable length code tables of ISO/IEC 13818-2
# ============================================================================
from .bits import SyntaxFault, uint


class Table:
    def __init__(self, name, entries):
        self.name = name
        self.decode = {}
        self.encode = {}
        for code, value in entries:
            code = code.replace(" ", "")
            if code in self.decode:
                raise ValueError(f"{name}: code {code} listed twice")
            if value in self.encode:
                raise ValueError(f"{name}: value {value} listed twice")
            self.decode[code] = value
            self.encode[value] = code
        self.max_len = max(len(code) for code in self.decode)

    def kraft(self):
        """Kraft sum in units of 2^-max_len."""
        return sum(1 << (self.max_len - len(code)) for code in self.decode)

    def prefix_free(self):
        codes = sorted(self.decode)
        return all(not codes[i + 1].startswith(codes[i]) for i in range(len(codes) - 1))


# ----------------------------------------------------------------------------
# Table B-1, macroblock_address_increment
# ----------------------------------------------------------------------------
MACROBLOCK_ESCAPE = "00000001000"

ADDRESS_INCREMENT = Table("macroblock_address_increment", [
    ("1", 1),
    ("011", 2),
    ("010", 3),
    ("0011", 4),
    ("0010", 5),
    ("0001 1", 6),
    ("0001 0", 7),
    ("0000 111", 8),
    ("0000 110", 9),
    ("0000 1011", 10),
    ("0000 1010", 11),
    ("0000 1001", 12),
    ("0000 1000", 13),
    ("0000 0111", 14),
    ("0000 0110", 15),
    ("0000 0101 11", 16),
    ("0000 0101 10", 17),
    ("0000 0101 01", 18),
    ("0000 0101 00", 19),
    ("0000 0100 11", 20),
    ("0000 0100 10", 21),
    ("0000 0100 011", 22),
    ("0000 0100 010", 23),
    ("0000 0100 001", 24),
    ("0000 0100 000", 25),
    ("0000 0011 111", 26),
    ("0000 0011 110", 27),
    ("0000 0011 101", 28),
    ("0000 0011 100", 29),
    ("0000 0011 011", 30),
    ("0000 0011 010", 31),
    ("0000 0011 001", 32),
    ("0000 0011 000", 33),
    ("0000 0001 000", "escape"),
])

# ----------------------------------------------------------------------------
# Tables B-2, B-3 and B-4, macroblock_type
# ----------------------------------------------------------------------------
# Values are (quant, motion_forward, motion_backward, pattern, intra).
MB_TYPE_I = Table("macroblock_type I", [
    ("1", (0, 0, 0, 0, 1)),
    ("01", (1, 0, 0, 0, 1)),
])

MB_TYPE_P = Table("macroblock_type P", [
    ("1", (0, 1, 0, 1, 0)),
    ("01", (0, 0, 0, 1, 0)),
    ("001", (0, 1, 0, 0, 0)),
    ("0001 1", (0, 0, 0, 0, 1)),
    ("0001 0", (1, 1, 0, 1, 0)),
    ("0000 1", (1, 0, 0, 1, 0)),
    ("0000 01", (1, 0, 0, 0, 1)),
])

MB_TYPE_B = Table("macroblock_type B", [
    ("10", (0, 1, 1, 0, 0)),
    ("11", (0, 1, 1, 1, 0)),
    ("010", (0, 0, 1, 0, 0)),
    ("011", (0, 0, 1, 1, 0)),
    ("0010", (0, 1, 0, 0, 0)),
    ("0011", (0, 1, 0, 1, 0)),
    ("0001 1", (0, 0, 0, 0, 1)),
    ("0001 0", (1, 1, 1, 1, 0)),
    ("0000 11", (1, 1, 0, 1, 0)),
    ("0000 10", (1, 0, 1, 1, 0)),
    ("0000 01", (1, 0, 0, 0, 1)),
])

# ----------------------------------------------------------------------------
# Table B-10, motion_code
# ----------------------------------------------------------------------------
_MOTION_MAGNITUDE = [
    "1", "01", "001", "0001", "0000 11", "0000 101", "0000 100", "0000 011",
    "0000 0101 1", "0000 0101 0", "0000 0100 1", "0000 0100 01",
    "0000 0100 00", "0000 0011 11", "0000 0011 10", "0000 0011 01",
    "0000 0011 00",
]

MOTION_CODE = Table("motion_code", [("1", 0)] + [
    (_MOTION_MAGNITUDE[m] + sign, m if sign == "0" else -m)
    for m in range(1, 17) for sign in "01"
])

# ----------------------------------------------------------------------------
# Tables B-12 and B-13, dct_dc_size
# ----------------------------------------------------------------------------
DC_SIZE_LUMINANCE = Table("dct_dc_size_luminance", [
    ("100", 0),
    ("00", 1),
    ("01", 2),
    ("101", 3),
    ("110", 4),
    ("1110", 5),
    ("1111 0", 6),
    ("1111 10", 7),
    ("1111 110", 8),
    ("1111 1110", 9),
    ("1111 1111 0", 10),
    ("1111 1111 1", 11),
])

DC_SIZE_CHROMINANCE = Table("dct_dc_size_chrominance", [
    ("00", 0),
    ("01", 1),
    ("10", 2),
    ("110", 3),
    ("1110", 4),
    ("1111 0", 5),
    ("1111 10", 6),
    ("1111 110", 7),
    ("1111 1110", 8),
    ("1111 1111 0", 9),
    ("1111 1111 10", 10),
    ("1111 1111 11", 11),
])

# ----------------------------------------------------------------------------
# Tables B-14 and B-15, DCT coefficients (codes without the sign bit)
# ----------------------------------------------------------------------------
# The long codes from 0000 0000 01 onward are the same in both tables.
_DCT_COMMON_LONG = [
    ("0000 0000 0111 11", (0, 16)),
    ("0000 0000 0111 10", (0, 17)),
    ("0000 0000 0111 01", (0, 18)),
    ("0000 0000 0111 00", (0, 19)),
    ("0000 0000 0110 11", (0, 20)),
    ("0000 0000 0110 10", (0, 21)),
    ("0000 0000 0110 01", (0, 22)),
    ("0000 0000 0110 00", (0, 23)),
    ("0000 0000 0101 11", (0, 24)),
    ("0000 0000 0101 10", (0, 25)),
    ("0000 0000 0101 01", (0, 26)),
    ("0000 0000 0101 00", (0, 27)),
    ("0000 0000 0100 11", (0, 28)),
    ("0000 0000 0100 10", (0, 29)),
    ("0000 0000 0100 01", (0, 30)),
    ("0000 0000 0100 00", (0, 31)),
    ("0000 0000 0011 000", (0, 32)),
    ("0000 0000 0010 111", (0, 33)),
    ("0000 0000 0010 110", (0, 34)),
    ("0000 0000 0010 101", (0, 35)),
    ("0000 0000 0010 100", (0, 36)),
    ("0000 0000 0010 011", (0, 37)),
    ("0000 0000 0010 010", (0, 38)),
    ("0000 0000 0010 001", (0, 39)),
    ("0000 0000 0010 000", (0, 40)),
    ("0000 0000 0011 111", (1, 8)),
    ("0000 0000 0011 110", (1, 9)),
    ("0000 0000 0011 101", (1, 10)),
    ("0000 0000 0011 100", (1, 11)),
    ("0000 0000 0011 011", (1, 12)),
    ("0000 0000 0011 010", (1, 13)),
    ("0000 0000 0011 001", (1, 14)),
    ("0000 0000 0001 0011", (1, 15)),
    ("0000 0000 0001 0010", (1, 16)),
    ("0000 0000 0001 0001", (1, 17)),
    ("0000 0000 0001 0000", (1, 18)),
    ("0000 0000 0001 0100", (6, 3)),
    ("0000 0000 0001 1010", (11, 2)),
    ("0000 0000 0001 1001", (12, 2)),
    ("0000 0000 0001 1000", (13, 2)),
    ("0000 0000 0001 0111", (14, 2)),
    ("0000 0000 0001 0110", (15, 2)),
    ("0000 0000 0001 0101", (16, 2)),
    ("0000 0000 0001 1111", (27, 1)),
    ("0000 0000 0001 1110", (28, 1)),
    ("0000 0000 0001 1101", (29, 1)),
    ("0000 0000 0001 1100", (30, 1)),
    ("0000 0000 0001 1011", (31, 1)),
]

ESCAPE = "000001"

DCT_TABLE_ZERO = Table("DCT coefficients table zero", [
    ("10", "eob"),
    ("11", (0, 1)),
    ("011", (1, 1)),
    ("0100", (0, 2)),
    ("0101", (2, 1)),
    ("0010 1", (0, 3)),
    ("0011 1", (3, 1)),
    ("0011 0", (4, 1)),
    ("0001 10", (1, 2)),
    ("0001 11", (5, 1)),
    ("0001 01", (6, 1)),
    ("0001 00", (7, 1)),
    ("0000 110", (0, 4)),
    ("0000 100", (2, 2)),
    ("0000 111", (8, 1)),
    ("0000 101", (9, 1)),
    (ESCAPE, "escape"),
    ("0010 0110", (0, 5)),
    ("0010 0001", (0, 6)),
    ("0010 0101", (1, 3)),
    ("0010 0100", (3, 2)),
    ("0010 0111", (10, 1)),
    ("0010 0011", (11, 1)),
    ("0010 0010", (12, 1)),
    ("0010 0000", (13, 1)),
    ("0000 0010 10", (0, 7)),
    ("0000 0011 00", (1, 4)),
    ("0000 0010 11", (2, 3)),
    ("0000 0011 11", (4, 2)),
    ("0000 0010 01", (5, 2)),
    ("0000 0011 10", (14, 1)),
    ("0000 0011 01", (15, 1)),
    ("0000 0010 00", (16, 1)),
    ("0000 0001 1101", (0, 8)),
    ("0000 0001 1000", (0, 9)),
    ("0000 0001 0011", (0, 10)),
    ("0000 0001 0000", (0, 11)),
    ("0000 0001 1011", (1, 5)),
    ("0000 0001 0100", (2, 4)),
    ("0000 0001 1100", (3, 3)),
    ("0000 0001 0010", (4, 3)),
    ("0000 0001 1110", (6, 2)),
    ("0000 0001 0101", (7, 2)),
    ("0000 0001 0001", (8, 2)),
    ("0000 0001 1111", (17, 1)),
    ("0000 0001 1010", (18, 1)),
    ("0000 0001 1001", (19, 1)),
    ("0000 0001 0111", (20, 1)),
    ("0000 0001 0110", (21, 1)),
    ("0000 0000 1101 0", (0, 12)),
    ("0000 0000 1100 1", (0, 13)),
    ("0000 0000 1100 0", (0, 14)),
    ("0000 0000 1011 1", (0, 15)),
    ("0000 0000 1011 0", (1, 6)),
    ("0000 0000 1010 1", (1, 7)),
    ("0000 0000 1010 0", (2, 5)),
    ("0000 0000 1001 1", (3, 4)),
    ("0000 0000 1001 0", (5, 3)),
    ("0000 0000 1000 1", (9, 2)),
    ("0000 0000 1000 0", (10, 2)),
    ("0000 0000 1111 1", (22, 1)),
    ("0000 0000 1111 0", (23, 1)),
    ("0000 0000 1110 1", (24, 1)),
    ("0000 0000 1110 0", (25, 1)),
    ("0000 0000 1101 1", (26, 1)),
] + _DCT_COMMON_LONG)

DCT_TABLE_ONE = Table("DCT coefficients table one", [
    ("0110", "eob"),
    ("10", (0, 1)),
    ("010", (1, 1)),
    ("110", (0, 2)),
    ("0010 1", (2, 1)),
    ("0111", (0, 3)),
    ("0011 1", (3, 1)),
    ("0001 10", (4, 1)),
    ("0011 0", (1, 2)),
    ("0001 11", (5, 1)),
    ("0000 110", (6, 1)),
    ("0000 100", (7, 1)),
    ("1110 0", (0, 4)),
    ("0000 111", (2, 2)),
    ("0000 101", (8, 1)),
    ("1111 000", (9, 1)),
    (ESCAPE, "escape"),
    ("1110 1", (0, 5)),
    ("0001 01", (0, 6)),
    ("1111 001", (1, 3)),
    ("0010 0110", (3, 2)),
    ("1111 010", (10, 1)),
    ("0010 0001", (11, 1)),
    ("0010 0101", (12, 1)),
    ("0010 0100", (13, 1)),
    ("0001 00", (0, 7)),
    ("0010 0111", (1, 4)),
    ("1111 1100", (2, 3)),
    ("1111 1101", (4, 2)),
    ("0000 0010 0", (5, 2)),
    ("0000 0010 1", (14, 1)),
    ("0000 0011 1", (15, 1)),
    ("0000 0011 01", (16, 1)),
    ("1111 011", (0, 8)),
    ("1111 100", (0, 9)),
    ("0010 0011", (0, 10)),
    ("0010 0010", (0, 11)),
    ("0010 0000", (1, 5)),
    ("0000 0011 00", (2, 4)),
    ("0000 0001 1100", (3, 3)),
    ("0000 0001 0010", (4, 3)),
    ("0000 0001 1110", (6, 2)),
    ("0000 0001 0101", (7, 2)),
    ("0000 0001 0001", (8, 2)),
    ("0000 0001 1111", (17, 1)),
    ("0000 0001 1010", (18, 1)),
    ("0000 0001 1001", (19, 1)),
    ("0000 0001 0111", (20, 1)),
    ("0000 0001 0110", (21, 1)),
    ("1111 1010", (0, 12)),
    ("1111 1011", (0, 13)),
    ("1111 1110", (0, 14)),
    ("1111 1111", (0, 15)),
    ("0000 0000 1011 0", (1, 6)),
    ("0000 0000 1010 1", (1, 7)),
    ("0000 0000 1010 0", (2, 5)),
    ("0000 0000 1001 1", (3, 4)),
    ("0000 0000 1001 0", (5, 3)),
    ("0000 0000 1000 1", (9, 2)),
    ("0000 0000 1000 0", (10, 2)),
    ("0000 0000 1111 1", (22, 1)),
    ("0000 0000 1111 0", (23, 1)),
    ("0000 0000 1110 1", (24, 1)),
    ("0000 0000 1110 0", (25, 1)),
    ("0000 0000 1101 1", (26, 1)),
] + _DCT_COMMON_LONG)

# Every run and level pair with a code word, in both tables
RUN_LEVEL_PAIRS = (
    [(0, level) for level in range(1, 41)]
    + [(1, level) for level in range(1, 19)]
    + [(2, level) for level in range(1, 6)]
    + [(3, level) for level in range(1, 5)]
    + [(run, level) for run in (4, 5, 6) for level in range(1, 4)]
    + [(run, level) for run in range(7, 17) for level in (1, 2)]
    + [(run, 1) for run in range(17, 32)]
)


def dct_table(intra_vlc_format):
    return DCT_TABLE_ONE if intra_vlc_format else DCT_TABLE_ZERO


# The six 12-bit codes of table zero that table one leaves unused. In a
# picture with intra_vlc_format 1 each is a code word that matches no table
# entry.
ZERO_ONLY_CODES = sorted(code for code in DCT_TABLE_ZERO.decode
                         if len(code) == 12 and code not in DCT_TABLE_ONE.decode)


def misread_table_one():
    """Table one with the codes of ZERO_ONLY_CODES read as in table zero, as
    a decoder that misses their absence from table one would read them."""
    table = Table("DCT coefficients table one, misread",
                  list(DCT_TABLE_ONE.decode.items()))
    for code in ZERO_ONLY_CODES:
        table.decode[code] = DCT_TABLE_ZERO.decode[code]
    return table


# ----------------------------------------------------------------------------
# Coefficient and DC coding
# ----------------------------------------------------------------------------
def encode_run_level(table, run, level):
    """Code word of one intra AC pair, by escape when the table has none."""
    if level == 0 or abs(level) > 2047 or not 0 <= run <= 63:
        raise ValueError(f"run {run} level {level} cannot be coded")
    code = table.encode.get((run, abs(level)))
    if code is not None:
        return code + ("1" if level < 0 else "0")
    return ESCAPE + uint(run, 6) + uint(level & 0xFFF, 12)


def decode_coefficient(reader, table):
    """One AC code word: ('eob', None, None, bits) or (run, level, escaped, bits)."""
    start = reader.pos
    value = reader.vlc(table)
    if value == "eob":
        return "eob", None, None, reader.bits[start:reader.pos]
    if value == "escape":
        run = reader.u(6)
        raw = reader.u(12)
        if raw in (0, 0x800):
            raise SyntaxFault(f"forbidden escape level at bit {start}")
        level = raw - 0x1000 if raw & 0x800 else raw
        return run, level, True, reader.bits[start:reader.pos]
    run, magnitude = value
    level = -magnitude if reader.u(1) else magnitude
    return run, level, False, reader.bits[start:reader.pos]


def dc_size(differential):
    return abs(differential).bit_length()


def encode_dc(differential, chroma):
    size = dc_size(differential)
    table = DC_SIZE_CHROMINANCE if chroma else DC_SIZE_LUMINANCE
    if size > 11:
        raise ValueError(f"DC differential {differential} too large")
    code = table.encode[size]
    if size == 0:
        return code
    if differential < 0:
        differential += (1 << size) - 1
    return code + uint(differential, size)


def decode_dc(reader, chroma):
    size = reader.vlc(DC_SIZE_CHROMINANCE if chroma else DC_SIZE_LUMINANCE)
    if size == 0:
        return 0
    value = reader.u(size)
    if value < (1 << (size - 1)):
        value -= (1 << size) - 1
    return value


def encode_address_increment(increment):
    escapes = (increment - 1) // 33
    return MACROBLOCK_ESCAPE * escapes + ADDRESS_INCREMENT.encode[increment - 33 * escapes]


def decode_address_increment(reader):
    total = 0
    while True:
        value = reader.vlc(ADDRESS_INCREMENT)
        if value != "escape":
            return total + value
        total += 33


def encode_motion_code(code):
    return MOTION_CODE.encode[code]


# ----------------------------------------------------------------------------
# Table checks
# ----------------------------------------------------------------------------
def check_tables():
    """Structural checks of the typed tables, as a list of failures."""
    failures = []
    everything = [ADDRESS_INCREMENT, MB_TYPE_I, MB_TYPE_P, MB_TYPE_B, MOTION_CODE,
                  DC_SIZE_LUMINANCE, DC_SIZE_CHROMINANCE, DCT_TABLE_ZERO, DCT_TABLE_ONE]
    for table in everything:
        if not table.prefix_free():
            failures.append(f"{table.name} is not prefix free")

    # Complete codes: every bit string has exactly one decoding
    for table in [DC_SIZE_LUMINANCE, DC_SIZE_CHROMINANCE]:
        if table.kraft() != 1 << table.max_len:
            failures.append(f"{table.name} is not a complete code")

    # Codes with known unused regions, counted in units of 2^-max_len
    expected_gaps = [
        (ADDRESS_INCREMENT, 8 + 8 + 7),  # 0000 0000, 0000 0010, 0000 0001 but the escape
        (MB_TYPE_I, 1),               # 00
        (MB_TYPE_P, 1),                  # 000000
        (MB_TYPE_B, 1),                  # 000000
        (MOTION_CODE, 16 + 8),           # 0000 000 and 0000 0010
    ]
    for table, gap in expected_gaps:
        if table.kraft() != (1 << table.max_len) - gap:
            failures.append(f"{table.name} does not leave exactly the expected codes unused")

    # The sign bit doubles every run and level code, so it leaves the sums alone.
    # Table zero leaves only 0000 0000 0000 unused. Table one also leaves six
    # 12-bit and four 13-bit codes of table zero unused.
    if DCT_TABLE_ZERO.kraft() != (1 << 16) - (1 << 4):
        failures.append("table zero does not leave exactly 0000 0000 0000 unused")
    if DCT_TABLE_ONE.kraft() != (1 << 16) - (1 << 4) - 6 * (1 << 4) - 4 * (1 << 3):
        failures.append("table one does not leave the expected codes unused")

    for table in (DCT_TABLE_ZERO, DCT_TABLE_ONE):
        pairs = sorted(value for value in table.decode.values() if isinstance(value, tuple))
        if pairs != sorted(RUN_LEVEL_PAIRS):
            failures.append(f"{table.name} does not hold the 111 run and level pairs")
        for code, value in table.decode.items():
            if len(code) >= 14 and DCT_TABLE_ZERO.encode.get(value) != code:
                failures.append(f"{table.name}: long code {code} differs from table zero")
    return failures
