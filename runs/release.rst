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

Both extractions agree within 0.4 ps at these pins (on a long clock net
of the top they do not: section 7). The SRAM pins themselves meet 80 ps,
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

2 Fast-Corner Views
===================

The top's stages from the clock tree on, and the ECO and swap stages of
B0, read the slices' SS view at both corners, so the top's hold repair
judged fast-corner hold from slow delays. Each corner now reads its own
view (``FAST_ADDITIONAL_LIBS``), as sign-off and the flat timing do. The
hold figures before and after are given in the table below, in ps. The
flat figures are the own check's at FF, where hold binds.

======================== ====== ==================== ====== ====================
figure                   before run                  after  run
======================== ====== ==================== ====== ====================
A0 top, sign-off         +14.2  ``top-signoff-6``    +7.7   ``top-signoff-7``
A0 flat, own check       +13.0  ``own-a0-2``         +13.3  ``top-a0-1``
B0 top, flow             +11.3  ``top-b0-3``         +3.0   ``top-b0-5``
B0 top, sign-off         +10.3  ``top-b0-signoff-3`` +4.7   ``dev-top-b0-1``
B0 flat, own check       +11.3  ``own-b0-2``         +10.4  ``own-b0-3``
======================== ====== ==================== ====== ====================

The B0 top's ECO repaired hold with 8 ps in hand, the margin that the
specification derives for the slice, where flat timing reads hold up to
6 ps worse than the slice alone. With the corrected views it added 705
hold buffers at the top, and its route ended with 33 shorts at the
crossing (``top-b0-4``); two more rip-up rounds there routed 2,448 nets
again and still left 51 violations when they were stopped
(``route-rounds-1``). The top's own paths do not carry that 6 ps, and the
flow read the B0 top's hold 1.0 ps above sign-off (``top-b0-3`` against
``top-b0-signoff-3``), so the top now repairs with 4 ps in hand and the
slice keeps 8: 196 hold buffers, a clean route, and flat hold of
+10.4 ps in B0 (``own-b0-3``).

3 A0 Setup After the Fast Views
===============================

With the corrected views the A0 top's last slew round read -3.2 ps at SS
(``top-a0-1``) on ``u_axi_regs.core_data[29]``, a path of 600 ps from
``readback_word[29]`` whose last 58 ps are two hold buffers placed at the
clock tree stage for a short path to the same register. The own flat
check failed with it. A new stage, ``14_vt``, swaps the cells of the paths
under 10 ps to their LVT twins, whose layout is the same, so no wire
changes, and takes back any swap that brings hold under 5 ps.

======== ============= ============ =========== ========== =====================
stage    cells swapped setup (ps)   hold (ps)   flat setup run
======== ============= ============ =========== ========== =====================
13_slew  \-            -3.16        +7.01       -3.2       ``top-a0-1``
14_vt    154           +3.57        +7.01       +1.4       ``top-a0-1``
======== ============= ============ =========== ========== =====================

Without the hold guard the swaps reached +10.0 ps and took hold to
+2.0 ps. Five swaps were taken back, which left the path through the
hold buffers at +3.6 ps.

4 B0 Transition Margin
======================

In ``make-signoff-1`` the B0 top's worst data transition was 89.6 ps by
sign-off's extraction and 93.2 ps by the flow's on the same net. The nets
that the swaps could not help ran east to west through the crossing, with
wire of up to twice their pin box (69 um for a 33 um box, driven by a
BUFx3 already swapped to SLVT). The swaps and the routed slew round of B0
now repair to 85 ps, and the table below gives the stages of
``top-b0-5``.

======== =================================== ============= ==========
stage    transition work                     cells changed router DRC
======== =================================== ============= ==========
1_eco    repair and hold (4 ps)              378 (0.48%)   0
2_vt     68 drivers over 85 ps, 56 setup     119 (0.15%)   \-
3_slew   6 drivers upsized, 5 nets rerouted  61 (0.08%)    0
4_vt     2 drivers, 34 setup                 31 (0.04%)    \-
======== =================================== ============= ==========

By the flow's extraction no data net of the final database is over
85 ps. Sign-off's figure is in section 6.

5 Output Port Buffers
=====================

A quick sign-off of the B0 top (``dev-top-b0-1``: frozen, slack,
electrical and clocks) passed setup at +2.4 ps, hold at +4.7 ps and the
clock checks, but failed ``port_buffers`` on ``cmd_valid``, which came
straight from its reset gate. Placement buffered only the inputs, and an
earlier build had had a repair buffer there by chance. A buffer put in at
placement (``top-a0-2``) left the top's detailed route with 49 violations
after 23 iterations and 24 minutes, where the same layout without it had
routed in six, so that run was stopped. The A0 ECO on the routed top now
puts a buffer at each output that logic drives and routes its two nets
incrementally (``eco-port-1``: one buffer, no router violation, setup
-2.0 ps before the slew rounds and swaps).

