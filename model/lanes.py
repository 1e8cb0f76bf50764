# ============================================================================
# lanes.py : slice timing and lane outcomes from the beat schedule
# ============================================================================
from dataclasses import dataclass

from . import ingress, mark
from .bits import NoTableEntry, from_bytes

LANES = 3
CONTEXTS_PER_LANE = 2
DELAY = 4096
REWRITE_LEAD = 64
SPLIT_LEAD = 32
STORE_WORDS = 256

# A lane may still be busy this long after its slice end, on top of one
# cycle per code word of the slice. The splicer holds a context until it
# has written the slice, at 8 bits a cycle or more once the lane is done,
# or until the slice's first byte has left where it gives the slice up,
# plus this margin for the slices ahead of it.
LANE_MARGIN = 64
CONTEXT_MARGIN = 256


@dataclass
class SliceTiming:
    number: int
    offer: int               # cycle of the byte holding slice_vertical_position
    first: int               # cycle of the first payload byte
    last: int                # cycle of the last payload byte
    end: int                 # cycle of the last byte of the next start code prefix
    due: list                # last cycle at which each macroblock may be decided
    lead_first: int          # first macroblock that the lead allows at the end
    marks: bool              # the rule from lead_first on marks a macroblock
    overflow: bool           # more record words than a lane store holds
    code_words: int
    size: int                # payload bytes
    lane: object = None      # True: finds a lane, False: finds none, None: either
    crowded: bool = False
    aborts: bool = False     # the lane aborts it at a code word that matches no table entry


def beat_cycles(schedule):
    """Cycle of every beat when ts_in_tready stays high."""
    cycles = []
    now = -1
    for beat in schedule.beats:
        now += beat.gap + 1
        cycles.append(now)
    return cycles


def code_word_count(mb):
    """Code words a lane decodes for one macroblock, one per cycle."""
    header = 2 + (mb.increment - 1) // 33 + (mb.quant is not None) + (mb.dct_type is not None)
    return header + sum(2 + len(block.coefficients) for block in mb.blocks)


def split_starts(schedule, locations):
    """Stream indices of the ES bytes that begin a run inside a packet,
    after an idle cycle."""
    firsts = set(schedule.first_beat)
    return [index for index, (beat, lane) in enumerate(locations)
            if lane == 0 and beat not in firsts and schedule.beats[beat].gap
            and (index == 0 or locations[index - 1][0] != beat)]


