# ============================================================================
# intake.py : front-end records, FIFO loss rules and clear drop
# ============================================================================

from collections import deque, namedtuple

from .formats import COUNTER16_MAX, MICROTIME_BINS

FIFO_DEPTH = 256
DETECTORS = 2

Record = namedtuple("Record", "sync valid mt0 mt1")
Entry = namedtuple("Entry", "sync photon mt")


def record(sync=0, valid=0, mt0=0, mt1=0):
    return Record(int(bool(sync)), valid & 3, mt0 % MICROTIME_BINS, mt1 % MICROTIME_BINS)


def record_entry(rec, detector):
    """The FIFO entry that a record writes for one detector, or None."""
    photon = (rec.valid >> detector) & 1
    if not photon and not rec.sync:
        return None
    mt = rec.mt0 if detector == 0 else rec.mt1
    return Entry(rec.sync, photon, mt)


def lossless_entries(records, detector):
    entries = []
    for rec in records:
        entry = record_entry(rec, detector)
        if entry is not None:
            entries.append(entry)
    return entries


# ---------------------------------------------------------------------------
# Intake FIFOs
# ---------------------------------------------------------------------------

class Intake:

    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.fifos = [deque() for _ in range(DETECTORS)]
        self.lost = [0, 0]
        self.lost_bins = 0
        self.dropped = 0
        self.photon_lost = False
        self.bin_lost = False

    def free(self, detector):
        return self.depth - len(self.fifos[detector])

    def occupancy(self, detector):
        return len(self.fifos[detector])

    def write(self, rec):
        """Write one record; return the entries written per detector."""
        written = [None, None]

        # A strobe goes into both FIFOs or neither. A lost strobe takes the
        # photons of its record with it, and they count as lost photons too.
        if rec.sync:
            if min(self.free(d) for d in range(DETECTORS)) >= 1:
                for d in range(DETECTORS):
                    entry = record_entry(rec, d)
                    self.fifos[d].append(entry)
                    written[d] = entry
            else:
                self.lost_bins = min(self.lost_bins + 1, COUNTER16_MAX)
                self.bin_lost = True
                for d in range(DETECTORS):
                    if (rec.valid >> d) & 1:
                        self._lose_photon(d)
            return written

        # the last free entry is kept for a strobe
        for d in range(DETECTORS):
            if not (rec.valid >> d) & 1:
                continue
            if self.free(d) >= 2:
                entry = record_entry(rec, d)
                self.fifos[d].append(entry)
                written[d] = entry
            else:
                self._lose_photon(d)
        return written

    def _lose_photon(self, detector):
        self.lost[detector] = min(self.lost[detector] + 1, COUNTER16_MAX)
        self.photon_lost = True

    def read(self, detector):
        if not self.fifos[detector]:
            return None
        return self.fifos[detector].popleft()

    def read_count(self, detector, count):
        entries = []
        while count > 0 and self.fifos[detector]:
            entries.append(self.fifos[detector].popleft())
            count -= 1
        return entries

    def clear_drop(self):
        """Entries read during the clear sequence are dropped and counted."""
        count = sum(len(fifo) for fifo in self.fifos)
        for fifo in self.fifos:
            fifo.clear()
        self.dropped = min(self.dropped + count, COUNTER16_MAX)
        return count

    def fe_reset(self):
        """Both FIFOs restart empty and the loss counters clear."""
        for fifo in self.fifos:
            fifo.clear()
        self.lost = [0, 0]
        self.lost_bins = 0

    def dp_reset(self):
        self.dropped = 0


def run_intake(records, reads=None, depth=FIFO_DEPTH):
    """Pass records through the FIFOs.

    reads[i] is the pair of entry counts that the two photon paths take from
    their FIFOs just before record i is written, and reads[len(records)] (if
    given) the counts taken after the last record. A missing list means the
    core is stopped. Returns the intake and the entries read per detector.
    """
    intake = Intake(depth)
    taken = [[], []]
    reads = list(reads) if reads is not None else []

    for index, rec in enumerate(records):
        if index < len(reads):
            for d in range(DETECTORS):
                taken[d].extend(intake.read_count(d, reads[index][d]))
        intake.write(rec)

    if len(reads) > len(records):
        for d in range(DETECTORS):
            taken[d].extend(intake.read_count(d, reads[len(records)][d]))
    return intake, taken
