.. ===========================================================================
.. integration.rst  Integration notes for both levels and revisions
.. ===========================================================================

===========================
Misty-BFE Integration Notes
===========================

1 Design
========

Misty-BFE is the Bayesian spin-frequency estimator of one readout channel.
The chip places the top level ``misty_top`` once per readout channel. The
top is one hardened block. It holds logic and three SRAMs of its own around
four placements of the slice partition ``misty_slice`` (``u_slice_nw``,
``u_slice_ne``, ``u_slice_sw`` and ``u_slice_se``). Both levels are built in
ASAP7 for a core clock of 1.35 GHz, in two revisions. A0 is the first
layout. B0 is a hold and transition ECO on the routed A0 databases, with
the same function, ports, pins, outline, SRAMs, power grid and clock tree
(specification, section 11). A top is used with the slice of the same
revision, because each top is timed with that revision's slice views and
its GDS holds that revision's slice layout.

Each measured figure in these notes names the run that made it, as the
run records in ``runs/`` name runs, and a figure marked as derived is
computed from such figures or from the flow scripts. The run
``make-signoff-9`` started from a fresh clone of commit ee038b7, whose
RTL is that frozen at commit f539f07, with an empty build folder. It
consists of the CI command (``ci-check-11``, 1,368 s), then ``make
signoff`` with its record (4,710 s), which builds both levels in both
revisions and runs the sign-off of each (``slice-signoff-12``,
``top-signoff-12``, ``slice-b0-10`` and ``top-b0-signoff-9``) and the
project's own checks of A0 and B0 (``own-a0-12``, ``own-b0-12``), and
then ``make handoff`` (``handoff-6``, 72 s). Every step passed. A figure
that this run did not make keeps the name of the earlier run that made
it.

The table below gives the verdict of each level and revision in that
run, with the worst slack over both modes and the corners that each run
times. The flat rows time the top with its four slices as one netlist at
SS and FF, with sign-off's parasitics.

===== ======== ============ ====== ========== ========= ======================
level revision verdict      checks setup (ps) hold (ps) run
===== ======== ============ ====== ========== ========= ======================
slice A0       SIGNOFF PASS 28     +21.9      +13.3     ``slice-signoff-12``
top   A0       SIGNOFF PASS 29     +4.0       +7.3      ``top-signoff-12``
flat  A0       passed       \-     +4.3       +7.3      ``own-a0-12``
slice B0       SIGNOFF PASS 29     +22.0      +10.3     ``slice-b0-10``
top   B0       SIGNOFF PASS 30     +4.3       +10.4     ``top-b0-signoff-9``
flat  B0       passed       \-     +3.9       +10.3     ``own-b0-12``
===== ======== ============ ====== ========== ========= ======================

The flat slacks are taken with both of the timer's delay models, and the
hold slacks against the hold uncertainty of each revision (6 ps in A0,
10 ps in B0, section 4). The worst flat hold is at FF, at the scan input
of the top's register ``u_reduce.pair_b_west_s0[277]`` in A0 and of
``u_slice_ne/u_table_gen.entropy_row[176]`` in B0. The top's own worst
hold, timed with the slices' models, is also at FF, from the register
``u_shot_if.outcome_q`` in A0 and from the register
``u_reduce.pair_b_west_ent[92]`` in B0.

The decision time from an outcome to the next command is 290 ``clk``
cycles in both revisions, against a bound of 300 (testbench workload run,
recorded by ``top-signoff-12`` and ``top-b0-signoff-9``).

2 Outline and Pins
==================

2.1 Outlines
------------

The floorplan scripts set both outlines, the slice from its synthesized
area at 63% utilization and the top from the slice and the widths of its
two arms. The areas in the table are those that sign-off measured, and B0
has the same outlines (``slice-b0-10``, ``top-b0-signoff-9``). The top has
no core margin, but its outermost row at the north and south edges is
removed, because the rail there could take no via stack inside the die.

===== ================= ================= ================ ================== =====================
level die (um)          core (um)         core origin (um) die, core (um²)    run
===== ================= ================= ================ ================== =====================
slice 114.318 x 182.520 112.158 x 180.360 1.080, 1.080     20,865.3, 20,228.8 ``slice-signoff-12``
top   287.496 x 402.840 287.496 x 402.300 0.000, 0.270     115,815, 115,660   ``top-signoff-12``
===== ================= ================= ================ ================== =====================

The layers of each level are listed below. The abstract of the top
obstructs M1 to M7, and M8 and M9 carry its supplies, which leaves no layer
for chip wires over it.

===== ============== ================================ ============ =================
level signal layers  supply layers                    supply pins  LEF obstructions
===== ============== ================================ ============ =================
slice M1 to M6       M1, M2 rails, M5, M6 straps      M6 straps    M1 to M6
top   M1 to M7       M1, M2 rails, M7, M8, M9 straps  M9 straps    M1 to M7
===== ============== ================================ ============ =================

The slices sit 2x2 around a central cross of top logic. The vertical arm
is 58.86 um wide and the horizontal arm 37.80 um tall (derived from the
outlines). The slices are placed as follows.

============== =========== ================== ==================================
instance       orientation lower left (um)    edge facing the vertical arm
============== =========== ================== ==================================
``u_slice_nw`` R0          0.000, 220.320     east
``u_slice_ne`` MY          173.178, 220.320   west
``u_slice_sw`` MX          0.000, 0.000       east
``u_slice_se`` R180        173.178, 0.000     west
============== =========== ================== ==================================

