.. ===========================================================================
.. runs.rst  Implementation runs by level and stage
.. ===========================================================================

==============
Misty-BFE Runs
==============

1 Stage Results
===============

Each run below built the slice (``misty_slice``) at full size, from
synthesis on. A run has one row for every stage that it reached. Setup WNS
and TNS are taken at the SS corner, and hold WNS is the worse of SS and FF.
Clocks are ideal at ``7_place``, so hold is not timed there. The clock tree
stage is timed on placement estimates, global routing on its own routes and
detailed routing on the extracted SPEF. Overflow is the number of tracks
that global routing lacks after its last iteration. At ``7_place`` it comes
from the trial global route that placement runs to judge congestion. Area
is the design area with the six SRAMs (4,915.7 um²) and the tap cells,
without fill, and cells counts the same instances. A dash marks a figure
that the stage does not measure or that the run did not record.

The table below lists the runs of the slice.

===== ================= =================== ======== ==== ======== ======== ====== ====== ======
level run               stage               setup    TNS  hold WNS overflow router area   cells
                                            WNS (ps) (ps) (ps)              DRC    (um²)
===== ================= =================== ======== ==== ======== ======== ====== ====== ======
slice ``slice-place-1`` ``7_place``         +32.7    0    \-       0        \-     \-     73,668
slice ``slice-route-1`` ``7_place``         +32.72   0    \-       0        \-     14,102 73,668
slice ``slice-route-1`` ``8_clock_tree``    +10.08   0    +15.85   \-       \-     14,330 76,343
slice ``slice-route-1`` ``9_global_route``  +12.92   0    +16.00   0        \-     14,383 76,813
slice ``slice-route-1`` ``10_detail_route`` +10.75   0    +12.03   \-       2      14,383 76,813
slice ``slice-trial-1`` ``7_place``         +30.73   0    \-       0        \-     14,079 73,563
slice ``slice-trial-1`` ``8_clock_tree``    +9.87    0    +15.99   \-       \-     14,312 76,189
slice ``slice-trial-1`` ``9_global_route``  +18.17   0    +16.00   0        \-     14,371 76,866
slice ``slice-trial-1`` ``10_detail_route`` +20.61   0    +13.27   \-       0      14,371 76,866
slice ``slice-route-2`` ``7_place``         +32.72   0    \-       0        \-     14,080 73,278
slice ``slice-route-2`` ``8_clock_tree``    +16.05   0    +16.01   \-       \-     14,354 76,895
slice ``slice-route-2`` ``9_global_route``  +16.09   0    +16.00   0        \-     14,409 77,513
slice ``slice-route-2`` ``10_detail_route`` +17.89   0    +14.57   \-       0      14,409 77,513
===== ================= =================== ======== ==== ======== ======== ====== ====== ======

Utilization is 70% after placement in every run and 71% after the clock
tree. The worst setup and hold paths of the routed stages run between
registers. Figures of paths that start or end at an SRAM are estimates,
because the SRAM timing views are typical only.

2 Commands and Commits
======================

The table below gives the commit and the command of each run.

================= =============================== ============================ =============================
run               commit                          command                      note
================= =============================== ============================ =============================
``slice-place-1`` a0857c9                         ``make slice-place``         first placement at full size
``slice-route-1`` 75599bb, with the clock tree,   ``make THREADS=4 slice-gds`` first routing
                  routing and GDS scripts as
                  later committed in ce3ee81
``slice-trial-1`` none (the slice inputs of       ``make THREADS=4 slice-gds`` trial of the two fixes
                  75599bb, the routing scripts of
                  ce3ee81 and first forms of
                  both fixes)
``slice-route-2`` ce3ee81                         ``make THREADS=4 slice-gds`` confirmation of the two fixes
================= =============================== ============================ =============================

The placement inputs of a0857c9 and 75599bb are the same, and
``slice-route-1`` placed the slice exactly as ``slice-place-1`` did. Its
clock tree and routing stages ran twice, first with a draft of their
scripts and then with the scripts that ce3ee81 holds. Both passes gave the
same sign-off figures and the same two spacing markers, and the table
shows the second. ``slice-trial-1`` differs from ce3ee81 in the form of the
SRAM gap (0.27 um below every stacked SRAM, the height of one row) and in
giving the routing layers of placement as M2-M6 in the scripts. The record
of the first routing and of both fixes is ``slice_route.rst``.

Run ``slice-tree-1`` is not in the table, because it stopped inside the
clock tree stage. It ran the tree commands of the clock tree stage of
ce3ee81 from a scratch script on the placed database of ``slice-route-1``,
once with the SRAM clock pins in the register tree and once on their own
branch, and timed both before repair. Its figures are in
``slice_route.rst``.

3 Sign-off Passes
=================

No run has had a whole sign-off. The partial passes below ran ``signoff run
signoff/slice.toml --only CHECKS`` on the run's final DEF and GDS, through a
copy of the configuration whose ``[files]`` name that run's build folder.
Each ended as SIGNOFF PARTIAL or SIGNOFF FAIL, neither of which is a
sign-off. Sign-off times the SS, TT and FF corners in both modes, so its
slacks differ from those of the flow. The first two passes of
``slice-route-1`` judged its first routing pass, and the third its
second.

================= ==================================== ============================== ========== ==========
run               checks (``--only``)                  result                         setup      hold
                                                                                      slack (ps) slack (ps)
================= ==================================== ============================== ========== ==========
``slice-route-1`` placement, grid, macros, electrical, 5 pass, routing and electrical +22.4      +12.7
                  slack, routing, clocks, antenna      fail, antenna N/A
