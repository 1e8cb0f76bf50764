# ============================================================================
# bits.py : bit strings, writer and reader
# ============================================================================
"""Bit sequences are Python strings of '0' and '1', most significant first."""


def uint(value, width):
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return format(value, f"0{width}b") if width else ""


def to_bytes(bits):
    if len(bits) % 8:
        raise ValueError("bit string is not byte aligned")
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def from_bytes(data):
    return "".join(format(byte, "08b") for byte in data)


def words64(bits):
    """Split into 64-bit words, the last one padded with zeros."""
    words = []
    for i in range(0, len(bits), 64):
        chunk = bits[i:i + 64]
        words.append(int(chunk.ljust(64, "0"), 2))
    return words


class BitWriter:
    def __init__(self):
        self.parts = []
        self.length = 0

    def put(self, bits):
        self.parts.append(bits)
        self.length += len(bits)

    def u(self, value, width):
        self.put(uint(value, width))

    def align(self):
        """Zero stuffing up to the next byte boundary."""
        self.put("0" * (-self.length % 8))

    def bits(self):
        return "".join(self.parts)

    def data(self):
        return to_bytes(self.bits())


class SyntaxFault(Exception):
    pass


class NoTableEntry(SyntaxFault):
    """A code word that matches no entry of its table, at bit offset position."""

    def __init__(self, message, position):
        super().__init__(message)
        self.position = position


class BitReader:
    def __init__(self, bits, pos=0):
        self.bits = bits
        self.pos = pos

    def peek(self, width):
        return self.bits[self.pos:self.pos + width].ljust(width, "0")

    def u(self, width):
        if self.pos + width > len(self.bits):
            raise SyntaxFault(f"read past end at bit {self.pos}")
        value = int(self.bits[self.pos:self.pos + width], 2) if width else 0
        self.pos += width
        return value

    def flag(self):
        return self.u(1)

    def marker(self):
        if self.u(1) != 1:
            raise SyntaxFault(f"marker bit is 0 at bit {self.pos - 1}")

    def vlc(self, table):
        """Decode one code word of a table {code: value}."""
        for width in range(1, table.max_len + 1):
            code = self.bits[self.pos:self.pos + width]
            if len(code) < width:
                raise SyntaxFault(f"no {table.name} code word at bit {self.pos}")
            if code in table.decode:
                self.pos += width
                return table.decode[code]
        raise NoTableEntry(f"no {table.name} code word at bit {self.pos}", self.pos)

    def remaining(self):
        return len(self.bits) - self.pos
