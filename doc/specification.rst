.. ===========================================================================
.. specification.rst  Misty-BFE estimator specification
.. ===========================================================================

=====================================
Misty-BFE Bayesian Frequency Estimator
=====================================

1 Design
========

Misty-BFE estimates the detuning of one spin qubit from single-shot Ramsey
outcomes. It keeps a posterior over 1,024 detuning grid points, updates it
with every shot outcome, and chooses the next Ramsey delay from
``CANDIDATES`` candidates by expected information gain. When the posterior
has narrowed, the grid is halved around the posterior mean and the tables
are rebuilt for the new span.

The design is built in ASAP7 as two levels. The slice partition
``misty_slice`` holds 256 grid points and is hardened once and placed four
times. The top level ``misty_top`` holds the shot interface, the reduction
of the slice sums, the decision, the grid controller, the delay table, the
shot log and the AXI4-Lite control port.

The table below lists the levels.

======== ============== =========================================================
level    module         instances
======== ============== =========================================================
slice    ``misty_slice`` ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``, ``u_slice_se``
top      ``misty_top``   one
======== ============== =========================================================

The sizing parameter ``CANDIDATES`` is a constant of the package
``misty_pkg``. It is 16 in this design, and values from 8 to 16 are
accepted. In what follows, C stands for ``CANDIDATES``.

2 Operation
===========

2.1 Start
---------

The host programs the delay table, the grid registers and the narrowing
threshold over AXI4-Lite and sets ``CONTROL.RUN``. The estimator then loads
span 0 from ``GRID_BASE`` and ``GRID_STEP``, builds the tables of span 0
with a uniform posterior, runs a predict-only pass, and offers the first
command on the west edge.

2.2 Shot
--------

A shot proceeds in four steps.

1. The sequencer takes a command (``cmd_valid`` and ``cmd_ready`` high).
   Later it presents the outcome of that pulse on ``shot_outcome`` with
   ``shot_valid``. The estimator registers it and broadcasts an update pass
   to the four slices, with the outcome, the index ``j*`` of the candidate
   that was sent and the right shift of section 3.3.
2. Each slice reads its 256 points in order, one a cycle. It updates the
   posterior word of each point and writes it into the other posterior
   bank. The same cycle's table row and the updated word feed 2C lanes,
   which accumulate for every candidate the predicted outcome-zero sum and
   the entropy sum, and three moment accumulators.
3. The top adds the four slices' sums, takes the reciprocal of the total
   weight, and computes each candidate's information gain. The argmax,
   with ties going to the lower index, selects the next command.
4. In parallel with step 3 the grid controller tests whether the posterior
   has narrowed. If not, the command is offered. If it has, the span is
   halved around the mean, each slice rebuilds its tables and writes a
   Gaussian posterior, a predict-only pass runs, and the command follows.

At span level 63 the span is not halved and no rebuild starts.

2.3 Stop
--------

Clearing ``CONTROL.RUN`` stops the estimator at the next point where it
would offer a command. A command already offered stays offered until it is
taken, and its outcome is still accepted and processed. The estimator is
then idle, with ``cmd_valid`` and ``shot_ready`` low. Setting ``RUN``
again restarts at span 0.

3 Arithmetic
============

Every quantity is an unsigned integer unless it is marked signed. The
reference model ``model/misty_model.py`` implements the rules of this
section bit for bit, and the RTL and the testbench are held to it.

3.1 Grid
--------

The global point index is x = 256 * ``slice_id`` + k, for the local index
k from 0 to 255. Slice identifiers are 0 for ``u_slice_nw``, 1 for
``u_slice_ne``, 2 for ``u_slice_sw`` and 3 for ``u_slice_se``.

The detuning of point x is

    delta(x) = (base + x * step) mod 2^32

in units of 2^-32 turns per sequencer tick. ``base`` is a two's complement
32-bit value and ``step`` an unsigned 32-bit value.

3.2 Tables
----------

The delays of span n are the 16-bit entries tau_j of row n of the delay
table, j from 0 to C-1. The row is captured once, when the build of span n
starts, and the same copy gives both the tables and the commands until the
next build. Host writes to the delay table therefore take effect at the
next build.

For point x and candidate j:

* Phase: phi = (delta(x) * tau_j) mod 2^32. A slice computes it
  incrementally: phi(x+1) = (phi(x) + ((step * tau_j) mod 2^32)) mod 2^32.
* Cosine index: i = ((phi + 2^21) >> 22) mod 1024.
* Cosine: c = COS(i), a signed value, with
  COS(i) = round(2047 * cos(2 pi i / 1024)), rounding half away from zero.
* Likelihood of outcome 0: L0 = clamp(2048 + ((A * c) >>> 11), 1, 4095),
  with ``>>>`` the arithmetic (floor) shift and A the 11-bit contrast
  ``VISIBILITY``.
* Outcome entropy: h = H(L0) with
  H(L) = min(4095, round(4096 * H2(L / 4096))),
  H2(p) = -p log2 p - (1 - p) log2 (1 - p), rounding half up.

