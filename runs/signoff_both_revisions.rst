.. ===========================================================================
.. signoff_both_revisions.rst  Sign-off of both levels in both revisions
.. ===========================================================================

=============================================
Misty-BFE Sign-off of Both Levels, A0 and B0
=============================================

The four runs below are the sign-off commands of one call of ``make
signoff SIGNOFF_FLAGS=--record`` (run ``make-signoff-1``), on the build of
257dac2 in ``build/`` with ``signoff/pending`` emptied in the working
tree, as committed with these records. ``make b0`` had just rebuilt the
top's ECO stages and the B0 stages from the files of 257dac2 (run
``top-b0-3``); the call found every stage current by its stamps, streamed
the A0 top's GDS again, ran the four sign-offs, then the own checks of A0
(``own-a0-2``) and of B0 (``own-b0-2``), and ended without an error. Their figures are in
``signoff.csv``; the lines below are short excerpts of its log.

1 Slice, A0 (``slice-signoff-6``)
=================================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  drc          3 of 3 items passed, 479 s
   PASS  gatesim      16 of 16 items passed, 493 s
   PASS  ir           2 of 2 items passed, 637 s
   figures: setup_slack_ns=0.015662 hold_slack_ns=0.0133
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

2 Top, A0 (``top-signoff-6``)
=============================

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 444 s
   PASS  slack        42 of 42 items passed, 449 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  ir           2 of 2 items passed, 927 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.00998 hold_slack_ns=0.014208
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

3 Slice, B0 (``slice-b0-4``)
============================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 152 s
   PASS  frozen       6 of 6 items passed, 237 s
   PASS  drc          3 of 3 items passed, 550 s
   PASS  ir           2 of 2 items passed, 773 s
   figures: setup_slack_ns=0.015721 hold_slack_ns=0.011224
   SIGNOFF PASS slice_b0: 28 passed; not applicable: antenna, rebuilt,
   levels, goals, faults, record

4 Top, B0 (``top-b0-signoff-3``)
================================

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 370 s
         listed: 0 frozen.except names that match no change
   PASS  electrical   13 of 13 items passed, 428 s
         slew/func/SS: 0 pins over; worst load_slew54173/A 0.08956 ns
         (at most 0.09)
   PASS  slack        42 of 42 items passed, 455 s
   PASS  lvs          7 of 7 items passed, 833 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.015276 hold_slack_ns=0.010292
   cells_added=897 cells_resized=685 cells_moved=11 (of 80,622)
   SIGNOFF PASS top_b0: 30 passed; not applicable: antenna, rebuilt,
   faults, record

The B0 top's worst data transition at SS, 89.6 ps, is 0.4 ps under the
limit. The earlier B0 top run (``top-b0-signoff-2``, 72b849b) gave SIGNOFF
OPEN with 52 pins at SS over 90 ps, worst 122 ps; section 8 of
``top_closure.rst`` tells what changed.
