.. ===========================================================================
.. top_closure.rst  Closure of the top: drop, crossings and routing
.. ===========================================================================

============================
Misty-BFE Top Closure, A0
============================

1 Static Drop
=============

Run ``top-signoff-3`` read 2.92% of static drop on VDD and 6.51% on VSS,
against the top's 2%, in the middle of the southern slices. Its voltage
and current files showed the cause. The analysis feeds a block's whole
current into the middle line of each of its supply pins, and each M6 pin
of a slice then carries its share from the nearest M7 strap of the top to
that line. The M7 straps of VSS stood 8.9 and 12.7 um from the middle of
the eastern slices, 17 pins in parallel, and VDD's stood 1.9 um from it.
The segments of the pins to the middle line carried up to 3 mA each.

The experiments below rebuilt the top's grid on the routed database of
``top-route-3`` and ran the sign-off's own drop script on it, with the
same cell and block powers, in a scratch folder. On the unchanged grid
this read 6.31% and 2.86%, against the sign-off's 6.51% and 2.92%. The
runs are named ``ir-probe-N``.

=============== ========================================================== ===== ======
run             grid                                                       VSS   VDD
=============== ========================================================== ===== ======
``ir-probe-0``  as in ``top-route-3``                                      6.31% 2.86%
``ir-probe-1``  a VSS and VDD strap over each slice's middle line          3.76% 2.25%
``ir-probe-2``  and the bump pattern moved, VSS 48 pads                    3.32% 2.12%
``ir-probe-3``  and M8 straps 2 um wide every 3.125 um                     3.15% failed
``ir-probe-5``  and the arm straps in pairs, first pair far from the SRAMs 2.45% 1.52%
``ir-probe-8``  pairs moved next to the SRAMs' west edge                   1.21% 1.98%
``ir-probe-10`` and a middle pair over each SRAM, VDD 48 pads              1.26% 1.35%
``ir-probe-11`` the grid script of this change                             1.31% 1.38%
=============== ========================================================== ===== ======

In ``ir-probe-3`` the VDD run stopped on a pin left over from the old grid.
The worst points of each step were first the slices' middle lines, then
cells whose rails ran 15 to 17 um to the nearest via stack of their rail,
at the vertical arm's west edge and beside the log SRAMs, and last the
middle of the SRAMs, whose M4 pins feed their current in the same way.

On the routed placement of ``grid-probe-1`` (section 3), with the arm
pairs 5.4 um apart, the drop read 2.33% and 2.88%, with two new worst
places. The rails of the die's north and south edges
had no via stack, because the stack's pads would cross the die edge, and
the shot interface at the west end of the horizontal arm had its nearest
VDD strap 13 um away. The outermost row at both edges is now removed, and
each end of the horizontal arm has a strap of each rail 2 and 4.7 um
inside the die.

2 Reset Crossings
=================

The crossing search of ``top-signoff-3`` found the raw resets at about 200
registers. Synthesis had merged each synchronizer's test bypass into an
OA222 at the register's input, whose third term (the raw reset or the
synchronized one) stays whatever ``test_mode`` holds. The bypass is now an
inverter and an AO22 of the kit, kept through synthesis, in whose AND term
``test_mode`` meets the raw reset (af0da50).

3 Routing
=========

The first build of af0da50 with the new grid (``top-route-4``) had M7
pairs 2.7 um apart, and the detailed router was stopped at 958 violations
after seven passes, with the violations gathered at the pairs in the
crossing. Two experiments then took the same placement to detailed routing
at six threads, one with the old M7 straps (``grid-probe-0``) and one with
pairs 5.4 um apart (``grid-probe-1``). Both ended with violations, 145 and
51, between the inner corners of the western slices, so the placement and
not the grid decided them.

================== ================================= ========== ===========
run                M7 straps in the arms             global     detailed
                                                     route WNS  route DRC
================== ================================= ========== ===========
``grid-probe-0``   every 10.8 um, alternating         -13.7 ps   145
``grid-probe-1``   pairs 5.4 um apart, every 21.6 um  -54.3 ps   51
``top-route-5``    pairs 5.4 um apart, every 21.6 um  -17.3 ps   45
``route-probe-1``  as ``top-route-5``, 30% fewer      -11.2 ps   47
                   tracks where the arms meet
