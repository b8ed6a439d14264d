# ============================================================================
# streams.py : decay patterns and random record streams for tests
# ============================================================================

import math
import random

from flcs_model.intake import record


def decay_patterns(lifetime1, lifetime2, rise=8):
    """Two decays normalized to a sum of 65536, packed as pat words."""
    def shape(lifetime):
        raw = [(1 - math.exp(-j / rise)) * math.exp(-j / lifetime) if j else 0.0
               for j in range(512)]
        total = sum(raw)
        values = [int(round(65536 * v / total)) for v in raw]
        peak = values.index(max(values))
        values[peak] += 65536 - sum(values)
        return values
    pattern1 = shape(lifetime1)
    pattern2 = shape(lifetime2)
    return [p1 | (p2 << 16) for p1, p2 in zip(pattern1, pattern2)], pattern1, pattern2


def sample_microtime(generator, pattern):
    return generator.choices(range(512), weights=pattern)[0]


def random_records(count, seed, sync_every=24, rate=0.5, patterns=None):
    generator = random.Random(seed)
    records = []
    for index in range(count):
        valid = 0
        mts = [0, 0]
        for d in range(2):
            if generator.random() < rate:
                valid |= 1 << d
                if patterns is None:
                    mts[d] = generator.randint(0, 511)
                else:
                    mts[d] = sample_microtime(generator, generator.choice(patterns))
        sync = int(index % sync_every == sync_every - 1)
        records.append(record(sync, valid, mts[0], mts[1]))
    return records