6 Release Run make-signoff-2
============================

The release run started from a fresh clone of 3d60b74 in a new empty
build folder under ``/var/cache``, with an empty home folder:
``.ci/run``, then ``make signoff SIGNOFF_FLAGS=--record``, then
``make handoff``. The phases and their results are listed below.

================================ ====== ==============================================
part                             time   result
================================ ====== ==============================================
``.ci/run`` (``ci-check-3``)     51 min passed (exit 0)
slice A0 (``slice-signoff-7``)   \-     SIGNOFF FAIL: 26 checks passed, ``ir`` failed
top A0 (``top-signoff-7``)       \-     SIGNOFF FAIL: 24 checks passed, ``structure``,
                                        ``equiv``, ``rtl`` and ``levels`` failed
================================ ====== ==============================================

The slice's static drop on VDD was 1.28% against its 1% budget, at
``clock_pad_1`` (48.6, 53.19 um)::

    FAIL  ir           1 of 2 items passed, 875 s
            fail drop/VDD: 1.2796 % (at most 1), 8.96 mV at clock_pad_1 (48.6, 53.19)

The padding chain of ``u_bank_b`` stood 2 um east of the SRAM, in the
pocket under the overhang of ``u_entropy_low`` above it, and every cell of
that row segment read 0.691 to 0.692 V: the rails there are fed from far,
and the chain's BUFx8 added its current. Commit bbda9f3 moved the chains
10 um clear of the macro, and fca2207 took that back (section 7).

At the top the ECO had moved the ``cmd_valid`` port to a new net. The old
net kept the port's name, and read back from the DEF it became a second
driver of the port::

    FAIL  structure    5 of 7 items passed, 41 s
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_055564_)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": cmd_valid
    FAIL  equiv        5 of 7 items passed, 160 s
            fail outputs: 1 of 129 outputs differ from the synthesised netlist: cmd_valid

The logic now moves to a new net, and the port keeps its own
(``eco-port-2``: the DEF holds ``cmd_valid`` with the port and the buffer
alone, ``cmd_valid_logic`` with the gate and the buffer, and the route is
clean). Every other check of the top passed, among them ``electrical``
(with the port buffer in place), ``slack`` (setup +3.3 ps, hold +7.7 ps),
``clocks``, ``ir`` (1.90%), ``goals`` and ``drc``. The top's ``levels``
check failed because the slice's run did.

The slice built from bbda9f3 read a drop of 0.49% on VDD and 0.50% on
VSS by sign-off's ``ir`` check (``dev-slice-ir-1``), with the worst point
still at ``clock_pad_1``, now at (56.97, 54.81 um). The port buffer of
bbda9f3 was tried on the routed top of ``top-a0-1`` (``eco-port-2``): the
DEF holds ``cmd_valid`` with the port and the buffer alone, and
``cmd_valid_logic`` with the gate and the buffer, and the route is clean.

The B0 levels failed the same checks as A0 (``slice-b0-5``: ``ir``;
``top-b0-signoff-4``: ``structure``, ``equiv``, ``rtl``), since they start
from the A0 databases. The B0 top passed ``frozen``, ``electrical`` and
``slack``.

The own checks and the hand-off of the same run ended as follows, 103
minutes for sign-off and the own checks together, and 51 s for the
hand-off.

