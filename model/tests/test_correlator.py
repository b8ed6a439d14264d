# ============================================================================
# test_correlator.py : correlator against direct multi-tau sums
# ============================================================================

import random

import pytest

from flcs_model.correlator import (
    ACC_MAX, ACC_MIN, LAGS, PRODUCT_CHANNELS, STAGES, Correlator,
    lag_delay_bins, lag_delay_samples, lag_stage, lags_fired, window_load,
)


# ---------------------------------------------------------------------------
# Direct reference
# ---------------------------------------------------------------------------

def stage_streams(bins, t0, stages):
    """Every stage's samples from bin 0 on, zeros before t0."""
    streams = [[(0, 0, 0, 0)] * t0 + list(bins)]
    for stage in range(1, stages):
        lower = streams[-1]
        carry = [0, 0, 0, 0]
        upper = []
        for n in range(len(lower) // 2):
            out = []
            for channel in range(4):
                total = lower[2 * n][channel] + lower[2 * n + 1][channel] + carry[channel]
                quotient, remainder = divmod(total, 2)
                out.append(quotient)
                carry[channel] = remainder
            upper.append(tuple(out))
        streams.append(upper)
    return streams


def direct_accumulators(bins, t0):
    streams = stage_streams(bins, t0, STAGES)
    end = t0 + len(bins)
    result = []
    for lag in range(LAGS):
        stage = lag_stage(lag)
        delay = lag_delay_samples(lag)
        samples = streams[stage]
        sums = [0, 0, 0, 0]
        for n, current in enumerate(samples):
            fire_bin = ((n + 1) << stage) - 1
            if fire_bin < t0 or fire_bin >= end:
                continue
            delayed = samples[n - delay] if n >= delay else (0, 0, 0, 0)
            for k, (a_index, b_index) in enumerate(PRODUCT_CHANNELS):
                sums[k] += delayed[a_index] * current[b_index]
        result.append(sums)
    return result


def random_bins(count, scale, seed):
    generator = random.Random(seed)
    low = max(-scale, -32768)
    high = min(scale, 32767)
    return [tuple(generator.randint(low, high) for _ in range(4)) for _ in range(count)]


def run(bins, t0=0):
    correlator = Correlator(t0)
    for sample in bins:
        correlator.push(sample)
    return correlator


# ---------------------------------------------------------------------------
# Stage 0
# ---------------------------------------------------------------------------

def test_stage0_matches_sum_of_products():
    bins = random_bins(300, 32768, seed=1)
    correlator = run(bins)
    for lag in range(16):
        for k, (a_index, b_index) in enumerate(PRODUCT_CHANNELS):
            expected = sum(
                bins[t - lag][a_index] * bins[t][b_index]
                for t in range(lag, len(bins))
            )
            assert correlator.acc[lag][k] == expected, (lag, k)


def test_products_use_delayed_a_and_current_b():
    bins = [(0, 0, 0, 0)] * 20
    bins[3] = (5, 7, 0, 0)
    bins[5] = (0, 0, 11, 13)
    correlator = run(bins)
    assert correlator.acc[2] == [55, 65, 77, 91]
    for lag in range(16):
        if lag != 2:
            assert correlator.acc[lag] == [0, 0, 0, 0]


# ---------------------------------------------------------------------------
# Upper stages
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("t0", [0, 1, 6, 1021, 32760])
def test_all_lags_match_direct_reference(t0):
    bins = random_bins(2100, 3000, seed=t0 + 7)
    correlator = run(bins, t0)
    assert correlator.acc == direct_accumulators(bins, t0)


@pytest.mark.parametrize("value", [1600, 32767, -32768, -1])
def test_constant_input_keeps_scale(value):
    correlator = Correlator(0)
    samples = {}

    def record(stage, sample, original=correlator._fire):
        samples.setdefault(stage, []).append(sample)
        original(stage, sample)

    correlator._fire = record
    for _ in range(1 << 16):
        correlator.push((value, value, value, value))
    for stage in range(STAGES):
        assert samples[stage], stage
        assert set(samples[stage]) == {(value,) * 4}, stage


def test_carried_rounding_has_no_bias():
    generator = random.Random(3)
    bins = [tuple(generator.randint(-5, 5) for _ in range(4)) for _ in range(1 << 14)]
    streams = stage_streams(bins, 0, 8)
    for stage in range(1, 8):
        for channel in range(4):
            total_lower = sum(s[channel] for s in streams[stage - 1])
            total_upper = sum(s[channel] for s in streams[stage])
            # with carried rounding the upper total is half the lower within one LSB
            assert abs(2 * total_upper - total_lower) <= 1, (stage, channel)

    # the model's stage samples must equal those streams exactly
    correlator = Correlator(0)
    seen = {}
    original = correlator._fire

    def record(stage, sample):
        seen.setdefault(stage, []).append(sample)
        original(stage, sample)

    correlator._fire = record
    for sample in bins:
        correlator.push(sample)
    for stage in range(8):
        assert seen[stage] == streams[stage], stage


def test_odd_values_round_both_ways():
    correlator = Correlator(0)
    seen = []
    original = correlator._fire

    def record(stage, sample):
        if stage == 1:
            seen.append(sample[0])
        original(stage, sample)

    correlator._fire = record
    for _ in range(8):
        correlator.push((1, 0, 0, 0))
        correlator.push((0, 0, 0, 0))
    assert seen == [0, 1, 0, 1, 0, 1, 0, 1]


# ---------------------------------------------------------------------------
# Saturation
# ---------------------------------------------------------------------------

def test_accumulator_saturates_and_sets_flag():
    correlator = Correlator(0)
    product = 32767 * 32767
    correlator.acc[0][0] = ACC_MAX - 2 * product - 5
    correlator.push((32767, 0, 32767, 0))
    correlator.push((32767, 0, 32767, 0))
    assert correlator.acc[0][0] == ACC_MAX - 5
    assert correlator.sat == [False] * 4
    correlator.push((32767, 0, 32767, 0))
    assert correlator.acc[0][0] == ACC_MAX
    assert correlator.sat == [True, False, False, False]
    assert correlator.sat_flags() == 0b0001

    # a saturated accumulator stays at its limit under products of either sign
    correlator.push((32767, 0, -32768, 0))
    correlator.push((-32768, 0, 32767, 0))
    assert correlator.acc[0][0] == ACC_MAX
    assert correlator.sat_flags() == 0b0001
    assert correlator.acc[0][1:] == [0, 0, 0]
    assert correlator.acc[1][0] != ACC_MAX


def test_negative_saturation_of_product3():
    correlator = Correlator(0)
    correlator.write_acc_words(0, [0, 0, 0, 0, 0, 0])
    correlator.acc[0][3] = ACC_MIN + 10
    correlator.push((0, 100, 0, -100))
    assert correlator.acc[0][3] == ACC_MIN
    assert correlator.sat_flags() == 0b1000


def test_sum_landing_on_a_limit_sets_flag():
    product = 25000 * 30000
    correlator = Correlator(0)
    correlator.acc[0][0] = ACC_MAX - product
    correlator.acc[0][2] = ACC_MIN + product
    correlator.push((25000, 0, 30000, 0))
    assert correlator.acc[0][0] == ACC_MAX
    assert correlator.sat_flags() == 0b0001

    correlator.push((-25000, 0, 30000, 0))
    assert correlator.acc[0][0] == ACC_MAX
    assert correlator.acc[0][2] == ACC_MIN + product

    correlator = Correlator(0)
    correlator.acc[0][2] = ACC_MIN + product
    correlator.push((0, -25000, 30000, 0))
    assert correlator.acc[0][2] == ACC_MIN
    assert correlator.sat_flags() == 0b0100


def test_accumulator_written_at_a_limit_sets_no_flag():
    correlator = Correlator(0)
    correlator.acc[0][0] = ACC_MAX
    correlator.acc[0][3] = ACC_MIN
    correlator.push((100, 100, 100, 100))
    assert correlator.acc[0][0] == ACC_MAX
    assert correlator.acc[0][3] == ACC_MIN
    assert correlator.sat_flags() == 0


# ---------------------------------------------------------------------------
# Schedule and host words
# ---------------------------------------------------------------------------

def test_lag_delays():
    assert [lag_delay_bins(lag) for lag in range(16)] == list(range(16))
    assert lag_delay_bins(16) == 16
    assert lag_delay_bins(23) == 30
    assert lag_delay_bins(24) == 32
    assert lag_delay_bins(135) == 15 << 15
    assert lag_delay_bins(LAGS - 1) == 491520


def test_lags_fired_count():
    assert lags_fired(0) == 16
    assert lags_fired(1) == 24
    assert lags_fired(3) == 32
    assert lags_fired(32767) == 136
    assert lags_fired(65535) == 136
    total = sum(lags_fired(t) for t in range(1 << 15))
    # stage s fires 2^(15-s) times in 2^15 bins
    assert total == 16 * (1 << 15) + 8 * sum(1 << (15 - s) for s in range(1, 16))


def test_host_words_layout():
    correlator = Correlator(0)
    correlator.acc[5] = [1, -1, 0x123456789ABC, -(1 << 47)]
    words = correlator.acc_words(5)
    word = 0
    for k, value in enumerate(words):
        word |= value << (32 * k)
    assert word & ((1 << 48) - 1) == 1
    assert (word >> 48) & ((1 << 48) - 1) == (1 << 48) - 1
    assert (word >> 96) & ((1 << 48) - 1) == 0x123456789ABC
    assert word >> 144 == 1 << 47
    assert words[0] == 1
    assert words[1] == 0xFFFF0000
    assert correlator.read_acc_word(5, 6) == 0
    assert correlator.read_acc_word(5, 7) == 0

    copy = Correlator(0)
    copy.write_acc_words(5, words)
    assert copy.acc[5] == correlator.acc[5]
    copy.write_acc_word(5, 0, 0xFFFFFFFF)
    assert copy.acc[5][0] == 0xFFFFFFFF


def test_bin_count_follows_pushes():
    correlator = Correlator(t0=0xFFFFFFFE)
    correlator.push((0, 0, 0, 0))
    assert correlator.bin_count == 0xFFFFFFFF
    fired = correlator.push((0, 0, 0, 0))
    assert correlator.bin_count == 0
    assert fired == 136


# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

def test_window_load_against_brute_force():
    for t0, count in ((0, 300), (32700, 200), (65530, 90), (5, 40)):
        fired = [lags_fired(t) for t in range(t0, t0 + count)]
        span = min(64, count)
        best = max(sum(fired[i:i + span]) for i in range(count - span + 1))
        assert window_load(t0, count) == (best, 2 * best)


def test_worst_window_is_the_planned_load():
    # stage 0 fires 64 times, stages 1 to 6 63 times together, stages 7 to 15 once each
    assert window_load(32767 - 63, 128) == (1600, 3200)
    assert window_load(0, 1 << 16)[0] == 1600
    assert window_load(0, 64) == (16 * 64 + 8 * 63, 2 * (16 * 64 + 8 * 63))
