.. ===========================================================================
.. signoff_both_revisions.rst  Sign-off of both levels in both revisions
.. ===========================================================================

=============================================
Misty-BFE Sign-off of Both Levels, A0 and B0
=============================================

The four runs below are the sign-off commands of ``make signoff`` with
``SIGNOFF_FLAGS=--record``, run one by one on the build of 455f71b (A0)
and 72b849b (B0) in ``build/``. Their figures are in ``signoff.csv``;
the lines below are short excerpts of each run's log.

1 Slice, A0 (``slice-signoff-5``)
=================================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  drc          3 of 3 items passed, 475 s
   PASS  gatesim      16 of 16 items passed, 603 s
   figures: setup_slack_ns=0.015662 hold_slack_ns=0.0133
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

2 Top, A0 (``top-signoff-5``)
=============================

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  rtl          7 of 7 items passed, 554 s
   PASS  ir           2 of 2 items passed, 865 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.00998 hold_slack_ns=0.014208
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

3 Slice, B0 (``slice-b0-3``)
============================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  drc          3 of 3 items passed, 452 s
   figures: setup_slack_ns=0.015721 hold_slack_ns=0.011224
   SIGNOFF PASS slice_b0: 28 passed; not applicable: antenna, rebuilt,
   levels, goals, faults, record

4 Top, B0 (``top-b0-signoff-2``)
================================

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 298 s
   OPEN  electrical   7 of 13 items passed, 458 s
         fail slew/func/SS: 52 pins over; worst rebuffer3334/A 0.1221 ns
         (at most 0.09), load_slew55752/A 0.121 ns (at most 0.09)
         fail slew/func/TT: 1 pins over; worst rebuffer44741/A 0.1069 ns
   PASS  slack        42 of 42 items passed, 461 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.006954 hold_slack_ns=0.010501
   SIGNOFF OPEN top_b0 (not signed off): 29 passed; open: electrical;
   not applicable: antenna, rebuilt, faults, record

The slew misses of the functional mode repeat in the shift mode, pin for
pin. An earlier run of the same build (``top-b0-signoff-1``) failed the
levels check as well, since it ran before the B0 slice's own run had
judged the slice's GDS; run in the order of ``make signoff``, it passed.
