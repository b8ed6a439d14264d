# ============================================================================
# photon.py : histogram, weight lookup and per-bin sums
# ============================================================================

from .formats import (
    COUNT_MAX, MICROTIME_BINS, SAMPLE_MAX, SAMPLE_MIN, weight_pair,
)

FORWARD_DEPTH = 2


def saturating_add16(total, weight):
    total += weight
    if total > SAMPLE_MAX:
        return SAMPLE_MAX
    if total < SAMPLE_MIN:
        return SAMPLE_MIN
    return total


def offset_microtime(mt, offset):
    return (mt + offset) % MICROTIME_BINS


# ---------------------------------------------------------------------------
# Histogram
# ---------------------------------------------------------------------------

class Histogram:

    def __init__(self):
        self.counts = [0] * MICROTIME_BINS

    def increment(self, address):
        if self.counts[address] < COUNT_MAX:
            self.counts[address] += 1

    def read(self, address):
        return self.counts[address]

    def clear(self):
        self.counts = [0] * MICROTIME_BINS


def pipelined_counts(slots, forward_depth=FORWARD_DEPTH, initial=None):
    """Histogram after a photon stream through the read-modify-write pipeline.

    slots holds one microtime or None per core cycle. A photon in slot c
    reads port A in cycle c, and its incremented count is written on port B
    in c + 2. A read of the same address by one of the next forward_depth
    photons takes the pending count instead of the stale word.
    """
    memory = list(initial) if initial is not None else [0] * MICROTIME_BINS
    in_flight = []

    for cycle, address in enumerate(list(slots) + [None] * 3):
        # port B write of the photon read two cycles back
        landed = [item for item in in_flight if item[0] + 2 == cycle]
        in_flight = [item for item in in_flight if item[0] + 2 != cycle]

        if address is not None:
            value = memory[address]
            ahead = [item for item in in_flight + landed if cycle - item[0] <= forward_depth]
            for item in sorted(ahead, key=lambda entry: entry[0]):
                if item[1] == address:
                    value = item[2]
            in_flight.append((cycle, address, min(value + 1, COUNT_MAX)))

        for item in landed:
            memory[item[1]] = item[2]

    return memory


# ---------------------------------------------------------------------------
# Photon path
# ---------------------------------------------------------------------------

class PhotonPath:

    def __init__(self, detector, table=None, offset=0):
        self.detector = detector
        self.table = list(table) if table is not None else [0] * MICROTIME_BINS
        self.offset = offset % MICROTIME_BINS
        self.histogram = Histogram()
        self.bin_index = 0
        self.sums = [0, 0]
        self.counting = True

    def take(self, entry):
        """Process one FIFO entry; return the closed bin's (s1, s2) or None."""
        if entry.photon:
            address = offset_microtime(entry.mt, self.offset)
            if self.counting:
                self.histogram.increment(address)
            w1, w2 = weight_pair(self.table[address])
            self.sums[0] = saturating_add16(self.sums[0], w1)
            self.sums[1] = saturating_add16(self.sums[1], w2)

        if not entry.sync:
            return None

        # the photon of a strobe entry belongs to the bin that it closes
        closed = tuple(self.sums)
        self.sums = [0, 0]
        self.bin_index += 1
        return closed

    def switch_table(self, table):
        self.table = list(table)

    def flush(self):
        """fe_clk domain reset: the partial bin is dropped, bins renumber."""
        self.sums = [0, 0]
        self.bin_index = 0


def bin_sums(entries, table, offset=0):
    path = PhotonPath(0, table, offset)
    sums = []
    for entry in entries:
        closed = path.take(entry)
        if closed is not None:
            sums.append(closed)
    return sums, path
