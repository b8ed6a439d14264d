# ============================================================================
# scenario.py : whole-chip results from a front-end record sequence
# ============================================================================

from collections import namedtuple

from .correlator import Correlator
from .formats import COUNT_MAX, MICROTIME_BINS
from .intake import DETECTORS, record_entry
from .photon import PhotonPath, offset_microtime
from .update import compute_table

Update = namedtuple("Update", "detector snap_bin switch_bin")
UpdateResult = namedtuple("UpdateResult", "detector snap_bin switch_bin words singular")
ChipResult = namedtuple(
    "ChipResult",
    "bins correlated histograms tables updates correlator sat_flags",
)


def histogram_at_bin(records, detector, snap_bin, offset=0):
    """Counts of every photon of bins before snap_bin, offset applied."""
    counts = [0] * MICROTIME_BINS
    current_bin = 0
    for rec in records:
        if current_bin >= snap_bin:
            break
        if (rec.valid >> detector) & 1:
            mt = rec.mt0 if detector == 0 else rec.mt1
            address = offset_microtime(mt, offset)
            if counts[address] < COUNT_MAX:
                counts[address] += 1
        if rec.sync:
            current_bin += 1
    return counts


class Chip:
    """The chip at function level, run from a clear with ``CTRL.run`` at 1.

    Every record reaches the photon paths, so the FIFOs lose nothing. A
    snapshot is taken and a table switched at the start of their bins.
    correlate(bin) says whether the bin is taken by the correlator
    (``CTRL.corr_en``), default every bin.
    """

    def __init__(self, offsets=(0, 0), tables=None, pat_low=None, bin_count=0,
                 correlate=None):
        self.offsets = tuple(offset % MICROTIME_BINS for offset in offsets)
        if tables is None:
            tables = ([0] * MICROTIME_BINS, [0] * MICROTIME_BINS)
        self.tables = [list(table) for table in tables]
        self.pat_low = list(pat_low) if pat_low is not None else [0] * MICROTIME_BINS
        self.bin_count = bin_count
        self.correlate = correlate if correlate is not None else (lambda index: True)

    def _apply_updates(self, path, pending, switches, results):
        while pending and pending[0].snap_bin <= path.bin_index:
            update = pending.pop(0)
            words, singular = compute_table(list(path.histogram.counts), self.pat_low)
            results.append(UpdateResult(path.detector, update.snap_bin, update.switch_bin,
                                        list(words), bool(singular)))
            if not singular:
                switches.append((update.switch_bin, list(words)))
                switches.sort(key=lambda item: item[0])
        while switches and switches[0][0] <= path.bin_index:
            path.switch_table(switches.pop(0)[1])

    def run(self, records, updates=(), fe_reset=None):
        """Run the records; fe_reset = (first, end) drops records[first:end].

        At the end of an ``fe_clk`` domain reset both FIFOs restart empty,
        the partial bins are dropped and the photon paths number bins from 0
        again. Updates run after the reset, with bins counted from it.
        """
        records = list(records)
        for update in updates:
            if update.switch_bin <= update.snap_bin:
                raise ValueError("a table switches after its snapshot")

        paths = [PhotonPath(d, self.tables[d], self.offsets[d]) for d in range(DETECTORS)]
        streams = [[], []]
        results = []
        for detector, path in enumerate(paths):
            pending = sorted((u for u in updates if u.detector == detector),
                             key=lambda u: u.snap_bin)
            switches = []
            for index, rec in enumerate(records):
                if fe_reset is not None and fe_reset[0] <= index < fe_reset[1]:
                    continue
                if fe_reset is not None and index == fe_reset[1]:
                    path.flush()

                # snapshot and switch at the boundary before this record
                if fe_reset is None or index >= fe_reset[1]:
                    self._apply_updates(path, pending, switches, results)

                entry = record_entry(rec, detector)
                if entry is None:
                    continue
                closed = path.take(entry)
                if closed is not None:
                    streams[detector].append(closed)
            self._apply_updates(path, pending, switches, results)

        results.sort(key=lambda result: (result.snap_bin, result.detector))

        # correlator, bins paired in order
        correlator = Correlator(self.bin_count)
        bins = []
        correlated = []
        for index, (a_sums, b_sums) in enumerate(zip(streams[0], streams[1])):
            sample = (a_sums[0], a_sums[1], b_sums[0], b_sums[1])
            bins.append(sample)
            if self.correlate(index):
                correlator.push(sample)
                correlated.append(index)

        return ChipResult(
            bins=bins,
            correlated=correlated,
            histograms=[path.histogram.counts for path in paths],
            tables=[path.table for path in paths],
            updates=results,
            correlator=correlator,
            sat_flags=correlator.sat_flags(),
        )