``slice-route-1`` drc, lvs                             2 pass                         \-         \-
``slice-route-1`` routing, electrical, slack           slack passes, routing and      +22.4      +12.7
                                                       electrical fail
``slice-trial-1`` routing, electrical, slack           3 pass                         +18.5      +13.4
``slice-route-2`` placement, grid, macros, electrical, 7 pass                         +22.5      +14.0
                  slack, routing, clocks
================= ==================================== ============================== ========== ==========

On ``slice-route-2`` the clock check gives a port skew of 10.7 ps (at most
37.0 ps) and a clock slew of 40.6 ps at the registers (at most 60 ps). The
slice's own skew check (``checks/clock_skew.tcl``, slice alone) was run by
hand on the final DEF and SPEF of both routed runs. The table below gives
the register skew that it measured, against the specification's limit of
60 ps.

================= ======= =======
run               SS (ps) FF (ps)
================= ======= =======
``slice-route-1`` 18.9    16.4
``slice-route-2`` 17.5    19.2
================= ======= =======

DRC, LVS, power, IR drop, equivalence, the testbench on the netlist and
the other sign-off checks have not been run on ``slice-route-2``.

4 Top Placement
===============

Each run below built the top (``misty_top``) through ``7_place`` with
``make top-place``, over the placed slice's abstract and SS timing view.
Setup WNS and TNS are the flow's own report at SS on placement
parasitics, and overflow comes from the trial global route on M2 to M7.
Runs ``top-place-0`` to ``top-place-7`` were made one after another in one
build folder while the changes of c9c3d9b were written, and the record of
their causes is ``top_place.rst``.

======= ================= ======== ========= ======== ====== =======
level   run               setup    TNS       overflow cells  area
                          WNS (ps) (ns)      (tracks)        (um²)
======= ================= ======== ========= ======== ====== =======
top     ``top-place-0``   -350.8   -366.9    16,753   73,843 96,288
top     ``top-place-1``   -89.6    -3.88     170,817  77,035 96,456
top     ``top-place-3``   +32.9    0         17,842   75,914 96,366
top     ``top-place-4``   -129.1   -14.1     1,161    70,479 95,805
top     ``top-place-5``   -141.8   -4.48     1,331    70,841 95,812
top     ``top-place-6``   -17.6    -0.14     7,457    70,531 95,951
top     ``top-place-7``   -13.4    -0.0717   7,186    70,543 95,959
======= ================= ======== ========= ======== ====== =======

Run ``top-place-0`` is the build of bfcd51d, and ``top-place-7`` that of
c9c3d9b. Run ``top-place-2`` is left out, because its SDC was edited while
it ran, and ``top-place-3`` repeats it cleanly.

5 Cell Counts at Synthesis
==========================

The first synthesis of each level at full size, with ``CANDIDATES`` at 16,
gave the counts below. The slice comes out below its 75,000-cell estimate,
and 16 is the largest accepted value of the sizing parameter, so it stays
at 16. The top comes out above its 30,000-cell estimate, mostly in the
reduction (21,900 cells) and the decision and grid units (18,500 cells),
and within the 1.5 times the planned 60,000 that sign-off allows.

======= ============================== ======== ========= ===============
level   run                            cells    registers area (um²)
======= ============================== ======== ========= ===============
slice   ``slice-place-1``, synthesis   53,050   8,945     11,988
top     ``top-place-0``, synthesis     44,900   \-        \-
======= ============================== ======== ========= ===============

Placement adds about 17,000 repair buffers and inverters to the slice,
which gives the 73,668 placed cells of ``slice-place-1``.

6 Routed Levels
===============

Each run below built its level from synthesis to GDS with ``make
slice-gds slice-views top-gds``. The figures are the flow's own, taken as
in section 1, with the top's area counting the four slices as blocks. The
slice rows are the build that ``slice-signoff-2`` and ``slice-signoff-3``
judged (3333c40 with the clock pad naming of c1070d1), and the top rows
the build of 9811868 (``top-route-3``), which ``top-signoff-1`` to
``top-signoff-3`` judged. The record of the top's runs is
``top_route.rst``.

===== ================= =================== ======== ======== ======== ====== ======
level run               stage               setup    TNS      hold WNS router area
                                            WNS (ps) (ps)     (ps)     DRC    (um²)
===== ================= =================== ======== ======== ======== ====== ======
slice ``slice-route-3`` ``7_place``         +43.5    0        \-       \-     14,076
slice ``slice-route-3`` ``8_clock_tree``    +20.0    0        +15.9    \-     14,431
slice ``slice-route-3`` ``9_global_route``  +12.0    0        +16.0    \-     14,476
slice ``slice-route-3`` ``10_detail_route`` +12.3    0        +13.0    0      14,476
top   ``top-route-3``   ``7_place``         +44.8    0        \-       \-     95,999
top   ``top-route-3``   ``8_clock_tree``    +2.3     0        +14.6    \-     96,124
top   ``top-route-3``   ``9_global_route``  -15.4    -16.6    +16.0    \-     96,560
top   ``top-route-3``   ``10_detail_route`` -26.9    -45.9    +2.5     0      96,560
===== ================= =================== ======== ======== ======== ====== ======

The sign-off runs on these builds are listed below. Their figures for the
slice are in ``signoff.csv``.

===================== ======= ================================================
run                   commit  verdict
===================== ======= ================================================
``slice-signoff-2``   c1070d1 SIGNOFF PASS, 27 checks
``slice-signoff-3``   37a91f7 SIGNOFF PASS, 27 checks
``top-signoff-1``     9811868 SIGNOFF FAIL, 21 passed
``top-signoff-2``     2192205 SIGNOFF FAIL, 22 passed, 3 open
``top-signoff-3``     37a91f7 SIGNOFF OPEN, 23 passed, 6 open
===================== ======= ================================================

