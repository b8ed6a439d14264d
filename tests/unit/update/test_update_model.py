# ============================================================================
# test_update_model.py : fixed-point weight update against double precision
# ============================================================================

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "update"))

from flcs_model.update import (  # noqa: E402
    BINS, SEED_TABLE, compute_table, reciprocal, reference_weights,
)


# ----------------------------------------------------------------------------
# Histograms
# ----------------------------------------------------------------------------

def decay_pattern(lifetime_ns, bin_ns=0.05):
    times = np.arange(BINS) * bin_ns
    shape = np.exp(-times / lifetime_ns)
    shape /= shape.sum()
    return [int(v) for v in np.floor(shape * 65536 + 0.5)]


def pattern_words(pattern1, pattern2):
    return [(b << 16) | a for a, b in zip(pattern1, pattern2)]


def mixed_counts(pattern1, pattern2, fraction, photons, seed):
    rng = np.random.default_rng(seed)
    rate = photons * (fraction * np.array(pattern1) + (1 - fraction) * np.array(pattern2)) / 65536
    return [int(v) for v in rng.poisson(rate)]


def signed_halves(words):
    low = np.array([w & 0xFFFF for w in words])
    high = np.array([(w >> 16) & 0xFFFF for w in words])
    return np.where(low >= 32768, low - 65536, low), np.where(high >= 32768, high - 65536, high)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_reciprocal_accuracy():
    rng = np.random.default_rng(7)
    mantissas = [1 << 31, (1 << 32) - 1] + [int(v) for v in rng.integers(1 << 31, 1 << 32, 20000)]
    mantissas += [(1 << 31) + (i << 25) + k for i in range(64) for k in (0, (1 << 25) - 1)]
    for mantissa in mantissas:
        estimate = reciprocal(mantissa)
        exact = 2 ** 63 / mantissa
        assert estimate < 1 << 32
        assert estimate <= exact
        assert (exact - estimate) / exact < 2 ** -27


def test_seed_table_monotonic():
    assert len(SEED_TABLE) == 64
    assert all(0 <= entry < 256 for entry in SEED_TABLE)
    assert all(a > b for a, b in zip(SEED_TABLE, SEED_TABLE[1:]))


# ----------------------------------------------------------------------------
# Weights against double precision
# ----------------------------------------------------------------------------

CASES = [
    (1.0, 4.0, 0.5, 1e5),
    (1.0, 4.0, 0.5, 1e8),
    (2.0, 3.0, 0.3, 1e9),
    (0.5, 5.0, 0.5, 5e8),
    (1.0, 1.3, 0.5, 1e8),
]


@pytest.mark.parametrize("lifetime1,lifetime2,fraction,photons", CASES)
def test_weights_match_reference(lifetime1, lifetime2, fraction, photons):
    pattern1 = decay_pattern(lifetime1)
    pattern2 = decay_pattern(lifetime2)
    counts = mixed_counts(pattern1, pattern2, fraction, photons, seed=int(photons) % 97)
    words, singular = compute_table(counts, pattern_words(pattern1, pattern2))
    assert not singular

    weight1, weight2 = signed_halves(words)
    reference = np.clip(reference_weights(counts, pattern_words(pattern1, pattern2)), -32768, 32767)
    assert np.max(np.abs(weight1 - reference[0])) < 1.0
    assert np.max(np.abs(weight2 - reference[1])) < 1.0


def test_weights_invert_patterns():
    pattern1 = decay_pattern(1.0)
    pattern2 = decay_pattern(4.0)
    counts = mixed_counts(pattern1, pattern2, 0.5, 1e8, seed=3)
    words, _ = compute_table(counts, pattern_words(pattern1, pattern2))
    weight1, weight2 = signed_halves(words)
    for weights, own in ((weight1, pattern1), (weight2, pattern2)):
        other = pattern2 if own is pattern1 else pattern1
        assert abs(np.dot(weights, own) / 65536 - 256) < 0.5
        assert abs(np.dot(weights, other) / 65536) < 0.5


def test_flat_counts_range():
    pattern1 = decay_pattern(1.0)
    pattern2 = decay_pattern(4.0)
    for level in (10, 1000, 10 ** 6):
        counts = [level] * BINS
        words, singular = compute_table(counts, pattern_words(pattern1, pattern2))
        assert not singular
        reference = np.clip(reference_weights(counts, pattern_words(pattern1, pattern2)), -32768, 32767)
        weight1, weight2 = signed_halves(words)
        assert np.max(np.abs(weight1 - reference[0])) < 1.0
        assert np.max(np.abs(weight2 - reference[1])) < 1.0


# ----------------------------------------------------------------------------
# Special cases
# ----------------------------------------------------------------------------

def test_zero_bins_get_zero_weights():
    pattern1 = decay_pattern(1.0)
    pattern2 = decay_pattern(4.0)
    counts = mixed_counts(pattern1, pattern2, 0.5, 1e7, seed=5)
    for j in range(0, BINS, 7):
        counts[j] = 0
    words, singular = compute_table(counts, pattern_words(pattern1, pattern2))
    assert not singular
    assert all(words[j] == 0 for j in range(0, BINS, 7))
    assert sum(1 for j in range(BINS) if j % 7 and words[j]) > 400


def test_proportional_patterns_are_singular():
    pattern1 = decay_pattern(2.0)
    pattern2 = [2 * v for v in pattern1]
    counts = mixed_counts(pattern1, pattern1, 0.5, 1e8, seed=11)
    words, singular = compute_table(counts, pattern_words(pattern1, pattern2))
    assert singular
    assert words == counts


def test_all_zero_counts_are_singular():
    pattern1 = decay_pattern(1.0)
    pattern2 = decay_pattern(4.0)
    _, singular = compute_table([0] * BINS, pattern_words(pattern1, pattern2))
    assert singular


def test_saturation_keeps_sign():
    pattern1 = decay_pattern(1.0)
    pattern2 = decay_pattern(1.02)
    counts = mixed_counts(pattern1, pattern2, 0.5, 1e9, seed=13)
    words, singular = compute_table(counts, pattern_words(pattern1, pattern2))
    assert not singular
    weight1, weight2 = signed_halves(words)
    reference = reference_weights(counts, pattern_words(pattern1, pattern2))
    saturated = np.abs(reference[0]) > 32768
    assert saturated.any()
    assert np.all(weight1[saturated] == np.where(reference[0][saturated] > 0, 32767, -32768))
    assert math.isfinite(float(np.max(np.abs(reference))))


# ----------------------------------------------------------------------------
# Testbench cases
# ----------------------------------------------------------------------------

def test_bench_cases_are_current():
    import gen_cases
    for index, build in enumerate(gen_cases.CASES):
        text = gen_cases.case_text(index, build)[0]
        assert (ROOT / "tests" / "cases" / "update" / f"case{index}.hex").read_text() == text
