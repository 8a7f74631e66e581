.. ===========================================================================
.. specification.rst  Misty-BFE estimator specification
.. ===========================================================================

======================================
Misty-BFE Bayesian Frequency Estimator
======================================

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

======== ================= ==============================================================
level    module            instances
======== ================= ==============================================================
slice    ``misty_slice``   ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``, ``u_slice_se``
top      ``misty_top``     one
======== ================= ==============================================================

The sizing parameter ``CANDIDATES`` is a constant of the package
``misty_pkg``. It is 16 in this design, and values from 8 to 16 are
accepted. In what follows, C stands for ``CANDIDATES``.

The RTL of revision A0 is frozen at commit f539f07, and both levels are
laid out from it. Later changes of revision A0 are made in the layout
alone.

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

The outcome entropy saturates at 4095 because 4096 H2(1/2) = 4096 does not
fit 12 bits. The error is at most 1/4096 bit. L0 from 2002 to 2094 gives
4095, and the saturation acts from 2022 to 2074.

The likelihood word of a point is {L0_(C-1), ..., L0_1, L0_0}, 12 bits per
candidate with L0_0 in bits 11:0. The entropy word is built the same way
from h. Each word is 192 bits for C = 16. Bits 191:64 go into the
256x128 SRAM and bits 63:0 into the 256x64 SRAM, at address k. For C = 8
the word is 96 bits, bits 95:64 in bits 31:0 of the 256x128 SRAM, whose
upper bits are written as zero.

COS, H, EXP2 of section 3.7 and the reciprocal segments of section 3.6
are generated by ``model/tables.py`` for both the reference model and the
RTL. The script writes them as the ROM modules ``misty_cos_rom``,
``misty_entropy_rom``, ``misty_exp2_rom`` and ``misty_recip_rom``, and
``python3 model/tables.py --check`` fails when a committed ROM differs.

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
bits), M1T (36 bits) and M2T (46 bits). The decision follows every pass,
predict-only passes included, and needs one reciprocal of M0T.

The reciprocal is a piecewise linear approximation of 2^31 / m for the
normalized weight m:

* k is the position of the leading one of M0T, and 0 when M0T is 0.
* m = ((M0T << 15) >> k) mod 2^16, which lies in [2^15, 2^16) for every
  nonzero M0T. Bits of M0T below the 16 kept ones are dropped.
* With u = m[14:8] and v = m[7:0], the inverse is
  Y = OFFSET(u) - ((SLOPE(u) * v) >> 10), 16 bits.

OFFSET (16 bits) and SLOPE (12 bits) have 128 entries each. Entry u is the
straight line through segment u of 2^31 / m, with the slope chosen from the
rounded chord slope and its four nearest codes, and the offset that centers
the error band, so that the largest error over the segment's 256 codes is
smallest. OFFSET is limited to 65535. Y then differs from 2^31 / m by less
than 1.25 for every m.

For each candidate j the top forms the following values.

* a_j = ((S0T_j << 3) >> k) mod 2^16 and b_j = ((ET_j << 3) >> k) mod 2^16.
  Because S0T_j and ET_j are at most 4095 M0T, neither exceeds 65519, and
  a_j / m equals S0T_j / (4096 M0T) up to the dropped bits.
* Predicted probability of outcome 0, p14_j = (a_j * Y) >> 17, in units of
  2^-14.
* Expected conditional entropy, c14_j = (b_j * Y) >> 17, in units of 2^-14
  bit.
* p12_j = min(4095, (p14_j + 2) >> 2), which rounds p14_j half up to 12
  bits.
* Gain G_j = 4 H(p12_j) - c14_j, a signed 16-bit value in units of 2^-14
  bit, from -32767 to 16380. The table H of section 3.2 serves for the
  predicted-outcome entropy too.

The next candidate is the lowest index j with the largest G_j, and the
command carries tau_j of the captured row.

3.7 Narrowing, halving and the Gaussian posterior
-------------------------------------------------

