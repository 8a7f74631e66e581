# ===========================================================================
# misty_model.py  Bit-exact reference model of the estimator
# ===========================================================================
"""Bit-exact reference model of Misty-BFE at the level of passes and decisions.

Every value that the RTL computes is computed here with integers only. The
functions follow the Arithmetic section of the specification.

Slice level
    build_slice(slice_id, base, step, delays, visibility, g)
        -> (lik_rows, ent_rows, posterior)
        lik_rows[k][j] and ent_rows[k][j] are L0 and h of local point k and
        candidate j, and posterior[k] is the 32-bit word written by the build.
    slice_pass(slice_id, posterior, lik_rows, ent_rows, update, outcome, index, shift)
        -> (new_posterior, sums)
        sums has the lists "s0", "ent", "exp0", "exp1" (one entry per
        candidate) and the integers "m0", "m1", "m2". A predict-only pass
        (update false) returns the posterior unchanged.
    pack_row(row) -> the row as one integer word, candidate 0 in bits 11:0.

Top level
    reduce_sums(slice_sums) -> totals, the four slices' sums added, with
        "f0" and "f1" the largest exponents per candidate.
    update_shift(totals, index, outcome) -> right shift r of the next update.
    reciprocal(m0_total) -> (lead, mantissa, inverse).
    decide(s0_totals, ent_totals, m0_total) -> Decision(index, gain, gains, detail).
    narrowed(m0_total, m1_total, m2_total, threshold) -> bool.
    mean64(m0_total, m1_total), gauss_coefficient(m0_total, m1_total, m2_total).
    halve(base, step, m0_total, m1_total, m2_total) -> GridParams(base, step, g, mean64).

Closed loop
    Estimator(delay_table, base, step, visibility, threshold)
        start() -> Command; take_outcome(outcome) -> Command.
        Command(index, delay, rebuilt, span, narrowed).
    Qubit(detuning, visibility, seed).outcome(delay) -> 0 or 1.

CANDIDATES is the sizing parameter (16, and 8 to 16 accepted). Set it
before any other call, for example misty_model.CANDIDATES = 8.
"""

import importlib.util
import os
from collections import namedtuple

_TABLES_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tables.py")
_SPEC = importlib.util.spec_from_file_location("misty_tables", _TABLES_PATH)
tables = importlib.util.module_from_spec(_SPEC)
_SPEC.loader.exec_module(tables)

COS = tables.COS
H = tables.H
EXP2 = tables.EXP2
RECIP_OFFSET = tables.RECIP_OFFSET
RECIP_SLOPE = tables.RECIP_SLOPE

# Sizing
CANDIDATES = 16
POINTS = 256
SLICES = 4
GRID = POINTS * SLICES
SPANS = 64
LAST_SPAN = SPANS - 1

# Word widths
POST_W = 32
Q_W = 16
LIK_W = 12
SUM_W = 36
M0_W = 24
M1_W = 34
M2_W = 44
GAIN_W = 16
G_W = 24

# Fixed values
WORD_MASK = (1 << 32) - 1
PEAK_LOW = 1 << 29
PEAK_HIGH = 1 << 31
SHIFT_BIAS = 13
UNIFORM = 1 << 30
G_MAX = (1 << G_W) - 1
MEAN_MAX = (1 << 16) - 1
LOG2E_Q24 = 24204406

Decision = namedtuple("Decision", "index gain gains detail")
GridParams = namedtuple("GridParams", "base step g mean64")
Command = namedtuple("Command", "index delay rebuilt span narrowed")


# ===========================================================================
# Tables and slices
# ===========================================================================

def likelihood(delta, tau, visibility):
    """L0 for detuning delta (2^-32 turns a tick) and delay tau (ticks)."""
    phase = (delta * tau) & WORD_MASK
    cos_index = ((phase + (1 << 21)) >> 22) & 1023
    value = 2048 + ((visibility * COS[cos_index]) >> 11)
    return min(4095, max(1, value))


def gauss_word(x, g):
    """Posterior word written by a build at global point x."""
    d = x - GRID // 2
    e = d * d * g
    n = e >> 20
    fraction = (e >> 10) & 1023
    if n > 31:
        return 0
    return EXP2[fraction] >> n


def build_slice(slice_id, base, step, delays, visibility, g):
    lik_rows = []
    ent_rows = []
    posterior = []
    for k in range(POINTS):
        x = POINTS * slice_id + k
        delta = (base + x * step) & WORD_MASK
        lik_row = [likelihood(delta, delays[j], visibility) for j in range(CANDIDATES)]
        lik_rows.append(lik_row)
        ent_rows.append([H[value] for value in lik_row])
        posterior.append(gauss_word(x, g))
    return lik_rows, ent_rows, posterior


