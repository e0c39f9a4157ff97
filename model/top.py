import bisect
import math
from dataclasses import dataclass

from channel import LAGS

ALIGN_SKIP = 1024
OFFSET_LIMIT = 512
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

# Releases 1.3 and earlier read 0x464E4301, revision 1 with 0x43 in bits 15:8.
BLOCK_CODE = 0x464E
REVISION = 3


def identifier(lags=LAGS):
    return BLOCK_CODE << 16 | (lags & 0xFF) << 8 | REVISION


# LINKS

@dataclass
class FifoWrite:
    time: float
    write_slot: int
    sample_slot: int


def edge_time(slot, phase):
    return slot + 0.25 + phase


# Edges count from the first one at or after from_slot, and start lets edge 2
# write. A writer that is in reset when its clock starts spends edges 0 and 1
# leaving it, which moves its first write to edge 4.
FIRST_WRITE = 2
FIRST_WRITE_FROM_RESET = 4


# A write holds the sample of the clock edge before it, so the first write after
# a stopped clock carries the last sample sent before the stop.
def fifo_writes(on, phase, from_slot=0, first_edge=FIRST_WRITE):
    edges = [slot for slot in range(len(on)) if on[slot]]
    start = next(index for index, slot in enumerate(edges) if slot >= from_slot)
    writes = []
    for index in range(start + first_edge, len(edges)):
        if index == 0:
            continue
        writes.append(FifoWrite(edge_time(edges[index], phase), edges[index], edges[index - 1]))
    return writes


# PAIRER TIMING
# Core edges count from 0 at the release of the links, which the bench makes on
# a core_clk edge. A write reaches the pairer's count through the two-flop
# pointer synchroniser: the first core edge after the write, then one more, and
# the count takes it at the end of the cycle after that.
SYNC_EDGES = 2
WINDOW_CYCLES = 2048
TIMEOUT_CYCLES = 64
EDGE_MARGIN = 0.01


class CoreClock:

    def __init__(self, core_period_ps, link_period_ps):
        self.period = core_period_ps / link_period_ps

    def arrival(self, time):
        return math.floor(time / self.period) + 1 + SYNC_EDGES

    def near_edge(self, time):
        fraction = time / self.period % 1.0
        return min(fraction, 1.0 - fraction) * self.period < EDGE_MARGIN

    # A flush in a cycle keeps the writes that arrive in that cycle or later,
    # which are those after this time.
    def flush_origin(self, cycle):
        return (cycle - 1 - SYNC_EDGES) * self.period

    def flush_cycle(self, origin):
        cycle = round(origin / self.period) + 1 + SYNC_EDGES
        if abs(self.flush_origin(cycle) - origin) > 1e-9:
            raise ValueError(f'origin {origin} is not the time of a flush')
        return cycle

    # The flush that follows a link's last write by the timeout
    def timeout_flush(self, last_write):
        return self.flush_origin(self.arrival(last_write.time) + TIMEOUT_CYCLES + 1)


# The window starts in the first cycle in which both counts are non-zero, and
# the cycle after its last takes the offset. Writes next to a core edge, whose
# cycle the model cannot tell, must not decide where the counts begin.
def alignment_window(zenith, nadir, origin, core):
    flush = core.flush_cycle(origin)
    arrivals = []
    for writes in (zenith, nadir):
        counted = [write for write in writes if write.time > origin]
        before = [write for write in writes if write.time <= origin]
        for write in counted[:1] + before[-1:]:
            if core.near_edge(write.time):
                raise ValueError(f'a write at {write.time:.3f} lies next to a core edge')
        arrivals.append([core.arrival(write.time) for write in counted])
    start = max(flush, arrivals[0][0], arrivals[1][0]) + 1
    total = 0
    for cycle in range(start, start + WINDOW_CYCLES):
        total += bisect.bisect_left(arrivals[0], cycle) - bisect.bisect_left(arrivals[1], cycle)
    return start, total


def rounded_offset(total):
    return (total + WINDOW_CYCLES // 2) // WINDOW_CYCLES


# Times are in link periods: the flush at origin, no entry written from end on.
# Without the core clock the offset is the time between the first writes after
# the flush, which the window measures to well within a sample. With it (core)
# the window is summed cycle by cycle, and an offset beyond the limit flushes
# again in the cycle that takes it, without a pair, and the pairer realigns
# from there.
def align(zenith, nadir, origin, end=math.inf, core=None):
    counted = [[write for write in writes if write.time > origin] for writes in (zenith, nadir)]
    if core is None:
        offset = math.floor(counted[1][0].time - counted[0][0].time + 0.5)
    else:
        start, total = alignment_window(zenith, nadir, origin, core)
        offset = rounded_offset(total)
        if abs(offset) > OFFSET_LIMIT:
            return align(zenith, nadir, core.flush_origin(start + WINDOW_CYCLES + 1), end, core)

        # The flush that follows entries discarded past the first pair is not timed here.
        firsts = (counted[0][ALIGN_SKIP + offset], counted[1][ALIGN_SKIP])
        if any(core.arrival(write.time) <= start + WINDOW_CYCLES for write in firsts):
            raise ValueError('the window ends after the first pair was written')
    if abs(offset) > OFFSET_LIMIT:
        raise ValueError(f'offset {offset} lies beyond the limit, and the second flush needs the core clock')
    zenith, nadir = counted

    pairs = []
    index = 0
    while True:
        nadir_index = ALIGN_SKIP + index
        zenith_index = ALIGN_SKIP + offset + index
        if nadir_index >= len(nadir) or zenith_index >= len(zenith):
            break
        if nadir[nadir_index].time >= end or zenith[zenith_index].time >= end:
            break
        pairs.append((zenith[zenith_index].sample_slot, nadir[nadir_index].sample_slot))
        index += 1
    return offset, pairs


# DELAY MODEL

class DelayModel:

    def __init__(self):
        self.delay = 0
        self.rate = 0
        self.delay_next = 0
        self.rate_next = 0
        self.commit = False

    def write_next(self, delay, rate):
        self.delay_next = delay & MASK32
        self.rate_next = rate & MASK32
        self.commit = True

    def epoch(self):
        if self.commit:
            self.delay = self.delay_next << 8
            self.rate = self.rate_next
            self.commit = False

    def update(self):
        rate = self.rate - (1 << 32) if self.rate >> 31 else self.rate
        self.delay = max(0, min(MASK40, self.delay + rate))

    def delay_now(self):
        return (self.delay >> 8) & MASK32


# STREAM

def with_channel(words, channel):
    return [(words[0] & 0x3FFFFFFF) | ((channel & 3) << 30)] + list(words[1:])
