#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : photon path cases from the reference model
# ============================================================================
"""Writes tests/cases/photon/NAME.*.hex for tb_photon +test=model.

Run from the repository root: python3 tests/unit/photon/gen_cases.py
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from flcs_model.formats import to_unsigned, weight_word  # noqa: E402
from flcs_model.intake import Entry  # noqa: E402
from flcs_model.photon import PhotonPath  # noqa: E402

OUT = ROOT / "tests" / "cases" / "photon"
ENTRIES = 3000


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def make_case(name, seed, weight_range, microtimes):
    rng = random.Random(seed)

    table = [0] * 512
    for address in range(512):
        table[address] = weight_word(rng.randint(-weight_range, weight_range - 1),
                                     rng.randint(-weight_range, weight_range - 1))

    # gap (8 bits), sync, photon, microtime (9 bits)
    entries = []
    words = []
    for index in range(ENTRIES):
        sync = int(rng.random() < 0.08 or index == ENTRIES - 1)
        photon = int(rng.random() < 0.85)
        mt = rng.choice(microtimes)
        gap = rng.choice([0, 0, 0, 0, 1, 2, 5])
        entries.append(Entry(sync, photon, mt))
        words.append((gap << 11) | (sync << 10) | (photon << 9) | mt)

    path = PhotonPath(0, table)
    pushes = []
    for entry in entries:
        closed = path.take(entry)
        if closed is not None:
            pushes.append((to_unsigned(closed[1], 16) << 16) | to_unsigned(closed[0], 16))

    write_hex(OUT / f"{name}.wgt.hex", table, 8)
    write_hex(OUT / f"{name}.ent.hex", words, 5)
    # the first word gives the number of bins
    write_hex(OUT / f"{name}.push.hex", [len(pushes)] + pushes, 8)
    write_hex(OUT / f"{name}.hist.hex", path.histogram.counts, 8)
    print(f"{name}: {len(entries)} entries, {len(pushes)} bins")


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    make_case("narrow", 11, 4096, list(range(12)))
    make_case("wide", 12, 32768, list(range(0, 512, 3)))


if __name__ == "__main__":
    main()
