# ===========================================================================
# test_model.py  Self-test of the reference model and its tables
# ===========================================================================

import copy
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import misty_model as model

tables = model.tables

VISIBILITY = 1800
THRESHOLD = 4096
GRID_STEP = 1 << 12
TRUE_DETUNING = 2222222
PEAK_LOW = 1 << 29
PEAK_HIGH = 1 << 31


def delay_table(candidates=16):
    rows = []
    for span in range(model.SPANS):
        scale = 1 if span == 0 else 4
        rows.append([min(65535, (32 * (j + 1) << span) * scale) for j in range(candidates)])
    return rows


def peak(estimator):
    return max(max(words) for words in estimator.posterior)


def unmasked_peak(estimator, outcome, shift):
    """Largest (P * Lsel) >> r of the next update, without the 32-bit mask."""
    index = estimator.command.index
    largest = 0
    for slice_id in range(model.SLICES):
        for k, word in enumerate(estimator.posterior[slice_id]):
            chance = estimator.lik_rows[slice_id][k][index]
            selected = chance if outcome == 0 else 4096 - chance
            largest = max(largest, (word * selected) >> shift)
    return largest


def unlikely_outcome(estimator):
    chance = estimator.decision.detail["candidates"][estimator.command.index]["p12"]
    return 0 if chance < 2048 else 1


def checked_update(estimator, outcome):
    shift = model.update_shift(estimator.totals, estimator.command.index, outcome)
    largest = unmasked_peak(estimator, outcome, shift)
    assert PEAK_LOW <= largest < PEAK_HIGH, (largest, shift)
    command = estimator.take_outcome(outcome)
    assert estimator.shift == shift
    assert estimator.shift < 16
    return command


def new_estimator(visibility=VISIBILITY, threshold=THRESHOLD):
    return model.Estimator(delay_table(model.CANDIDATES), 0, GRID_STEP, visibility, threshold)


# ===========================================================================
# Tables
# ===========================================================================

def test_entropy_saturates_at_half():
    assert tables.H[2048] == 4095
    for likelihood in range(2022, 2075):
        assert tables.H[likelihood] == 4095
        exact = 4096 * tables._binary_entropy(likelihood / 4096)
        assert exact >= 4095.5
    assert tables.H[2021] == round(4096 * tables._binary_entropy(2021 / 4096))
    assert max(tables.H) == 4095


def test_entropy_symmetry():
    assert tables.H[0] == 0
    for likelihood in range(1, 4096):
        assert tables.H[likelihood] == tables.H[4096 - likelihood]


def test_cosine_and_exp2_points():
    assert tables.COS[0] == 2047
    assert tables.COS[256] == 0
    assert tables.COS[512] == -2047
    assert tables.COS[768] == 0
    assert tables.COS[128] == 1447
    for i in range(1024):
        assert tables.COS[i] == tables.COS[(1024 - i) % 1024]
        assert abs(tables.COS[i] - 2047 * math.cos(2 * math.pi * i / 1024)) <= 0.5
    assert tables.EXP2[0] == 1 << 30
    assert tables.EXP2[512] == 759250125
    assert all(tables.EXP2[i] > tables.EXP2[i + 1] for i in range(1023))


def test_reciprocal_error():
    worst = 0.0
    for mantissa in range(1 << 15, 1 << 16):
        inverse = tables.recip_value(mantissa, tables.RECIP_OFFSET, tables.RECIP_SLOPE)
        assert 0 < inverse < 1 << 16
        worst = max(worst, abs(inverse - (1 << 31) / mantissa))
    assert worst < 1.5, worst
    assert all(value < 1 << 12 for value in tables.RECIP_SLOPE)


def test_rom_files_current():
    assert tables.main(["--check"]) == 0


# ===========================================================================
# Slice and decision arithmetic
# ===========================================================================

def test_uniform_build():
    _, _, posterior = model.build_slice(2, 0, GRID_STEP, delay_table()[0], VISIBILITY, 0)
    assert posterior == [model.UNIFORM] * model.POINTS


def test_gauss_build():
    assert model.gauss_word(512, 1000) == 1 << 30
    assert model.gauss_word(513, 1 << 20) == 1 << 29
    assert model.gauss_word(512 + 6, 1 << 20) == 0
    assert model.gauss_word(512 - 5, 1 << 20) == model.EXP2[0] >> 25


def test_decision_ties_to_lower_index():
    totals = [3000 * 1000] * model.CANDIDATES
    decision = model.decide(totals, [2000 * 1000] * model.CANDIDATES, 1000)
    assert decision.index == 0
    entropy = [2000 * 1000] * model.CANDIDATES
    entropy[5] = 1000 * 1000
    entropy[9] = 1000 * 1000
    decision = model.decide(totals, entropy, 1000)
    assert decision.index == 5
    assert decision.gain == decision.gains[9]


def test_decision_gain_value():
    # Half probability and a conditional entropy of a quarter bit
    m0 = 123456
    decision = model.decide([2048 * m0] * model.CANDIDATES, [1024 * m0] * model.CANDIDATES, m0)
    detail = decision.detail["candidates"][0]
    assert abs(detail["p14"] - 8192) <= 1
    assert detail["p12"] == 2048
    assert abs(detail["c14"] - 4096) <= 1
    assert abs(decision.gain - (4 * 4095 - 4096)) <= 1


def test_narrowing_boundary():
    # Points 100 and 104 with equal weight: variance exactly 4
    m0 = 2
    m1 = 204
    m2 = 100 * 100 + 104 * 104
    assert not model.narrowed(m0, m1, m2, 4)
    assert model.narrowed(m0, m1, m2, 5)


