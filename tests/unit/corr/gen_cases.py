#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : correlator unit-test cases from the reference model
# ============================================================================
"""Writes tests/cases/corr/NAME.stim and NAME.expect for tb_corr.

Run from the repository root: python3 tests/unit/corr/gen_cases.py
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from flcs_model.correlator import (  # noqa: E402
    ACC_MAX, ACC_MIN, LAGS, STAGES, Correlator, stage_fires,
)
from flcs_model.formats import to_unsigned  # noqa: E402

OUT = ROOT / "tests" / "cases" / "corr"

# ---------------------------------------------------------------- opcodes
OP_PUSH = 0x01
OP_WAIT = 0x02
OP_CORR_EN = 0x03
OP_BIN_COUNT = 0x04
OP_HOST_WRITE = 0x05
OP_WAIT_IDLE = 0x06
OP_CLEAR = 0x07
OP_FLUSH = 0x08
OP_QUIET = 0x09
OP_MARK = 0x0A
OP_END = 0xFF

HST_WORDS = 256
EXPECT_ACC = 0
EXPECT_HST = LAGS * 6
EXPECT_SAT = EXPECT_HST + 2 * HST_WORDS
EXPECT_BIN_COUNT = EXPECT_SAT + 4
EXPECT_BINS = EXPECT_BIN_COUNT + 1
EXPECT_LAGS = EXPECT_BINS + 1


def pack_sample(sample):
    word = 0
    for index, value in enumerate(sample):
        word |= to_unsigned(value, 16) << (16 * index)
    return word


class Case:
    """Stimulus for the bench, mirrored on the model."""

    def __init__(self, name):
        self.name = name
        self.ops = []
        self.model = Correlator(0)
        self.firings = [0] * STAGES
        self.corr_en = 1
        self.bins = 0
        self.lags = 0

    def op(self, code, value=0):
        self.ops.append((code << 120) | value)

    # Bench operations

    def clear(self):
        self.op(OP_CLEAR)
        self.model = Correlator(0)
        self.firings = [0] * STAGES

    def set_corr_en(self, value):
        self.op(OP_CORR_EN, value)
        self.corr_en = value

    def set_bin_count(self, value):
        self.op(OP_WAIT_IDLE)
        self.op(OP_BIN_COUNT, value)
        self.model.t = value

    def wait(self, cycles):
        if cycles > 0:
            self.op(OP_WAIT, cycles)

    def wait_idle(self):
        self.op(OP_WAIT_IDLE)

    def quiet(self, value):
        self.op(OP_QUIET, value)

    def mark(self, value):
        self.op(OP_MARK, value)

    def push(self, sample, skew=0, gap=64):
        """One bin; detector 1 pushes skew cycles after detector 0."""
        word = pack_sample(sample)
        if skew == 0:
            self.op(OP_PUSH, (3 << 64) | word)
            self.wait(gap - 1)
        else:
            first, second = (1, 2) if skew > 0 else (2, 1)
            self.op(OP_PUSH, (first << 64) | word)
            self.wait(abs(skew) - 1)
            self.op(OP_PUSH, (second << 64) | word)
            self.wait(gap - abs(skew) - 1)
        self._model_bin(sample)

    def push_half(self, detector, sample):
        self.op(OP_PUSH, ((1 << detector) << 64) | pack_sample(sample))

    def flush(self):
        self.op(OP_FLUSH)

    def _model_bin(self, sample):
        if not self.corr_en:
            return
        t = self.model.t
        for stage in range(STAGES):
            if stage == 0 or stage_fires(stage, t):
                self.firings[stage] += 1
            else:
                break
        self.lags += self.model.push(sample)
        self.bins += 1

    def host_write(self, addr, data):
        self.op(OP_HOST_WRITE, ((addr & 0xFFF) << 32) | (data & 0xFFFFFFFF))

    def preset_acc(self, lag, k, value):
        """Write product k of a lag as two or three host words."""
        words = self.model.acc_words(lag)
        self.model.acc[lag][k] = value
        new_words = self.model.acc_words(lag)
        for index in range(6):
            if new_words[index] != words[index]:
                self.host_write(8 * lag + index, new_words[index])

    def preset_history(self, stage, delay, sample):
        """Sample delay + 1 steps back once the stage fires next."""
        self.model.history[stage][delay] = tuple(sample)
        slot = (self.firings[stage] - 1 - delay) % 16
        word = pack_sample(sample)
        address = 0x800 | ((16 * stage + slot) << 1)
        self.host_write(address, word & 0xFFFFFFFF)
        self.host_write(address | 1, word >> 32)

    # Output

    def expected(self):
        words = []
        for lag in range(LAGS):
            words.extend(self.model.acc_words(lag))
        hst = [0] * (2 * HST_WORDS)
        for stage in range(STAGES):
            for delay in range(16):
                slot = (self.firings[stage] - 1 - delay) % 16
                word = pack_sample(self.model.history[stage][delay])
                hst[2 * (16 * stage + slot)] = word & 0xFFFFFFFF
                hst[2 * (16 * stage + slot) + 1] = word >> 32
        words.extend(hst)
        words.extend(self.model.sat_count)
        words.append(self.model.bin_count)
        words.append(self.bins)
        words.append(self.lags)
        return words

    def write(self):
        self.op(OP_WAIT_IDLE)
        self.op(OP_END)
        header = f"// {self.name}: generated by tests/unit/corr/gen_cases.py, do not edit\n"
        with open(OUT / f"{self.name}.stim", "w") as stim:
            stim.write(header)
            for word in self.ops:
                stim.write(f"{word:032x}\n")
        with open(OUT / f"{self.name}.expect", "w") as expect:
            expect.write(header)
            for word in self.expected():
                expect.write(f"{word & 0xFFFFFFFF:08x}\n")


# ---------------------------------------------------------------- cases

def random_sample(rng, scale):
    return tuple(rng.randint(-scale, scale) for _ in range(4))


def case_random(rng):
    case = Case("random")
    case.clear()
    scales = [32767, 1600, 300, 20]
    for index in range(600):
        sample = random_sample(rng, scales[(index // 50) % len(scales)])
        if rng.random() < 0.1:
            sample = (sample[0], sample[1], 0, 0)
        if rng.random() < 0.1:
            sample = (0, 0, sample[2], sample[3])
        case.push(sample, skew=rng.randint(-6, 6), gap=rng.choice([10, 40, 64, 64, 64, 120]))
        if index == 200:
            case.set_corr_en(0)
        if index == 230:
            case.set_corr_en(1)
        if index == 400:
            # an unmatched half is dropped by the flush
            case.wait_idle()
            case.push_half(0, random_sample(rng, 1000))
            case.wait(5)
            case.flush()
            case.wait(5)
    case.write()


def case_constant(name, value, history_value):
    case = Case(name)
    case.clear()
    constant = (value,) * 4
    for stage in range(STAGES):
        for delay in range(16):
            case.preset_history(stage, delay, (history_value,) * 4)
    case.set_bin_count(32768 - 70)
    for _ in range(100):
        case.push(constant, gap=64)
    case.write()


def case_saturation(rng):
    case = Case("saturation")
    case.clear()
    for lag in range(0, 16):
        for k in range(4):
            choice = (lag + k) % 4
            if choice == 0:
                case.preset_acc(lag, k, ACC_MAX - rng.randint(0, 1 << 28))
            elif choice == 1:
                case.preset_acc(lag, k, ACC_MIN + rng.randint(0, 1 << 28))
            elif choice == 2:
                case.preset_acc(lag, k, ACC_MAX)
            else:
                case.preset_acc(lag, k, ACC_MIN)
    for lag in range(16, LAGS, 7):
        case.preset_acc(lag, lag % 4, ACC_MAX - 5)
    for index in range(80):
        sign = 1 if (index // 20) % 2 == 0 else -1
        sample = (sign * 32767, -32768 if sign > 0 else 32767, 32767, sign * 32767)
        case.push(sample, gap=64)
    case.write()


def preset_random_history(case, rng):
    """Nonzero history in every stage, so that no lag is skipped."""
    for stage in range(STAGES):
        for delay in range(16):
            sample = random_sample(rng, 32767)
            while 0 in sample:
                sample = random_sample(rng, 32767)
            case.preset_history(stage, delay, sample)


def case_burst():
    """Worst bins with eight bins right behind them, then a steady stream."""
    case = Case("burst")
    case.clear()
    rng = random.Random(7)
    preset_random_history(case, rng)
    for t0 in (32767 - 24, 65535 - 24, 98303 - 24):
        case.set_bin_count(t0)
        case.mark(1)
        for index in range(25):
            case.push(random_sample(rng, 32767), gap=64)
        # the worst bin above, then a table switch releases eight bins at once
        for index in range(8):
            case.push(random_sample(rng, 32767), skew=(index % 3) - 1, gap=3)
        for index in range(64):
            case.push(random_sample(rng, 32767), gap=64)
        case.wait_idle()
        case.mark(0)
    # back to back: sixteen bins as fast as the paths can push them
    case.set_bin_count(131071 - 2)
    for index in range(16):
        case.push(random_sample(rng, 32767), gap=1)
    case.write()


def case_sustained():
    """The densest 64-bin windows at one bin every 64 cycles."""
    case = Case("sustained")
    case.clear()
    rng = random.Random(11)
    preset_random_history(case, rng)
    case.set_bin_count(32768 - 64)
    case.mark(1)
    for index in range(192):
        case.push(random_sample(rng, 32767), gap=64)
    case.wait_idle()
    case.mark(0)
    case.write()


def case_idle():
    """Zero bins touch no macro, one idle detector touches no accumulator."""
    case = Case("idle")
    case.clear()
    case.set_bin_count(65536 - 100)
    case.quiet(1)
    for _ in range(200):
        case.push((0, 0, 0, 0), gap=64)
    case.wait_idle()
    case.quiet(0)
    rng = random.Random(3)
    # one detector idle: every product is zero, so no accumulator is touched
    case.quiet(2)
    for _ in range(100):
        sample = random_sample(rng, 500)
        case.push((0, 0, sample[2], sample[3]), gap=64)
    for _ in range(100):
        sample = random_sample(rng, 500)
        case.push((sample[0], sample[1], 0, 0), gap=64)
    case.wait_idle()
    case.quiet(0)
    for _ in range(40):
        case.push(random_sample(rng, 500), gap=64)
    for _ in range(40):
        case.push((0, 0, 0, 0), gap=64)
    case.write()


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    rng = random.Random(2024)
    case_random(rng)
    case_constant("const1600", 1600, 1600)
    case_constant("fullscale", 32767, -32768)
    case_saturation(rng)
    case_burst()
    case_sustained()
    case_idle()


if __name__ == "__main__":
    main()