The posterior has narrowed when its variance, in squared index units, is
below the threshold T of ``NARROW_THRESHOLD``. The test follows every update
pass, and is not made after a predict-only pass. It is exact and uses no
divide:

    M2T * M0T < M1T * M1T + T * M0T * M0T

This is M2T M0T - M1T^2 < T M0T^2, with the square moved to the right so
that no difference can be negative. The products are 72 bits wide.

On narrowing at a span n below 63 the grid controller computes the
parameters of span n + 1 with exact floor divisions:

* Mean in 1/64 index units, mu64 = floor(64 M1T / M0T), 16 bits. It is
  65535 when 64 M1T is at least 2^16 M0T, which covers M0T = 0 and cannot
  occur for the sums of one pass.
* step' = step >> 1.
* base' = (base + ((mu64 * step) >> 6) - 512 * step') mod 2^32, so the
  mean lies on point 512 of the new grid.
* Spread V = M2T M0T - M1T^2, the variance times M0T^2.
* Gaussian coefficient g = floor(24204406 M0T^2 / (128 V)), 24 bits,
  saturated at 2^24 - 1, and 2^24 - 1 when V is 0. The constant is
  round(2^24 log2(e)), so g is 2^20 log2(e) / (2 var') for the variance
  var' = 4 V / M0T^2 in new index units, in units of 2^-20 per squared
  index.

The span then advances, the delay row of the new span is captured, and
every slice builds its tables with base', step' and g. Each slice writes
P(x) = EXP2(frac) >> n for d = x - 512, e = d * d * g, n = e >> 20 and
frac = (e >> 10) mod 1024, with P = 0 where n > 31, and
EXP2(i) = round(2^30 * 2^(-i / 1024)). A predict-only pass follows, and its
decision gives the command. The decision of the update pass is not used.

At span 63 a narrowing leaves span, grid and tables as they are, no build
starts, and the command comes from the decision of the update pass.

A build with g = 0 writes the uniform posterior 2^30, as at span 0.

3.8 Number formats
------------------

The widths below follow from the ranges in the rules above.

================= ========== ================================================================
quantity          bits       reason for the width
================= ========== ================================================================
P                 32         one SRAM word, peak in [2^29, 2^31) with one bit of headroom
q                 16         P[31:16], at least 13 bits at the peak, lane multiplier 16 by 12
L0, h             12         likelihood and entropy resolution of 1/4096
S0_j, E_j         36         28-bit products summed over 256 points
M0, M1, M2        24, 34, 44 q times 1, x (10 bits) and x^2 (20 bits), over 256 points
F0_j, F1_j        5          leading one of a 28-bit product, 0 to 27
r                 4          largest exponent 27 less the bias 13
totals            +2         sum of four slices
m, Y              16         error of p14 about one code
a_j, b_j          16         S0T_j and ET_j at most 4095 M0T
p14, c14          15         product of two 16-bit values shifted by 17
G_j               16         signed, -32767 to 16380
mu64              16         1024 points in 1/64 index units
g                 24         var' from 0.045 to 7.6e5 squared index units
delta, base, step 32         2^-32 turns per sequencer tick
tau_j             16         sequencer ticks
================= ========== ================================================================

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

The measured figures are below, from the testbench's workload run
(``test=workload``) on the RTL of this revision.

=============================================== ======
stage                                           cycles
=============================================== ======
capture register to slice control pins          3
pass and slice drain, ``ctl_pass`` to done      263
reduction, decision and command register        24
largest decision time over the workload         290
=============================================== ======

5 Units
=======

Every unit is one module in a file of its own.

5.1 Slice units
---------------

The slice contains the units below.

======================= ================================================================
unit                    function
======================= ================================================================
``misty_slice_ctrl``    pass and build sequencing, bank select, parameter registers
``misty_post_update``   likelihood select, 32 x 12 multiply, shift, write-back
``misty_lane``          16 x 12 multiply-accumulate, 2C instances, exponents in S0 lanes
``misty_moments``       M0, M1 and M2
``misty_table_gen``     phase accumulators, cosine, entropy, Gaussian, row writes
======================= ================================================================

5.2 Top units
-------------

The top contains the units below.

======================= ==========================================================
unit                    function
======================= ==========================================================
``misty_shot_if``       west-edge registers and handshakes
``misty_shot_ctrl``     shot sequencing, slice broadcast, latency counter
``misty_reduce``        pair adders in the arms and the center sum
``misty_decide``        reciprocal, predicted entropy, gain and argmax
``misty_grid_ctrl``     narrowing test, mean, variance, span halving
``misty_delay_table``   64x256 SRAM, row capture, host row staging
``misty_shot_log``      128-bit records in two 256x64 banks, stream reader
``misty_axi_regs``      AXI4-Lite slave, registers, transfers to the core clock
``misty_clk_rst``       reset synchronizers and port gates
======================= ==========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``misty_sram``, ``misty_clock_gate`` and ``misty_reset_sync``.

5.3 Planned size
----------------

The planned size of each level is its cell count after synthesis, with
C at 16, given unit by unit below. The counts were made by
``runs/cell_counts.py`` from the synthesized netlists of the run
``make-signoff-9`` (ee038b7), ``build/slice/1_synth.v`` and
``build/top/1_synth.v``. Synthesis flattens each level and keeps the
hierarchical names of registers and kept cells only. Every other cell is
counted with the unit of most of the cells that it drives, so logic
between two units counts with the unit whose registers it feeds. A cell
that drives only ports, SRAMs or slice inputs counts with the unit of its
drivers. The
``logic`` column holds every cell but buffers and ties, registers and
inverters included, as the sign-off size check counts. SRAMs, and the
slices inside the top, are macros and are not counted. Cells of the
wrappers count with the level or unit that instantiates them.

The slice's cells are listed below.

===================== ================================= ========= ========= ====== ======= ==== ====== ======
unit                  instance                          registers inverters logic  buffers ties cells  share
===================== ================================= ========= ========= ====== ======= ==== ====== ======
``misty_lane``        ``g_candidate[*].u_zero_lane``    2,944     4,971     20,131 18      0    20,149 38.0%
``misty_lane``        ``g_candidate[*].u_entropy_lane`` 1,648     2,925     13,304 16      0    13,320 25.1%
``misty_table_gen``   ``u_table_gen``                   1,880     2,885     10,945 61      0    11,006 20.7%
``misty_slice``       \-                                1,537     1,154     2,709  16      1    2,726  5.1%
``misty_moments``     ``u_moments``                     369       628       2,620  6       0    2,626  5.0%
``misty_post_update`` ``u_post_update``                 162       365       1,906  19      0    1,925  3.6%
``misty_slice_ctrl``  ``u_ctrl``                        405       389       1,286  6       0    1,292  2.4%
total                                                   8,945     13,317    52,901 142     1    53,044 100.0%
===================== ================================= ========= ========= ====== ======= ==== ====== ======

The lanes take 63% of the slice. Each of the 2C lanes multiplies the
16-bit lane input by a 12-bit table entry in every cycle, through a
carry-save tree of 12 partial products, and accumulates a 36-bit sum. The
C lanes of the outcome-zero sums also form the whole product and its
complement to 4096 times q, and track the leading one of each, so a zero
lane has about 1,260 cells against 830 for an entropy lane. The table
generator holds the phases and phase increments of the C candidates, a
shared 32 x 16 multiplier, the cosine, entropy and power-of-two tables as
logic, and the contrast product. The slice's own registers are the four
stages of the likelihood and entropy rows between the SRAMs and the
lanes.

The top's cells are listed below.

===================== ================= ========= ========= ====== ======= ==== ====== ======
unit                  instance          registers inverters logic  buffers ties cells  share
===================== ================= ========= ========= ====== ======= ==== ====== ======
``misty_reduce``      ``u_reduce``      4,510     4,822     19,566 0       0    19,566 42.7%
``misty_decide``      ``u_decide``      1,034     1,785     10,869 123     0    10,992 24.0%
``misty_grid_ctrl``   ``u_grid_ctrl``   1,588     1,467     8,272  44      0    8,316  18.1%
``misty_axi_regs``    ``u_axi_regs``    622       651       2,552  15      0    2,567  5.6%
``misty_shot_ctrl``   ``u_shot_ctrl``   505       438       1,975  11      0    1,986  4.3%
``misty_delay_table`` ``u_delay_table`` 775       237       1,381  3       0    1,384  3.0%
``misty_shot_log``    ``u_shot_log``    429       308       898    22      1    921    2.0%
``misty_shot_if``     ``u_shot_if``     28        48        109    0       0    109    0.2%
``misty_clk_rst``     ``u_clk_rst``     12        13        27     0       1    28     0.1%
total                                   9,503     9,769     45,649 218     2    45,869 100.0%
===================== ================= ========= ========= ====== ======= ==== ====== ======

Three units hold 85% of the top. The reduction adds the 1,414 result bits
of each of the four slices in two register stages, the pair sums in the
arms and the totals at the center. It holds 4,510 registers, the adders
of 96 candidate sums of 36 and 38 bits, each added in two halves with
separate carries, the adders of the moments and 96 exponent comparisons.
The decision unit works on two candidates a cycle. For each candidate it
selects the two 38-bit totals, shifts them to the mantissa, multiplies
each by the 16-bit reciprocal in four nibble products and looks up the
predicted-outcome entropy. It therefore holds four products, four
shifters and two copies of the entropy table as logic, besides the
reciprocal and the argmax. The joining of the reduction's
halves feeds the decision unit's registers directly and is counted there.
The grid controller holds a 52 x 16 multiplier in five stages, which
forms the 72-bit products of the narrowing test and of the spread in
turn, a 78-bit accumulator, and two restoring dividers for the mean and
the Gaussian coefficient. The other six units take 7,000 cells together.

The planned counts are the totals of these tables. They are given below
for one copy of each level and for the block, with its four slices.

======================== ============ ========================
level                    cells        cells, buffers and ties
                                      aside
======================== ============ ========================
slice                    53,044       52,901
top                      45,869       45,649
block, four slices       258,045      257,253
======================== ============ ========================

Spare cells, about 1% of the cell area of each level, are added by the
layout flow after synthesis. They come on top of the planned counts and
are counted apart. The layout adds further cells, among them repair
buffers and the clock trees, so that sign-off's placement check counts
76,389 cells in the slice and 76,419 in the top of ``make-signoff-9``
(``slice-signoff-12``, ``top-signoff-12``), of which 891 and 990 are
spare cells.

The sign-off size check holds each level to 1.5 times the planned size of
the locked limits, which plan 150,000 cells for the slice and 60,000 for
the top, twice the first estimates of 75,000 and 30,000. Each level must
therefore synthesize to at most 225,000 and 90,000 cells, buffers and
ties aside.

6 Memories
==========

The design uses 27 SRAMs of the kit's fakeram family. Their Liberty views
are typical only, so they carry a 10% timing derate and every timing figure
that rests on them is an estimate. The kit ships no model of
fakeram7_64x256, so the project provides one.

=================================== ================== ========= =====
use                                 macro              per slice top
=================================== ================== ========= =====
likelihood table, bits 191:64       fakeram_256x128    1
likelihood table, bits 63:0         fakeram_256x64     1
entropy table, bits 191:64          fakeram_256x128    1
entropy table, bits 63:0            fakeram_256x64     1
posterior banks A and B             fakeram7_256x32    2
delay table                         fakeram7_64x256              1
shot log, record bits 63:0, 127:64  fakeram_256x64               2
=================================== ================== ========= =====

7 Clocks, resets and modes
==========================

Both clocks are inputs from the chip's clock controller. ``ctrl_clk`` is
``clk`` divided by two and rises with every second ``clk`` edge, so paths
between the clocks are timed as synchronous paths of one ``clk`` period,
with 15 ps of port skew added to their uncertainty.

========== ============ ============ ============
clock      port         func         shift
========== ============ ============ ============
clk        ``clk``      740.741 ps   10 ns
ctrl_clk   ``ctrl_clk`` 1481.481 ps  10 ns
========== ============ ============ ============

The resets ``rst_n`` and ``ctrl_rst_n`` are active low and asserted
asynchronously. The outcome of each reset alone, and of both together, is
given in section 5 of the interface document. The minimum reset length
follows from the deepest reset pipeline, which is the core's: two
synchronizer flops, the unit's own reset register, the slice's second
reset register, and the ``ctrl_clk`` sampling of the core reset, which is
at most two ``clk`` cycles. This gives 6 ``clk`` cycles. Each reset must
be held for at least 16 ``clk`` (8 ``ctrl_clk``) cycles, which also covers
a transfer that is between its request and its answer when the reset
starts.

The modes are ``func`` and ``shift``. Scan is full: every flop but the
reset synchronizers' and the spare flops (section 12) is a scan flop. The slice has 16 chains. The top has
16 core chains, each through its own segment and then chain i of every
slice in the order northwest, northeast, southwest, southeast, and 2 chains
of ``ctrl_clk`` flops. No chain mixes the clocks. ``test_mode`` bypasses the
reset synchronizers inside and, with ``scan_en``, opens the clock gates.

Each synchronizer's bypass is an inverter and an AND-OR cell, instantiated
and kept through synthesis like the clock gates. Written as logic, the
bypass multiplexer was merged by synthesis into the gates of the registers
that the reset drives, with a redundant term that still carried the raw
reset, so that holding ``test_mode`` low no longer cut the raw reset from
those registers in the sign-off's crossing search. In the kept cell the
raw reset enters an AND term with ``test_mode``.

8 Floorplan
===========

The four slices sit 2x2 around a central cross of top logic. The
northwest slice is placed R0, the northeast MY, the southwest MX and the
southeast R180, so that the same pin order faces the center from every
copy. Group A of the result pins (candidates 0 to 7 with their exponents,
and M0) lies on the slice edge that faces the vertical arm, and group B
(candidates 8 to 15, M1 and M2) on the edge that faces the horizontal arm.
Bit i of group A of the northwest slice therefore lies across the vertical
arm from bit i of the northeast slice, and the pair adders sit in the arm
between them. The control, status and scan pins are at the inner corner.

Inside the slice the data flows from the outer edge to the inner ones.
The six SRAMs stand in columns on the west edge, mirrored so that their
pins face the lanes. The slice's core is sized for 63% standard-cell
utilization from its synthesized area, and it routes on M1 to M6. Group A
pins are all on M4 and group B pins on M5, and the die height is 24 nm
more than a multiple of 48 nm. Pins on two layers of one edge cannot all
stay on their tracks in a mirrored copy, and the top's router then finds
no access to them. The die is 114.3 x 182.5 um.

The vertical arm is 58.9 um wide and holds the AXI logic and both log
SRAMs at its north end and the delay table at its south end. The
horizontal arm is 37.8 um wide and holds the shot interface at its west
end. Both arms are wider than the first plan (about 40 and 30 um). At
every point the vertical arm carries about 2,500 vertical wires (the pair
sums, the table rows and the decision unit's buses), which at 42 um filled
95% of its M3, M5 and M7 tracks, and detailed routing did not close. The
horizontal arm carries the pair sums of both its halves into the crossing
on horizontal tracks alone, and at 30 um it lacked about 15% of them. At
55.8 and 35.6 um the router still left violations where the arms meet
between the western slices' inner corners. Each arm width is the nearest
to its target that keeps every pin of the four mirrored slice copies on a
routing track.

The pair adders run in a strip down the middle of each half-arm. The
center sums, the shot controller and the decision unit's candidate select
fill the crossing and the first 26 um of the vertical arm on both sides,
and the decision unit and the grid controller the inner part of the
vertical arm beyond them. They stay out of the horizontal arm, because
above M6 it has no horizontal signal layer (M7 runs vertically and M8
carries power). The delay table stands at the south end rather than beside
the crossing, where its pins overflowed the routing at the southern
slices' control corners. A channel between slices that holds no logic is
at most 10 um wide. The top routes signals on M1 to M7, and its die is
287.5 x 402.8 um. The outermost row at the north and south edges is left
out, because its outer rail could take no via stack inside the die.

9 Power
=======

The slice grid has M1 and M2 rails and M5 and M6 straps, and its M6
straps are its supply pins. The top adds M7, M8 and M9 straps and joins
the slices' M6 pins through M7. Power enters on M9 under bump pads 16 um
wide, with each rail's pads on a 50 um pitch, and these pad positions are
the feed points of the drop analysis. The 3% static-drop budget is shared
between the levels, 1.0% inside the slice and 2.0% in the top, because
their drops add. Each SRAM is taken at 4 mW (256x128 and 64x256), 2.5 mW
(256x64) or 1.5 mW (256x32).

The pads of the two rails alternate every 25 um in both directions, and
the pattern is centred on the die, which gives 48 VDD and 40 VSS pads.
Four M9 straps run under each column of pads, and M8 straps 2 um wide
alternate the rails every 3.125 um. The drop analysis feeds the whole
current of a block into the middle line of its supply pins, so every slice
and SRAM has a pair of M7 straps, one for each rail, 1 um apart over that
line, besides M7 straps of each rail every 21.6 um across it. In the arms
the M7 straps of the two rails stand in pairs 5.4 um apart, every 21.6 um,
so that every row of the vertical arm has a strap of each rail within
11 um. Each M7 strap over the arms takes a via stack down to the rails in
every row, and at 10.8 um per rail the stacks left too few routing
tracks. Both ends of the horizontal arm have a strap of each rail next to
the die edge.

10 Timing targets
=================

The targets are checked at SS (0.63 V, 100 C) with 5% OCV, and hold also
at FF. They are listed below for both revisions.

=========================================== ============ ============
target                                      A0           B0
=========================================== ============ ============
setup uncertainty                           22 ps        22 ps
hold uncertainty                            6 ps         10 ps
maximum transition, data nets               120 ps       90 ps
maximum transition, clock nets              80 ps        80 ps
skew within a slice                         60 ps        60 ps
skew across levels                          120 ps       120 ps
hold buffers, share of cell area            under 7%     under 7%
SLVT cells, share of cells                  at most 28%  at most 28%
static drop per rail                        3%           3%
decision time                               300 cycles   300 cycles
=========================================== ============ ============

Port budgets are 480 ps outside on the west edge and 45% of the
``ctrl_clk`` period on the north edge, counted from the mean clock arrival
at the port registers. In ``shift`` every port has 3 ns outside.

11 Revision B0
==============

B0 raises the hold uncertainty to 10 ps and lowers the transition limit
on data nets to 90 ps (section 10). It is an ECO on the routed A0
database of each level, with the same function, clock trees, macros, power
grid, spare cells and pins. Sign-off's frozen check covers the function,
clock trees and pins, and an own check compares every macro and all
special wiring of VDD and VSS with A0. The ECO repairs transitions and
capacitance, then setup where an endpoint misses it, then hold. It keeps
8 ps of hold in hand in the slice, because flat timing reads hold inside
a slice up to 6 ps worse than the slice alone, and 4 ps at the top, whose
own paths do not carry that difference.
Cells that keep their size stay where they are, new buffers are placed in
the whitespace left for them, and only the nets whose pins changed are
routed again. At most 4% of each level's instances may be added, resized
or moved, and setup slack stays non-negative at every endpoint. The B0 top
is built and timed with the views of the B0 slice.

At the top, new wires through the crossing of the arms run long, so the
ECO is followed by threshold swaps, which change no wire: the driver of
each net over 85 ps, and each logic cell on a path within 10 ps of
setup, takes its SLVT twin, whose outline and pins are the same. One
routed round then strengthens the few drivers that swaps cannot help,
and swaps follow once more. The 5 ps under the 90 ps limit cover the
difference between the flow's extraction and sign-off's. No cell that
drives a clock net is swapped, so the clock tree stays as A0 built it.

12 Spare cells
==============

Both levels carry spare cells, so that a logic fix after tapeout can be
made in metal alone. They stand in groups, and every group holds the
cells below, side by side in one row. The library has no 2:1
multiplexer, so a multiplexer is built from the AO22 and the second
inverter. The flop is the plain flop that the design uses outside the
scan chains.

========== ============== =======================================
kind       cell           use
========== ============== =======================================
tie_low    TIELOx1        ties every input of the group
tie_high   TIEHIx1        a constant one for a change
nand2      NAND2x1        logic
nor2       NOR2x1         logic
inv_a      INVx1          logic, or the select of the multiplexer
inv_b      INVx1          logic
buf        BUFx2          a repeater or a delay
aoi21      AOI21x1        logic
oai21      OAI21x1        logic
mux_ao22   AO22x1         2:1 multiplexer with ``inv_a``
dff        DFFHQNx1       a state bit
========== ============== =======================================

All cells come in the flops' threshold flavour (LVT). A group is 4.0 um
wide and 1.08 um2 in area. Every input is tied to the group's own tie-low
cell and every output is left open. The combinational spares and the tie
net are marked dont_touch, so that no repair resizes or removes them. The
flop is not, because the clock tree builder stops on a dont_touch
register. Its clock and data are tied low, so it has no clock and no
timing path, and it is in no scan chain.

The groups are placed by the stage after scan stitching, on a square grid
over the rows. The pitch is chosen so that the groups take 1% of the
level's cell area at that stage. The units where late changes are most
likely get a second grid, offset by half a pitch, over the box that holds
the middle 80% of their registers. These are the sequencing unit of the
slice (``u_ctrl``), and at the top the shot controller, the grid
controller, the AXI register file and the shot interface (``u_shot_ctrl``,
``u_grid_ctrl``, ``u_axi_regs``, ``u_shot_if``). No group stands within
10 um of an SRAM's pin side, where hold buffers and repair need the rows.
At the top, none stands in the middle half in height of the crossing.
There the horizontal wires of both arms cross the vertical ones, and the
routed layout carries 61 to 96 um of wire per um2, against a median of
28 over every bin that holds wire (top of ``make-signoff-6``,
``runs/wire_density.py`` in 5 um bins).

The table below gives the plan of each level and the figures of the
placed layout of ``make-signoff-9`` (floorplan checks of ``ci-check-11``).

=============================== =========== ===========
item                            slice       top
=============================== =========== ===========
grid pitch                      13.85 um    21.02 um
groups                          81          90
groups in the dense areas       22          42
spare cells                     891         990
share of the logic cell area    0.96%       1.03%
allowed share                   0.8 to 1.3% 0.8 to 1.3%
farthest logic cell from group  16.1 um     36.5 um
allowed distance                20 um       40 um
=============================== =========== ===========

The distance follows from the pitch. Half a diagonal is 9.8 um in the
slice and 14.9 um at the top, and the keep-outs and the ends of rows add
to it. The top's arms are narrower than two pitches, so its groups stand
in one or two lines along each arm, and the pitch moves with the placed
logic. The top's farthest logic cell lies in the strip of rows between
the northern log bank and the north edge, so the top is allowed 40 um. The
floorplan check holds the share, the kinds and ties of every group, the
keep-outs and the distance.