2.2 Slice Pins
--------------

The slice has signal pins on two edges, named here as placed in R0. In
every copy the east edge faces the vertical arm, the south edge faces the
horizontal arm and the southeast corner faces the crossing. The die
height is 24 nm more than a multiple of 48 nm, which keeps the M4 pins of
a copy mirrored north to south on their tracks. The spans and pitches
below are derived from the floorplan script and the outline.

===== ===== ============================================= ===== ===================== ==========
edge  layer pins                                          count span (um)             pitch (um)
===== ===== ============================================= ===== ===================== ==========
east  M4    ``clk``, ``rst_n``, ``test_mode``,            58    y 1.080 to 12.216     0.192
            ``scan_en``, ``slice_id``, ``ctl_*``,
            ``sts_*``
east  M4    group A (``sum_m0``, candidates 0 to 7)       680   y 13.216 to 181.440   0.247
south M5    ``scan_in``, ``scan_out``                     32    x 113.238 to 107.094  0.192
south M5    group B (``sum_m1``, ``sum_m2``, candidates   734   x 106.094 to 1.080    0.143
            8 to 15)
===== ===== ============================================= ===== ===================== ==========

The north and west edges carry no signal pin. The supply pins are 17 VDD
and 17 VSS straps on M6, 0.288 um wide, one pair every 10.8 um, running
east to west across the core (derived from the power grid script).

2.3 Top Pins
------------

The top has signal pins on the west and north edges, at the outer ends of
the horizontal and vertical arms, and none on the east and south edges.
Within each group the pins follow in dictionary order of their names, and
the two layers of an edge alternate from pin to pin. The spans and pitches
are derived from the floorplan script and the outline.

===== ====== ================================================= ===== ===================== ==========
edge  layers pins                                              count span (um)             pitch (um)
===== ====== ================================================= ===== ===================== ==========
west  M4, M6 ``cmd_*``, ``shot_*``                             25    y 183.520 to 219.320  1.432
north M5, M3 ``s_axi_*``                                       106   x 115.318 to 143.351  0.264
north M5, M3 ``clk``, ``ctrl_clk``, ``ctrl_rst_n``, ``rst_n``, 42    x 143.351 to 154.459  0.264
             ``scan_en``, ``scan_in``, ``scan_out``,
             ``test_mode``
north M5, M3 ``m_axis_log_*``                                  67    x 154.459 to 172.178  0.264
===== ====== ================================================= ===== ===================== ==========

2.4 Supplies and Bumps
----------------------

The top carries both supplies on M8 and M9, which hold no signals. M8
straps 2 um wide run east to west and alternate VSS and VDD every
3.125 um. M9 straps 1.6 um wide run south to north over the whole die
height, four under each column of bump pads, 2 and 6 um on either side of
the pad centre. These M9 straps are the supply pins of the top.

Power enters through bump pads 16 um square on M9. Each rail has its pads
on a 50 um grid, and the grid of VSS is offset from that of VDD by 25 um
in both directions. The two rails together fill half of 11 columns by 16
rows of pad places 25 um apart. Counted from 0 at the southwest corner,
VDD takes the places whose column and row are both even, and VSS those
whose column and row are both odd. The pattern is centred on the die,
with the pad edges 10.748 um inside the west and east edges and 5.920 um
inside the south and north edges. The pads are not drawn in the layout
of the top. Their positions are the feed points of the static drop
analysis, three along each of the four straps under a pad, as
``signoff/top_bumps.toml`` lists them and as the drop checks of
``top-signoff-12`` and ``top-b0-signoff-9`` read them. The table below is
derived from that file and the power grid script.

==== ==== ============== ================== ================== ===== ========= ===========
rail pads columns x rows first centre (um)  last centre (um)   pitch M9 straps feed points
==== ==== ============== ================== ================== ===== ========= ===========
VDD  48   6 x 8          18.748, 13.920     268.748, 363.920   50 um 24        576
VSS  40   5 x 8          43.748, 38.920     243.748, 388.920   50 um 20        480
==== ==== ============== ================== ================== ===== ========= ===========

3 Power and Static Drop
=======================

3.1 Supply Power
----------------

Sign-off takes the power of the final netlist, with its extracted
parasitics, on the testbench's workload run at the functional period and
the typical corner (0.7 V, 25 C). The figure of the top includes its four
slices, each taken at the power of the sign-off run of the slice, and each
SRAM is taken at the fixed power of the specification, section 9. The
currents are derived at 0.7 V and flow in each rail.

================================ ======== ============ ============ ======================
level                            revision power (mW)   current (mA) run
================================ ======== ============ ============ ======================
slice                            A0       56.8         81.1         ``slice-signoff-12``
slice                            B0       56.9         81.3         ``slice-b0-10``
top with its four slices         A0       253.5        362.2        ``top-signoff-12``
top with its four slices         B0       254.0        362.8        ``top-b0-signoff-9``
================================ ======== ============ ============ ======================

The top's logic and SRAMs alone draw 26.4 mW in A0, of which its SRAMs
are 9 mW (derived). Eight channels of A0 draw 2.03 W, or 2.90 A in each
rail (derived).

3.2 Static Drop
---------------

The static drop of each rail may be at most 3% of the supply, and the
budget is shared between the levels because their drops add. The slice
takes 1.0%, measured from its M6 pins as ideal sources. The top takes
2.0%, measured from the bump pads as ideal sources to its cells and to
the slices' pins. The drops of each rail are listed below, as a share of
the 0.7 V supply and in mV.

