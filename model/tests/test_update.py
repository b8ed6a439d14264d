# ============================================================================
# test_update.py : weight update against the pseudo-inverse property
# ============================================================================

import random

import numpy as np
import pytest

from flcs_model.formats import weight_pair
from flcs_model.update import compute_table

from streams import decay_patterns

UNITY = 1 << 24


def species_counts(pattern1, pattern2, photons1, photons2, seed):
    generator = np.random.default_rng(seed)
    mean = (photons1 * np.asarray(pattern1) + photons2 * np.asarray(pattern2)) / 65536.0
    return [int(c) for c in generator.poisson(mean)]


@pytest.mark.parametrize("lifetimes, photons, seed, dead", [
    ((20, 120), (2_000_000, 1_000_000), 1, ()),
    ((40, 60), (500_000, 500_000), 2, ()),
    ((10, 300), (50_000, 400_000), 3, range(440, 512)),
])
def test_weights_invert_the_patterns(lifetimes, photons, seed, dead):
    pat_low, pattern1, pattern2 = decay_patterns(*lifetimes)
    counts = species_counts(pattern1, pattern2, *photons, seed)
    for j in dead:
        counts[j] = 0
    words, singular = compute_table(counts, pat_low)
    assert not singular

    weights = [weight_pair(word) for word in words]
    patterns = (pattern1, pattern2)

    # Each weight is within half an LSB after rounding, plus an eighth of an
    # LSB allowed for the truncated reciprocals, weighted by patterns of sum 65536.
    tolerance = 65536 * 5 // 8
    for k in range(2):
        for m in range(2):
            total = sum(weights[j][k] * patterns[m][j] for j in range(512))
            expected = UNITY if k == m else 0
            assert abs(total - expected) <= tolerance, (k, m, total)

    for j in range(512):
        if counts[j] == 0:
            assert weights[j] == (0, 0)


def test_species_estimates_recover_photon_numbers():
    pat_low, pattern1, pattern2 = decay_patterns(25, 150)
    counts = species_counts(pattern1, pattern2, 300_000, 700_000, 4)
    words, singular = compute_table(counts, pat_low)
    assert not singular
    weights = [weight_pair(word) for word in words]
    estimate1 = sum(w[0] * c for w, c in zip(weights, counts)) / 256
    estimate2 = sum(w[1] * c for w, c in zip(weights, counts)) / 256
    assert abs(estimate1 - 300_000) < 0.01 * 300_000
    assert abs(estimate2 - 700_000) < 0.01 * 700_000


@pytest.mark.parametrize("case", ["empty", "same_patterns", "nearly_same"])
def test_singular_matrix_is_reported(case):
    pat_low, pattern1, pattern2 = decay_patterns(30, 90)
    counts = species_counts(pattern1, pattern2, 10_000, 10_000, 5)
    if case == "empty":
        counts = [0] * 512
    elif case == "same_patterns":
        pat_low = [p1 | (p1 << 16) for p1 in pattern1]
    else:
        # a determinant that is positive but far below the singular threshold
        near = list(pattern1)
        near[40] += 3
        near[41] -= 3
        pat_low = [p1 | (p2 << 16) for p1, p2 in zip(pattern1, near)]
    _, singular = compute_table(counts, pat_low)
    assert singular


def test_distinct_patterns_are_not_singular():
    pat_low, pattern1, pattern2 = decay_patterns(30, 90)
    counts = species_counts(pattern1, pattern2, 10_000, 10_000, 5)
    _, singular = compute_table(counts, pat_low)
    assert not singular