- Own checks of A0 (``own-a0-3``): flat setup +1.6 ps and hold +13.3 ps,
  skew and clock transition (71.9 ps at SS, 56.7 ps at FF), hold buffers
  (3.24% of the slice's cell area) and scan flush passed; the flat
  ``parasitics`` line failed on the net of ``_055564_/Y``, the gate
  ahead of the ``cmd_valid`` port buffer, whose name differed between the
  netlist and the SPEF.
- Own checks of B0 (``own-b0-4``): the same ``parasitics`` failure, and
  flat setup at SS of -0.0 ps at ``u_shot_if.shot_ready_q``, a miss that
  rounds to zero; hold +10.4 ps at FF, SLVT 0.00%.
- ``make handoff`` (``handoff-1``) built every view, and the check of the
  top's views passed every pin and timing line but failed ``parasitics``
  on the same net in both revisions.

The B0 top's flat setup miss is on the path from ``shot_valid`` through
two hold buffers to ``shot_ready_q``, which the hold margin of the port
budget binds (section 3). It is open for the next release run.

7 Open After make-signoff-2
===========================

Sign-off's SS report of the B0 top lists ``clkbuf_leaf_0_sram_clock/A``
as its worst transition, at 87.7 ps against the 90 ps data limit. It is a
clock pin, so the 80 ps clock limit holds there, and it misses it. The
A0 top of the same run reads the same. The pin ends
``clknet_0_sram_clock``, 221 um of wire with the tree's non-default rule
from the first buffer of the SRAM branch to two of its leaves. The table
below compares the two extractions on that path at SS, in ps.

============================== ======== ======
pin                            sign-off flow
============================== ======== ======
``sram_clock_branch/Y``        30.0     35.0
``clkbuf_0_sram_clock/Y``      52.2     49.8
``clkbuf_leaf_0_sram_clock/A`` 87.7     71.1
============================== ======== ======

The flow's extraction reads the net 16.6 ps faster than sign-off's (its
capacitance 32.2 against 35.7 fF), so the own clock check, which reads the
flow's extraction, passes the pin. The miss stays open: the SRAM branch
needs a buffer on that net, and the own check a margin for the gap
between the extractions on long clock nets, or sign-off's own SPEF.
Commit abacccb builds the branch with at most 60 um between buffers and
50 ps of slew: on a copy of the placed top of this run, the clock tree
stage then left no net of the branch over 102 um of pin box, where the
longest had 220 um (``cts-branch-1``). No later stage or sign-off has run
on it.

``make-signoff-3`` started from a fresh clone of bbda9f3 at 07:55 UTC.
Its ``.ci/run`` stopped after 37 minutes in the top's detailed route,
whose last pass left 365 shorts, so extraction refused the layout
(``RCX-0577``). The slice's chains, now 10 um from the SRAMs, had changed
the slice's views, and with them the top's synthesis and placement. The
clock tree is back to that of 3d60b74 (fca2207), with the short branch of
abacccb, and the slice's drop and the branch's clock pin stay open until
the detailed route rips up and routes again the nets of its last
violations, as the ECO does.

8 Hand-off Views
================

``make handoff`` built every view of both revisions on the development
build of dbc33bd (``handoff-dev-1``), and the check of the top's views
passed in both. Its timing lines compare the top's SS model with the
routed, extracted top::

    PASS  setup at SS        130 arcs, model adds up to 5.76 ps (s_axi_awvalid/ctrl_clk/fall) and takes up to 0.01 ps
    PASS  hold at SS         130 arcs, model adds up to 0.36 ps (cmd_ready/clk/rise) and takes up to 0.00 ps
    PASS  output late at SS  254 arcs, model adds up to 0.54 ps and takes up to 0.28 ps
    PASS  output early at SS 254 arcs, model adds up to 0.73 ps and takes up to 0.00 ps

Given the FF model as the SS one (``make check-views-wrong``, run
``views-wrong-1`` on the A0 views of ``top-a0-1``), the check failed on
timing and on nothing else::

    FAIL  setup at SS         130 arcs, model adds up to 84.60 ps (s_axi_wdata[26]) and takes up to 12.23 ps (s_axi_arvalid)
    FAIL  hold at SS          130 arcs, model adds up to 0.00 ps (none) and takes up to 121.35 ps (s_axi_rready)

The model may be optimistic by 1 ps and pessimistic by 30 ps. The
pessimistic bound covers the extra setup that the model writer gives the
AXI valid inputs, 5.8 ps in A0 and 25.9 ps in B0, whose cause was not
found. The three SPEF files of a level are one extraction, since the
platform's rules hold one process corner.

9 Routing the Crossing
======================

``make-signoff-3`` had stopped in the top's detailed route. Its router
log ended::

    [WARNING DRT-9910] 1216 violations are left after 10 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (849 to 910 in 16 passes). Cure: more room at the places above: a lower density or more padding, a larger die, or more layers.

and it named the places: 52, 39, 32 and 29 violations in boxes of about
1.3 um at x 165 to 171 um, y 191 to 220 um, "more nets than tracks", on
the east side of the centre of the crossing, over scan flops and full
adders of the top's reduction logic.

Three trials followed, each judged on its router log and on the cell
area per 10 um bin of the global-routed top:

- ``route-ripup-1``: the rip-up rounds of the ECO, run after the first
  detailed route on a copy of that global route. With the nets of the
  violations and the cells within 1, 3 and 3 um, the count went from
  1,216 to 13,172, 20,851 and 21,951: each further call of the router ran
  two passes only. Not taken.
- ``dev-route-2``: 3b642c4, the chains 10 um clear of the SRAMs and the
  short SRAM branch, at the placement density of 0.62. The densest bins
  at the centre held 0.84 of cell area (0.88 in ``make-signoff-3``), and
  the route stopped at 37 violations at x 166 um, y 193 to 200 um.
- ``dev-route-3``: the same with the top placed at a density of 0.45
  (cb0ebd1). The top's cells fill 35% of the free area, and at 0.45 the
  densest bin held 0.71. The detailed route ended with no violation
  after six iterations, at +2.35 ps setup and +8.55 ps hold by the
  flow's timing, and the A0 ECO stages ended at +11.39 ps and +14.28 ps,
  router clean, the ECO changing 0.26% of cells. The B0 stages ended
  router clean with 0.44% and 0.03% of the top's cells changed, and 1.57%
  of the slice's.

The own flat and clock checks now read sign-off's parasitics
(4c132d2). The flow's extraction had read the first net of the top's
SRAM branch 16.6 ps faster at its far clock pin than sign-off's
(section 7), and on the B0 top of ``make-signoff-2`` the same flat check
read setup at -0.0 ps with the flow's SPEF and +4.3 ps with sign-off's
(``flat-signoff-spef-1``; sign-off +5.0 ps). The ``tool:`` row of
``signoff/pending`` was tried again with sign-off 1.6d
(``elec-retry-1``): its electrical check still judged no clock pin.

On the build of ``dev-route-3`` each configuration was signed off alone:

- slice A0 (``dev-slice-signoff-1``, in a copy of the slice's folder):
  SIGNOFF PASS, 28 checks; setup +23.2 ps, hold +13.7 ps, static drop
  0.49% on both rails (at ``clock_pad_1``, 56.97, 54.81), outline
  20,865 um² against 20,866.
- slice B0 (``dev-slice-b0-1``): SIGNOFF PASS, 29 checks; setup
  +23.1 ps, hold +10.3 ps, drop 0.49%, worst data transition 76.1 ps.
- top A0 (``dev-top-signoff-1``): 26 checks passed, among them slack
  (setup +10.2 ps, hold +14.1 ps), electrical (worst data pin 101.3 ps
  against 120), clocks (port skew 8.8 ps, register clock slew 40.1 ps at
  TT), drc, lvs, structure, equiv and rtl (``cmd_valid`` on its own net),
  and both outline goals. Three failed for reasons of this trial, not of
  the layout: ``routing`` lost one tile's process (exit -9) while the
  slice B0 run and the own checks shared the memory; ``levels`` and
  ``record`` found no run of the slice on this GDS, since the slice's run
  was copied from another folder, and so the top's power (26.2 mW) and
  drop (0.99%) leave out the four slices' own current. A whole
  ``make signoff`` runs the slice in the same folder first. Run alone
  afterwards (``dev-top-routing-1``), ``routing`` passed.

- top B0 (``dev-top-b0-1``, after the slice B0 in the same folder): 29
  checks passed, among them slack (setup +12.0 ps, hold +10.1 ps),
  electrical (worst data transition 84.7 ps against 90, so 5.3 ps in
  hand), frozen (clock tree, ports, logic, pins and outline unchanged),
  ir (1.64% on VSS, 1.57% on VDD, at the slices), drc, lvs, levels and
  both goals. ``record`` failed on the top's synthesized cells, 48,482
  against the 45,692 recorded in ``make-signoff-1``: the slices' new
  views changed the top's synthesis; a run with ``--record`` renews the
  figure.

The own checks of A0 on this build, with sign-off's SPEF (``own-a0-5``),
passed clock transition (73.3 ps at SS and 60.0 ps at FF, at
``clkbuf_leaf_9_clk/A``), skew, flat hold (+28.5 ps at SS, +6.4 ps at
FF), hold buffers, SLVT share, utilization and the scan traces and
shifts, and failed flat setup at SS::

    FAIL  setup func SS                   WNS -6.8 ps at u_grid_ctrl.crumb[106]$_DFF_P_/D, TNS -10.7 ps

Sign-off's SS timing of the same layout lists that endpoint, from
``u_grid_ctrl.operand_b[3]``, at +34.7 ps. The project's timer gives
-6.8 ps for it with the slices' views too, and -11.0 ps with the flow's
SPEF. Its delay calculation adds a term for inputs that switch together
on the path's two AO332/OA332 cells (18.0 and 21.5 ps on the AO332x2
alone). With that term off, each input timed alone as Liberty's tables
are made, the same session reads +34.8 ps, sign-off's figure. The flow's
stages, with both corners loaded, did not list the path under +11.4 ps.
That is finding K12 of the design review, open.

The own checks of B0 (``own-b0-5``) gave the same flat setup failure at
the same endpoint, and passed the rest: flat hold +2.3 ps at FF, clock
transition 73.4 ps at SS, SLVT 0.10% and hold buffers 3.00% of the top's
cell area.

10 Own timing checks timed as sign-off times
=============================================

K12 is decided for the Liberty delays. The cell library's tables time each
input of a gate alone, sign-off's timing takes them so, and the own checks
read sign-off's parasitics to stand beside its figures; an added term that
neither the library nor sign-off holds would make their verdicts differ
from sign-off's for a reason that no limit names. The own timing checks
(flat timing, skew and clock transition, the B0 estimate) now source a
delay settings file, which turns the term off; the flow's stages keep it,
which is the more pessimistic for setup. The same checks on the
``dev-route-3`` build, with sign-off's SPEF (``own-a0-6``,
``own-b0-6``)::

    PASS  setup func SS                   WNS 8.1 ps at u_shot_if.outcome_q$_DFF_P_/D, TNS 0.0 ps
    PASS  hold func FF                    WNS 6.4 ps at cmd_delay[15], TNS 0.0 ps
    PASS  clock transition SS             73.3 ps at clkbuf_leaf_9_clk/A (at most 80), over 49211 clock pins