===== ======== ===== ================ ================ ======================
level revision share VDD              VSS              run
===== ======== ===== ================ ================ ======================
slice A0       1.0%  0.57% (4.00 mV)  0.62% (4.36 mV)  ``slice-signoff-12``
slice B0       1.0%  0.57% (4.00 mV)  0.59% (4.16 mV)  ``slice-b0-10``
top   A0       2.0%  1.56% (10.9 mV)  1.64% (11.5 mV)  ``top-signoff-12``
top   B0       2.0%  1.57% (11.0 mV)  1.65% (11.5 mV)  ``top-b0-signoff-9``
===== ======== ===== ================ ================ ======================

Each level keeps within its share in both revisions. The slice's worst
points are cells at its east edge near its south corner (112.7, 5.7 um);
the top's worst points
are at the supply pins of ``u_slice_ne`` (VDD) and ``u_slice_se`` (VSS),
at x 230.337 um. Added, the two levels of A0 drop 2.13% on VDD and 2.26%
on VSS, within the 3% of the supply (derived).

3.3 Supply at the Bumps
-----------------------

Because the drop analysis feeds each pad as an ideal source, the whole
3% is spent inside the top. The chip's grid must hold each of the 88 pads
at the supply, and any drop in the package, the bumps and the chip's
distribution is budgeted apart from the 3%. It must connect all pads of
both rails, since the analysis assumed all of them. Each top then draws
about 362 mA in each rail (A0, derived), on average 7.5 mA through a VDD
pad and 9.1 mA through a VSS pad. The share of each pad follows the grid
and the load, and no figure per pad is on record.

4 Clocks
========

Both clocks come from the chip's clock controller.

============ ============ =========== ========= ========== ===============================
clock        port         func period frequency shift      relation
============ ============ =========== ========= ========== ===============================
``clk``      ``clk``      740.741 ps  1.35 GHz  10 ns      core clock
``ctrl_clk`` ``ctrl_clk`` 1481.481 ps 675 MHz   10 ns      ``clk`` divided by two
============ ============ =========== ========= ========== ===============================

``ctrl_clk`` must be ``clk`` divided by two and rise with every second
rising edge of ``clk``. The paths between the clocks are timed as
synchronous paths of one ``clk`` period and carry no synchronizer. Clocks
that are not related in this way must not drive the two ports. The two
clock ports may differ by at most 15 ps in either direction, and the
constraints add this skew to the uncertainty of all paths between the
clocks, as the table below shows. In shift mode both clocks run at
100 MHz and rise together, with the same uncertainties.

=================================== ============ ============== ==============
paths                               setup (ps)   hold, A0 (ps)  hold, B0 (ps)
=================================== ============ ============== ==============
within ``clk`` or ``ctrl_clk``      22           6              10
between ``clk`` and ``ctrl_clk``    37           21             25
=================================== ============ ============== ==============

Each input, the clock ports included, is timed as driven by a
BUFx4_ASAP7_75t_R, and each output with a 10 fF load. Each input that
reaches logic has a buffer at its port, put in at placement. Each output
that logic drives has one too, which the routed ECO of the A0 top puts in
where no earlier stage has. The only such output is ``cmd_valid`` at the
top, and the slice has none. In the build of ``make-signoff-9`` no
earlier stage had put a buffer on ``cmd_valid``, so the routed ECO added
its port buffer.

Clock nets inside are held to 80 ps of transition in both revisions.
The padding chain of each SRAM clock pin stands 10 um outside the SRAM,
level with that pin, and the last buffer of every chain is a BUFx8. The
tree builder can hang all the leaf buffers of a clock gate on the gate
itself, spread over a long stretch of an arm. The last A0 round of the
top (``15_clock``, section 9.1) splits the loads of such a gate in two
halves, each behind a buffer that the gate drives. In this layout it
split the gates ``u_reduce.u_gate_pair_b_east.u_icg`` and
``u_reduce.u_gate_pair_b_west.u_icg``.

The own clock transition check walks every pin that a clock reaches,
tree and padding buffers included, at SS and FF with sign-off's
parasitics. In both revisions it read the worst of the 49,160 clock pins
of the flat layout at SS at the clock pin of the top's register
``u_reduce.total_a_s0[151]``, at 62.7 ps, and at FF at the input of the
buffer ``u_slice_se/sram_clock_branch``, at 51.6 ps (``own-a0-12``,
``own-b0-12``). Both are under the limit of 80 ps. The top's register
tree has its wires buffered every 60 um. The clock checks of sign-off
judge the clock pins of the registers at TT only (47.2 ps at the top,
33.2 ps in the slice, ``top-signoff-12``, ``slice-signoff-12``), and its
electrical check judges no clock pin (section 12).

Sign-off measures the mean clock arrival at the port registers of each
level, from which the port budgets of section 5 are counted. These
insertion delays are listed below.

===== ======== ============ ======== ======== ======== ======================
level revision clock        SS (ps)  TT (ps)  FF (ps)  run
===== ======== ============ ======== ======== ======== ======================
slice A0       ``clk``      239.4    179.9    146.2    ``slice-signoff-12``
slice B0       ``clk``      239.4    179.9    146.2    ``slice-b0-10``
top   A0       ``clk``      448.3    329.1    261.5    ``top-signoff-12``
top   A0       ``ctrl_clk`` 437.6    321.9    253.3    ``top-signoff-12``
top   B0       ``clk``      448.2    329.1    261.4    ``top-b0-signoff-9``
top   B0       ``ctrl_clk`` 437.6    321.9    253.3    ``top-b0-signoff-9``
===== ======== ============ ======== ======== ======== ======================