Run ``signoff-all-1`` was one ``make signoff`` on 1f3865c in a build
folder that was already up to date, so it rebuilt nothing (36 minutes).
The slice gave SIGNOFF PASS with 28 checks, record included, and the top
SIGNOFF OPEN with 24 passed and equiv, rtl, crossings, ir, slack and
electrical open under ``signoff/pending``. Of the own checks only the flat
setup check failed, at -26.9 ps at SS on the pending ``top:slack`` path,
so the target ended with an error.

7 Closure Pass
==============

The runs below followed the RTL change of af0da50. Their causes and
figures are in ``top_closure.rst`` and ``mutants.rst``.

===================== ======= =====================================================
run                   commit  result
===================== ======= =====================================================
``slice-signoff-4``   e81872d slice A0 with the split configuration, SIGNOFF PASS
``slice-b0-2``        5c51ed6 slice B0, SIGNOFF PASS, 28 checks, record written
``top-route-5``       69c2ce2 arms 55.8 and 35.6 um, 45 router violations
``top-route-6``       69c2ce2 arms 58.9 and 37.8 um, no router violation
``top-signoff-4``     4c0c7cf SIGNOFF FAIL, 22 passed: M7 width, stale crossings row
``top-route-9``       806ab66 final grid, no router violation, ECO 0.35% of cells
``top-slack-1``       1731a9a setup -2.1 ps, 24 slews over 120 ps
===================== ======= =====================================================

No whole ``make signoff`` ran in this pass, and the B0 top was not built.


8 Slew Rounds and Sign-off of Both Revisions
============================================

The runs below closed the top of A0 and built the top of B0. Their causes
and figures are in section 6 of ``top_closure.rst``. Runs named
``*-probe-*``, ``slew-eco-1`` and ``rip-window-1`` ran in a scratch folder
on a copy of a build's database; the others built ``build/`` with ``make``
at twelve threads, or judged it. A commit with a ``+`` had the changes of
the next commit in its working tree, then being written.

===================== ======== =====================================================
run                   commit   result
===================== ======== =====================================================
``slew-eco-1``        0eec491+ first slew round on ``top-route-9``'s ECO: 44
                               drivers, 21 router violations left
``rip-window-1``      0eec491+ nets of the cells within 3 um of each violation
                               routed again: no violation
``top-route-10``      0eec491+ one slew round, 3 um rip-up from the first round:
                               44 pins over their limits in the flow's report
``top-route-11``      0eec491+ rip-up widening 0, 1, 3 um: 0 router violations
``top-slack-2``       0eec491+ setup +9.9 ps, 3 pins at 123 ps
``top-try-2``         0eec491+ equiv and rtl PASS with the slices' scan inputs
                               held at 0
``top-route-12``      0eec491+ second slew round: 0 router violations
``top-slack-3``       0eec491+ setup +9.1 ps, 2 pins at 121 ps
``top-route-13``      455f71b  BUFx12f for strong drivers: 0 router violations
``top-slack-4``       455f71b  slack and electrical PASS (setup +10.0 ps)
``top-ir-1``          a0f9638  drop 1.64% VSS, 1.56% VDD, PASS
``top-b0-1``          455f71b  B0 ECO 0 violations; slew round at 75 ps: 504
                               drivers, 97 router violations
``top-b0-2``          df23d15  slew round at 90 ps: 50 drivers, 19 router
                               violations; B0's final database is its ECO's
``slice-signoff-5``   a0f9638+ slice A0, SIGNOFF PASS, 27 checks, recorded
``top-signoff-5``     a0f9638+ top A0, SIGNOFF PASS, 29 checks, recorded
``own-a0-1``          72b849b  own checks of A0: all passed
``own-b0-1``          72b849b  own checks of B0: flat setup -0.3 ps at SS, the
                               rest passed
``top-b0-signoff-1``  72b849b  top B0: 52 pins over 90 ps at SS, and levels
                               failed, run ahead of the B0 slice
``slice-b0-3``        72b849b  slice B0, SIGNOFF PASS, 28 checks, recorded
``top-b0-signoff-2``  72b849b  top B0, SIGNOFF OPEN, 29 passed, electrical
                               open (pending), recorded
===================== ======== =====================================================

Run ``ci-check-1`` was ``.ci/run`` (``make ci``) in a fresh clone of
c71c3c2 with an empty home folder, from 17:36 to 18:21 UTC: it passed
(exit 0), with both levels routed with no router violation, the routed
checks passed and both final netlists proved equal to the RTL. Its
routed top databases (``11_eco`` and ``13_slew``) and final DEF were byte
for byte those of ``build/``.

The four sign-off runs and both sets of own checks are the commands of
``make signoff``, with ``SIGNOFF_FLAGS=--record``, run one by one on the
same build; ``make signoff`` itself was not called on this state.


9 Threshold Swaps on the B0 Top and One Whole Sign-off
======================================================

The runs below closed the B0 top; their causes are in section 8 of
``top_closure.rst``. Runs named ``b0-knob-*``, ``vt-probe-1``,
``b0-vt-1``, ``b0-slew-*`` and ``b0-*-signoff-1`` ran in a scratch folder
at four or eight threads from a copy of the flow's scripts; the rest built
or judged ``build/`` at twelve threads. Pins over the limit are the
flow's own count, which reads higher than sign-off's, unless the row
names sign-off.

===================== ======== =====================================================
run                   commit   result
===================== ======== =====================================================
``b0-knob-1``         fac05d1+ ECO without hold padding, setup margin 8 ps:
                               147 pins over 90 ps, setup -52.0 ps
