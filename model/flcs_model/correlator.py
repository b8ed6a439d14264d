# ============================================================================
# correlator.py : multi-tau correlator, bit-exact reference
# ============================================================================

from .formats import ACC_MAX, ACC_MIN, SAMPLE_MAX, SAMPLE_MIN, to_unsigned

# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

STAGES = 16
STAGE0_LAGS = 16
UPPER_LAGS = 8
LAGS = STAGE0_LAGS + UPPER_LAGS * (STAGES - 1)
PRODUCTS = 4
ACC_WORDS = 6
BIN_COUNT_MASK = 0xFFFFFFFF

# product k pairs channel A index with channel B index, A delayed
PRODUCT_CHANNELS = ((0, 2), (0, 3), (1, 2), (1, 3))


def lag_stage(lag):
    if not 0 <= lag < LAGS:
        raise ValueError(f"lag {lag} out of range")
    if lag < STAGE0_LAGS:
        return 0
    return (lag - STAGE0_LAGS) // UPPER_LAGS + 1


def lag_delay_samples(lag):
    stage = lag_stage(lag)
    if stage == 0:
        return lag
    return UPPER_LAGS + (lag - STAGE0_LAGS) % UPPER_LAGS


def lag_delay_bins(lag):
    return lag_delay_samples(lag) << lag_stage(lag)


def stage_lags(stage):
    if stage == 0:
        return range(0, STAGE0_LAGS)
    first = STAGE0_LAGS + UPPER_LAGS * (stage - 1)
    return range(first, first + UPPER_LAGS)


def stage_fires(stage, t):
    return (t + 1) % (1 << stage) == 0


def stages_fired(t):
    """Number of stages that fire at bin t, stage 0 included."""
    count = 1
    while count < STAGES and stage_fires(count, t):
        count += 1
    return count


def lags_fired(t):
    return STAGE0_LAGS + UPPER_LAGS * (stages_fired(t) - 1)


# ---------------------------------------------------------------------------
# Accumulator word packing
# ---------------------------------------------------------------------------

def pack_lag_word(products):
    """192-bit lag word {P3, P2, P1, P0} from four signed 48-bit values."""
    word = 0
    for k in range(PRODUCTS):
        word |= to_unsigned(products[k], 48) << (48 * k)
    return word


def unpack_lag_word(word):
    products = []
    for k in range(PRODUCTS):
        field = (word >> (48 * k)) & ((1 << 48) - 1)
        if field & (1 << 47):
            field -= 1 << 48
        products.append(field)
    return products


def split_host_words(word):
    return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(ACC_WORDS)]


def join_host_words(words):
    word = 0
    for k, value in enumerate(words):
        word |= (value & 0xFFFFFFFF) << (32 * k)
    return word


# ---------------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------------

class Correlator:

    def __init__(self, t0=0):
        self.t = t0
        self.acc = [[0] * PRODUCTS for _ in range(LAGS)]
        self.sat = [False] * PRODUCTS
        self.sat_count = [0] * PRODUCTS

        # stage history, newest first
        self.history = [[(0, 0, 0, 0)] * STAGE0_LAGS for _ in range(STAGES)]

        # pending half samples and carries
        self.pending = [(0, 0, 0, 0) for _ in range(STAGES)]
        self.carry = [[0, 0, 0, 0] for _ in range(STAGES)]

    @property
    def bin_count(self):
        return self.t & BIN_COUNT_MASK

    def push(self, sample):
        """Take one bin sample (A1, A2, B1, B2); return the lags fired."""
        sample = tuple(int(value) for value in sample)
        if len(sample) != 4:
            raise ValueError("a bin sample has four channels")
        for value in sample:
            if not SAMPLE_MIN <= value <= SAMPLE_MAX:
                raise ValueError(f"bin sum {value} outside 16-bit signed")

        t = self.t
        fired = 0
        stage_sample = sample
        for stage in range(STAGES):
            if stage > 0:
                if not stage_fires(stage, t):
                    break
                stage_sample = self._combine(stage, stage_sample)
            self._fire(stage, stage_sample)
            fired += len(stage_lags(stage))

            # the stage above pairs this sample with the one before it
            if stage + 1 < STAGES and not stage_fires(stage + 1, t):
                self.pending[stage + 1] = stage_sample

        self.t = t + 1
        return fired

    def _combine(self, stage, upper):
        lower = self.pending[stage]
        carry = self.carry[stage]
        out = []
        for channel in range(4):
            total = lower[channel] + upper[channel] + carry[channel]
            out.append(total >> 1)
            carry[channel] = total & 1
        return tuple(out)

    def _fire(self, stage, sample):
        history = self.history[stage]
        history.insert(0, sample)
        history.pop()

        for lag in stage_lags(stage):
            delayed = history[lag_delay_samples(lag)]
            row = self.acc[lag]
            for k, (a_index, b_index) in enumerate(PRODUCT_CHANNELS):
                # An accumulator that holds either limit keeps it, because a
                # saturated sum is not brought back into range by later products.
                if row[k] == ACC_MAX or row[k] == ACC_MIN:
                    continue
                total = row[k] + delayed[a_index] * sample[b_index]
                if total >= ACC_MAX:
                    total = ACC_MAX
                    self._saturated(k)
                elif total <= ACC_MIN:
                    total = ACC_MIN
                    self._saturated(k)
                row[k] = total

    def _saturated(self, k):
        self.sat[k] = True
        self.sat_count[k] += 1

    # Host view

    def acc_words(self, lag):
        """The six 32-bit host words of a lag, word k at 0x3000 + 8 lag + k."""
        return split_host_words(pack_lag_word(self.acc[lag]))

    def write_acc_words(self, lag, words):
        if len(words) != ACC_WORDS:
            raise ValueError("a lag has six host words")
        self.acc[lag] = unpack_lag_word(join_host_words(words))

    def write_acc_word(self, lag, k, value):
        """Host write of one word; words 6 and 7 are ignored."""
        if k >= ACC_WORDS:
            return
        words = self.acc_words(lag)
        words[k] = value & 0xFFFFFFFF
        self.write_acc_words(lag, words)

    def read_acc_word(self, lag, k):
        if k >= ACC_WORDS:
            return 0
        return self.acc_words(lag)[k]

    def sat_flags(self):
        """FLAGS.sat, bit k for product k."""
        return sum(1 << k for k in range(PRODUCTS) if self.sat[k])


# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

CYCLES_PER_LAG = 2
LOAD_WINDOW = 64


def window_load(t0, count, window=LOAD_WINDOW):
    """Most lags fired in any window of bins t0 to t0 + count - 1.

    Returns (lags, cycles) at two cycles a lag. A sequence shorter than the
    window is taken whole.
    """
    fired = [lags_fired(t) for t in range(t0, t0 + count)]
    span = min(window, len(fired))
    total = sum(fired[:span])
    best = total
    for index in range(span, len(fired)):
        total += fired[index] - fired[index - span]
        best = max(best, total)
    return best, best * CYCLES_PER_LAG