The skews are listed below. Sign-off measures the slice alone, and the
own check measures the flat layout of the top with its slices.

=============================== ======= ============================= ======================
figure                          limit   measured                      run
=============================== ======= ============================= ======================
skew of the slice alone, A0     60 ps   16.6 ps                       ``slice-signoff-12``
skew of the slice alone, B0     60 ps   16.6 ps                       ``slice-b0-10``
skew within a slice, flat A0    60 ps   18.5 ps (FF), 15.0 ps (SS)    ``own-a0-12``
skew across levels, flat A0     120 ps  29.5 ps (FF), 31.4 ps (SS)    ``own-a0-12``
skew within a slice, flat B0    60 ps   18.4 ps (FF), 15.0 ps (SS)    ``own-b0-12``
skew across levels, flat B0     120 ps  29.5 ps (FF), 32.0 ps (SS)    ``own-b0-12``
=============================== ======= ============================= ======================

5 Port Budgets
==============

A port budget is the delay outside the block, counted from the mean clock
arrival at the port registers. The minimum delay is 0 at all ports, and
the budgets are the same in A0 and B0. The top's budgets in functional
mode are listed below.

===== ============================================ ============ ======================== ========================
edge  ports                                        clock        inputs (ps)              outputs (ps)
===== ============================================ ============ ======================== ========================
west  ``shot_valid``, ``shot_outcome``,            ``clk``      480                      \-
      ``cmd_ready``
west  ``shot_ready``, ``cmd_valid``,               ``clk``      \-                       480
      ``cmd_delay``, ``cmd_index``
north ``s_axi_*``, ``m_axis_log_*``                ``ctrl_clk`` 666.667 (45%)            666.667 (45%)
north ``test_mode``                                ``clk``      370                      \-
north ``scan_in[15:0]``, ``scan_out[15:0]``        ``clk``      0 outside, 7,000 inside  0 outside, 7,000 inside
north ``scan_in[17:16]``, ``scan_out[17:16]``      ``ctrl_clk`` 0 outside, 7,000 inside  0 outside, 7,000 inside
north ``scan_en``                                  ``clk``      held at 0, not timed     \-
north ``rst_n``                                    \-           740.741 inside           \-
north ``ctrl_rst_n``                               \-           1,481.481 inside         \-
===== ============================================ ============ ======================== ========================

The west budget leaves about 239 ps of each cycle inside the top, and the
north budget about 793 ps, after 22 ps of setup uncertainty (derived).
Because the scan ports carry data only while shifting, they keep the shift
bound of 7 ns inside the block in functional mode as well. The resets are
asserted asynchronously. Their paths to the first synchronizer stage and
to the port gates are bounded to one period of the clock of their domain,
with no hold check. The top's budgets in shift mode are listed below.

===== ======================================================== ============ =====================
edge  ports                                                    clock        in and out (ps)
===== ======================================================== ============ =====================
west  ``shot_*``, ``cmd_*``                                    ``clk``      3,000
north ``scan_en``, ``test_mode``, ``scan_in[15:0]``,           ``clk``      3,000
      ``scan_out[15:0]``
north ``s_axi_*``, ``m_axis_log_*``, ``scan_in[17:16]``,       ``ctrl_clk`` 3,000
      ``scan_out[17:16]``
north ``rst_n``, ``ctrl_rst_n``                                \-           7,000 inside
===== ======================================================== ============ =====================

The slice's budgets, on ``clk`` and set from the widths of the top's arms,
are listed below.

===== ============================================================ =========== ============
mode  ports                                                        inputs (ps) outputs (ps)
===== ============================================================ =========== ============
func  ``ctl_*``, ``rst_n``, ``slice_id``, ``scan_en``,             150         \-
      ``test_mode``, ``scan_in``
func  ``sum_*``, ``sts_*``, ``scan_out``                           \-          400
shift all ports                                                    3,000       3,000
===== ============================================================ =========== ============

6 Resets
========

Each clock has an active-low reset, asserted asynchronously and
released through a two-flop synchronizer on its clock. The minimum length
below holds for either reset alone and for both together, and it covers
a transfer between the clocks that is in flight when the reset starts
(specification, section 7).

============== ============ ==================================== ======================
reset          clock        minimum length                       in time
============== ============ ==================================== ======================
``rst_n``      ``clk``      16 ``clk`` cycles                    11.85 ns
``ctrl_rst_n`` ``ctrl_clk`` 8 ``ctrl_clk`` cycles                11.85 ns
both           \-           each held for 16 ``clk`` cycles      11.85 ns
============== ============ ==================================== ======================

The outputs take the values below while a reset is asserted.

=============================================== ============== ====================================
outputs                                         reset          value
=============================================== ============== ====================================
``shot_ready``, ``cmd_valid``                   ``rst_n``      low from the assertion
``cmd_delay``, ``cmd_index``                    ``rst_n``      zero from the fourth ``clk`` edge
AXI readies and valids, ``m_axis_log_tvalid``   ``ctrl_rst_n`` low from the assertion
``s_axi_bresp``, ``s_axi_rresp``,               ``ctrl_rst_n`` zero from the fourth ``ctrl_clk``
``m_axis_log_tlast``                                           edge
=============================================== ============== ====================================

