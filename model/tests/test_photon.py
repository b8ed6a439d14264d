# ============================================================================
# test_photon.py : histogram forwarding, weight lookup and bin sums
# ============================================================================

import random
from collections import Counter

import pytest

from flcs_model.formats import COUNT_MAX, SAMPLE_MAX, SAMPLE_MIN, weight_pair, weight_word
from flcs_model.intake import Entry
from flcs_model.photon import PhotonPath, bin_sums, pipelined_counts


def counter_histogram(microtimes):
    counts = [0] * 512
    for mt, number in Counter(microtimes).items():
        counts[mt] = number
    return counts


# ---------------------------------------------------------------------------
# Histogram forwarding
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_pipelined_histogram_is_order_independent(seed):
    generator = random.Random(seed)
    microtimes = [generator.choice([5, 5, 5, 6, 200, 511]) for _ in range(400)]
    expected = counter_histogram(microtimes)

    for _ in range(4):
        generator.shuffle(microtimes)
        slots = []
        for mt in microtimes:
            slots.extend([None] * generator.choice([0, 0, 0, 1, 2]))
            slots.append(mt)
        assert pipelined_counts(slots) == expected


def test_back_to_back_same_bin():
    assert pipelined_counts([7] * 10)[7] == 10
    assert pipelined_counts([7, None, 7, None, 7])[7] == 3
    assert pipelined_counts([7, 8, 7, 8, 7])[7] == 3


def test_histogram_count_saturates():
    initial = [0] * 512
    initial[3] = COUNT_MAX - 1
    assert pipelined_counts([3, 3, 3], initial=initial)[3] == COUNT_MAX

    path = PhotonPath(0)
    path.histogram.counts[9] = COUNT_MAX
    path.take(Entry(0, 1, 9))
    assert path.histogram.counts[9] == COUNT_MAX


# ---------------------------------------------------------------------------
# Offset and weight lookup
# ---------------------------------------------------------------------------

def test_offset_is_applied_modulo_512():
    table = [weight_word(j, -j) for j in range(512)]
    path = PhotonPath(1, table, offset=510)
    path.take(Entry(0, 1, 1))
    path.take(Entry(0, 1, 3))
    closed = path.take(Entry(1, 0, 0))
    assert closed == (511 + 1, -511 - 1)
    assert path.histogram.counts[511] == 1 and path.histogram.counts[1] == 1


def test_weight_word_halves_are_signed():
    assert weight_pair(0x8000_7FFF) == (32767, -32768)
    assert weight_pair(0x7FFF_8000) == (-32768, 32767)
    assert weight_pair(0xFFFF_0001) == (1, -1)


# ---------------------------------------------------------------------------
# Bin sums
# ---------------------------------------------------------------------------

def test_photon_with_strobe_belongs_to_closed_bin():
    table = [weight_word(10, 20)] * 512
    entries = [Entry(0, 1, 0), Entry(1, 1, 0), Entry(0, 1, 0), Entry(1, 0, 0), Entry(1, 0, 0)]
    sums, path = bin_sums(entries, table)
    assert sums == [(20, 40), (10, 20), (0, 0)]
    assert path.bin_index == 3


def test_sums_match_direct_sum_when_in_range():
    generator = random.Random(2)
    table = [weight_word(generator.randint(-300, 300), generator.randint(-300, 300))
             for _ in range(512)]
    entries = []
    expected = []
    for _ in range(50):
        total = [0, 0]
        for _ in range(generator.randint(0, 60)):
            mt = generator.randint(0, 511)
            entries.append(Entry(0, 1, mt))
            w1, w2 = weight_pair(table[mt])
            total[0] += w1
            total[1] += w2
        entries.append(Entry(1, 0, 0))
        expected.append(tuple(total))
    sums, _ = bin_sums(entries, table)
    assert sums == expected


def test_sums_saturate_at_16_bits():
    table = [weight_word(30000, -30000)] * 512
    sums, _ = bin_sums([Entry(0, 1, 4), Entry(0, 1, 4), Entry(1, 0, 0)], table)
    assert sums == [(SAMPLE_MAX, SAMPLE_MIN)]

    # each addition saturates, so a later weight of the other sign counts from the limit
    table[5] = weight_word(-1000, 1000)
    sums, _ = bin_sums([Entry(0, 1, 4), Entry(0, 1, 4), Entry(1, 1, 5)], table)
    assert sums == [(SAMPLE_MAX - 1000, SAMPLE_MIN + 1000)]


def test_flush_drops_partial_bin():
    table = [weight_word(1, 1)] * 512
    path = PhotonPath(0, table)
    path.take(Entry(1, 1, 0))
    path.take(Entry(0, 1, 0))
    path.flush()
    assert path.bin_index == 0
    assert path.take(Entry(1, 1, 0)) == (1, 1)
    assert path.histogram.counts[0] == 3