def pack_row(row):
    word = 0
    for j, value in enumerate(row):
        word |= value << (LIK_W * j)
    return word


def _leading_one(value):
    return value.bit_length() - 1 if value else 0


def slice_pass(slice_id, posterior, lik_rows, ent_rows, update, outcome, index, shift):
    s0 = [0] * CANDIDATES
    ent = [0] * CANDIDATES
    or0 = [0] * CANDIDATES
    or1 = [0] * CANDIDATES
    m0 = 0
    m1 = 0
    m2 = 0
    new_posterior = []

    for k in range(POINTS):
        x = POINTS * slice_id + k
        lik_row = lik_rows[k]
        ent_row = ent_rows[k]

        # Posterior update
        word = posterior[k]
        if update:
            selected = lik_row[index] if outcome == 0 else 4096 - lik_row[index]
            word = ((word * selected) >> shift) & WORD_MASK
        new_posterior.append(word)

        # Lanes
        q = word >> 16
        for j in range(CANDIDATES):
            s0[j] += q * lik_row[j]
            ent[j] += q * ent_row[j]
            or0[j] |= q * lik_row[j]
            or1[j] |= q * (4096 - lik_row[j])

        # Moments
        m0 += q
        m1 += q * x
        m2 += q * x * x

    sums = {
        "s0":   s0,
        "ent":  ent,
        "exp0": [_leading_one(value) for value in or0],
        "exp1": [_leading_one(value) for value in or1],
        "m0":   m0,
        "m1":   m1,
        "m2":   m2,
    }
    return new_posterior, sums


# ===========================================================================
# Reduction and decision
# ===========================================================================

def reduce_sums(slice_sums):
    totals = {
        "s0":  [sum(sums["s0"][j] for sums in slice_sums) for j in range(CANDIDATES)],
        "ent": [sum(sums["ent"][j] for sums in slice_sums) for j in range(CANDIDATES)],
        "f0":  [max(sums["exp0"][j] for sums in slice_sums) for j in range(CANDIDATES)],
        "f1":  [max(sums["exp1"][j] for sums in slice_sums) for j in range(CANDIDATES)],
        "m0":  sum(sums["m0"] for sums in slice_sums),
        "m1":  sum(sums["m1"] for sums in slice_sums),
        "m2":  sum(sums["m2"] for sums in slice_sums),
    }
    return totals


def update_shift(totals, index, outcome):
    exponent = totals["f0"][index] if outcome == 0 else totals["f1"][index]
    return max(exponent - SHIFT_BIAS, 0)


def reciprocal(m0_total):
    """Leading one, 16-bit mantissa and inverse of about 2^31 / mantissa."""
    lead = _leading_one(m0_total)
    mantissa = ((m0_total << 15) >> lead) & 0xFFFF
    inverse = tables.recip_value(mantissa, RECIP_OFFSET, RECIP_SLOPE)
    return lead, mantissa, inverse


def _align(total, lead):
    return ((total << 3) >> lead) & 0xFFFF


def candidate_gain(s0_total, ent_total, lead, inverse):
    """Gain of one candidate in 2^-14 bit, with its intermediate values."""
    zero_aligned = _align(s0_total, lead)
    ent_aligned = _align(ent_total, lead)
    p14 = (zero_aligned * inverse) >> 17
    c14 = (ent_aligned * inverse) >> 17
    p12 = min(4095, (p14 + 2) >> 2)
    h = H[p12]
    gain = 4 * h - c14
    detail = {"a": zero_aligned, "b": ent_aligned, "p14": p14, "c14": c14, "p12": p12, "h": h}
    return gain, detail


def decide(s0_totals, ent_totals, m0_total):
    lead, mantissa, inverse = reciprocal(m0_total)
    gains = []
    details = []
    for j in range(CANDIDATES):
        gain, detail = candidate_gain(s0_totals[j], ent_totals[j], lead, inverse)
        gains.append(gain)
        details.append(detail)

    best = 0
    for j in range(1, CANDIDATES):
        if gains[j] > gains[best]:
            best = j

    detail = {"lead": lead, "mantissa": mantissa, "inverse": inverse, "candidates": details}
    return Decision(best, gains[best], gains, detail)


# ===========================================================================
# Narrowing and halving
# ===========================================================================

def narrowed(m0_total, m1_total, m2_total, threshold):
    return m2_total * m0_total < m1_total * m1_total + threshold * m0_total * m0_total