``rst_n`` alone returns the core to idle. Commands and outcomes in flight
are dropped, the registers take their reset values and the shot log is
emptied. AXI accesses taken during the reset end with SLVERR, and a
transfer between the clocks that is in flight is dropped and counted in
``XFER_DROPPED``. ``ctrl_rst_n`` alone stops the AXI and stream ports,
which accept and offer nothing, while the core keeps running. A transfer
in flight is dropped and counted, and a stream beat not yet taken is
dropped with its record. Both resets together, overlapping in either
order, restart all counts at zero. The delay table keeps its contents
through both resets. The whole rule is in Misty-BFE Interface, section 5.

An access may start in the first cycle after a reset ends. After
``ctrl_rst_n`` the readies rise at the fourth ``ctrl_clk`` edge after the
release, so an access offered in the first cycle is taken at the fifth.
After ``rst_n`` an access offered in the first cycle ends with OKAY. The
estimator stays idle until ``CONTROL.RUN`` is set. The pulse sequencer
must drop an armed shot and any outcome not yet accepted when it sees
``rst_n`` asserted, and must not offer an outcome for a command that it
took before the reset (Misty-BFE Interface, section 2.1).

While ``test_mode`` is high the synchronizers are bypassed and the resets
inside follow the ports directly. The gates on the port valid and ready
outputs keep their synchronizer, and open two edges after their reset is
released.

7 Scan
======

Scan is full. Every flop of both levels is a scan flop (SDFH, with a QN
output only), except the stages of the reset synchronizers and of the
port gates at the top, and the spare flops (section 8), whose clock and
data are tied low and which are in no chain. The chains exist only in the final netlists,
because the flow stitches them after placement. The RTL drives
``scan_out`` low and ties the slices' scan inputs. The chains are listed
below, with their lengths in flops. The lengths are those that the scan
stitch of each level reported in the build of ``make-signoff-9``, and the
lengths of the top's first 16 chains add chain i of each slice to the
top's segment (derived).

============= ============ ======================================================= ======================
chains        clock        path                                                    length
============= ============ ======================================================= ======================
top 0 to 14   ``clk``      ``scan_in[i]``, top segment i, chain i of               576 + 4 x 560 = 2,816
                           ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw`` and
                           ``u_slice_se``, ``scan_out[i]``
top 15        ``clk``      the same                                                567 + 4 x 545 = 2,747
top 16        ``ctrl_clk`` ``scan_in[16]``, the top's ``ctrl_clk`` flops,          144
                           ``scan_out[16]``
top 17        ``ctrl_clk`` the same for chain 17                                   144
slice 0 to 14 ``clk``      ``scan_in[i]`` to ``scan_out[i]`` of the slice          560
slice 15      ``clk``      the same                                                545
============= ============ ======================================================= ======================

No chain mixes the clocks. The flops of one clock in one level are cut in
placement order into chains of equal length, the last taking the
remainder. The B0 ECOs add no flop, so the chains are the same in both
revisions. The flops shift through their QN outputs, and a chain may
therefore invert its data. ``make check-scan`` traces each chain in the
final netlists and prints its length and polarity. The scan shift
simulation flushed every chain of both levels in both revisions
(``own-a0-12``, ``own-b0-12``).

Shifting needs ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and with
``scan_en`` it enables the clock gates. In functional mode both are held
low.

8 Spare Cells
=============

Both levels hold groups of spare cells for a logic fix in metal alone.
Each group stands in one row and holds a tie-low and a tie-high cell, a
NAND2, a NOR2, two inverters, a buffer, an AOI21, an OAI21, an AO22 (with
an inverter, a 2:1 multiplexer) and a plain flop, all LVT (specification,
section 12). The table below gives the groups of each level, as the
placement stage of ``make-signoff-9`` reported them. The dense areas are
the boxes over the control units, where a second grid adds groups.

====== ====== ============== ============= ============ ===========
level  groups in dense areas spare cells   grid pitch   spare area
====== ====== ============== ============= ============ ===========
slice  81     22             891           13.85 um     87.4 um2
top    90     42             990           21.02 um     97.1 um2
====== ====== ============== ============= ============ ===========

The four slice copies at the top hold 324 more groups, so the block
holds 414 groups (4,554 cells). ``make handoff`` writes the place of every
group of a level, its row orientation and whether it lies in a dense area
to ``misty_slice_spares.csv`` and ``misty_top_spares.csv``. A group's
cells are named ``spare_NNN_kind`` (``spare_017_nand2``, say), and its tie
net ``spare_NNN_low``. B0 keeps every group of A0 in place.

A metal-only change takes the nearest group to the logic it alters. Each
spare input that the change uses is disconnected from the tie net and
joined to its new signal, or to the group's tie-high cell for a constant
one. Its output is joined to its load, and unused inputs stay on the tie
net. The cells keep their masters and places, so only the wires change:
the routed database is read, the touched nets' wires are removed, and
the global and detailed routers rerun incrementally on them. The spare
flop needs its clock pin on a leaf net of the tree of its domain, and
its setup and hold are then timed like any other register. Sign-off's
``frozen`` check with ``base_layers`` shows that the change kept every
cell and place.

9 Hand-off
==========

9.1 Views
---------

