# ============================================================================
# formats.py : number formats and saturating arithmetic
# ============================================================================

SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1

ACC_MIN = -(1 << 47)
ACC_MAX = (1 << 47) - 1

COUNT_MAX = (1 << 32) - 1
COUNTER16_MAX = (1 << 16) - 1

MICROTIME_BINS = 512


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def saturate16(value):
    return saturate(value, SAMPLE_MIN, SAMPLE_MAX)[0]


def weight_pair(word):
    """Species 1 and species 2 weights of a table word, signed."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def weight_word(w1, w2):
    return to_unsigned(w1, 16) | (to_unsigned(w2, 16) << 16)