def mean64(m0_total, m1_total):
    numerator = m1_total << 6
    if numerator >= m0_total << 16:
        return MEAN_MAX
    return numerator // m0_total


def gauss_coefficient(m0_total, m1_total, m2_total):
    spread = m2_total * m0_total - m1_total * m1_total
    if spread <= 0:
        return G_MAX
    numerator = LOG2E_Q24 * m0_total * m0_total
    denominator = spread << 7
    if numerator >> G_W >= denominator:
        return G_MAX
    return numerator // denominator


def halve(base, step, m0_total, m1_total, m2_total):
    mean = mean64(m0_total, m1_total)
    new_step = step >> 1
    new_base = (base + ((mean * step) >> 6) - (GRID // 2) * new_step) & WORD_MASK
    g = gauss_coefficient(m0_total, m1_total, m2_total)
    return GridParams(new_base, new_step, g, mean)


# ===========================================================================
# Closed loop
# ===========================================================================

class Estimator:
    """Decision-level behaviour of the estimator from start to each command.

    delay_table is a list of SPANS rows of CANDIDATES delays. A row is
    copied when its span is built, so later changes to the list act at the
    next build, as host writes do. After each call the attributes span,
    base, step, g, posterior (four lists), totals, decision and shift
    (the r of the last update pass) describe the state.
    """

    def __init__(self, delay_table, base, step, visibility, threshold):
        self.delay_table = delay_table
        self.grid_base = base & WORD_MASK
        self.grid_step = step & WORD_MASK
        self.visibility = visibility
        self.threshold = threshold
        self.span = 0
        self.command = None

    def _build(self):
        self.row = list(self.delay_table[self.span])
        self.lik_rows = []
        self.ent_rows = []
        self.posterior = []
        for slice_id in range(SLICES):
            lik_rows, ent_rows, posterior = build_slice(
                slice_id, self.base, self.step, self.row, self.visibility, self.g)
            self.lik_rows.append(lik_rows)
            self.ent_rows.append(ent_rows)
            self.posterior.append(posterior)

    def _pass(self, update, outcome, index, shift):
        slice_sums = []
        for slice_id in range(SLICES):
            posterior, sums = slice_pass(
                slice_id, self.posterior[slice_id], self.lik_rows[slice_id], self.ent_rows[slice_id],
                update, outcome, index, shift)
            self.posterior[slice_id] = posterior
            slice_sums.append(sums)
        self.slice_sums = slice_sums
        self.totals = reduce_sums(slice_sums)
        self.decision = decide(self.totals["s0"], self.totals["ent"], self.totals["m0"])

    def start(self):
        self.span = 0
        self.base = self.grid_base
        self.step = self.grid_step
        self.g = 0
        self.shift = 0
        self._build()
        self._pass(False, 0, 0, 0)
        self.command = Command(self.decision.index, self.row[self.decision.index], True, 0, False)
        return self.command

    def take_outcome(self, outcome):
        index = self.command.index
        self.shift = update_shift(self.totals, index, outcome)
        self._pass(True, outcome, index, self.shift)

        total = self.totals
        is_narrow = narrowed(total["m0"], total["m1"], total["m2"], self.threshold)
        rebuilt = False
        if is_narrow and self.span < LAST_SPAN:
            params = halve(self.base, self.step, total["m0"], total["m1"], total["m2"])
            self.base = params.base
            self.step = params.step
            self.g = params.g
            self.span += 1
            self._build()
            self._pass(False, 0, 0, 0)
            rebuilt = True

        index = self.decision.index
        self.command = Command(index, self.row[index], rebuilt, self.span, is_narrow)
        return self.command

    def estimate(self):
        """Posterior mean detuning of the current grid, 2^-32 turns a tick."""
        mean = mean64(self.totals["m0"], self.totals["m1"])
        return (self.base + ((mean * self.step) >> 6)) & WORD_MASK


class Qubit:
    """Shot outcomes for a fixed detuning, from a xorshift32 generator.

    The outcome is 0 with probability L0 / 4096 at the true detuning. The
    default seed is 0x2545F491.
    """

    def __init__(self, detuning, visibility, seed=0x2545F491):
        self.detuning = detuning & WORD_MASK
        self.visibility = visibility
        self.state = seed & WORD_MASK or 1

    def random(self):
        x = self.state
        x ^= (x << 13) & WORD_MASK
        x ^= x >> 17
        x ^= (x << 5) & WORD_MASK
        self.state = x
        return x

    def outcome(self, delay):
        chance = likelihood(self.detuning, delay, self.visibility)
        return 0 if (self.random() >> 20) < chance else 1