def lead_dues(cycles, offered, versions, size, splits):
    return [cycles[offered.locations[entry.start // 8][0]] + DELAY - 1 - REWRITE_LEAD
            - (size - entry.start // 8) - SPLIT_LEAD * splits for entry in versions.macroblocks]


def first_allowed(due, end):
    first = 0
    while first < len(due) and due[first] < end:
        first += 1
    return first


def slice_timings(case, dct_tables=None):
    """Timing of every offered slice of a case whose MARK_EN is set.

    A slice whose lane aborts it at a code word that matches no table entry
    marks nothing and decides no macroblock. Its code words are bounded by
    those of the macroblocks before the abort and one per bit of the
    macroblock that holds it. dct_tables is passed to the slice decoder."""
    result = ingress.parse(case.schedule, case.table, case.mark_enable)
    streams, _, _ = ingress._pid_streams(case.schedule, case.table)
    cycles = beat_cycles(case.schedule)
    splits = {index: split_starts(case.schedule, stream.locations)
              for index, stream in streams.items()}
    timings = []
    for offered in result.slices:
        if offered.aborted or not offered.mark_enable:
            continue
        locations = streams[offered.pid_index].locations
        first_index = locations.index(offered.locations[0])
        last_index = locations.index(offered.locations[-1])
        offer = cycles[locations[first_index - 1][0]]
        end = cycles[locations[last_index + 3][0]]
        bits = from_bytes(offered.payload)
        size = len(offered.payload)
        try:
            decoded = ingress.decode_slice(bits, offered.fields, dct_tables=dct_tables)
        except NoTableEntry as fault:
            done = fault.macroblocks
            opened = done[-1].end if done else 0
            words = sum(code_word_count(mb) for mb in done) + fault.position - opened + 1
            timings.append(SliceTiming(
                offered.number, offer, cycles[offered.locations[0][0]],
                cycles[offered.locations[-1][0]], end, [], 0, False, False, words, size,
                aborts=True))
            continue
        versions = mark.slice_versions(decoded, bits, offered.fields, offered.vertical_position,
                                       offered.subscriber, case.pattern)
        # The splicer counts the split runs of a slice from its hand-over to
        # its end, so a run that begins in a start code may count or not. A
        # case in which that changes the lead is not exact.
        inside = [index for index in splits[offered.pid_index]
                  if first_index < index <= last_index]
        around = [index for index in splits[offered.pid_index]
                  if first_index - 4 <= index <= last_index + 3]
        due = lead_dues(cycles, offered, versions, size, len(around))
        lead_first = first_allowed(due, end)
        if first_allowed(lead_dues(cycles, offered, versions, size, len(inside)), end) != lead_first:
            raise ValueError(f"slice {offered.number}: its split runs near the start code "
                             f"decide the lead")
        overflow = len(mark.lane_records(versions)) > STORE_WORDS
        decisions = mark.greedy_decisions(versions, first=lead_first)
        timings.append(SliceTiming(
            offered.number, offer, cycles[offered.locations[0][0]], cycles[offered.locations[-1][0]],
            end, due, lead_first, any(decisions) and not overflow, overflow,
            sum(code_word_count(mb) for mb in decoded.macroblocks), size))
    return timings


def _holds(timing):
    """Earliest and latest cycle at which a slice's lane, and then its
    splicer context, become free again."""
    last_due = timing.due[-1] if timing.due else timing.end
    lane_late = max(timing.end, timing.first + DELAY if timing.overflow else timing.end)
    lane = (min(timing.end, last_due - LANE_MARGIN), lane_late + timing.code_words + LANE_MARGIN)
    given_up = timing.first + DELAY if timing.overflow or timing.lead_first else 0
    # The splicer frees the context of a slice that its lane aborts as soon
    # as it reads the END_ABORT record, which may come right after the offer,
    # while the lane holds the slice until its end.
    context_low = timing.offer if timing.aborts else lane[0]
    context = (context_low, max(lane[1] + timing.size, given_up) + CONTEXT_MARGIN)
    return lane, context


def lane_outcomes(timings, lanes=LANES):
    """Sets lane and crowded of every slice, in offer order.

    Every way in which the holds of earlier slices may have ended is
    followed, with the lowest-numbered free lane taking each slice. lane is
    True where every way gives the slice a lane, False where none does, and
    None otherwise. A slice that went out marked held its lane until its end
    at least, so a slice offered while `lanes` such slices are open finds no
    lane, which the testbench can tell from the output (crowded)."""
    ordered = sorted(timings, key=lambda timing: timing.offer)
    outcomes = [set() for _ in ordered]
    states = [tuple(() for _ in range(lanes))]
    for index, timing in enumerate(ordered):
        lane_hold, context_hold = _holds(timing)
        now = timing.offer
        following = []
        while states:
            state = tuple(tuple(hold for hold in held if max(hold[1], hold[3]) >= now)
                          for held in states.pop())
            # Lanes in order: busy, free, or either (then both ways)
            for lane in range(lanes):
                held = state[lane]
                sure_busy = (any(hold[0] > now for hold in held)
                             or sum(1 for hold in held if hold[2] > now) >= CONTEXTS_PER_LANE)
                sure_free = (all(hold[1] < now for hold in held)
                             and sum(1 for hold in held if hold[3] >= now) < CONTEXTS_PER_LANE)
                if sure_busy:
                    continue
                # Taking the lane means its decoding has ended by now
                ended = tuple((low, min(high, now), context_low, context_high)
                              for low, high, context_low, context_high in held)
                taken = list(state)
                taken[lane] = ended + (lane_hold + context_hold,)
                following.append((lane, tuple(taken)))
                if sure_free:
                    break
            else:
                following.append((None, state))
        outcomes[index] = {lane is not None for lane, _ in following}
        states = list({state for _, state in following})
        if len(states) > 4096:
            raise RuntimeError("too many ways to follow")

    for index, timing in enumerate(ordered):
        holders = [other for other in ordered[:index]
                   if outcomes[ordered.index(other)] == {True} and other.marks
                   and other.first < timing.offer < other.end]
        timing.crowded = len(holders) >= lanes
        timing.lane = True if outcomes[index] == {True} else False if outcomes[index] == {False} else None
    return ordered
