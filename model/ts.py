# ============================================================================
# ts.py : PES and transport stream packets, multiplex and beats
# ============================================================================
from dataclasses import dataclass, field

PACKET_BYTES = 188
PAYLOAD_BYTES = 184
BEATS_PER_PACKET = 47
SYNC_BYTE = 0x47
NULL_PID = 0x1FFF
VIDEO_STREAM_ID = 0xE0
AUDIO_STREAM_ID = 0xC0


@dataclass
class TsPacket:
    data: bytes
    pid: int
    note: str = ""


def crc32_mpeg(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
    return crc


# ----------------------------------------------------------------------------
# PES
# ----------------------------------------------------------------------------
def _timestamp(prefix, value):
    return bytes([
        (prefix << 4) | (((value >> 30) & 0x7) << 1) | 1,
        (value >> 22) & 0xFF,
        (((value >> 15) & 0x7F) << 1) | 1,
        (value >> 7) & 0xFF,
        ((value & 0x7F) << 1) | 1,
    ])


def pes_header(stream_id, payload_length, pts=None, dts=None, stuffing=0, aligned=False,
               bounded=False):
    optional = b""
    flags = 0
    if pts is not None and dts is not None:
        flags = 0xC0
        optional = _timestamp(0x3, pts) + _timestamp(0x1, dts)
    elif pts is not None:
        flags = 0x80
        optional = _timestamp(0x2, pts)
    optional += b"\xFF" * stuffing
    length = 3 + len(optional) + payload_length if bounded else 0
    if length > 0xFFFF:
        raise ValueError("PES packet too long for a bounded length")
    return bytes([0, 0, 1, stream_id, length >> 8, length & 0xFF,
                  0x84 if aligned else 0x80, flags, len(optional)]) + optional


# ----------------------------------------------------------------------------
# Transport packets
# ----------------------------------------------------------------------------
def _pcr_bytes(pcr_base):
    return bytes([
        (pcr_base >> 25) & 0xFF, (pcr_base >> 17) & 0xFF, (pcr_base >> 9) & 0xFF,
        (pcr_base >> 1) & 0xFF, ((pcr_base & 1) << 7) | 0x7E, 0x00,
    ])


def ts_packet(pid, cc, payload, pusi=False, pcr=None, random_access=False, af_only=False):
    """One 188-byte packet. The adaptation field pads a short payload."""
    room = PAYLOAD_BYTES - len(payload)
    wanted = pcr is not None or random_access
    if room < 0:
        raise ValueError("payload longer than 184 bytes")
    if wanted and room < 8 and pcr is not None:
        raise ValueError("no room for a PCR")
    if af_only:
        control = 0x2
    elif room or wanted:
        control = 0x3
    else:
        control = 0x1
    header = bytes([SYNC_BYTE, (0x40 if pusi else 0) | (pid >> 8), pid & 0xFF,
                    (control << 4) | (cc & 0xF)])
    if control == 0x1:
        return header + payload
    if room == 1 and not wanted:
        return header + b"\x00" + payload
    body = b""
    flags = (0x40 if random_access else 0) | (0x10 if pcr is not None else 0)
    if pcr is not None:
        body = _pcr_bytes(pcr)
    adaptation = bytes([room - 1, flags]) + body
    adaptation += b"\xFF" * (room - len(adaptation))
    return header + adaptation + payload


def null_packet():
    return TsPacket(bytes([SYNC_BYTE, 0x1F, 0xFF, 0x10]) + b"\xFF" * PAYLOAD_BYTES, NULL_PID,
                    "null")


def psi_packet(pid, cc, table_id, table_id_extension, body):
    """A section of one packet: PAT or PMT."""
    section_length = 5 + len(body) + 4
    section = bytes([table_id, 0xB0 | (section_length >> 8), section_length & 0xFF,
                     table_id_extension >> 8, table_id_extension & 0xFF, 0xC1, 0, 0]) + body
    section += crc32_mpeg(section).to_bytes(4, "big")
    payload = b"\x00" + section
    payload += b"\xFF" * (PAYLOAD_BYTES - len(payload))
    return TsPacket(ts_packet(pid, cc, payload, pusi=True), pid, "psi")


def pat(cc, programs):
    body = b"".join(bytes([number >> 8, number & 0xFF, 0xE0 | (pmt >> 8), pmt & 0xFF])
                    for number, pmt in programs)
    return psi_packet(0, cc, 0x00, 1, body)


def pmt(pid, cc, number, pcr_pid, streams):
    body = bytes([0xE0 | (pcr_pid >> 8), pcr_pid & 0xFF, 0xF0, 0x00])
    for stream_type, elementary_pid in streams:
        body += bytes([stream_type, 0xE0 | (elementary_pid >> 8), elementary_pid & 0xFF, 0xF0, 0])
    return psi_packet(pid, cc, 0x02, number, body)


class Packetizer:
    """Cuts the PES packets of one PID into transport packets."""

    def __init__(self, pid, first_cc=0):
        self.pid = pid
        self.cc = first_cc
        self.packets = []

    def pes(self, data, breaks=(), pcr=None, random_access=False):
        """breaks: offsets into data at which a transport packet must end."""
        breaks = sorted(set(b for b in breaks if 0 < b < len(data)))
        position = 0
        first = True
        while position < len(data):
            limit = PAYLOAD_BYTES
            if first and (pcr is not None or random_access):
                limit = PAYLOAD_BYTES - 8
            following = [b for b in breaks if b > position]
            end = min(position + limit, len(data), following[0] if following else len(data))
            payload = data[position:end]
            packet = ts_packet(self.pid, self.cc, payload, pusi=first,
                               pcr=pcr if first else None,
                               random_access=random_access and first)
            self.packets.append(TsPacket(packet, self.pid, "pes start" if first else "pes"))
            self.cc = (self.cc + 1) & 0xF
            position = end
            first = False

    def pcr_only(self, pcr):
        packet = ts_packet(self.pid, self.cc, b"", pcr=pcr, af_only=True)
        self.packets.append(TsPacket(packet, self.pid, "pcr"))


# ----------------------------------------------------------------------------
# Multiplex and beats
# ----------------------------------------------------------------------------
def interleave(rng, queues, weights):
    """Merge packet queues in random order, each queue keeping its own."""
    queues = [list(queue) for queue in queues]
    positions = [0] * len(queues)
    merged = []
    while True:
        live = [i for i, queue in enumerate(queues) if positions[i] < len(queue)]
        if not live:
            return merged
        chosen = rng.choices(live, [weights[i] * (len(queues[i]) - positions[i]) for i in live])[0]
        merged.append(queues[chosen][positions[chosen]])
        positions[chosen] += 1


@dataclass
class Beat:
    gap: int
    last: int
    data: int


@dataclass
class Schedule:
    packets: list
    beats: list = field(default_factory=list)
    first_beat: list = field(default_factory=list)


def schedule(packets, cadence, extra_gaps=None, bubbles=None):
    """Beats of the packets at one packet every cadence cycles.

    extra_gaps maps a packet index to more idle cycles before it. bubbles
    maps a packet index to (beat within the packet, idle cycles), or to a
    dict of idle cycles by beat for several bubbles in one packet."""
    extra_gaps = extra_gaps or {}
    bubbles = bubbles or {}
    result = Schedule(packets)
    for index, packet in enumerate(packets):
        result.first_beat.append(len(result.beats))
        gap = cadence - BEATS_PER_PACKET + extra_gaps.get(index, 0)
        inside = bubbles.get(index, {})
        if isinstance(inside, tuple):
            inside = {inside[0]: inside[1]}
        for beat in range(BEATS_PER_PACKET):
            word = int.from_bytes(packet.data[4 * beat:4 * beat + 4], "big")
            if beat == 0:
                this_gap = gap
            else:
                this_gap = inside.get(beat, 0)
            if not 0 <= this_gap <= 255:
                raise ValueError(f"gap {this_gap} does not fit in 8 bits")
            result.beats.append(Beat(this_gap, int(beat == BEATS_PER_PACKET - 1), word))
    return result