================== ================================= ========== ===========

Run ``top-route-5`` was the full build at twelve threads. Its last 45
violations (end-of-line keep-outs and shorts on M2 to M7) lay within 12 um
of the western slices' inner corners, where their control and first
result pins meet the horizontal arm's pair sums at the entrance of the
crossing. Taking 30% of the tracks there out of global routing's estimate
(``route-probe-1``) moved nothing. Both arms are now 3 um wider, 58.9 and
37.8 um, and the die is 287.5 x 402.8 um.
Run ``top-route-6`` on these arms routed with no violation after 17
passes.

4 Sign-off of the New Top
=========================

Run ``top-signoff-4`` judged ``top-route-6`` (69c2ce2). The reset
crossings passed, and the drop on VDD fell to 1.24%. Its open and failed
checks follow.

.. code-block:: text

   FAIL  crossings    fail pending/*: nothing fails under the pending row top:crossings
   FAIL  drc          fail rule/M7.W.2: 10 of 'Max. horizontal width of M7 : 640nm'
   OPEN  electrical   fail slew/func/SS: 14 pins over; worst rebuffer4872/A 0.1557 ns
   OPEN  slack        fail setup/func/SS: -0.009235 ns, u_slice_se/sum_m1[0] to
                      u_reduce.pair_b_east_m1[33]$_DFF_P_/D
   OPEN  ir           fail drop/VSS: 2.0087 % (at most 2), 14.1 mV at clock_pad_14
   SIGNOFF FAIL top (not signed off): 22 passed; failed: crossings, drc;
   open: equiv, rtl, ir, slack, electrical

* The 0.8 um middle straps over the slices and SRAMs broke the 0.64 um
  width limit of M7. All M7 straps are now 0.544 um wide.
* VSS dropped most at the clock pads of the log SRAMs, whose rows ended
  11.4 um from the nearest VSS strap. The pairs now put VDD first and VSS
  second, 6 um from those pads.
* The slews rose above 120 ps after detailed routing on nets that repair
  had buffered at global route, and the setup miss is a pair adder path
  that hold repair had lengthened by 65 ps. Both are for the ECO stage on
  the routed database.

The top's ECO stage on ``top-route-6``, with the flow's 16 ps of hold
margin, added 2,412 hold buffers; with none, 186 buffers. Both times its
detailed route swung between 17 and 600 violations in the crossing. Routed
again after their wires were removed, the nets that the last violations
named closed in one more route on the B0 database (``ripup-probe-1``), so
the ECO stage now does that up to three times.

5 State at the End of This Pass
===============================

Putting VDD first in each pair moved the worst drop to VDD (2.06% in the
replay on the placed top), since the clock pads draw on both rails. The
pairs now stand 2.7 um apart and the last one ends 3.9 um inside the
vertical arm's east edge, so both rails are within 8 um of the pads. The
replay read 1.64% on VSS and 1.56% on VDD (``ir-probe-14``), the slices'
middle lines now being the worst points. ``top-route-9`` on that grid
routed with no violation after 15 passes, and its ECO stage added 218
cells and resized 64 (0.35% of 80,400) with no router violation.

Run ``top-slack-1`` (``--only slack,electrical``) judged that ECO. It read
setup -2.1 ps at one endpoint, from ``u_shot_log.record_q[17]`` into the
low log bank, and 24 pins over 120 ps at SS, worst 167 ps, although the
flow's own timing after the ECO saw no slew over the limit. An ECO with a
30% slew margin, 10 ps of setup margin and the test mode freed for the
design rules added 426 cells and resized 281, and after three rip-up
rounds its route still had 30 violations in the crossing, so it was set
back. These misses stand in ``signoff/pending``. No whole sign-off of the
top has judged the final grid, and the B0 top has not been built.


6 Routed Slew Rounds
====================

The worst slews of ``top-slack-1`` sat on nets that the ECO had routed
anew at the crossing, between y = 186 and 210 um, and all their drivers
were repair buffers of size 2 to 4. Read from the ECO's database with its
own extraction, the worst net (``rebuffer42075`` to ``load_slew55751``)
had 90 um of wire for a pin box of 17 by 0 um, and nine of the first
twenty ran over 50 um for boxes under 35 um. The resizer judges new nets
by their global route, so it does not see these detours, and the ECO's
transition repair had fixed the 12 nets it saw at the start while its
route made 28 new ones.

The top's ECO is therefore followed by two routed slew rounds (stages
``12_slew`` and ``13_slew``, ``ECO_MODE=slew`` in ``flow/eco.tcl``).
Each reads the routed transitions with the test mode free, takes every
data net over 105 ps (the 120 ps limit less 15 ps, since this extraction
read up to 11 ps above sign-off's on the worst pins), gives its driver a
BUFx6f (BUFx12f where it already has one of BUFx6f or BUFx8) and removes
its wires where they run over one and a half times its pin box and 10 um,
and then routes as the ECO does.

The first try (``slew-eco-1``, on the ECO of ``top-route-9`` in a scratch
folder) strengthened 44 drivers and unrouted 25 nets. Its route ended
with 21 violations at the M7 pair of the vertical arm's west side
(x = 123 um), which three rounds of routing the named nets again did not
clear. Routing again also the signal nets of the cells within 3 um of
each violation cleared them in one route (``rip-window-1``), and the ECO
stage took that into its rip-up rounds. In ``top-route-10`` such a round
routed 3,846 nets again, which took new detours: the flow's own report
listed 44 pins over their limits, clock pins included, against 8 after
the next run. The rip-up rounds now start with the named
nets alone and widen to 1 and then 3 um (``top-route-11``: 51 and then 671
nets, no violation left).

====================== =============== ============ =========== ==========
run                    stage           sign-off     sign-off    router
                                       setup        data slew   DRC
====================== =============== ============ =========== ==========
``top-slack-1``        ``11_eco``      -2.1 ps      24 pins,    0
                                                    167 ps
``top-slack-2``        ``12_slew``     +9.9 ps      3 pins,     0
                                                    123 ps
``top-slack-3``        ``13_slew``     +9.1 ps      2 pins,     0
                                                    121 ps
``top-slack-4``        ``13_slew``     +10.0 ps     none        0
====================== =============== ============ =========== ==========

Each row judged ``build/top`` with ``--only slack,electrical``. The two
pins left in ``top-slack-3`` are one net whose driver was already a
BUFx6f, with 79 um of wire for a box of 50 um; the rounds' map now takes
such a driver to BUFx12f. ``top-slack-4`` judged that build
(``top-route-13``, 455f71b): both checks passed, with hold at +14.2 ps.
Its second round strengthened 10 drivers (0.02% of the cells), and the
ECO and both rounds together changed 0.45% of the routed top's cells.

The same rounds were tried after the B0 ECO of the top, against its
90 ps limit (section 7); B0 takes one of them, after threshold swaps
(section 8).

7 The Top of B0
===============

B0's ECO on the A0 top (``top-b0-1``, stage ``1_eco`` of
``build/top_b0``, with the B0 constraints: hold uncertainty 10 ps, data
transitions 90 ps, 8 ps of hold margin) added 834 cells and resized 261,
1.36% of the routed top's cells, and its route ended with no violation.
The flow's own report then listed 94 pins over their limits, and its
timing read setup -0.28 ps.

The routed slew rounds were tried after it. At 75 ps (the limit less
15 ps) the first round strengthened 504 drivers and unrouted 72 nets, and
its route ended with 97 violations after three rip-up rounds
(``top-b0-1``). At 90 ps it strengthened 50 drivers and ended with 19
(``top-b0-2``). A second ECO of the repair kind on the B0 database
(``b0-repair-probe-1``, scratch folder) routed clean but left 105 pins
over their limits and setup at -28.8 ps in the flow's own timing. B0's
final database was therefore its ECO's until the threshold swaps of
section 8.

Sign-off of the B0 top (``top-b0-signoff-1``) found setup +7.0 ps and hold
+10.5 ps, with every check passing but two: 52 pins at SS over the 90 ps
data transition, worst 122 ps at ``rebuffer3334/A``, which now stand in
``signoff/pending``; and the levels check, since that run came before the
B0 slice's own run had judged its GDS. The own flat timing of B0
(``own-b0-1``) read setup -0.3 ps at SS at ``u_reduce.total_b_s0[58]``,
and every other own check of B0 passed.

8 Threshold Swaps on the Top of B0
==================================

The detours of section 7 were read in the routed B0 database: the worst
nets lie in the horizontal arm of the crossing (y = 186 to 210 um), most
are driven by BUFx2 or BUFx3 cells that the ECO added, and the router took
them 40 to 96 um for boxes of 13 to 50 um. One such net (``net55316``,
13 um between driver and load) ran down to the arm's lower edge and back
on M2 and M3, since the horizontal layers above the arm's logic were
full. A further repair therefore adds wires where the wires are short of
room, and three variants of the ECO itself, run from the A0 database in
a scratch folder, did worse than the committed one (figures from the
flow's own extraction, which reads slews higher than sign-off):

===================== ================================= ======== =========
run                   ECO variant                       pins     setup
                                                        over     (ps)
===================== ================================= ======== =========
``top-b0-1`` (built)  as committed                      94       -0.3
``b0-knob-1``         no hold padding, setup margin 8   147      -52.0
``b0-knob-4``         the same, slew margin 8%          105      -22.8
``b0-knob-2``         the same, slew margin 15%         135      -41.4
===================== ================================= ======== =========

The hold padding of the committed ECO (742 buffers at endpoints that met
B0's hold already) was not the cause: without it (``b0-knob-1``) only
306 nets were routed again, and their detours still broke the limit. A
fourth variant at a 25% slew margin found 2,122 violations to repair and
was stopped before its route.

What needs no wire is a stronger cell of the same layout: each ASAP7 cell
has an SLVT twin with the same outline and pin shapes. A probe in the
timer alone (``vt-probe-1``) gave the drivers of the 94 pins their twins
and left 32 pins, and 7 after upsizing the buffers among them as well.
The stage ``flow/vt_swap.tcl`` does this on the routed database: it
checks that each twin's outline and pin shapes equal the cell's, swaps
the drivers of the nets over the limit, then the logic cells of the
paths within the setup margin, places the fill anew and stops if any
wire was lost. On the committed ECO (``b0-vt-1``, 5 ps margin) it
swapped 275 cells and took the flow's setup from -0.3 to +5.2 ps. Sign-off
of that database (``b0-vt-signoff-1``, ``--only
parasitics,timing,electrical,frozen``) left 9 pins at SS over 90 ps,
worst 112.5 ps at ``rebuffer44741/A``, and setup +3.6 ps on an SRAM path
whose clock padding buffer had become SLVT, and ``frozen`` named the two
clock padding buffers (``clock_pad_6`` and ``clock_pad_11``), which now
stand under ``except`` in ``signoff/top_b0.toml`` with their reason.

The 13 nets that swaps could not mend, with SLVT drivers already, then
took one routed slew round (``b0-slew-2``: 13 drivers upsized, 11
detoured nets unrouted, 187 nets routed again, no router violation; its
first try, ``b0-slew-1``, routed clean but stopped at the fill, which had
no SLVT filler). Sign-off of that database (``b0-slew-signoff-1``, same
groups) passed all five. The chain of ``build/top_b0`` is therefore
``1_eco``, ``2_vt``, ``3_slew`` and ``4_vt``, the last swapping what the
round leaves, with a setup margin of 10 ps, since the flow's timing of
the top read the flat worst path (-0.3 ps) where sign-off read +7.0 ps.

Built so (``top-b0-3``), 2_vt swapped 430 cells, 3_slew routed 187 nets
again with no router violation, and 4_vt swapped 3 more; the flow's setup
read +10.5 ps. One call of ``make signoff`` (``make-signoff-1``) then
passed all four sign-offs: the B0 top (``top-b0-signoff-3``) with setup
+15.3 ps, hold +10.3 ps, its worst data transition at SS 89.6 ps, 897
cells added, 685 resized and 11 moved against A0 (1.98% of the routed
top's cells), 433 SLVT cells (0.56%), and the B0 own flat timing
(``own-b0-2``) at setup +10.5 ps.