``b0-knob-2``         fac05d1+ the same, slew margin 15%: 135 pins, -41.4 ps
``b0-knob-4``         fac05d1+ the same, slew margin 8%: 105 pins, -22.8 ps
``vt-probe-1``        fac05d1+ SLVT twins of the drivers, in the timer: 94 pins
                               to 32; with upsizing, 7
``b0-vt-1``           fac05d1+ swaps on the B0 ECO (5 ps margin): 275 cells,
                               setup +5.2 ps
``b0-vt-signoff-1``   fac05d1+ sign-off of it, four groups: 9 pins over 90 ps
                               at SS, worst 112.5 ps; frozen names 2 clock
                               padding buffers; setup +3.6 ps
``b0-slew-1``         fac05d1+ slew round after it: route clean, fill stopped
                               (no SLVT filler given)
``b0-slew-2``         fac05d1+ the same with SLVT fillers: 13 drivers, 187 nets
                               routed again, 0 router violations
``b0-slew-signoff-1`` fac05d1+ sign-off of it, five groups: all passed
``top-b0-3``          257dac2  ``make b0``: 2_vt 430 cells, 3_slew 0 router
                               violations, 4_vt 3 cells; flow setup +10.5 ps
``slice-signoff-6``   257dac2+ slice A0, SIGNOFF PASS, 27 checks, recorded
``top-signoff-6``     257dac2+ top A0, SIGNOFF PASS, 29 checks, recorded
``slice-b0-4``        257dac2+ slice B0, SIGNOFF PASS, 28 checks, recorded
``top-b0-signoff-3``  257dac2+ top B0, SIGNOFF PASS, 30 checks, recorded
``own-a0-2``          257dac2+ own checks of A0: all passed
``own-b0-2``          257dac2+ own checks of B0: all passed, flat setup
                               +10.5 ps
===================== ======== =====================================================

The last six rows are one call of ``make signoff SIGNOFF_FLAGS=--record``
(``make-signoff-1``), with ``signoff/pending`` emptied in the working tree.
A first call of ``make b0`` on these changes was stopped a minute in: the
new stages' settings were then target variables, which make passes down
to the stages before them, so the top's synthesis ran again with the SLVT
Liberty files. The settings now go to the stages' commands alone, and the
next call (``top-b0-3``) synthesized and floorplanned the top again to
the same results, as the unchanged stamps of the stages after the
floorplan showed, and rebuilt the top's
ECO stages, whose final DEF, netlist and SPEF came out byte for byte as
before.

Run ``ci-check-2`` was ``.ci/run`` (``make ci``) in a fresh clone of
76258fc with an empty home folder: it passed (exit 0), and the final DEF
of both routed A0 levels was byte for byte that of ``build/``.

10 Closure Findings and the Release Run
=======================================

The runs below answered the closure findings of ``release.rst``. The
first two judged the A0 layouts of ``make-signoff-1``, rebuilt from
6c54e4b in a scratch folder (their final DEFs as recorded). The
``top-*`` runs built ``build/`` at twelve threads, the ``*-probe-*``,
``route-rounds-1`` and ``eco-port-1`` runs ran scripts on copies of its
databases, and the quick sign-off ran a few groups of sign-off on it.

======================== ======== =====================================================
run                      commit   result
======================== ======== =====================================================
``clock-slew-probe-1``   6c54e4b  sign-off's extraction of both A0 levels: SRAM clock
                                  pins 63.8 to 70.5 ps at SS, padding buffer outputs
                                  84.8 to 92.5 ps; sign-off's timer flags no clock
                                  pin at any limit
``own-clock-fail-1``     c967f23  own clock transition check on that layout: FAIL,
                                  92.2 ps at ``clock_pad_6/Y`` over 48,959 pins
``top-a0-1``             a46127a  A0 with padding beside the SRAMs and FF views:
                                  clock pins 71.9 ps at SS; 13_slew -3.16 ps,
                                  14_vt +3.57 ps setup, +7.01 ps hold; flat own
                                  check +1.4 ps setup, +13.3 ps hold
``top-b0-4``             69aebed+ B0 top, hold margin 8 ps: 705 hold buffers,
                                  33 router shorts, extraction refused
``route-rounds-1``       69aebed+ two more rip-up rounds on it (2,448 nets): 51
                                  violations left when stopped
``top-b0-5``             a46127a  B0 top, hold margin 4 ps and 85 ps bound: 196 hold
                                  buffers, router clean, no data net over 85 ps,
                                  setup +3.51 ps, hold +3.04 ps, 1.0% changed
``own-b0-3``             a46127a  own checks of B0: all passed, flat setup +1.4 ps,
                                  hold +10.4 ps, SLVT 0.20%
``handoff-dev-1``        dbc33bd  ``make handoff`` on that build: every view, the
                                  check of the top's views passed in both revisions
``views-wrong-1``        bd0e8e7  the check of the top's views with the FF model given
                                  as SS: the setup, hold and output lines failed, the
                                  pin lines passed
``dev-top-b0-1``         dbc33bd  sign-off of the B0 top, four groups: frozen, slack
                                  (+2.4, +4.7 ps) and clocks passed; electrical
                                  failed ``port_buffers`` on ``cmd_valid``
``top-a0-2``             091e145  A0 top with a port buffer put in at placement:
                                  detailed route at 49 violations after 23
                                  iterations, stopped
``eco-port-1``           3d60b74  A0 ECO with the port buffer on the routed top of
                                  ``top-a0-1``: 1 buffer, router clean, -2.0 ps
                                  before the slew rounds
``ci-check-3``           3d60b74  ``.ci/run`` on a fresh clone with an empty home
                                  folder: passed in 51 min (``make-signoff-2``)