and for B0 setup +6.3 ps at SS and hold +2.3 ps at FF. Hold did not
move. With the settings file missing the check fails
(``own-delay-fail-1``)::

    FAIL  design                          not measured: couldn't read file "/nonexistent/check_delay.tcl": no such file or directory

===================== ============== ============== =============== ===============
figure                own-a0-5       own-a0-6       own-b0-5        own-b0-6
===================== ============== ============== =============== ===============
flat setup, SS        -6.8 ps        +8.1 ps        -6.8 ps         +6.3 ps
flat hold, FF         +6.4 ps        +6.4 ps        +2.3 ps         +2.3 ps
clock transition, SS  73.3 ps        73.3 ps        73.4 ps         73.4 ps
===================== ============== ============== =============== ===============

The weakness stays listed: if gates whose inputs one net drives do switch
later than their tables say, as the project's timer estimates, the path
to ``u_grid_ctrl.crumb[106]`` misses setup at SS by up to 6.8 ps in both
revisions, and nothing in sign-off would show it.

11 Release Run
==============

Run ``make-signoff-4`` started from a fresh clone of 1f96a86, placed
beside the locked copy of the specification's limits so that sign-off's
``lock`` check compared them, with its build folder a new empty folder
under ``/var/cache`` and an empty HOME. Its steps, with the wall time of
each on the machine that ran it, were:

