.. ===========================================================================
.. slice_signoff.rst  Whole sign-off of the routed slice
.. ===========================================================================

==========================
Misty-BFE Slice Sign-off
==========================

1 Result
========

Run ``slice-signoff-2`` was a whole sign-off of the slice (``signoff run
signoff/slice.toml --record``) on a build of 3333c40 with the clock pad
naming fix that followed it, made with ``make THREADS=12 slice-gds
slice-views``. The verdict was SIGNOFF PASS, with 27 checks passed and
none open. Its figures are in ``signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 144 s
   PASS  routing      6 of 6 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 233 s
   PASS  drc          3 of 3 items passed, 500 s
   PASS  gatesim      16 of 16 items passed, 506 s
   PASS  ir           2 of 2 items passed, 654 s
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

The table below gives the main figures of the run.

====================== ==================
figure                 slice-signoff-2
====================== ==================
setup slack            +15.7 ps
hold slack             +13.3 ps
clock skew             16.2 ps
static drop            0.71% (4.9 mV)
power                  56.7 mW
router violations      0
placed cells           74,959
utilization            71.6%
die                    114.32 x 182.52 um
mutants                26 of 30, control 17 of 20
coverage               95.1% lines, 94.9% branches
====================== ==================

2 Changes since the first sign-off
==================================

The group A pins now stand on M4 alone and the group B pins on M5 alone,
and the die height is 24 nm more than a multiple of 48 nm. Pins on two
layers of one edge cannot all stay on their tracks in a mirrored copy,
and the top's detailed router found no access to 4,082 pins of the
slices. The clock tree stage pads each SRAM clock pin to the mean
register arrival. A first run of this build failed rtl, structure,
crossings, equiv, power, ir, parasitics and gatesim, all on one cause:
the padding buffers and their nets shared names, which the netlist reader
refused. They now differ (``clock_pad_N`` and ``clock_padded_N``).
