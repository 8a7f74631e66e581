.. ===========================================================================
.. release.rst  Closure findings and the release run
.. ===========================================================================

=============================
Misty-BFE Closure and Release
=============================

1 SRAM Clock Pins
=================

The B0 top's constraints named two padding buffers ahead of SRAM clock
pins at 92.8 and 90.6 ps at SS, over the 80 ps that the specification
allows on clock nets in both revisions, yet the A0 electrical check and
the own clock transition check had both passed. Run ``clock-slew-probe-1``
rebuilt the A0 levels of ``make-signoff-1`` from 6c54e4b (the final DEFs
came out as recorded), ran sign-off's ``parasitics`` and ``electrical``
groups on them, and read the transitions with sign-off's SPEF in its
timer, beside the flow's SPEF in the own check's flat session.

The table below gives the transition at the SRAM clock pins and at the
padding buffer that drives each, in ps. The slices' figures hold for all
four copies.

================================ ======== ========= ======== ========= =========
pin                              sign-off own check sign-off own check driver Y,
                                 SS       SS        FF       FF        sign-off SS
================================ ======== ========= ======== ========= =========
top ``u_delay_table`` SRAM       70.5     70.2      36.2     35.9      92.5
top ``u_shot_log.u_bank_high``   69.0     68.7      35.4     35.2      90.6
top ``u_shot_log.u_bank_low``    63.9     63.9      31.2     31.2      84.9
slice ``u_bank_a``               67.4     67.0      34.2     34.0      88.8
slice ``u_bank_b``               64.9     64.9      32.2     32.2      86.1
slice ``u_entropy_high``         64.3     64.3      31.7     31.7      85.3
slice ``u_entropy_low``          63.8     63.9      31.1     31.1      84.8
slice ``u_likelihood_high``      66.9     66.9      33.9     33.9      88.1
slice ``u_likelihood_low``       67.6     67.6      34.2     34.1      89.2
================================ ======== ========= ======== ========= =========

Both extractions agree within 0.4 ps. The SRAM pins themselves meet 80 ps,
but A0 misses it at the output of the last padding buffer of all nine
chains, at both levels: the chains were placed at the branch point, so
their last BUFx4 drove the whole wire to the SRAM and its 25 fF pin.

Two checks were blind to these pins, for different reasons:

- The own check walked the pins whose ``is_clock`` property is set. That
  property marks the clock pins of the sinks (registers, SRAMs and clock
  gates), not the pins of the tree, so it judged 45,361 pins of the flat
  A0 layout and none of the tree's buffers. It now walks every pin that a
  clock reaches as a clock (the ``clocks`` property), 48,959 pins, and on
  that layout it fails (``own-clock-fail-1``)::

      FAIL  clock transition SS   92.2 ps at clock_pad_6/Y (at most 80), over 48959 clock pins
      PASS  clock transition FF   64.0 ps at clkbuf_leaf_0_sram_clock/A (at most 80), over 48959 clock pins

- Sign-off's electrical check applies no transition limit to the pins of a
  propagated clock network. In its timer, with its SPEF of the A0 top,
  ``report_check_types -max_slew`` flagged no clock pin against the SDC's
  80 ps, nor against a 30 ps clock limit or a 60 ps design limit set for
  the probe, while it flagged the data pins over 60 ps. This stays open in
  ``signoff/pending`` as a row whose reason starts with ``tool:``, and the
  own check stands in.

The clock tree stage now places each SRAM's chain just outside the macro
at its clock pin, so that the branch's own buffers drive the long wire,
and gives the last buffer the smallest size that keeps the pin within
55 ps by the placement estimate (BUFx8 at all nine). Run ``top-a0-1``
reads the worst clock pin of the flat A0 layout at 71.9 ps at SS
(``clkbuf_leaf_4__015652_/A``) and 56.7 ps at FF. B0 keeps the tree:
``clock_pad_6`` and ``clock_pad_11`` have left ``frozen.except``, and the
B0 swaps and slew round leave every cell that drives a clock net as it
is.