=========================================== ======== ========== ======================
step                                        result   time       run
=========================================== ======== ========== ======================
``.ci/run``                                 passed   1,126 s    ``ci-check-4``
``make signoff SIGNOFF_FLAGS=--record``     passed   4,785 s    four below, own checks
``make handoff``                            passed   43 s       ``handoff-2``
=========================================== ======== ========== ======================

The four sign-off summaries, as the command printed them::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv`` (committed from the clone). Below are a
line of the printed summary and items of the reports' ``report.json``
(check, item name and text), with the configuration added at the right
(``slice-signoff-8``, ``top-signoff-8``, ``slice-b0-6``,
``top-b0-signoff-5``)::

    PASS  lock         2 of 2 items passed, 0 s
    [goals] die_area_um2: 20865 (at most 20866)                      slice, both revisions
    [goals] die_area_um2: 1.1581e+05 (at most 1.1582e+05)            top, both revisions
    [ir] drop/VDD: 0.48786 % (at most 1), 3.41 mV at clock_pad_1     slice A0
    [ir] drop/VSS: 1.6411 % (at most 2), 11.5 mV at u_slice_se       top A0
    [electrical] slew/func/SS: 0 pins over; worst load_slew30742/A 0.08465 ns (at most 0.09)   top B0
    [frozen] clock_tree: 0 changes                                   slice B0, top B0

=================================== ========== ========== ========== ==========
figure                              slice A0   top A0     slice B0   top B0
=================================== ========== ========== ========== ==========
checks passed                       28         29         29         30
setup, worst over modes and corners +23.2 ps   +10.2 ps   +23.1 ps   +12.0 ps
hold, worst over modes and corners  +13.7 ps   +14.1 ps   +10.3 ps   +10.1 ps
static drop, worse rail             0.49%      1.64%      0.49%      1.64%
worst data transition, SS           92.8 ps    101.3 ps   76.1 ps    84.7 ps
data transition limit               120 ps     120 ps     90 ps      90 ps
power, workload at TT               56.8 mW    253.2 mW   56.9 mW    253.7 mW
cell area                           9,460.9    10,171.3   9,544.1    10,191.3
                                    um²        um²        um²        um²
=================================== ========== ========== ========== ==========

The top's power includes its four slices. The own checks of both
revisions (``own-a0-7``, ``own-b0-7``) passed every line: flat setup
+8.1 ps (A0) and +6.3 ps (B0) at SS, flat hold +6.4 ps and +2.3 ps at FF,
clock transition 73.3 and 73.4 ps at SS over 49,211 clock pins, skew
within a slice 19.1 and 19.3 ps and across the levels 33.7 and 33.9 ps
(FF), hold buffers 2.82% and 3.00% of the top's cell area, SLVT 0.10% of
the B0 top's cells, the B0 estimate, every scan chain traced and shifted
in both revisions, and the four-state reset check::

    PASS  setup func SS                   WNS 8.1 ps at u_shot_if.outcome_q$_DFF_P_/D, TNS 0.0 ps
    PASS  hold func FF                    WNS 6.4 ps at cmd_delay[15], TNS 0.0 ps
    PASS  clock transition SS             73.3 ps at clkbuf_leaf_9_clk/A (at most 80), over 49211 clock pins
    XCHECK PASS: no control output unknown in 500 cycles after reset