``slice-signoff-7``      3d60b74  slice A0: SIGNOFF FAIL, 26 passed, ``ir`` 1.28%
                                  on VDD at ``clock_pad_1``
``top-signoff-7``        3d60b74  top A0: SIGNOFF FAIL, 24 passed; ``structure``,
                                  ``equiv``, ``rtl`` at ``cmd_valid``, ``levels``
``slice-b0-5``           3d60b74  slice B0: SIGNOFF FAIL, 27 passed, ``ir`` 1.29%
``top-b0-signoff-4``     3d60b74  top B0: fails as top A0; ``frozen``, ``electrical``,
                                  ``slack`` passed; worst slew 87.7 ps at a clock pin
``own-a0-3``             3d60b74  own checks of A0: flat setup +1.6 ps, hold +13.3 ps,
                                  clock pins 71.9 ps; ``parasitics`` failed at
                                  ``_055564_/Y``
``own-b0-4``             3d60b74  own checks of B0: as A0, and flat setup -0.0 ps at
                                  ``u_shot_if.shot_ready_q``
``handoff-1``            3d60b74  ``make handoff``: every view built; the views check
                                  failed ``parasitics`` at ``_055564_/Y`` alone
``dev-slice-ir-1``       bbda9f3  slice with chains 10 um clear of the SRAMs,
                                  sign-off ``ir`` alone: 0.49% VDD, 0.50% VSS
``eco-port-2``           bbda9f3  A0 ECO on the routed top of ``top-a0-1``: the port
                                  keeps its net, one buffer, router clean
``cts-branch-1``         abacccb  clock tree stage with the short SRAM branch on the
                                  placed top of ``make-signoff-2``: longest branch
                                  net 102 um of pin box, against 220 um
``verify-1``             fca2207  the top's ECO stages of fca2207 on a copy of the
                                  routed top of ``make-signoff-2``: router clean,
                                  setup +3.42 ps, hold +7.04 ps, routed check passed,
                                  ``cmd_valid`` on its own net with the port
``make-signoff-3``       bbda9f3  release run from a fresh clone: ``.ci/run``
                                  stopped in the top's detailed route, 365
                                  shorts, extraction refused
======================== ======== =====================================================

The rows from ``ci-check-3`` to ``handoff-1`` are the release run
``make-signoff-2``, from a fresh clone of 3d60b74 with an empty build
folder under ``/var/cache``; its causes and fixes are in ``release.rst``,
section 6. The run ``top-a0-2`` was stopped, and with it a first
try of that release run, which had reached the top's detailed route.

11 Routing the Crossing and the Checks' Parasitics
==================================================

The runs below follow ``make-signoff-3``. ``route-ripup-1`` ran the
detailed route stage with rip-up rounds on a copy of that run's global
route; ``dev-route-2`` and ``dev-route-3`` built the slice and the top in
scratch folders at seven and eight threads; the ``dev-*-signoff-*`` runs
are whole sign-off runs of one configuration on the build of
``dev-route-3``, whose layout is that of 19e040c.

======================== ======== =====================================================
run                      commit   result
======================== ======== =====================================================
``elec-retry-1``         3d60b74  sign-off 1.6d, ``electrical`` alone, on the A0 top of
                                  ``make-signoff-2``: passed, worst pin a data pin at
                                  98.4 ps (limit 120); the clock pin at 87.7 ps by
                                  its extraction not judged
``flat-signoff-spef-1``  3d60b74  own ``check-flat`` of B0 on ``make-signoff-2`` with
                                  sign-off's SPEF: setup +4.3 ps at SS (-0.0 ps with
                                  the flow's), hold +9.0 ps at FF
``route-ripup-1``        bbda9f3+ the top's detailed route of ``make-signoff-3`` with
                                  three rip-up rounds (windows 1, 3, 3 um): 1,216
                                  violations, then 13,172, 20,851 and 21,951
``dev-route-2``          3b642c4  slice and top at density 0.62 with the chains
                                  10 um clear and the short SRAM branch: the top's
                                  detailed route stopped at 37 violations at the
                                  centre of the crossing, 35 after rip-up rounds
``dev-route-3``          cb0ebd1  as ``dev-route-2`` with the top at density 0.45:
                                  densest bin 0.71 (0.84 before), detailed route
                                  clean after 6 iterations; A0 top setup
                                  +11.39 ps, hold +14.28 ps by the flow
``dev-slice-signoff-1``  cb0ebd1  slice A0 of ``dev-route-3``: SIGNOFF PASS, 28 checks;
                                  setup +23.2 ps, hold +13.7 ps, drop 0.49%,
                                  outline 20,865 um²
