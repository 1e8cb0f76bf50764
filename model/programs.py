# ============================================================================
# programs.py : programs of a test multiplex and their packets
# ============================================================================
from dataclasses import dataclass, field

from . import content, ts, video


@dataclass
class VideoProgram:
    pid: int
    sequence: video.Sequence
    pictures: list
    pes_limit: int = 0               # largest PES payload, 0 for one PES per picture
    es_breaks: set = field(default_factory=set)
    pes_header_splits: dict = field(default_factory=dict)   # picture: header bytes in packet
    pcr_only_every: int = 0
    first_cc: int = 0
    es: bytes = b""
    layout: video.StreamLayout = None
    picture_packets: list = field(default_factory=list)     # first packet of each picture
    es_patches: dict = field(default_factory=dict)          # ES byte offset: bytes written over


def video_program(rng, pid, width, height, count, pattern="normal",
                  chroma=video.CHROMA_420, profile=None, **options):
    sequence = content.new_sequence(rng, width, height, chroma)
    source = content.ContentSource(rng, sequence, profile or content.Profile())
    pictures = content.pictures_for(source, count, pattern)
    pictures[0].sequence_header = True
    pictures[0].gop = True
    program = VideoProgram(pid, sequence, pictures, **options)
    program.first_cc = rng.randrange(16)
    return program


def video_packets(program, rng, pcr_start=0):
    """Transport packets of a video program, from its pictures."""
    es, layout = video.write_stream(program.sequence, program.pictures)
    for offset, data in sorted(program.es_patches.items()):
        es = es[:offset] + data + es[offset + len(data):]
    program.es = es
    program.layout = layout
    packetizer = ts.Packetizer(program.pid, program.first_cc)
    starts = [span[1] for span in layout.header_spans] + [len(es)]
    starts[0] = 0
    pcr = pcr_start
    program.picture_packets = []
    for index in range(len(layout.header_spans)):
        program.picture_packets.append(len(packetizer.packets))
        unit_first, unit_end = starts[index], starts[index + 1]
        limit = program.pes_limit or unit_end - unit_first
        chunk_first = unit_first
        intra = program.pictures[index].coding_type == video.I_PICTURE
        while chunk_first < unit_end:
            chunk_end = min(unit_end, chunk_first + limit)
            first_chunk = chunk_first == unit_first
            pts = 3600 * index + 90000 if first_chunk else None
            dts = pts - 3600 if pts is not None and index % 3 == 1 else None
            header = ts.pes_header(ts.VIDEO_STREAM_ID, chunk_end - chunk_first, pts, dts,
                                   stuffing=rng.choice([0, 0, 0, 2]), aligned=first_chunk,
                                   bounded=bool(program.pes_limit))
            breaks = [len(header) + b - chunk_first for b in program.es_breaks
                      if chunk_first < b < chunk_end]
            if first_chunk and index in program.pes_header_splits:
                breaks.append(program.pes_header_splits[index])
            pcr += 2700 * 47
            packetizer.pes(header + es[chunk_first:chunk_end], breaks,
                           pcr=pcr if first_chunk else None,
                           random_access=first_chunk and intra)
            chunk_first = chunk_end
            if program.pcr_only_every and index % program.pcr_only_every == 0:
                pcr += 2700
                packetizer.pcr_only(pcr)
    return packetizer.packets


def audio_packets(rng, pid, frames, frame_bytes=384):
    packetizer = ts.Packetizer(pid, rng.randrange(16))
    for index in range(frames):
        frame = bytes([0xFF, 0xFD, 0x90, 0x44]) + bytes(rng.randrange(256)
                                                        for _ in range(frame_bytes - 4))
        header = ts.pes_header(ts.AUDIO_STREAM_ID, len(frame), pts=2160 * index + 90000,
                               aligned=True, bounded=True)
        packetizer.pes(header + frame)
    return packetizer.packets


class Psi:
    """PAT and PMT packets with their own continuity counters."""

    def __init__(self, programs):
        self.programs = programs       # (number, pmt pid, [(stream type, pid)])
        self.counters = {}

    def _cc(self, pid):
        value = self.counters.get(pid, 0)
        self.counters[pid] = (value + 1) & 0xF
        return value

    def packets(self):
        result = [ts.pat(self._cc(0), [(number, pmt) for number, pmt, _ in self.programs])]
        for number, pmt_pid, streams in self.programs:
            result.append(ts.pmt(pmt_pid, self._cc(pmt_pid), number, streams[0][1], streams))
        return result


def with_psi(packets, psi, every):
    """Insert the PSI packets before the first packet and then every few."""
    result = []
    for index, packet in enumerate(packets):
        if index % every == 0:
            result.extend(psi.packets())
        result.append(packet)
    return result