def test_halving_centres_mean():
    base = 0x12345678
    step = 6000
    m0 = 3000
    m1 = 3000 * 700 + 1234
    params = model.halve(base, step, m0, m1, m0 * 700 * 700)
    assert params.step == 3000
    assert params.mean64 == (64 * m1) // m0
    centre = (params.base + 512 * params.step) & model.WORD_MASK
    assert centre == (base + ((params.mean64 * step) >> 6)) & model.WORD_MASK


def test_gauss_coefficient():
    # Points 0 and 8: variance 16, so var' = 64 and g = 2^20 log2(e) / 128
    g = model.gauss_coefficient(2, 8, 64)
    assert abs(g - (1 << 20) * math.log2(math.e) / 128) < 1
    assert model.gauss_coefficient(5, 10, 20) == model.G_MAX
    assert model.gauss_coefficient(1 << 20, 500 << 20, 250000 << 20) == model.G_MAX


# ===========================================================================
# Scaling of the posterior
# ===========================================================================

def test_first_update_after_start():
    estimator = new_estimator()
    estimator.start()
    for outcome in (0, 1):
        trial = copy.deepcopy(estimator)
        checked_update(trial, outcome)
        assert PEAK_LOW <= peak(trial) < PEAK_HIGH


def test_peak_at_likelihood_clamp():
    # Rows at the clamp, so an unlikely outcome selects 1 at every point
    estimator = new_estimator()
    estimator.start()
    for slice_id in range(model.SLICES):
        for k in range(model.POINTS):
            row = estimator.lik_rows[slice_id][k]
            row[:] = [4095 if (k + j) % 3 else 1 for j in range(model.CANDIDATES)]
            estimator.ent_rows[slice_id][k] = [tables.H[value] for value in row]
    estimator._pass(False, 0, 0, 0)
    estimator.command = model.Command(estimator.decision.index, 0, False, 0, False)
    for outcome in (1, 0, 1, 1, 0, 1):
        checked_update(estimator, outcome)
        assert PEAK_LOW <= peak(estimator) < PEAK_HIGH
        assert estimator.span == 0


def test_peak_under_unlikely_outcomes():
    estimator = new_estimator(visibility=2047, threshold=0)
    estimator.start()
    for _ in range(40):
        checked_update(estimator, unlikely_outcome(estimator))
        assert PEAK_LOW <= peak(estimator) < PEAK_HIGH


def test_first_update_after_rebuild_on_unlikely_outcome():
    estimator = new_estimator()
    qubit = model.Qubit(TRUE_DETUNING, VISIBILITY)
    estimator.start()
    rebuilds = 0
    for _ in range(400):
        trial = copy.deepcopy(estimator)
        command = checked_update(trial, unlikely_outcome(trial))
        if command.rebuilt:
            assert peak(trial) == 1 << 30
            checked_update(trial, unlikely_outcome(trial))
            assert PEAK_LOW <= peak(trial) < PEAK_HIGH
            rebuilds += 1
            if rebuilds == 3:
                break
        checked_update(estimator, qubit.outcome(estimator.command.delay))
    assert rebuilds == 3


# ===========================================================================
# Closed loop
# ===========================================================================

def test_last_span_holds():
    # Short delays in every row, so the posterior keeps narrowing
    rows = [delay_table()[0]] * model.SPANS
    estimator = model.Estimator(rows, 0, GRID_STEP, VISIBILITY, 65535)
    estimator.start()
    estimator.span = model.LAST_SPAN - 1
    qubit = model.Qubit(TRUE_DETUNING, VISIBILITY)
    narrowings_at_last = 0
    for _ in range(200):
        before = copy.deepcopy(estimator.posterior)
        command = checked_update(estimator, qubit.outcome(estimator.command.delay))
        if estimator.span == model.LAST_SPAN and command.narrowed and not command.rebuilt:
            assert estimator.row == rows[model.LAST_SPAN]
            assert estimator.posterior != before
            narrowings_at_last += 1
            if narrowings_at_last == 3:
                break
    assert estimator.span == model.LAST_SPAN
    assert narrowings_at_last == 3


def test_closed_loop_converges():
    estimator = new_estimator()
    qubit = model.Qubit(TRUE_DETUNING, VISIBILITY)
    command = estimator.start()
    first_error = abs(estimator.estimate() - TRUE_DETUNING)
    for _ in range(300):
        command = checked_update(estimator, qubit.outcome(command.delay))
        if command.rebuilt:
            offset = (TRUE_DETUNING - estimator.base) & model.WORD_MASK
            assert offset < model.GRID * estimator.step
    error = abs(estimator.estimate() - TRUE_DETUNING)
    assert estimator.span >= 6, estimator.span
    assert estimator.step == GRID_STEP >> estimator.span
    assert error < first_error / 128, (error, first_error)
    assert error < 8 * GRID_STEP, error


def test_eight_candidates():
    saved = model.CANDIDATES
    model.CANDIDATES = 8
    try:
        estimator = new_estimator()
        qubit = model.Qubit(TRUE_DETUNING, VISIBILITY)
        command = estimator.start()
        assert len(estimator.lik_rows[0][0]) == 8
        for _ in range(250):
            command = checked_update(estimator, qubit.outcome(command.delay))
            assert command.index < 8
        assert estimator.span >= 3
    finally:
        model.CANDIDATES = saved


# ===========================================================================
# Runner
# ===========================================================================

def main():
    passed = 0
    failed = 0
    for name, function in list(globals().items()):
        if not name.startswith("test_") or not callable(function):
            continue
        try:
            function()
            passed += 1
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
