# ============================================================================
# test_intake.py : FIFO loss rules, clear drop and fe_clk reset
# ============================================================================

import random

from flcs_model.formats import COUNTER16_MAX
from flcs_model.intake import FIFO_DEPTH, Intake, lossless_entries, record, run_intake


def photon(valid, mt0=1, mt1=2):
    return record(sync=0, valid=valid, mt0=mt0, mt1=mt1)


def strobe(valid=0, mt0=3, mt1=4):
    return record(sync=1, valid=valid, mt0=mt0, mt1=mt1)


# ---------------------------------------------------------------------------
# Entries
# ---------------------------------------------------------------------------

def test_records_without_photon_or_strobe_write_nothing():
    records = [record(), photon(1), photon(2), strobe(), strobe(3, 7, 9), record()]
    assert [tuple(e) for e in lossless_entries(records, 0)] == [
        (0, 1, 1), (1, 0, 3), (1, 1, 7)]
    assert [tuple(e) for e in lossless_entries(records, 1)] == [
        (0, 1, 2), (1, 0, 4), (1, 1, 9)]


# ---------------------------------------------------------------------------
# Loss with the core stopped
# ---------------------------------------------------------------------------

def test_last_entry_is_kept_for_a_strobe():
    records = [photon(1)] * 300 + [strobe(), strobe(), photon(2)]
    intake, taken = run_intake(records)
    assert taken == [[], []]
    assert intake.occupancy(0) == FIFO_DEPTH
    assert intake.lost == [300 - (FIFO_DEPTH - 1), 0]
    assert intake.lost_bins == 1
    assert intake.occupancy(1) == 2
    assert intake.fifos[0][-1].sync == 1
    assert intake.photon_lost and intake.bin_lost


def test_strobe_goes_into_both_or_neither():
    generator = random.Random(5)
    records = []
    for _ in range(2000):
        roll = generator.random()
        if roll < 0.1:
            records.append(strobe(generator.randint(0, 3)))
        else:
            records.append(photon(generator.choice([1, 1, 1, 2, 3])))
    reads = [(generator.choice([0, 0, 0, 1]), generator.choice([0, 0, 1])) for _ in records]
    intake, taken = run_intake(records, reads + [(FIFO_DEPTH, FIFO_DEPTH)])

    strobes = [sum(e.sync for e in taken[d]) for d in range(2)]
    written = sum(r.sync for r in records) - intake.lost_bins
    assert strobes == [written, written]
    assert intake.lost_bins > 0

    # every photon is either delivered or counted lost
    for d in range(2):
        sent = sum((r.valid >> d) & 1 for r in records)
        assert sum(e.photon for e in taken[d]) + intake.lost[d] == sent


def test_strobe_is_lost_when_one_fifo_is_full():
    records = [photon(2)] * 300 + [strobe(1)] + [strobe(1)]
    intake, _ = run_intake(records)
    assert intake.occupancy(1) == FIFO_DEPTH
    assert intake.occupancy(0) == 1
    assert intake.lost_bins == 1
    assert intake.lost == [1, 300 - (FIFO_DEPTH - 1)]


def test_photons_of_a_lost_strobe_record_are_lost():
    records = [photon(1)] * 255 + [strobe()] + [strobe(3)]
    intake, _ = run_intake(records)
    assert intake.lost_bins == 1
    assert intake.lost == [1, 1]
    assert intake.occupancy(1) == 1


def test_no_loss_while_the_core_keeps_up():
    generator = random.Random(9)
    records = [record(generator.random() < 0.05, generator.randint(0, 3),
                      generator.randint(0, 511), generator.randint(0, 511))
               for _ in range(5000)]
    # the core reads in bursts, as it does after a hold
    reads = [(24, 24) if index % 16 == 0 else (0, 0) for index in range(len(records))]
    reads.append((FIFO_DEPTH, FIFO_DEPTH))
    intake, taken = run_intake(records, reads)
    assert intake.lost == [0, 0] and intake.lost_bins == 0
    assert taken[0] == lossless_entries(records, 0)
    assert taken[1] == lossless_entries(records, 1)


def test_loss_counters_saturate():
    intake = Intake(depth=4)
    for _ in range(COUNTER16_MAX + 10):
        intake.write(photon(3))
        intake.write(strobe())
    assert intake.lost == [COUNTER16_MAX, COUNTER16_MAX]
    assert intake.lost_bins == COUNTER16_MAX


# ---------------------------------------------------------------------------
# Clear drop and fe_clk reset
# ---------------------------------------------------------------------------

def test_clear_drops_and_counts_entries():
    intake = Intake()
    for rec in [photon(1), photon(3), strobe(), record()]:
        intake.write(rec)
    assert intake.clear_drop() == 5
    assert intake.dropped == 5
    assert intake.occupancy(0) == 0 and intake.occupancy(1) == 0
    intake.dp_reset()
    assert intake.dropped == 0


def test_fe_reset_restarts_both_fifos_from_one_record():
    intake = Intake()
    for rec in [photon(1)] * 300 + [strobe()] * 3:
        intake.write(rec)
    intake.fe_reset()
    assert intake.lost == [0, 0] and intake.lost_bins == 0
    after = [photon(2), strobe(1), photon(3)]
    for rec in after:
        intake.write(rec)
    assert list(intake.fifos[0]) == lossless_entries(after, 0)
    assert list(intake.fifos[1]) == lossless_entries(after, 1)