``make handoff`` builds the views of each revision and level under
``build/handoff/REVISION/LEVEL/``, with REVISION A0 or B0 and LEVEL
``misty_slice`` or ``misty_top``. The views are written from the final
database of each level. The final A0 slice is its detailed route. The
final A0 top is its stage ``15_clock``, which follows the routed ECO, two
routed slew rounds and the threshold swaps of ``14_vt``. The swaps give
the driver of each net over the repair bound and each cell of a path
under 10 ps of setup its LVT twin, which has the same outline and pins,
so no wire changes, and take back any swap that brings hold under 5 ps.
In the build of ``make-signoff-9`` they swapped 16 cells, all for setup,
and took none back. ``15_clock`` then judges every clock gate. Where the
worst load of a gate reads more than 65 ps as routed (the clock limit of
80 ps less a margin of 15 ps), it splits the gate's loads in two halves
along their longer span and puts each half behind a new BUFx12, placed
at the centroid of its loads and driven by the gate. It repairs nothing
else. In that build it split two gates (section 4) and added 4
instances to the 81,118 of ``14_vt``. The final B0 databases are those
of section 9.2. The files of a level are listed below, with LEVEL
standing for the name of the level.

========= ============================== ========================================================
view      files                          contents
========= ============================== ========================================================
GDS       ``LEVEL.gds``                  layout of the level, with the top holding its slices'
                                         layout
LEF       ``LEVEL.lef``                  abstract with the outline, the signal pins on their
                                         layers and edges, the supply pins and obstructions
                                         over the routing layers that the level uses
                                         (section 2.1)
Liberty   ``LEVEL_SS.lib``,              timing models at SS, TT and FF of the functional mode,
          ``LEVEL_TT.lib``,              with ``test_mode`` held at 0
          ``LEVEL_FF.lib``
Liberty   ``LEVEL_shift_SS.lib``,        timing models at SS and FF of the scan shift mode,
          ``LEVEL_shift_FF.lib``         with ``test_mode`` held at 1 and ``scan_en`` free
netlist   ``LEVEL.v``                    final netlist, the top holding the four slices as
                                         instances
SPEF      ``LEVEL_rcmax.spef``,          parasitics of the routed level, one extraction in all
          ``LEVEL_typical.spef``,        three files
          ``LEVEL_rcmin.spef``
SDC       ``LEVEL_func.sdc``,            constraints of both modes as signed off, in B0 with
          ``LEVEL_shift.sdc``, in B0     the A0 files that they read
          also ``LEVEL_func_b0.sdc``
          and ``LEVEL_shift_b0.sdc``
spares    ``LEVEL_spares.csv``           each spare group's name, place in um, row orientation
                                         and dense area (section 8)
========= ============================== ========================================================

The corners of the Liberty models are those of the kit's cell libraries.

====== ========= ============
corner voltage   temperature
====== ========= ============
SS     0.63 V    100 C
TT     0.70 V    25 C
FF     0.77 V    0 C
====== ========= ============

The following points apply to the views.

* Each SRAM is an empty cell of its macro name in the GDS, because the
  kit has no layout of its fakeram SRAMs. The chip's stream must supply
  their layout or keep them as black boxes, as DRC and LVS of both levels
  did.
* The SRAM Liberty views are typical only (0.7 V, 25 C), and the SDCs
  derate their delays by 10% at each corner.
* The three SPEF files of a level are the same extraction, because the
  kit's extraction rules hold a single process corner. They are named
  for the corners that usually pair with them (maximum RC with SS,
  typical with TT, minimum RC with FF).
* The top's abstract and models are written from its final database, its
  models one corner per session with the slice model of the same corner
  and revision. The slice's abstract and models are the views with which
  the top of the same revision was built and signed off.
* The functional models of the top hold ``scan_en`` at 0, while the
  slice's leave it free, as the top was built with them. Chip-level scan
  must time the scan ports with the shift models. These are written from
  the ``shift`` SDC of their revision without its port drivers, one
  corner per session, and the top's with the slice's shift model of the
  same corner and revision. The SDC holds ``scan_en`` at 1, but the model
  writer frees it, so that the shift models also hold its setup and hold
  arcs into the scan flops.
