# ============================================================================
# update.py : bit-exact weight update arithmetic
# ============================================================================

BINS = 512

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

ACC_BITS = 73
SINGULAR_SHIFT = 16
WEIGHT_POS_MAX = (1 << 15) - 1
WEIGHT_NEG_MAX = 1 << 15


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def _seed_entry(index):
    estimate = ((1 << 40) // (129 + 2 * index) + 1) >> 1
    return (estimate - (1 << 31) + (1 << 22)) >> 23


SEED_TABLE = [_seed_entry(index) for index in range(64)]


def seed_table_hex():
    """The seed table packed as one 512-bit constant, entry 0 in bits 7..0."""
    packed = 0
    for index, entry in enumerate(SEED_TABLE):
        packed |= entry << (8 * index)
    return f"{packed:0128x}"


def msb(value):
    """Position of the leading one, value > 0."""
    return value.bit_length() - 1


def normalize32(value):
    """Mantissa in [2^31, 2^32) and leading-one position of value > 0."""
    lead = msb(value)
    if lead >= 31:
        return value >> (lead - 31), lead
    return value << (31 - lead), lead


def newton_step(mantissa, estimate):
    product = mantissa * estimate
    correction = MASK32 ^ (product >> 32)
    return (estimate * correction) >> 31


def reciprocal(mantissa):
    """About 2^63 / mantissa for a mantissa in [2^31, 2^32)."""
    assert (1 << 31) <= mantissa <= MASK32
    estimate = (1 << 31) | (SEED_TABLE[(mantissa >> 25) & 63] << 23)
    estimate = newton_step(mantissa, estimate)
    return newton_step(mantissa, estimate)


def count_reciprocal(count):
    """(y, n) with 1/count = y * 2^(n - 63) for a count > 0."""
    shift = 31 - msb(count)
    return reciprocal(count << shift), shift


# ----------------------------------------------------------------------------
# Pass 1: matrix terms
# ----------------------------------------------------------------------------

def align_term(term, shift):
    """Term p * t in units of 2^-32, where its value is term * 2^(shift - 15)."""
    if shift >= 15:
        return term << (shift - 15)
    return term >> (15 - shift)


def pass1_terms(count, pattern1, pattern2):
    """Contributions of one bin to Acc11, Acc12 and Acc22."""
    if count == 0:
        return 0, 0, 0
    recip, shift = count_reciprocal(count)
    scaled1 = (pattern1 * recip) >> 16
    scaled2 = (pattern2 * recip) >> 16
    return (align_term(pattern1 * scaled1, shift),
            align_term(pattern2 * scaled1, shift),
            align_term(pattern2 * scaled2, shift))


def accumulate(counts, pattern1, pattern2):
    acc11 = acc12 = acc22 = 0
    for j in range(BINS):
        term11, term12, term22 = pass1_terms(counts[j], pattern1[j], pattern2[j])
        acc11 += term11
        acc12 += term12
        acc22 += term22
    for acc in (acc11, acc12, acc22):
        assert acc < (1 << ACC_BITS)
    return acc11, acc12, acc22


# ----------------------------------------------------------------------------
# Inverse
# ----------------------------------------------------------------------------

class Inverse:
    """Scaled adjugate times 1/det, and the exponent of the matrix."""

    def __init__(self, acc11, acc12, acc22):
        self.singular = True
        self.gain11 = self.gain12 = self.gain22 = 0
        self.exponent = 0
        joined = acc11 | acc22
        if joined == 0:
            return

        lead = msb(joined)
        if lead >= 31:
            a11, a12, a22 = (acc >> (lead - 31) for acc in (acc11, acc12, acc22))
        else:
            a11, a12, a22 = (acc << (31 - lead) for acc in (acc11, acc12, acc22))

        diagonal = a11 * a22
        determinant = diagonal - a12 * a12
        if determinant <= (diagonal >> SINGULAR_SHIFT):
            return

        det_mantissa, det_lead = normalize32(determinant)
        det_recip = reciprocal(det_mantissa)

        self.singular = False
        self.gain11 = (a22 * det_recip) >> 32
        self.gain12 = (a12 * det_recip) >> 32
        self.gain22 = (a11 * det_recip) >> 32
        self.exponent = lead + det_lead - 40


# ----------------------------------------------------------------------------
# Pass 2: weights
# ----------------------------------------------------------------------------

def round_weight(numerator, recip, shift):
    """Signed weight from a numerator of 33 bits, rounded and saturated."""
    negative = numerator < 0
    product = abs(numerator) * recip
    if product == 0:
        return 0
    if shift <= 0:
        magnitude = WEIGHT_POS_MAX + 1
    elif shift - 1 >= 64:
        magnitude = 0
    else:
        magnitude = ((product >> (shift - 1)) + 1) >> 1
    if negative:
        return -min(magnitude, WEIGHT_NEG_MAX)
    return min(magnitude, WEIGHT_POS_MAX)


def bin_weights(inverse, count, pattern1, pattern2):
    if count == 0:
        return 0, 0
    recip, shift = count_reciprocal(count)
    numerator1 = ((inverse.gain11 * pattern1) >> 16) - ((inverse.gain12 * pattern2) >> 16)
    numerator2 = ((inverse.gain22 * pattern2) >> 16) - ((inverse.gain12 * pattern1) >> 16)
    shift = inverse.exponent - shift
    return (round_weight(numerator1, recip, shift),
            round_weight(numerator2, recip, shift))


def weight_word(weight1, weight2):
    return ((weight2 & 0xFFFF) << 16) | (weight1 & 0xFFFF)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def split_patterns(pat_low):
    return [word & 0xFFFF for word in pat_low], [(word >> 16) & 0xFFFF for word in pat_low]


def compute_table(counts, pat_low):
    """Staged words {w2, w1} of one detector and its singular flag.

    When the matrix is singular pass 2 does not run, and the staged half of
    pat keeps the snapshot, so the words returned are the counts.
    """
    assert len(counts) == BINS and len(pat_low) == BINS
    pattern1, pattern2 = split_patterns(pat_low)
    inverse = Inverse(*accumulate(counts, pattern1, pattern2))
    if inverse.singular:
        return [count & MASK32 for count in counts], True
    words = []
    for j in range(BINS):
        weight1, weight2 = bin_weights(inverse, counts[j], pattern1[j], pattern2[j])
        words.append(weight_word(weight1, weight2))
    return words, False


def reference_weights(counts, pat_low):
    """Floating-point weights in LSB, 2^24 * A^-1 p / c, without rounding."""
    import numpy as np
    pattern1, pattern2 = split_patterns(pat_low)
    count = np.asarray(counts, dtype=float)
    patterns = np.array([pattern1, pattern2], dtype=float)
    live = count > 0
    scaled = np.zeros_like(patterns)
    scaled[:, live] = patterns[:, live] / count[live]
    matrix = scaled @ patterns.T
    return (1 << 24) * np.linalg.solve(matrix, scaled)
