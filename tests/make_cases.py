#!/usr/bin/env python3
# ===========================================================================
# make_cases.py  Closed-loop vectors for the top-level testbench
# ===========================================================================
"""Closed-loop vectors of the testbench, written into tests/cases/.

Each case runs the reference model from start through a fixed outcome
sequence. The testbench replays the outcomes and compares every command
with the one recorded here. With --check nothing is written, and the exit
status is 1 when a committed case differs from what would be written.

Case file layout, 32-bit words read with $readmemh:

    0x000  header: candidates, shots, GRID_BASE, GRID_STEP, VISIBILITY,
           NARROW_THRESHOLD, shot before which rows are rewritten, rows
           rewritten, spans reached
    0x010  rewritten rows, each the row number and eight staging words
    0x040  delay table, 64 rows of eight staging words
    0x240  base and step of each span reached
    0x300  one entry per command: index, delay, outcome, flags
           (bit 0 rebuilt, bit 1 narrowed, bit 2 no outcome, bits 13:8 span)
"""

import copy
import os
import sys
from fractions import Fraction

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import misty_model as model  # noqa: E402

SPANS     = 64
NONE      = 0xFFFFFFFF
WORD_MASK = 0xFFFFFFFF

# Layout offsets
HEADER_AT   = 0x000
REWRITE_AT  = 0x010
TABLE_AT    = 0x040
SPAN_AT     = 0x240
COMMAND_AT  = 0x300
CASE_WORDS  = 0x1000

# Entropy codes that wrap to zero when H2(1/2) is not saturated
WRAP_BAND = range(2022, 2075)


# ===========================================================================
# Delay rows
# ===========================================================================

def geometric_row(longest):
    """Candidate delays spread geometrically from 1 to longest ticks."""
    count = model.CANDIDATES
    return [max(1, round(longest ** (j / (count - 1)))) for j in range(count)]


def doubling_table(row):
    """Each span doubles the delays of the previous one, up to six times."""
    return [[min(0xFFFF, delay << min(span, 6)) for delay in row] for span in range(SPANS)]


def sparse_table(delays):
    """Every span with the given delays by candidate and zero for the rest."""
    row = [delays.get(j, 0) for j in range(model.CANDIDATES)]
    return [list(row) for _ in range(SPANS)]


def repeated_table(row):
    """Every span with the same delays."""
    return [list(row) for _ in range(SPANS)]