* Every model of B0 carries the B0 data transition limit of 90 ps, and
  every model of A0 the limit of 120 ps. The B0 slice's functional models
  are written with the A0 functional constraints, whose port budgets B0
  keeps, and with the B0 limit. The four unused address inputs
  ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` of the top reach no
  timed path, and its models of both revisions give them the cell
  library's default of 320 ps.
* The B0 top contains SLVT cells of the kit (asap7sc7p5t_28_SL). Chip
  views that read the B0 top must include the kit's SLVT library. The A0
  top uses only the LVT and RVT cells that both levels use.
* The B0 SDCs read those of A0 and change only the hold uncertainty and
  the data transition limit.
* Every delivered SDC sources ``/opt/signoff/sdc.tcl``, the procedure of
  the sign-off installation that counts the port budgets from the mean
  clock arrival at the port registers. A chip timer must provide it, or
  replace it by the clock latencies of section 4 that it stands for.

``make handoff`` ends with the check of the top's views in each revision
(``checks/top_views.tcl``). It compares the top's LEF, SS model and
netlist with its DEF on all 240 pins, and the SS model's port constraints
and output arcs with the extracted top, which the model may not beat by
more than 1 ps nor trail by more than 30 ps. A second session of each
revision compares the SS shift model in the same way with the extracted
top in shift mode, on every port that the ``shift`` SDC gives a delay.
It fails when a scan port (``scan_in``, ``scan_out`` or ``scan_en``) is
missing from the model or lacks its setup and hold or output arcs.
``make check-views-wrong`` gives the FF model of each mode as the SS one,
and passes only when the check rejects both on timing alone. Section 12
gives what ran.

9.2 The B0 ECO
--------------

B0 is delivered as scripts that run on the routed A0 databases, with no
change to the RTL or the tests. The Makefile's B0 section builds it in
``build/slice_b0`` and ``build/top_b0``, starting from the final A0
database of each level, and make builds A0 first where it is missing.
The stages are listed below.

===== ========== =========================== ==================================================
level stage      script                      action
===== ========== =========================== ==================================================
slice ``1_eco``  ``flow/eco.tcl``, repair    transitions and capacitance, then setup, then hold
                                             with 8 ps in hand, on the routed A0 slice
top   ``1_eco``  ``flow/eco.tcl``, repair    the same on the final A0 top, with 4 ps of hold
                                             in hand
top   ``2_vt``   ``flow/vt_swap.tcl``        SLVT twin for the driver of each net over 85 ps
                                             and each cell of a path within 10 ps of setup
top   ``3_slew`` ``flow/eco.tcl``, slew      stronger drivers and new routes for the nets
                                             over 85 ps that swaps cannot mend
top   ``4_vt``   ``flow/vt_swap.tcl``        swaps for what ``3_slew`` leaves
===== ========== =========================== ==================================================

The repair bound of 85 ps lies 5 ps under the B0 limit of 90 ps, to
cover the difference between the flow's extraction and sign-off's. No
stage swaps or resizes a cell that drives a clock net, so B0 keeps the
A0 clock tree as built. The top repairs hold with 4 ps in hand and the
slice with 8 ps. Flat timing reads hold inside the slice up to 6 ps
worse than the slice alone, while the top's own paths do not carry that
difference, and with 8 ps the top's ECO added 705 hold buffers and its
route did not close (``top-b0-4``).

The make targets of B0 are listed below. The B0 top is built and timed
with the B0 slice views.

========================= ====================================================================
target                    result
========================= ====================================================================
``make b0``               all targets below
``make slice-b0``         the slice's ECO with its final DEF, netlist and SPEF
``make slice-b0-gds``     the B0 slice GDS
``make slice-b0-views``   the B0 slice abstract and timing views at SS, TT and FF
``make top-b0``           the top's four stages with its final DEF, netlist and SPEF
``make top-b0-gds``       the B0 top GDS, with the B0 slice GDS inside
========================= ====================================================================

The constraints of B0 are ``constraints/*_b0.sdc``, and its sign-off
configurations are ``signoff/slice_b0.toml`` and ``signoff/top_b0.toml``,
which add ``signoff/b0.limits.toml`` and a ``[frozen]`` table on the A0
database. The changes that each stage made in the build of
``make-signoff-9`` are listed below, as the flow reported them.

===== ========== ================================================================ =======
level stage      changes                                                          share
===== ========== ================================================================ =======
slice ``1_eco``  1,025 buffers added, 99 cells resized, of 79,705                 1.41%
top   ``1_eco``  401 buffers added, 107 cells resized, of 81,122                  0.63%
top   ``2_vt``   250 cells to SLVT (88 drivers over 85 ps, 162 for setup)         0.31%
top   ``3_slew`` no driver upsized and 2 nets split, 33 hold buffers added and    0.05%
                 9 cells resized by the hold repair, none moved, no router
                 violation
top   ``4_vt``   1 cell to SLVT                                                   0.00%
===== ========== ================================================================ =======

Sign-off's data transition check of the B0 top comes nearest its limit
at SS on the input ``A`` of the cell ``_086461_``, at 86.5 ps against the
limit of 90 ps (``top-b0-signoff-9``).

10 Estimates
============

The 27 SRAMs are the kit's fakeram macros, whose Liberty views are typical
only. The figures that rest on them are estimates. These are:

* each setup and hold slack of a path that starts or ends at an SRAM,
  and with it the worst slacks of section 1, which cover such paths,
* the arcs of the Liberty models that pass through an SRAM,
* the padding of each SRAM clock pin to the mean register arrival, and
  the skews that include those pins,
* the supply power of both levels, in which each SRAM is taken at the
  fixed power of the specification (16 mW of each slice's 56.8 mW in A0,
  9 mW of the top's 26.4 mW),
* the static drops, which are taken at that power.

11 Changes from A0 to B0
========================

The table below compares the revisions. Function, ports, pins and their
order, outlines, SRAMs, power grid, clock tree, port budgets and scan
chains are the same in both.

=============================== ================= ============================= ========================================
item                            A0                B0                            run
=============================== ================= ============================= ========================================
hold uncertainty                6 ps              10 ps                         constraints
hold uncertainty between clocks 21 ps             25 ps                         constraints
data transition limit           120 ps            90 ps                         constraints
transition bound of the repair  105 ps (top)      85 ps                         Makefile
hold kept in hand by the ECO    \-                8 ps slice, 4 ps top          Makefile
slice cells changed             \-                1.41% (1,025 added, 99        ``make-signoff-9``
                                                  resized of 79,705)
top cells changed               \-                0.99% (803 changes in four    ``make-signoff-9``
                                                  stages, derived)
SLVT cells of the top           none              248 (0.33%)                   ``own-b0-12``
clock tree                      as built          unchanged                     ``slice-b0-10``, ``top-b0-signoff-9``
slice setup, hold               +21.9, +13.3 ps   +22.0, +10.3 ps               ``slice-signoff-12``, ``slice-b0-10``
top setup, hold                 +4.0, +7.3 ps     +4.3, +10.4 ps                ``top-signoff-12``, ``top-b0-signoff-9``
worst slice data transition, SS 87.1 ps           87.1 ps                       ``slice-signoff-12``, ``slice-b0-10``
worst top data transition, SS   107.6 ps          86.5 ps                       ``top-signoff-12``, ``top-b0-signoff-9``
slice cell area                 9,605.2 um²       9,682.9 um²                   ``slice-signoff-12``, ``slice-b0-10``
top cell area                   10,307.4 um²      10,339.8 um²                  ``top-signoff-12``, ``top-b0-signoff-9``
slice power                     56.8 mW           56.9 mW                       ``slice-signoff-12``, ``slice-b0-10``
top power with slices           253.5 mW          254.0 mW                      ``top-signoff-12``, ``top-b0-signoff-9``
=============================== ================= ============================= ========================================

B0 changes no cell of the clock tree. Its stages leave every cell that
drives a clock net as A0 built it, and the frozen check of sign-off
found no change to the clock tree, ports, logic, pins or outline of
either level (``slice-b0-10``, ``top-b0-signoff-9``), and the own keep
check found every macro and all supply wiring as A0 left them
(``own-b0-12``). Sign-off proved the
final B0 netlists of both levels equal to the synthesized netlists and
the RTL, as it did those of A0.

12 Not Run or Not Verified
==========================

The run ``make-signoff-9`` passed the CI command (``ci-check-11``,
1,368 s), gave SIGNOFF PASS at all four configurations with the locked
limits compared, and passed ``make handoff`` (``handoff-6``, 72 s),
whose check of the top's views passed in both revisions and both modes.
Every own check of both revisions passed. The following were not run,
or were run but not verified in full.

* Sign-off's electrical check applies no transition limit to the pins of
  a propagated clock network. This stands in ``signoff/pending`` as a row
  whose reason starts with ``tool:``, and the own check ``clock
  transition`` of ``make check-skew`` stands in for it at SS and FF
  (section 4). With the clock limit of a scratch copy of the constraints
  lowered to 50 ps, the electrical check still named no clock pin on the
  A0 top laid out as in ``make-signoff-6`` (``elec-retry-6``), where the
  own check reads 56.5 ps at SS and 51.6 ps at FF. On the layout of
  ``make-signoff-7`` the electrical check passed at the 80 ps limit
  while the own check read 81.1 ps at SS at a clock pin, and it passed
  again with a 50 ps limit (``elec-retry-7``). On the A0 top of commit
  ee038b7, laid out as in ``make-signoff-9``, it passed once more with a
  50 ps limit, judging no clock pin (``elec-retry-8``), while the own
  check reads 62.7 ps at SS on that layout (``own-a0-12``).
* The equivalence and RTL checks of the top hold the slices' scan inputs
  at 0, as the RTL ties them. The RTL check rests 3 of 28,765 compare
  points of the slice and 8 of 29,341 of the top on 20,000 random cycles
  (``slice-signoff-12``, ``top-signoff-12``).
* The four-state reset check simulates the RTL, not a netlist. The scan
  shift simulation does not time the shift, which sign-off times in shift
  mode. No test patterns were generated, and no capture mode (``test_mode``
  high, ``scan_en`` low) was constrained or timed.
* LVS traces metal and vias to the cells' pins, since the kit has no LVS
  deck, and traces the slices to their pins at the top. The SRAMs have no
  layout.
* DRC runs the flow's KLayout deck on a sample of 10 um windows, drawn
  anew in each sign-off run. In ``make-signoff-9`` it drew 46 of the
  slice's 228 windows in each revision (``slice-signoff-12``,
  ``slice-b0-10``) and 238 of the top's 1,189 in each revision
  (``top-signoff-12``, ``top-b0-signoff-9``). The slice's layout is the
  same as in ``make-signoff-6``, whose A0 draw covered 45 of the 166
  windows outside its SRAMs, counted by ``runs/drc_windows.py``
  (``slice-signoff-10``). Four further draws of the slice in each
  revision (``drc-draws-4``) passed, and with the run's own they covered
  142 of 228 windows in A0 (140 of the 166 outside its SRAMs) and 141 in
  B0 (139). A further draw of the top in each revision
  (``drc-draws-5``) passed, and with the run's own it covered 345 of
  1,189 windows in A0 and 347 in B0, 207 of the 258 outside its slices
  and SRAMs in each. No run covered every window.
* Antennas were not judged, because the kit has no antenna rules.
* The drop is static. Dynamic drop and current density were not judged.
* Sign-off takes the Liberty delays alone. The flow's timer adds a delay
  where one net drives several inputs of a gate. The flow repairs setup
  with it, and the own timing checks time with both delay models and
  pass with both (``own-a0-12``, ``own-b0-12``, design review K12).
* The spare cells have not been used for a metal-only change, so the
  procedure of section 8 is not exercised. The spare flops have no clock
  and are untimed.
* The 15 ps skew between the clock ports is assumed of the chip's clock
  controller, and no chip-level clock has been timed with the top.
* No per-pad current is on record.