The release layouts equal those of ``dev-route-3``: every sign-off figure
above matches the single-configuration runs of section 9, and the figures
that failed there (``levels``, ``record``, ``routing``) now pass or are
renewed. The B0 stages changed 1.57% of the slice's instances (1,081 hold
buffers added, 148 cells resized) and 0.44%, 0.09%, 0.03% and 0.00% of
the top's in its four stages.

The ``tool:`` row of ``signoff/pending`` was tried a third time on this
layout (``elec-retry-2``): with the clock limit of a scratch copy of the
top's functional constraints lowered from 80 to 60 ps, sign-off's
``electrical`` check still passed and named no clock pin, while the own
check reads the leaf buffer pin ``clkbuf_leaf_9_clk/A`` at 73.3 ps at SS
with sign-off's SPEF. The row stays.

12 Further DRC Draws
====================

Sign-off's ``drc`` runs the flow's KLayout deck on a sample of 10 um
windows of the die: 46 of the slice's 228 and 238 of the top's 1,189 in
the release run. Its ``--seed`` option draws other windows. On the
release build, ``signoff run --only drc`` was run again with seeds 2 to
8 on the slice and 2 and 3 on the top (A0, ``drc-draws-1``); each draw
passed::

    PASS  drc          3 of 3 items passed, 477 s      slice, seed 2
    PASS  drc          3 of 3 items passed, 1767 s     top, seed 2
    PASS  drc          3 of 3 items passed, 1600 s     top, seed 3

Counted by the extent of each window's layer-1 shapes, the eight draws
of the slice covered 159 distinct windows of 228 (70%) and the three of
the top 405 of 1,189 (34%). The rest of each die, and the B0 layouts
beyond the release run's own draw, were not run through the deck here;
section 14 adds draws on both revisions. The
router's own check found no violation on either level in either revision (its reports in the release build are empty).

13 Tool Row Tried a Fourth Time
===============================

The ``tool:`` row of ``signoff/pending`` was tried again with sign-off
1.6d (``elec-retry-3``), on the A0 top of ``make-signoff-4`` from a
checkout of 4fc9195 whose functional constraints had their clock limit
lowered from 80 to 60 ps (``set_max_transition 60 -clock_path``, a
scratch change, not committed). ``signoff run signoff/top.toml --only
parasitics,electrical -v`` passed; every slew item named a data pin and
the data limit, and none named a clock pin or the clock limit::

    PASS  electrical   13 of 13 items passed, 192 s
            pass slew/func/SS: 0 pins over; worst load_slew47229/A 0.1013 ns (at most 0.12)
            pass slew/func/FF: 0 pins over; worst rebuffer19834/A 0.0874 ns (at most 0.12)
            note: nothing fails under the pending row *:electrical:clock_path_slew in signoff 1.6d: remove the row if its fault is mended

The own check reads 73.3 ps at ``clkbuf_leaf_9_clk/A`` at SS on this
layout (``own-a0-7``), which is over the scratch limit of 60 ps, so the
check's pass shows the fault again rather than a mended one. The row
stays, with this run named in it.

14 DRC Draws on Both Revisions
==============================

Section 12 drew further DRC windows on the A0 layouts only. Run
``drc-draws-2`` ran ``signoff run --only drc`` with further seeds on the
release layouts of both revisions, from a checkout of 4fc9195 (the
same configurations as the release commit), each seed with a folder of
its own. Every draw passed with no violation; the longest took 3,843 s
(top A0, seed 7, on 3 cores)::

    PASS  drc          3 of 3 items passed, 846 s      slice B0, seed 14
    PASS  drc          3 of 3 items passed, 3139 s     top B0, seed 6
    PASS  drc          3 of 3 items passed, 3843 s     top A0, seed 7

The draws are weighted, not uniform: further seeds kept drawing the
windows that hold cells and seldom drew those over an SRAM (no layout,
only straps and wires) or, at the top, over a slice. So the table
below counts windows by what lies under them, each window taken as
over a macro when more than half of it is. ``runs/drc_windows.py``
counted them from the window GDS files of each run's ``drc`` folder and
the final DEF, naming a window by the centre of its M5 and M6 shapes on
the grid of the die in steps of at most 10 um (12 x 19 for the slice,
29 x 41 for the top); for example, for the B0 slice::

    python runs/drc_windows.py build/slice_b0/final.def \
        fakeram7_256x32=8.36x42,fakeram_256x128=16.72x84,fakeram_256x64=16.72x42 \
        build/signoff/slice_b0/drc OUT_OF_EACH_SEED/drc ...
    drawn 172 of 228
    outside the macros: drawn 164 of 166
    over the macros: drawn 8 of 62

