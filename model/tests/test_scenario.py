# ============================================================================
# test_scenario.py : whole-chip scenario against step-by-step sums
# ============================================================================

from collections import Counter

import pytest

from flcs_model.correlator import PRODUCT_CHANNELS
from flcs_model.formats import weight_pair, weight_word
from flcs_model.scenario import Chip, Update, histogram_at_bin
from flcs_model.update import compute_table

from streams import decay_patterns, random_records


def photons_by_bin(records, detector, offset):
    bins = [[]]
    for rec in records:
        if (rec.valid >> detector) & 1:
            mt = rec.mt0 if detector == 0 else rec.mt1
            bins[-1].append((mt + offset) % 512)
        if rec.sync:
            bins.append([])
    return bins


def direct_sum(microtimes, table):
    s1 = sum(weight_pair(table[mt])[0] for mt in microtimes)
    s2 = sum(weight_pair(table[mt])[1] for mt in microtimes)
    return s1, s2


# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("snap_bin", [0, 1, 17, 200])
def test_histogram_at_bin_counts_bins_before_snapshot(snap_bin):
    records = random_records(2000, seed=11)
    for detector, offset in ((0, 0), (1, 300)):
        bins = photons_by_bin(records, detector, offset)
        counter = Counter(mt for photons in bins[:snap_bin] for mt in photons)
        expected = [counter[j] for j in range(512)]
        assert histogram_at_bin(records, detector, snap_bin, offset) == expected


# ---------------------------------------------------------------------------
# Sums and correlation
# ---------------------------------------------------------------------------

def test_bins_and_stage0_lags_without_update():
    records = random_records(3000, seed=12)
    tables = ([weight_word(j % 61 - 30, 17 - j % 23) for j in range(512)],
              [weight_word(j % 37 - 18, j % 29 - 14) for j in range(512)])
    offsets = (5, 507)
    result = Chip(offsets=offsets, tables=tables).run(records)

    closed = [photons_by_bin(records, d, offsets[d])[:-1] for d in range(2)]
    expected = [direct_sum(a, tables[0]) + direct_sum(b, tables[1])
                for a, b in zip(*closed)]
    assert result.bins == expected

    for lag in range(16):
        for k, (a_index, b_index) in enumerate(PRODUCT_CHANNELS):
            total = sum(expected[t - lag][a_index] * expected[t][b_index]
                        for t in range(lag, len(expected)))
            assert result.correlator.acc[lag][k] == total

    assert result.histograms[0] == histogram_at_bin(records, 0, 10**6, offsets[0])


def test_table_switch_uses_snapshot_weights_from_switch_bin():
    pat_low, pattern1, pattern2 = decay_patterns(20, 110)
    records = random_records(6000, seed=13, rate=0.9, patterns=(pattern1, pattern2))
    initial = [weight_word(256, 0)] * 512
    offsets = (0, 2)
    updates = [Update(0, 60, 75), Update(1, 80, 95)]
    result = Chip(offsets=offsets, tables=(initial, initial), pat_low=pat_low).run(records, updates)

    tables = []
    for update in updates:
        bins = photons_by_bin(records, update.detector, offsets[update.detector])
        counter = Counter(mt for photons in bins[:update.snap_bin] for mt in photons)
        words, singular = compute_table([counter[j] for j in range(512)], pat_low)
        assert not singular
        tables.append(words)

    for d, update in enumerate(updates):
        bins = photons_by_bin(records, d, offsets[d])[:-1]
        for index, photons in enumerate(bins):
            table = tables[d] if index >= update.switch_bin else initial
            assert result.bins[index][2 * d:2 * d + 2] == direct_sum(photons, table), (d, index)
    assert result.tables == tables


def test_singular_update_keeps_table():
    pat_low, pattern1, _ = decay_patterns(30, 90)
    records = random_records(500, seed=14)
    initial = [weight_word(3, 4)] * 512
    result = Chip(tables=(initial, initial), pat_low=pat_low).run(records, [Update(0, 0, 5)])
    assert result.updates[0].singular
    assert result.tables[0] == initial


def test_dropped_bins_do_not_advance_the_correlator():
    records = random_records(1500, seed=15)
    tables = ([weight_word(7, 1)] * 512, [weight_word(2, 5)] * 512)
    every = Chip(tables=tables).run(records)
    some = Chip(tables=tables, correlate=lambda index: index % 3 != 1).run(records)

    kept = [sample for index, sample in enumerate(every.bins) if index % 3 != 1]
    assert some.correlated == [index for index in range(len(every.bins)) if index % 3 != 1]
    assert some.correlator.t == len(kept)
    for lag in range(16):
        total = sum(kept[t - lag][0] * kept[t][2] for t in range(lag, len(kept)))
        assert some.correlator.acc[lag][0] == total


# ---------------------------------------------------------------------------
# fe_clk domain reset
# ---------------------------------------------------------------------------

def test_fe_reset_drops_partial_bins_and_renumbers():
    pat_low, pattern1, pattern2 = decay_patterns(20, 110)
    records = random_records(4000, seed=16, rate=0.9, patterns=(pattern1, pattern2))
    initial = [weight_word(256, -3)] * 512
    first, end = 1010, 1050
    updates = [Update(1, 30, 40)]
    result = Chip(tables=(initial, initial), pat_low=pat_low).run(
        records, updates, fe_reset=(first, end))

    before = photons_by_bin(records[:first], 1, 0)
    after = photons_by_bin(records[end:], 1, 0)

    # the partial bin before the reset is counted but never summed
    closed_before = before[:-1]
    assert len(result.bins) == len(closed_before) + len(after) - 1

    counted = Counter(mt for photons in before + after[:30] for mt in photons)
    words, singular = compute_table([counted[j] for j in range(512)], pat_low)
    assert not singular
    assert result.updates[0].words == words

    expected = [direct_sum(photons, initial) for photons in closed_before]
    for index, photons in enumerate(after[:-1]):
        expected.append(direct_sum(photons, words if index >= 40 else initial))
    assert [sample[2:] for sample in result.bins] == expected

    everything = Counter(mt for photons in before + after for mt in photons)
    assert result.histograms[1] == [everything[j] for j in range(512)]
    assert result.correlator.t == len(result.bins)
