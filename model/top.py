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


# Times are in link periods: the flush at origin, no entry written from end on.
def align(zenith, nadir, origin, end=math.inf):
    zenith = [write for write in zenith if write.time > origin]
    nadir = [write for write in nadir if write.time > origin]
    offset = math.floor(nadir[0].time - zenith[0].time + 0.5)
    offset = max(-OFFSET_LIMIT, min(OFFSET_LIMIT, offset))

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