The folders of ``drc-draws-1`` were not kept, so its A0 draws (seeds 2
to 8 of the slice, 2 and 3 of the top) are left out of the A0 columns;
that run counted 159 slice and 405 top windows with the release draw.

=============================== =========== =========== ============ ============
windows drawn                   slice B0    slice A0    top B0       top A0
=============================== =========== =========== ============ ============
seeds, besides the release run  2 to 14     9 to 14     2 to 7       4 to 7
all windows                     172 of 228  155 of 228  566 of 1,189 484 of 1,189
outside the macros              164 of 166  149 of 166  242 of 258   235 of 258
over the SRAMs                  8 of 62     6 of 62     12 of 23     11 of 23
over the slices                 \-          \-          312 of 908   238 of 908
=============================== =========== =========== ============ ============

A slice inside the top is the slice's own GDS, whose windows its own
draws covered; what the top's draws add there is the slice's edge beside
the top's wires. Windows over the SRAMs hold the straps and the routing
that crosses them. The windows left undrawn were not run through the
deck in any revision.

15 Setup Repaired in Functional Mode
====================================

With both delay models in the own checks, ``check-flat`` fails on the
layouts of ``make-signoff-4`` in both revisions (``own-delay-fail-2``)::

    FAIL  setup func SS default           WNS -6.8 ps at u_grid_ctrl.crumb[106]$_DFF_P_/D, TNS -10.7 ps
    PASS  setup func SS liberty           WNS 8.1 ps at u_shot_if.outcome_q$_DFF_P_/D, TNS 0.0 ps

The path runs from ``u_grid_ctrl.operand_b[3]`` through the AO332x2
``_081108_``, whose A1, B1 and C1 one net drives. With the timer's own
model its C2 arc takes 81.8 ps, against 54.0 ps from the Liberty tables,
and the path loses 41.5 ps in all. ``crumb[107]`` follows at -4.0 ps.
No other endpoint is negative with either model, at either level or
flat, in either revision, and hold is the same with both.

The flow's last stages did not see the path because every stage had the
scan enable free, and with ``scan_en`` free the timer adds nothing on
that arc. On the flow's own SPEF of ``14_vt`` the same session read the
path at +25.2 ps with ``scan_en`` free and -11.0 ps with it held low,
so the swaps, aiming at 10 ps, left it alone. Setup repair in placement,
the clock tree stage, global routing and the routed ECO, the swaps'
setup rounds and every stage's setup report now hold ``scan_en`` low, as
the functional constraints do; hold repair and the transition rounds
keep it free. The swap stage's transition rounds also take a port named
in the slew report, which the rebuilt B0 top gave at ``cmd_delay[12]``.