``dev-top-signoff-1``    cb0ebd1  top A0: SIGNOFF FAIL, 26 passed; ``routing`` (a
                                  tile's process killed, exit -9, with other
                                  runs sharing memory), ``levels``, ``record`` (the
                                  slice's run was from another folder); setup
                                  +10.2 ps, hold +14.1 ps, drc and lvs clean
``dev-slice-b0-1``       cb0ebd1  slice B0: SIGNOFF PASS, 29 checks; setup +23.1 ps,
                                  hold +10.3 ps, drop 0.49%, worst data slew 76.1 ps
``own-a0-5``             19e040c  own checks of A0 with sign-off's SPEF: clock
                                  transition 73.3 ps SS, 60.0 ps FF; skew 15.6 and
                                  30.5 ps; flat hold +28.5 ps SS, +6.4 ps FF; flat
                                  setup -6.8 ps at ``u_grid_ctrl.crumb[106]``
                                  (sign-off +34.7 ps there); cells and scan passed
``dev-top-b0-1``         cb0ebd1  top B0: SIGNOFF FAIL, 29 passed, ``record`` alone
                                  (synthesized cells 48,482 against 45,692
                                  recorded); setup +12.0 ps, hold +10.1 ps, worst
                                  data slew 84.7 ps (limit 90), drop 1.64% VSS,
                                  frozen passed
``own-b0-5``             19e040c  own checks of B0 with sign-off's SPEF: as
                                  ``own-a0-5``; flat hold +2.3 ps at FF, clock
                                  transition 73.4 ps, SLVT 0.10%, hold buffers
                                  3.00% of the top's cell area
``dev-top-routing-1``    cb0ebd1  top A0 of ``dev-route-3``, sign-off's ``routing``
                                  group alone: passed, 6 items, 454 s
``own-a0-6``             b4db291  own checks of A0 on ``dev-route-3`` timed with the
                                  Liberty delays alone (K12): flat setup +8.1 ps
                                  at ``u_shot_if.outcome_q`` (SS), hold +6.4 ps
                                  (FF), clock transition 73.3 ps, skew and the B0
                                  estimate passed; ``crumb[106]`` no longer worst
``own-b0-6``             b4db291  own checks of B0, as ``own-a0-6``: flat setup
                                  +6.3 ps (SS), hold +2.3 ps (FF), clock transition
                                  73.4 ps, skew passed
``own-delay-fail-1``     b4db291  ``check-flat`` with the delay settings file
                                  missing: every ``design`` line FAIL
``make-signoff-4``       1f96a86  release run: fresh clone beside the locked limits,
                                  empty build folder, 99 min in all; ``.ci/run``,
                                  ``make signoff SIGNOFF_FLAGS=--record`` and ``make
                                  handoff`` passed; SIGNOFF PASS at all four
                                  configurations, every own check passed
``ci-check-4``           1f96a86  ``.ci/run`` of ``make-signoff-4``, empty HOME:
                                  passed, 1,126 s
``slice-signoff-8``      1f96a86  slice A0: SIGNOFF PASS, 28 checks; setup +23.2 ps,
                                  hold +13.7 ps, drop 0.49%, outline 20,865 um²,
                                  lock compared
``top-signoff-8``        1f96a86  top A0: SIGNOFF PASS, 29 checks; setup +10.2 ps,
                                  hold +14.1 ps, drop 1.64% VSS, 1.56% VDD, worst
                                  data transition 101.3 ps (limit 120), power
                                  253.2 mW with the slices
``slice-b0-6``           1f96a86  slice B0: SIGNOFF PASS, 29 checks; setup +23.1 ps,
                                  hold +10.3 ps, drop 0.49%, worst data transition
                                  76.1 ps (limit 90), frozen passed
``top-b0-signoff-5``     1f96a86  top B0: SIGNOFF PASS, 30 checks; setup +12.0 ps,
                                  hold +10.1 ps, worst data transition 84.7 ps
                                  (limit 90), drop 1.64%, frozen passed
``own-a0-7``             1f96a86  own checks of A0 in ``make-signoff-4``: flat setup
                                  +8.1 ps, hold +6.4 ps, clock transition 73.3 ps,
                                  skew 15.6 and 33.7 ps, hold buffers 3.48% and
                                  2.82%, scan traced and shifted, reset check
``own-b0-7``             1f96a86  own checks of B0: flat setup +6.3 ps, hold +2.3 ps,
                                  clock transition 73.4 ps, SLVT 0.10%, hold
                                  buffers 4.32% and 3.00%, scan passed
``handoff-2``            1f96a86  ``make handoff`` of ``make-signoff-4``: every view
                                  of both levels and revisions built, the top's
                                  views check passed in A0 and B0, 43 s
``elec-retry-2``         1f96a86  sign-off 1.6d, ``parasitics`` and ``electrical`` on
                                  the A0 top of ``make-signoff-4``, clock limit of a
                                  scratch copy of the constraints at 60 ps: passed,
                                  no clock pin judged (own check: 73.3 ps at SS)
``drc-draws-1``          1f96a86  sign-off ``drc`` alone on the A0 layouts of
                                  ``make-signoff-4`` with seeds 2 to 8 (slice) and 2,
                                  3 (top): all passed; 159 of 228 and 405 of 1,189
                                  windows covered with the release run's draw
``elec-retry-3``         4fc9195  sign-off 1.6d, ``parasitics`` and ``electrical`` on
                                  the A0 top of ``make-signoff-4`` again, clock limit
                                  of a scratch copy at 60 ps: passed, no clock pin
                                  judged; its note: nothing fails under the row
``drc-draws-2``          4fc9195  sign-off ``drc`` alone on the layouts of
                                  ``make-signoff-4``: B0 slice seeds 2 to 14, B0 top
                                  2 to 7, A0 slice 9 to 14, A0 top 4 to 7; all
                                  passed; windows outside the macros covered: slice
                                  164 of 166 (B0), top 242 (B0), 235 (A0) of 258
``ci-check-5``           42c9b8d  ``.ci/run`` on a fresh clone, empty HOME folder and
                                  empty build folder: passed, 1,351 s
``own-delay-fail-2``     05da3e5+ ``check-flat`` with both delay models on the
                                  layouts of ``make-signoff-4``: FAIL ``setup func SS
                                  default`` -6.8 ps at ``u_grid_ctrl.crumb[106]``
                                  (A0) and -6.8 ps (B0); Liberty delays +8.1 and
                                  +6.3 ps
``k12-route-1``          05da3e5+ both levels and revisions rebuilt from placement at
                                  four threads with setup repaired with ``scan_en``
                                  low: every route clean; flow setup +9.64 ps (A0
                                  top), +10.23 ps (B0 top); B0 changes 1.62% (slice),
                                  0.62% (top)
``own-a0-8``             05da3e5+ own checks of A0 on ``k12-route-1`` with sign-off's
                                  SPEF, both delay models: flat setup +9.5 ps and
                                  +9.5 ps (SS), hold +12.0 ps (FF), clock transition
                                  71.4 ps, skew passed
``own-b0-8``             05da3e5+ own checks of B0, as ``own-a0-8``: flat setup
                                  +9.8 ps and +9.8 ps (SS), hold +10.7 ps (FF),
                                  clock transition 71.4 ps, skew passed
``spares-dev-1``         05da3e5+ both levels placed with the spare cell stage: slice
                                  81 groups (22 dense), pitch 13.85 um, 0.96% of the
                                  logic area; top 91 groups (44 dense), 21.08 um,
                                  1.04%; farthest logic cell 16.2 um (slice), 35.9 um
                                  (top); top route clean
``spare-check-fail-1``   4508c07  floorplan check on a copy of the slice's placed
                                  database with two groups in three removed: FAIL
                                  ``spare share`` 0.32%, FAIL ``spare distance``
                                  28.7 um (at most 20)
``keep-fail-1``          05da3e5+ ``check-keep`` on the B0 databases of
                                  ``make-signoff-4``: passed; on copies with one macro
                                  moved and one strap cut at each level: FAIL
                                  ``macros`` and FAIL ``VDD wiring`` (slice), FAIL
                                  ``macros`` and FAIL ``VSS wiring`` (top)
``views-shift-1``        05da3e5+ ``make handoff`` with shift models on a copy of
                                  the ``make-signoff-4`` build: 62 checks passed, shift
                                  arcs within 5.45 ps; ``check-views-wrong``: the FF
                                  shift model given as SS fails on timing alone
``spares-signoff-1``     55efa7f  ``make signoff`` with spare cells, before the K12
                                  fix, stopped during the top: slice A0 SIGNOFF PASS
                                  (setup +14.5 ps, hold +13.6 ps, drop 0.62%); top A0
                                  ``slack`` FAIL, -2.9 ps at SS from ``cmd_ready`` to
                                  ``u_shot_if.waiting_q``
``spares-signoff-2``     37872b3  ``make signoff`` with spare cells and the K12 fix:
                                  SIGNOFF PASS slice A0 (29) and B0 (30); top A0 and
                                  B0 passed every check but ``record`` (cell area
                                  10,567 um² against 10,171); own checks passed but
                                  ``clock transition SS`` 86.6 ps at
                                  ``clkbuf_5_5__f_clk/A`` (80) in both revisions, a
                                  143 um tree net down the vertical arm
``release-try-1``        8e568ba  release run from a fresh clone: ``.ci/run`` passed
                                  (1,756 s, beside ``spares-signoff-2``); stopped in
                                  ``make signoff`` once ``spares-signoff-2`` had shown
                                  the clock transition miss, which its layout repeats
``cts-fix-1``            8e568ba+ top rebuilt from the clock tree with its register
                                  tree's wires buffered every 60 um: route clean;
                                  sign-off ``parasitics``, ``slack``, ``electrical``
                                  passed (A0); own ``clock transition`` 66.0 ps at SS,
                                  51.6 ps at FF; B0 top on it: ``electrical`` FAIL,
                                  ``load_slew50305/A`` 90.5 ps (90), its BUFx12f
                                  driver 97 um away, left by the slew round
``slew-fix-1``           b8d014d+ B0 top's slew round with net splitting: 2 nets
                                  split, route clean, A0 unchanged; sign-off
                                  ``parasitics``, ``slack``, ``electrical`` passed:
                                  worst data transition 85.5 ps, setup +13.0 ps,
                                  hold +0.3 ps (FF); own flat setup and hold +16.9,
                                  +9.5 ps (A0), +13.0, +7.0 ps (B0)
``elec-retry-4``         f4b9513+ sign-off 1.6d, ``parasitics`` and ``electrical`` -v
                                  on the A0 top of ``cts-fix-1`` with the clock limit
                                  of a scratch copy of its constraints at 60 ps:
                                  passed, no clock pin judged, while the own check
                                  reads 66.0 ps at SS; its note: nothing fails under
                                  the pending row
``make-signoff-5``       3a57d20  release run of release 1.1 from a fresh clone, empty
                                  build folder and HOME: ``.ci/run``, ``make signoff
                                  SIGNOFF_FLAGS=--record`` (3,982 s), ``make handoff``
                                  (89 s); every step passed; runs below
``ci-check-6``           3a57d20  ``.ci/run`` in ``make-signoff-5``: passed, 1,089 s;
                                  floorplan checks: spares 81 groups, 0.96%, 16.1 um
                                  (slice); 88 groups, 0.99%, 16.7 um (top)
``slice-signoff-9``      3a57d20  SIGNOFF PASS, 28 checks: setup +21.9 ps, hold
                                  +13.3 ps, drop 0.62%, 76,389 cells with 891 spares
``top-signoff-9``        3a57d20  SIGNOFF PASS, 29 checks: setup +16.8 ps, hold
                                  +2.3 ps, drop 1.64%, worst data transition 104.4 ps,
                                  253.6 mW, 77,213 cells with 968 spares
``slice-b0-7``           3a57d20  SIGNOFF PASS, 29 checks: setup +22.0 ps, hold
                                  +10.3 ps, drop 0.59%, worst data transition 87.1 ps
``top-b0-signoff-6``     3a57d20  SIGNOFF PASS, 30 checks: setup +13.0 ps, hold
                                  +0.3 ps, drop 1.65%, worst data transition 85.5 ps,
                                  frozen table unchanged
``own-a0-9``             3a57d20  own checks of A0 in ``make-signoff-5``, both delay
                                  models: flat setup +16.9 ps, hold +9.5 ps, clock
                                  transition 66.0 ps, skew 18.5 and 31.8 ps (FF), hold
                                  buffers 2.87% of the top's logic area; all passed
``own-b0-9``             3a57d20  own checks of B0: flat setup +13.0 ps, hold +7.0 ps,
                                  clock transition 66.0 ps, hold buffers 3.07%, SLVT
                                  0.09%, keep check passed at both levels; all passed
``handoff-3``            3a57d20  ``make handoff`` in ``make-signoff-5``: every view,
                                  shift models and spare lists; 62 checks of the top's
                                  views passed in both revisions and modes
``top-mend-1``           1de89c9+ top of both revisions laid out with a first mend of
                                  the AXI slave (flag set by either write channel);
                                  flow setup +10.0 ps (A0 ``14_vt``), +2.9 ps (B0
                                  ``4_vt``), routes clean; set aside when the new test
                                  showed a split write refused (``reset-axi-2``)
``reset-axi-1``          1de89c9+ bench ``test=reset_axi`` on the AXI slave of
                                  1de89c9: ``write behind a read, point 7, response
                                  wait 6: write answered 0, expected 2``
``reset-axi-2``          1de89c9+ the same test with split writes on a copy whose
                                  flag is set by either channel: ``address first at
                                  last low edge - 0, gap 1, phase 0: write answered
                                  2, expected 0``; on 6f5a5bd all 13 items pass
``top-mend-2``           6f5a5bd  top of both revisions laid out from the mended RTL:
                                  flow setup -36.2 ps after detailed route, +1.3 ps
                                  after ``14_vt`` (A0), +10.5 ps (B0 ``4_vt``), routes
                                  clean; sign-off ``slack``: setup +14.0 ps, hold
                                  +9.1 ps (A0)
``elec-retry-5``         5eacf51+ sign-off 1.6d, ``parasitics`` and ``electrical`` -v
                                  on the A0 top of ``top-mend-2`` with a 60 ps clock
                                  limit: passed; the own check reads 56.5 ps, under
                                  that limit, so this try shows nothing
``elec-retry-6``         5eacf51+ the same with a 50 ps clock limit: passed, no
                                  clock pin judged, while the own check reads
                                  56.5 ps at SS and 51.6 ps at FF; its note: nothing
                                  fails under the pending row
``make-signoff-6``       5eacf51  run from a fresh clone, empty build folder and HOME:
                                  ``.ci/run``, ``make signoff SIGNOFF_FLAGS=--record``
                                  (5,039 s), ``make handoff`` (83 s); every step
                                  passed; layouts equal those of ``top-mend-2``
``ci-check-7``           5eacf51  ``.ci/run`` in ``make-signoff-6``: passed, 1,207 s;
                                  floorplan checks: spares 81 groups, 0.96%, 16.1 um
                                  (slice); 91 groups, 1.04%, 36.4 um (top)
``slice-signoff-10``     5eacf51  SIGNOFF PASS, 28 checks: setup +21.9 ps, hold
                                  +13.3 ps, drop 0.62%, 76,389 cells with 891 spares
``top-signoff-10``       5eacf51  SIGNOFF PASS, 29 checks: setup +14.0 ps, hold
                                  +9.1 ps, drop 1.64%, worst data transition 103.5 ps,
                                  253.7 mW, 76,407 cells with 1,001 spares; mutants
                                  26 of 30 and 16 of 20
``slice-b0-8``           5eacf51  SIGNOFF PASS, 29 checks: setup +22.0 ps, hold
                                  +10.3 ps, drop 0.59%, worst data transition 87.1 ps
``top-b0-signoff-7``     5eacf51  SIGNOFF PASS, 30 checks: setup +8.7 ps, hold
                                  +9.6 ps, drop 1.65%, worst data transition 80.8 ps
                                  at a slice input whose view allows 81.8 ps, frozen
                                  table unchanged
``own-a0-10``            5eacf51  own checks of A0, both delay models: flat setup
                                  +13.8 ps, hold +13.3 ps, clock transition 56.5 ps,
                                  skew 18.5 and 27.4 ps (FF), hold buffers 3.42% of
                                  the top's logic area; all passed
``own-b0-10``            5eacf51  own checks of B0: flat setup +8.3 ps, hold +10.2 ps,
                                  clock transition 56.5 ps, hold buffers 3.63%, SLVT
                                  0.52%, keep check passed at both levels; all passed
``handoff-4``            5eacf51  ``make handoff`` in ``make-signoff-6``: every view,
                                  shift models and spare lists; 62 checks of the top's
                                  views passed in both revisions and modes
``drc-draws-3``          2e367f1  sign-off ``drc`` with seed 2 on the A0 and B0 tops of
                                  ``make-signoff-6``: both passed (2,016 s, 2,028 s);
                                  with the run's own draw 341 and 342 of 1,189
                                  windows, 206 and 205 of the 258 outside the macros
``ci-check-8``           2e367f1  ``.ci/run`` on a fresh clone of the records and
                                  documents after ``make-signoff-6``: passed, 1,571 s,
                                  beside the two draws of ``drc-draws-3``
``drc-draws-4``          2e367f1  sign-off ``drc`` with seeds 2 to 5 on the A0 and B0
                                  slices of ``make-signoff-6``: all eight passed
                                  (500 to 536 s); with the run's own draw 142 (A0)
                                  and 141 (B0) of 228 windows, 140 and 139 of the
                                  166 outside the SRAMs
======================== ======== =====================================================