def staging_words(row):
    return [row[2 * i] | (row[2 * i + 1] << 16) for i in range(len(row) // 2)]


# ===========================================================================
# Closed loop
# ===========================================================================

class Shot:
    def __init__(self, command, outcome, unlikely):
        self.command = command
        self.outcome = outcome
        self.unlikely = unlikely


def predicted_zero(estimator, index):
    totals = estimator.totals
    return totals["s0"][index] / (4096.0 * totals["m0"])


def unlikely_outcome(estimator, index):
    return 1 if predicted_zero(estimator, index) >= 0.5 else 0


def posterior_peak(estimator):
    return max(max(words) for words in estimator.posterior)


def run_case(setup):
    """Runs one case; returns the shots, the spans and the final command."""
    table = copy.deepcopy(setup["table"])
    estimator = model.Estimator(table, setup["base"], setup["step"], setup["visibility"],
                                setup["threshold"])
    qubit = model.Qubit(setup["detuning"], setup["visibility"], setup["seed"])
    command = estimator.start()
    spans = {0: (estimator.base, estimator.step)}
    shots = []

    n = 0
    while n < setup["shots"]:
        if n == setup.get("rewrite_shot"):
            for row_number, row in setup["rewrite_rows"]:
                table[row_number] = list(row)

        outcome = setup["choose"](n, estimator, command, qubit)
        unlikely = outcome == unlikely_outcome(estimator, command.index)
        next_command = estimator.take_outcome(outcome)
        peak = posterior_peak(estimator)
        if not model.PEAK_LOW <= peak < model.PEAK_HIGH:
            raise AssertionError("%s shot %d: posterior peak %#x out of range" % (setup["name"], n, peak))
        shots.append(Shot(command, outcome, unlikely))
        spans.setdefault(estimator.span, (estimator.base, estimator.step))
        command = next_command
        n += 1
        if setup.get("until_span") is not None and estimator.span == setup["until_span"]:
            setup["until_span"] = None
            setup["shots"] = n + setup["extra_shots"]

    return shots, spans, command


def replay_commands(setup, outcomes):
    """Commands of the model as it stands, for a fixed outcome sequence."""
    table = copy.deepcopy(setup["table"])
    estimator = model.Estimator(table, setup["base"], setup["step"], setup["visibility"],
                                setup["threshold"])
    commands = [estimator.start()]
    for n, outcome in enumerate(outcomes):
        if n == setup.get("rewrite_shot"):
            for row_number, row in setup["rewrite_rows"]:
                table[row_number] = list(row)
        commands.append(estimator.take_outcome(outcome))
    return [(command.index, command.delay) for command in commands]


# ===========================================================================
# Review faults as model variants
# ===========================================================================

class WrappedEntropy:
    """Tables built with H2(1/2) wrapping to zero instead of saturating."""

    def __enter__(self):
        self.saved = model.H
        wrapped = list(model.H)
        for likelihood in WRAP_BAND:
            wrapped[likelihood] = 0
        self.original_build = model.Estimator._build
        saved = self.saved

        def build(estimator):
            model.H = wrapped
            try:
                self.original_build(estimator)
            finally:
                model.H = saved

        model.Estimator._build = build
        return self

    def __exit__(self, *exception):
        model.Estimator._build = self.original_build
        model.H = self.saved


class ShiftIgnoresOutcome:
    """Update shift taken from the outcome-zero exponent for either outcome."""

    def __enter__(self):
        self.saved = model.update_shift
        model.update_shift = lambda totals, index, outcome: self.saved(totals, index, 0)
        return self

    def __exit__(self, *exception):
        model.update_shift = self.saved


class StaleFirstShift:
    """First update after a build uses no shift, as without predict exponents."""

    def __enter__(self):
        self.saved_shift = model.update_shift
        self.saved_build = model.Estimator._build
        fresh = {"value": False}
        saved_shift = self.saved_shift
        saved_build = self.saved_build

        def build(estimator):
            saved_build(estimator)
            fresh["value"] = True

        def shift(totals, index, outcome):
            if fresh["value"]:
                fresh["value"] = False
                return 0
            return saved_shift(totals, index, outcome)

        model.Estimator._build = build
        model.update_shift = shift
        return self

    def __exit__(self, *exception):
        model.Estimator._build = self.saved_build
        model.update_shift = self.saved_shift


VARIANTS = {
    "R1": WrappedEntropy,
    "R4": ShiftIgnoresOutcome,
    "R5": StaleFirstShift,
}


def first_difference(setup, outcomes, expected, variant):
    with variant():
        try:
            commands = replay_commands(setup, outcomes)
        except (ArithmeticError, IndexError):
            return 0
    for n, (seen, wanted) in enumerate(zip(commands, expected)):
        if seen != wanted:
            return n
    return None


# ===========================================================================
# Outcome choices
# ===========================================================================

def from_qubit(n, estimator, command, qubit):
    return qubit.outcome(command.delay)


def fixed_sequence(outcomes):
    return lambda n, estimator, command, qubit: outcomes[n % len(outcomes)]


def unlikely_runs(runs):
    """Unlikely outcomes inside the given shot ranges and before a narrowing.

    Outside the ranges an unlikely outcome is still taken when it makes the
    posterior narrow, together with the shot after the rebuild, so that a
    first update after a rebuild follows an unlikely outcome.
    """
    state = {"after_rebuild": False, "rebuilds": 0}

    def choose(n, estimator, command, qubit):
        natural = qubit.outcome(command.delay)
        unlikely = unlikely_outcome(estimator, command.index)
        if state["after_rebuild"]:
            state["after_rebuild"] = False
            return unlikely
        if any(n in shots for shots in runs):
            return unlikely
        if state["rebuilds"] < 2:
            trial = copy.deepcopy(estimator)
            if trial.take_outcome(unlikely).rebuilt:
                state["rebuilds"] += 1
                state["after_rebuild"] = True
                return unlikely
        return natural

    return choose


def mostly(outcome, period):
    """The given outcome, and the qubit's own on every period-th shot."""
    def choose(n, estimator, command, qubit):
        natural = qubit.outcome(command.delay)
        return natural if n % period == 0 else outcome

    return choose


def arm_exponents(estimator, index, outcome):
    """Largest exponents of the two pair sums that meet at the center.

    Group A (the lower half of the candidates) is paired across the vertical
    arm, north and south of the center, and group B across the horizontal
    arm, west and east of it.
    """
    key = "exp0" if outcome == 0 else "exp1"
    slices = [sums[key][index] for sums in estimator.slice_sums]
    if index < model.CANDIDATES // 2:
        return max(slices[0], slices[1]), max(slices[2], slices[3])
    return max(slices[0], slices[2]), max(slices[1], slices[3])


def split_arms(gap):
    """The outcome whose exponents differ most between the arms, by gap or more."""
    def choose(n, estimator, command, qubit):
        natural = qubit.outcome(command.delay)
        spread = [abs(a - b) for a, b in (arm_exponents(estimator, command.index, o) for o in (0, 1))]
        widest = 0 if spread[0] >= spread[1] else 1
        return widest if spread[widest] >= gap else natural

    return choose


# ===========================================================================
# Cases
# ===========================================================================

WORKLOAD_ROW = geometric_row(1024)

# With a step of half a turn the grid holds two detunings, and an odd delay
# puts them in opposite phase, so candidate 0 sees L0 = 4094 on even points
# and 1 on odd ones. The outcomes leave the even words just under 5 * 2^16
# before shot 24, where the largest product is then below 2^14. That update
# takes no shift and lifts every even word above 2^30, so a slice's M0
# passes 2^22 before its last point, which an ordinary posterior never does.
# Candidate 12 of the lone exponent case sits near the bottom of its cosine
# over the whole grid. Its L0 rises from 1 in the south to 31 at the west
# edge of the northwest slice, the only slice where it passes 15, so after
# zero outcomes the outcome-zero exponent is 18 in the northwest alone and
# the update shift comes from one slice. The threshold lies between the
# variance after the third update and the same variance with that update
# shifted one bit less. The group A copy of that case moves the delay to
# candidate 4, whose exponents are paired across the vertical arm instead.
# Candidate 4 of the floor exponent case sees L0 from 5 in the northwest
# down to 1 in the southeast, so up to the narrowing the outcome-zero
# exponent is 15 or 16 and the shift 2 or 3. The threshold lies above the
# variance after the third update, and below the same variance with that
# update shifted one or two bits less.

ODD_ROW = [1, 5, 7, 9, 11, 15, 21, 31, 45, 63, 91, 127, 181, 201, 229, 255]
TWO_POINT_OUTCOMES = [0, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1, 0, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1, 0,
                      0, 1, 0, 1]

CASES = [
    {
        "name": "workload",
        "title": "Sustained closed loop with narrowings",
        "table": doubling_table(WORKLOAD_ROW),
        "base": 0, "step": 1 << 20, "visibility": 1900, "threshold": 16000,
        "detuning": 0x1ABCDEF0, "seed": 0x2545F491, "shots": 72,
        "choose": from_qubit,
        "minimum_rebuilds": 4,
    },
    {
        "name": "rowwrite",
        "title": "Delay rows rewritten by the host during a run",
        "table": doubling_table(WORKLOAD_ROW),
        "base": 0, "step": 1 << 20, "visibility": 1900, "threshold": 65535,
        "detuning": 0x12345678, "seed": 0x0BADCAFE, "shots": 14,
        "choose": from_qubit,
        "rewrite_shot": 0,
        "rewrite_rows": [
            (0, [delay + 3 for delay in WORKLOAD_ROW]),
            (1, [3 * delay + 1 for delay in WORKLOAD_ROW]),
        ],
        "minimum_rebuilds": 1,
    },
    {
        "name": "clamp",
        "title": "Outcomes at the likelihood clamp with tied gains",
        "table": [[1024] * model.CANDIDATES for _ in range(SPANS)],
        "base": 1 << 21, "step": 1 << 22, "visibility": 2047, "threshold": 0,
        "detuning": 0, "seed": 1, "shots": 8,
        "choose": fixed_sequence([0, 0, 0, 1, 0, 1, 1, 0]),
        "minimum_rebuilds": 0,
    },
    {
        "name": "unlikely",
        "title": "Runs of unlikely outcomes and rebuilds after them",
        "table": doubling_table(WORKLOAD_ROW),
        "base": 0, "step": 1 << 20, "visibility": 2047, "threshold": 8000,
        "detuning": 0x12345678, "seed": 0x13579BDF, "shots": 40,
        "choose": unlikely_runs([range(0, 3), range(12, 18)]),
        "minimum_rebuilds": 2,
    },
    {
        "name": "span63",
        "title": "Narrowing through the last span",
        "table": [geometric_row(2048) for _ in range(SPANS)],
        "base": 0, "step": 1 << 20, "visibility": 2047, "threshold": 1,
        "detuning": 0x1ABCDEF0, "seed": 0x2545F491, "shots": 400,
        "until_span": model.LAST_SPAN, "extra_shots": 4,
        "choose": from_qubit,
        "minimum_rebuilds": model.LAST_SPAN,
    },
    {
        "name": "stream",
        "title": "Long run without narrowing for the shot log",
        "table": doubling_table(WORKLOAD_ROW),
        "base": 0, "step": 1 << 20, "visibility": 1900, "threshold": 0,
        "detuning": 0x12345678, "seed": 0x7F4A7C15, "shots": 270,
        "choose": from_qubit,
        "minimum_rebuilds": 0,
    },
    {
        "name": "arms",
        "title": "Outcomes that split the exponents of the two arms",
        "table": doubling_table(WORKLOAD_ROW),
        "base": 0, "step": 1 << 20, "visibility": 1900, "threshold": 0,
        "detuning": 0x8B33E968, "seed": 0x1A1AFE87, "shots": 16,
        "choose": split_arms(3),
        "minimum_rebuilds": 0,
    },
    {
        "name": "over_threshold",
        "title": "Variance a fraction above the narrowing threshold",
        "table": sparse_table({10: 1}),
        "base": 0, "step": 1 << 20, "visibility": 1900, "threshold": 20544,
        "detuning": 0x67288581, "seed": 0xF6772033, "shots": 28,
        "choose": mostly(0, 3),
        "edge": ("above", 24),
        "minimum_rebuilds": 1,
    },
    {
        "name": "under_threshold",
        "title": "Variance a fraction below the narrowing threshold",
        "table": sparse_table({0: 6, 4: 6, 10: 1, 12: 4}),
        "base": 0, "step": 1 << 20, "visibility": 1900, "threshold": 1019,
        "detuning": 0, "seed": 1, "shots": 31,
        "choose": fixed_sequence([1]),
        "edge": ("below", 27),
        "minimum_rebuilds": 1,
    },
    {
        "name": "two_point",
        "title": "Two detunings at full contrast, slice weight past 2^22",
        "table": repeated_table(ODD_ROW),
        "base": 1 << 22, "step": 1 << 31, "visibility": 2047, "threshold": 65535,
        "detuning": 0, "seed": 1, "shots": len(TWO_POINT_OUTCOMES),
        "choose": fixed_sequence(TWO_POINT_OUTCOMES),
        "heavy_shot": 24,
        "minimum_rebuilds": 0,
    },
    {
        "name": "lone_exponent",
        "title": "Unlikely outcomes at a low exponent held by one slice",
        "table": sparse_table({12: 1}),
        "base": 540 << 22, "step": (1 << 32) - 146800, "visibility": 2047, "threshold": 9323,
        "detuning": 0, "seed": 1, "shots": 10,
        "choose": fixed_sequence([0, 0, 0, 0, 1, 0, 1, 1, 0, 1]),
        "lone_shot": (2, 18),
        "minimum_rebuilds": 1,
    },
    {
        "name": "lone_exponent_a",
        "title": "The lone exponent case on candidate 4 of group A",
        "table": sparse_table({4: 1}),
        "base": 540 << 22, "step": (1 << 32) - 146800, "visibility": 2047, "threshold": 9323,
        "detuning": 0, "seed": 1, "shots": 10,
        "choose": fixed_sequence([0, 0, 0, 0, 1, 0, 1, 1, 0, 1]),
        "lone_shot": (2, 18),
        "minimum_rebuilds": 1,
    },
    {
        "name": "floor_exponent",
        "title": "Outcome-zero exponent of 15 near the likelihood floor",
        "table": sparse_table({4: 1}),
        "base": 502 << 22, "step": 49152, "visibility": 2047, "threshold": 51379,
        "detuning": 0, "seed": 1, "shots": 6,
        "choose": fixed_sequence([0, 1]),
        "floor_shot": (2, 15),
        "minimum_rebuilds": 1,
    },
]

# Largest distance of the variance from the threshold at a case's edge shot
EDGE_MARGIN = Fraction(1, 64)

# Each review fault must change the commands of at least one of these
REVIEW_CASES = ("clamp", "unlikely", "span63")


# ===========================================================================
# Case file
# ===========================================================================

def render(setup, shots, spans, last_command):
    words = {}
    notes = {}

    def put(address, value, note=None):
        words[address] = value & WORD_MASK
        if note:
            notes[address] = note

    # Header
    rewrites = setup.get("rewrite_rows", [])
    put(HEADER_AT + 0, model.CANDIDATES, "candidates")
    put(HEADER_AT + 1, len(shots), "shots")
    put(HEADER_AT + 2, setup["base"], "GRID_BASE")
    put(HEADER_AT + 3, setup["step"], "GRID_STEP")
    put(HEADER_AT + 4, setup["visibility"], "VISIBILITY")
    put(HEADER_AT + 5, setup["threshold"], "NARROW_THRESHOLD")
    put(HEADER_AT + 6, setup.get("rewrite_shot", NONE), "rows rewritten before this shot")
    put(HEADER_AT + 7, len(rewrites), "rows rewritten")
    put(HEADER_AT + 8, max(spans) + 1, "spans reached")

    # Rewritten rows
    for i, (row_number, row) in enumerate(rewrites):
        at = REWRITE_AT + 9 * i
        put(at, row_number, "rewritten row")
        for k, word in enumerate(staging_words(row)):
            put(at + 1 + k, word)

    # Delay table
    for row_number, row in enumerate(setup["table"]):
        for k, word in enumerate(staging_words(row)):
            put(TABLE_AT + 8 * row_number + k, word, "row %d" % row_number if k == 0 else None)

    # Spans
    for span in sorted(spans):
        base, step = spans[span]
        put(SPAN_AT + 2 * span, base, "span %d base" % span)
        put(SPAN_AT + 2 * span + 1, step, "span %d step" % span)

    # Commands
    entries = [(shot.command, shot.outcome, shot.unlikely) for shot in shots]
    entries.append((last_command, None, False))
    for n, (command, outcome, unlikely) in enumerate(entries):
        flags = int(command.rebuilt) | (int(command.narrowed) << 1) | (command.span << 8)
        if outcome is None:
            flags |= 1 << 2
        at = COMMAND_AT + 4 * n
        note = "command %d" % n
        if unlikely:
            note += ", unlikely outcome"
        put(at, command.index, note)
        put(at + 1, command.delay)
        put(at + 2, outcome or 0)
        put(at + 3, flags)

    if COMMAND_AT + 4 * len(entries) > CASE_WORDS:
        raise AssertionError("%s: too many shots for the case memory" % setup["name"])

    rule = "// " + "=" * 75
    lines = [
        rule,
        "// %s.hex  %s, generated by tests/make_cases.py" % (setup["name"], setup["title"]),
        rule,
        "// Regenerate with python3 tests/make_cases.py",
    ]
    address = None
    for at in sorted(words):
        if at != address:
            lines.append("")
            lines.append("@%03x" % at)
        text = "%08x" % words[at]
        if at in notes:
            text += "  // " + notes[at]
        lines.append(text)
        address = at + 1
    return "\n".join(lines) + "\n"


def build_case(setup):
    setup = dict(setup)
    shots, spans, last_command = run_case(setup)
    rebuilds = sum(1 for shot in shots[1:] if shot.command.rebuilt) + int(last_command.rebuilt)
    if rebuilds < setup["minimum_rebuilds"]:
        raise AssertionError("%s: %d rebuilds, wanted %d" % (setup["name"], rebuilds, setup["minimum_rebuilds"]))
    return setup, shots, spans, last_command, rebuilds


def review_cover(built):
    """Checks that each review fault changes the commands of some review case."""
    cover = {}
    for name in REVIEW_CASES:
        setup, shots, spans, last_command, rebuilds = built[name]
        outcomes = [shot.outcome for shot in shots]
        expected = [(shot.command.index, shot.command.delay) for shot in shots]
        expected.append((last_command.index, last_command.delay))
        for fault, variant in VARIANTS.items():
            shot = first_difference(setup, outcomes, expected, variant)
            if shot is not None and fault not in cover:
                cover[fault] = (name, shot)
    missing = [fault for fault in VARIANTS if fault not in cover]
    if missing:
        raise AssertionError("review cases miss %s" % ", ".join(missing))
    return cover


def band_visits(setup, spans):
    """Table entries in the wrapping band over every span of the case."""
    visits = 0
    for span, (base, step) in spans.items():
        row = setup["table"][span]
        for slice_id in range(model.SLICES):
            lik_rows, _, _ = model.build_slice(slice_id, base, step, row, setup["visibility"], 0)
            visits += sum(1 for lik_row in lik_rows for value in lik_row if value in WRAP_BAND)
    return visits


def update_variance(setup, outcomes, shot, shift_change=0):
    """Variance in squared index units after the update pass of the given shot.

    shift_change is added to the update shift of that shot alone.
    """
    table = copy.deepcopy(setup["table"])
    estimator = model.Estimator(table, setup["base"], setup["step"], setup["visibility"], 0)
    estimator.start()
    saved = model.update_shift
    passes = {"count": 0}

    def shift(totals, index, outcome):
        value = saved(totals, index, outcome)
        if passes["count"] == shot:
            value = max(0, value + shift_change)
        passes["count"] += 1
        return value

    model.update_shift = shift
    try:
        for outcome in outcomes[:shot + 1]:
            estimator.take_outcome(outcome)
    finally:
        model.update_shift = saved
    totals = estimator.totals
    return Fraction(totals["m2"] * totals["m0"] - totals["m1"] * totals["m1"], totals["m0"] * totals["m0"])


def check_edge(setup, shots, last_command):
    """Checks that the variance meets the threshold at the edge shot, and narrows no earlier."""
    side, shot = setup["edge"]
    commands = [s.command for s in shots[1:]] + [last_command]
    variance = update_variance(setup, [s.outcome for s in shots], shot)
    distance = variance - setup["threshold"] if side == "above" else setup["threshold"] - variance
    if not 0 < distance < EDGE_MARGIN:
        raise AssertionError("%s: variance %s at shot %d is not just %s %d" %
                             (setup["name"], float(variance), shot, side, setup["threshold"]))
    if any(command.rebuilt for command in commands[:shot]):
        raise AssertionError("%s: narrowed before shot %d" % (setup["name"], shot))
    if commands[shot].rebuilt != (side == "below"):
        raise AssertionError("%s: shot %d does not follow the threshold" % (setup["name"], shot))


def running_weight(setup, outcomes, shot):
    """Largest M0 of a slice over all points but its last, after the update of the given shot."""
    table = copy.deepcopy(setup["table"])
    estimator = model.Estimator(table, setup["base"], setup["step"], setup["visibility"], setup["threshold"])
    estimator.start()
    for outcome in outcomes[:shot + 1]:
        estimator.take_outcome(outcome)
    return max(sum(word >> 16 for word in words[:-1]) for words in estimator.posterior)


def check_heavy(setup, shots):
    """Checks that a slice's running M0 reaches 2^22 before its last point at the heavy shot."""
    shot = setup["heavy_shot"]
    weight = running_weight(setup, [s.outcome for s in shots], shot)
    if weight < 1 << 22:
        raise AssertionError("%s: M0 before the last point is %d at shot %d, below 2^22" %
                             (setup["name"], weight, shot))
    if any(s.command.rebuilt or s.command.narrowed for s in shots[1:]):
        raise AssertionError("%s: the posterior narrowed" % setup["name"])


def check_lone(setup, shots):
    """Checks that the shift of the lone shot comes from one slice alone, and that it narrows."""
    shot, exponent = setup["lone_shot"]
    table = copy.deepcopy(setup["table"])
    estimator = model.Estimator(table, setup["base"], setup["step"], setup["visibility"], setup["threshold"])
    estimator.start()
    for s in shots[:shot]:
        estimator.take_outcome(s.outcome)
    index = shots[shot].command.index
    key = "exp0" if shots[shot].outcome == 0 else "exp1"
    exponents = [sums[key][index] for sums in estimator.slice_sums]
    if exponents.count(exponent) != 1 or max(exponents) != exponent:
        raise AssertionError("%s: exponents %s at shot %d" % (setup["name"], exponents, shot))
    commands = [s.command for s in shots[1:]]
    if any(c.rebuilt for c in commands[:shot]) or not commands[shot].rebuilt:
        raise AssertionError("%s: shot %d is not the first to narrow" % (setup["name"], shot))


def check_floor(setup, shots):
    """Checks the exponent of the floor shot, that its update is the first to narrow, and that
    it would not narrow with a shift one or two bits less."""
    shot, exponent = setup["floor_shot"]
    outcomes = [s.outcome for s in shots]
    table = copy.deepcopy(setup["table"])
    estimator = model.Estimator(table, setup["base"], setup["step"], setup["visibility"], setup["threshold"])
    estimator.start()
    for outcome in outcomes[:shot]:
        estimator.take_outcome(outcome)
    index = shots[shot].command.index
    key = "f0" if outcomes[shot] == 0 else "f1"
    if estimator.totals[key][index] != exponent:
        raise AssertionError("%s: exponent %d at shot %d" % (setup["name"], estimator.totals[key][index], shot))
    commands = [s.command for s in shots[1:]]
    if any(c.rebuilt for c in commands[:shot]) or not commands[shot].rebuilt:
        raise AssertionError("%s: shot %d is not the first to narrow" % (setup["name"], shot))
    for change in (-1, -2):
        if update_variance(setup, outcomes, shot, change) < setup["threshold"]:
            raise AssertionError("%s: shot %d narrows with its shift %d less" % (setup["name"], shot, -change))


def main(arguments):
    check = "--check" in arguments
    built = {}
    for setup in CASES:
        built[setup["name"]] = build_case(setup)

    # Special conditions
    unlikely = built["unlikely"]
    shots = unlikely[1]
    after_unlikely = [n for n in range(1, len(shots)) if shots[n].command.rebuilt and shots[n - 1].unlikely]
    if not any(n < len(shots) and shots[n].unlikely for n in after_unlikely):
        raise AssertionError("unlikely: no rebuild after an unlikely outcome answered unlikely again")
    span63 = built["span63"]
    last_span = [shot for shot in span63[1] if shot.command.span == model.LAST_SPAN]
    if len(last_span) < 3 or any(shot.command.rebuilt for shot in last_span[1:]):
        raise AssertionError("span63: the last span is not held")
    rowwrite = built["rowwrite"]
    new_delays = set(rowwrite[0]["rewrite_rows"][1][1]) - set(rowwrite[0]["table"][1])
    if not any(shot.command.span == 1 and shot.command.delay in new_delays for shot in rowwrite[1]):
        raise AssertionError("rowwrite: no command of span 1 carries a rewritten delay")
    for setup, shots, spans, last_command, rebuilds in built.values():
        if "edge" in setup:
            check_edge(setup, shots, last_command)
        if "heavy_shot" in setup:
            check_heavy(setup, shots)
        if "lone_shot" in setup:
            check_lone(setup, shots)
        if "floor_shot" in setup:
            check_floor(setup, shots)
    cover = review_cover(built)

    stale = []
    for name, (setup, shots, spans, last_command, rebuilds) in built.items():
        text = render(setup, shots, spans, last_command)
        path = os.path.join(CASES_DIR, name + ".hex")
        if check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(name + ".hex")
            except FileNotFoundError:
                stale.append(name + ".hex")
        else:
            os.makedirs(CASES_DIR, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        print("%-15s %4d shots %3d rebuilds %2d spans %6d band entries" %
              (name, len(shots), rebuilds, max(spans) + 1, band_visits(setup, spans)))

    for fault, (name, shot) in sorted(cover.items()):
        print("%s changes %s from command %d" % (fault, name, shot))

    if stale:
        print("out of date: %s" % " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