``k12-route-1`` rebuilt both levels and both revisions from placement
on with these scripts, at four threads. The detailed route read the A0
top at -15.24 ps in functional timing, and the routed ECO repaired it to
+0.17 ps with 211 cells added and 123 resized. Sign-off's parasitics
were extracted anew for all four configurations, and the table below
gives the worst setup slack at SS with each delay model, in ps, from a
session at each level (the top with the slices' views) and from
``check-flat``, and the worst flat hold at FF.

============ ================= ================= ================= =================
scope        before default    before Liberty    after default     after Liberty
============ ================= ================= ================= =================
slice A0     +21.6             +23.1             +18.6             +19.0
top A0       -6.8              +11.6             +4.6              +4.6
flat A0      -6.8              +8.1              +9.5              +9.5
flat hold A0 +6.4              +6.4              +12.0             +12.0
slice B0     +21.6             +23.1             +18.6             +19.0
top B0       -6.8              +11.6             +3.9              +3.9
flat B0      -6.8              +6.3              +9.8              +9.8
flat hold B0 +2.3              +2.3              +10.7             +10.7
============ ================= ================= ================= =================

``check-cells`` passed in both revisions (hold buffers 3.89% and 3.22%
of cell area in A0, 4.76% and 3.47% in B0, SLVT 0.18% of the B0 top's
cells). Not run on ``k12-route-1``: sign-off beyond its parasitics,
``check-b0``, ``check-scan``, the hand-off views and CI. The spare cells
that placement will take were not yet in the flow.

16 Release Run of Release 1.1
=============================

Run ``make-signoff-5`` started from a fresh clone of 3a57d20, placed
beside the locked copy of the specification's limits, with its build
folder a new empty folder under ``/var/cache`` and an empty HOME. The
clone held no tag. Its steps, with the wall time of each on the machine
that ran it, were:

=========================================== ======== ========== ======================
step                                        result   time       run
=========================================== ======== ========== ======================
``.ci/run``                                 passed   1,089 s    ``ci-check-6``
``make signoff SIGNOFF_FLAGS=--record``     passed   3,982 s    four below, own checks
``make handoff``                            passed   89 s       ``handoff-3``
=========================================== ======== ========== ======================

Two earlier tries were stopped. The first, at 8e568ba, passed its CI
command (1,756 s, beside another sign-off run) and was stopped when
``spares-signoff-2`` showed a clock net of the top at 86.6 ps (design
review K19). The second, at b8d014d, was stopped in its CI command when
``cts-fix-1`` showed a B0 top net at 90.5 ps (K20). Both fixes are in
3a57d20, and the final DEF files of all four configurations of this run
equal those of the build that ``cts-fix-1`` (A0) and ``slew-fix-1`` (B0)
tried them on.

The four sign-off summaries, as the command printed them::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv`` (committed from the clone). Some items of
the reports' ``report.json``, with the configuration added at the right
(``slice-signoff-9``, ``top-signoff-9``, ``slice-b0-7``,
``top-b0-signoff-6``)::

    [goals] die_area_um2: 20865 (at most 20866)                      slice, both revisions
    [goals] die_area_um2: 1.1581e+05 (at most 1.1582e+05)            top, both revisions
    [ir] drop/VSS: 0.62229 % (at most 1), 4.36 mV at _073090_        slice A0
    [ir] drop/VSS: 1.6421 % (at most 2), 11.5 mV at u_slice_se       top A0
    [electrical] slew/func/SS: 0 pins over; worst entropy_stage[1][67]$_DFF_P_/SE 0.08708 ns (at most 0.09)   slice B0
    [electrical] slew/func/SS: 0 pins over; worst load_slew35172/A 0.08553 ns (at most 0.09)   top B0
    [frozen] clock_tree: 0 changes                                   slice B0, top B0

=================================== ========== ========== ========== ==========
figure                              slice A0   top A0     slice B0   top B0
=================================== ========== ========== ========== ==========
checks passed                       28         29         29         30
setup, worst over modes and corners +21.9 ps   +16.8 ps   +22.0 ps   +13.0 ps
hold, worst over modes and corners  +13.3 ps   +2.3 ps    +10.3 ps   +0.3 ps
static drop, worse rail             0.62%      1.64%      0.59%      1.65%
worst data transition, SS           87.1 ps    104.4 ps   87.1 ps    85.5 ps
data transition limit               120 ps     120 ps     90 ps      90 ps
power, workload at TT               56.8 mW    253.6 mW   56.9 mW    254.1 mW
cell area, spares included          9,605.2    10,317.8   9,682.9    10,341.5
                                    um²        um²        um²        um²
placed cells, spares included       76,389     77,213     77,414     77,508
=================================== ========== ========== ========== ==========

The top's power includes its four slices. Against release 1.0 the slice
lost 1.3 ps of setup and the top's hold fell from +14.1 to +2.3 ps (A0)
and from +10.1 to +0.3 ps (B0), which the buffered tree wires of K19
moved. The own checks of both revisions (``own-a0-9``, ``own-b0-9``)
passed every line, each timing line with both of the timer's delay
models::

    PASS  setup func SS default           WNS 16.9 ps at u_decide.entropy[14]$_DFF_P_/D, TNS 0.0 ps
    PASS  hold func FF default            WNS 9.5 ps at u_shot_if.capture_q$_SDFF_PP0_/D, TNS 0.0 ps
    PASS  clock transition SS default     66.0 ps at clkbuf_leaf_13__015654_/A (at most 80), over 49203 clock pins
    PASS  spare cells                     968 spare cells of 94.9 um2 beside 76540 logic cells of 10246.5 um2 (0.93% of their area)
    PASS  macros                          7 the same in both, 1 fakeram7_64x256, 2 fakeram_256x64, 4 misty_slice
    PASS  VSS wiring                      25000 the same in both, 7491 wires on M1 M2 M5 M6 M7 M8 M9, 17509 vias

The lines are of A0 (the first three), of the B0 top's cell check and of
its keep check. In B0 flat setup reads +13.0 ps and hold +7.0 ps, with
both models. Clock transition is 66.0 ps at SS and 51.6 ps at FF in both
revisions, skew within a slice 18.5 and 18.4 ps and across the levels
31.8 and 31.7 ps (FF). Hold buffers take 2.87% (A0) and 3.07% (B0) of
the top's logic cell area and 3.57% and 4.35% of the slice's, and SLVT
cells are 0.09% of the B0 top's logic cells (69). Every scan chain was
traced and shifted in both revisions, and the four-state reset check
passed. ``make handoff`` passed 62 checks of the top's views, 12 of them
in shift mode for each revision.

The spare cells are in every level as placed (section 12 of the
specification): 81 groups in the slice and 88 at the top, 0.96% and
0.99% of the logic cell area, the farthest logic cell 16.1 and 16.7 um
from a group (floorplan checks of ``ci-check-6``). The B0 stages changed
1.41% of the slice's instances and 0.44%, 0.07%, 0.04% and 0.01% of the
top's in its four stages.