The outcome entropy saturates at 4095 because H2(1/2) = 4096 does not fit
12 bits. The error is under 1/4096 bit. L0 from 2022 to 2074 gives 4095.

The likelihood word of a point is {L0_(C-1), ..., L0_1, L0_0}, 12 bits per
candidate with L0_0 in bits 11:0. The entropy word is built the same way
from h. Each word is 192 bits for C = 16. Bits 191:64 go into the
256x128 SRAM and bits 63:0 into the 256x64 SRAM, at address k. For C = 8
the word is 96 bits, bits 95:64 in bits 31:0 of the 256x128 SRAM, whose
upper bits are written as zero.

COS and H are tables that ``model/tables.py`` generates for both the
reference model and the RTL.

3.3 Update pass
---------------

An update pass carries the outcome o, the candidate index j* and the right
shift r. For each point, with P the 32-bit posterior word read from the
current bank:

* Lsel = L0_(j*) if o = 0, else 4096 - L0_(j*).
* Pnew = (P * Lsel) >> r, kept to 32 bits. The rule for r below
  guarantees Pnew < 2^31.
* Pnew is written into the other bank at the same address. After the pass
  the other bank is the current one.

A predict-only pass writes nothing and uses Pnew = P.

3.4 Lane sums
-------------

Each point contributes with its lane input q = Pnew[31:16], the updated
posterior in an update pass:

* S0_j = sum over the slice's points of q * L0_j, 36 bits.
* E_j = sum of q * h_j, 36 bits.
* M0 = sum of q, 24 bits.
* M1 = sum of q * x, 34 bits.
* M2 = sum of q * x * x, 44 bits.
* Exponents: F0_j is the position of the leading one of the OR over the
  slice's points of q * L0_j, and F1_j the same for q * (4096 - L0_j).
  Each is 5 bits, and is 0 when the OR is 0.

A slice sends 2C * 36 + 24 + 34 + 44 + 2C * 5 bits, 1,414 for C = 16.

3.5 Right shift of the next update
----------------------------------

After a pass, the top forms for each candidate j and outcome o the largest
exponent over the four slices, f(j, o). When the next outcome o arrives for
the command of candidate j*, the update pass uses

    r = max(f(j*, o) - 13, 0).

This is the plan's scale shift s = 25 - f applied as Pnew = (P * Lsel *
2^s) / 4096. It places the largest written word in [2^29, 2^31), so no
word overflows, and the lane input keeps at least 13 bits at the peak even
after an outcome at the likelihood clamp. Both outcomes' shifts of every
candidate are ready before the command is offered, so the outcome only
selects one.

3.6 Reduction and decision
--------------------------

The top sums the four slices: S0T_j (38 bits), ET_j (38 bits), M0T (26
bits), M1T (36 bits) and M2T (46 bits). The reference model fixes the
reciprocal of M0T, the predicted probability p_j = S0T_j / (4096 M0T), the
predicted-outcome entropy H2(p_j), the expected conditional entropy
ET_j / (4096 M0T) and the gain G_j as their difference, each as an integer
operation with stated rounding. The argmax of G_j, ties to the lower
index, is the next candidate, and the command carries tau_(j) of the
captured row.

3.7 Narrowing, halving and the Gaussian posterior
-------------------------------------------------

The posterior has narrowed when its variance, in squared index units, is
below ``NARROW_THRESHOLD``. The test is made without a divide:

    M2T * M0T - M1T * M1T < T * M0T * M0T.

On narrowing at a span n below 63:

* The mean mu = M1T / M0T is formed in 1/64 index units (mu64) from the
  reciprocal of section 3.6, as the reference model states.
* step' = step >> 1.
* base' = (base + ((mu64 * step) >> 6) - 512 * step') mod 2^32, so the
  mean lies on point 512 of the new grid.
* The Gaussian coefficient g (24 bits, units of 2^-20 per squared index)
  is g = log2(e) / (2 var') for the variance var' = 4 var in new index
  units, saturated at 2^24 - 1, as the reference model computes it.
* Each slice writes P(x) = EXP2(frac) >> n for d = x - 512, e = d * d * g,
  n = e >> 20 and frac = (e >> 10) mod 1024, with P = 0 where n > 31.
  EXP2(i) = round(2^30 * 2^(-i / 1024)).

A build with g = 0 writes the uniform posterior 2^30, as at span 0.

4 Decision latency
==================

The latency bound is 300 core cycles, counted from the register that
captures ``shot_valid`` to the register that raises ``cmd_valid``, outside
table builds. The budget is below.

=============================================== ======
stage                                           cycles
=============================================== ======
west input register to shot controller          2
broadcast to slice control pins                 2
pass, one point a cycle                         256
slice drain (read, update, lanes, accumulate)   7
first-level sum in the arms, center sum         2
reciprocal of M0T                               4
candidates, two a cycle, and pipeline depth     13
argmax, delay select, carry to the west edge    3
command register                                1
total                                           290
=============================================== ======

The testbench prints ``FIGURE decision_cycles N``, the largest such time
over its workload.
