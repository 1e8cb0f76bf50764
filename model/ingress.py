# ============================================================================
# ingress.py : transport stream parse and slice offering, as the ingress does
# ============================================================================
from dataclasses import dataclass, field

from .bits import BitReader, NoTableEntry, from_bytes
from .decode import (PictureFields, decode_slice, is_slice_code, parse_picture_coding_extension,
                     start_codes)
from .ts import PACKET_BYTES, SYNC_BYTE
from .video import (EXTENSION_START_CODE, PICTURE_CODING_EXTENSION_ID, PICTURE_START_CODE,
                    SEQUENCE_EXTENSION_ID)


@dataclass
class PidEntry:
    pid: int
    enable: bool
    subscriber: int


@dataclass
class OfferedSlice:
    number: int
    pid_index: int
    pid: int
    subscriber: int
    vertical_position: int
    fields: PictureFields
    payload: bytes
    locations: list          # (beat, byte lane) of every payload byte
    mark_enable: bool
    aborted: bool = False


@dataclass
class PidStream:
    last_cc: int = None
    header_bytes: list = None
    header_left: int = 0
    es: bytearray = field(default_factory=bytearray)
    locations: list = field(default_factory=list)
    gaps: list = field(default_factory=list)


@dataclass
class IngressResult:
    slices: list
    duplicates: int
    gaps: int
    packets: int


def _pid_streams(schedule, table):
    """Elementary-stream bytes of every enabled PID, with their beats."""
    enabled = {entry.pid: index for index, entry in enumerate(table) if entry.enable}
    streams = {index: PidStream() for index in enabled.values()}
    duplicates = 0
    gaps = 0
    for number, packet in enumerate(schedule.packets):
        data = packet.data
        if len(data) != PACKET_BYTES or data[0] != SYNC_BYTE:
            raise ValueError(f"packet {number} is not a transport packet")
        pid = ((data[1] & 0x1F) << 8) | data[2]
        if pid not in enabled:
            continue
        stream = streams[enabled[pid]]
        pusi = bool(data[1] & 0x40)
        control = (data[3] >> 4) & 0x3
        cc = data[3] & 0xF
        if not control & 0x1:
            continue
        if stream.last_cc is not None:
            if cc == stream.last_cc:
                duplicates += 1
                continue
            if cc != (stream.last_cc + 1) & 0xF:
                gaps += 1
                stream.gaps.append(len(stream.es))
        stream.last_cc = cc

        start = 4 + (1 + data[4] if control & 0x2 else 0)
        if pusi:
            stream.header_bytes = []
            stream.header_left = 9
        first_beat = schedule.first_beat[number]
        for offset in range(start, PACKET_BYTES):
            byte = data[offset]
            if stream.header_left:
                stream.header_bytes.append(byte)
                stream.header_left -= 1
                if len(stream.header_bytes) == 9:
                    if stream.header_bytes[:3] != [0, 0, 1]:
                        raise ValueError(f"packet {number} does not start a PES packet")
                    stream.header_left = byte
                continue
            stream.es.append(byte)
            stream.locations.append((first_beat + offset // 4, offset % 4))
    return streams, duplicates, gaps


def parse(schedule, table, mark_enable):
    """Offered slices of the stream in order of their start codes."""
    streams, duplicates, gap_count = _pid_streams(schedule, table)
    found = []
    for pid_index, stream in streams.items():
        es = bytes(stream.es)
        fields = PictureFields()
        codes = start_codes(es)
        for number, (offset, code) in enumerate(codes):
            body_end = codes[number + 1][0] if number + 1 < len(codes) else len(es)
            reader = BitReader(from_bytes(es[offset + 4:min(body_end, offset + 16)]))
            if code == PICTURE_START_CODE:
                reader.u(10)
                fields.coding_type = reader.u(3)
            elif code == EXTENSION_START_CODE:
                identifier = reader.u(4)
                if identifier == SEQUENCE_EXTENSION_ID:
                    reader.u(9)
                    fields.chroma_format = reader.u(2)
                elif identifier == PICTURE_CODING_EXTENSION_ID:
                    parse_picture_coding_extension(reader, fields)
            elif is_slice_code(code) and fields.offered:
                if number + 1 >= len(codes):
                    raise ValueError("slice without a following start code")
                payload_start = offset + 4
                # The ingress sees the end when the 01 of the next prefix arrives.
                end_seen = body_end + 2
                aborted = any(offset + 3 < gap <= end_seen for gap in stream.gaps)
                snapshot = PictureFields(**vars(fields))
                found.append((stream.locations[offset + 3][0], OfferedSlice(
                    0, pid_index, table[pid_index].pid, table[pid_index].subscriber, code,
                    snapshot, es[payload_start:body_end],
                    stream.locations[payload_start:body_end], mark_enable, aborted)))
    found.sort(key=lambda item: item[0])
    slices = []
    for number, (_, offered) in enumerate(found):
        offered.number = number
        slices.append(offered)
    packets = len(schedule.packets)
    return IngressResult(slices, duplicates, gap_count, packets)


def decode_offered(offered):
    return decode_slice(from_bytes(offered.payload), offered.fields)


def lane_abort(offered):
    """The NoTableEntry fault of the first code word of an offered slice
    that matches no table entry, where its lane aborts the slice
    (doc/units.rst section 9), or None."""
    try:
        decode_offered(offered)
    except NoTableEntry as fault:
        return fault
    return None


def expected_beats(schedule, result, lane_aborted=()):
    """(mask, slice) of every beat. Slices aborted by a continuity gap or by
    their lane (the numbers in lane_aborted) leave unchanged, so their bytes
    are not masked."""
    masks = [0] * len(schedule.beats)
    owners = [0] * len(schedule.beats)
    for offered in result.slices:
        if offered.aborted or offered.number in lane_aborted:
            continue
        for beat, lane in offered.locations:
            if masks[beat] and owners[beat] != offered.number:
                raise AssertionError(f"beat {beat} holds bytes of two slices")
            masks[beat] |= 8 >> lane
            owners[beat] = offered.number
    return masks, owners

