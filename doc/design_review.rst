.. ===========================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ===========================================================================

=========================
Misty-BFE Design Review
=========================

1 Scope
=======

The plan was reviewed twice before design work, each time by readers who
had no part in it and worked from the requirements and the plan alone. The
first round gave findings R1 to R10. The second gave cases C1 to C5, found
by reading only. The findings K1 to K9 of section 3 came from reading the
signed-off layouts of both revisions before the hand-off, and K10 to K12
from the release runs and trials after it. Every finding below is stated as its failing case, with
its severity, the fix that the specification now carries (or the reason
for none), and the test or run that covers it.

2 Findings
==========

The table below lists the findings of both rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - cover
   * - R1
     - 4096 H2(1/2) is 4096, one code above the 12-bit entropy word, so every
       L0 from 2022 to 2074 wrapped to 0 and the most informative points lost
       their entropy.
     - serious
     - The entropy saturates at 4095 in the generator and the model
       (specification 3.2).
     - model self-test; bench run ``test=review``
   * - R2
     - With every west input registered first, ``cmd_valid`` fell two edges
       after ``cmd_ready`` and a sequencer holding ``cmd_ready`` high took a
       command twice. ``shot_ready`` fell a cycle late.
     - serious
     - Outputs come from flops. Inputs pass one or two gates of
       qualification before their first flop, and both handshakes drop in
       the cycle after a transfer (interface 2.1).
     - bench run ``test=review``; placed timing of the west inputs
   * - R3
     - A reset of one domain alone left the two toggle bits of a transfer
       unequal, so the core repeated the last access with reset address
       and data.
     - serious
     - Either reset returns both ends of every transfer to idle, and the
       transfer in flight is dropped and counted (interface 5).
     - bench run ``test=reset_xfer``
   * - R4
     - The scale shift ignored the outcome. After an outcome at the
       likelihood clamp the peak lane input fell to a few codes and the
       moments understated the variance.
     - serious
     - Each slice keeps the leading one of both outcomes' products for
       every candidate, and the shift follows the observed outcome
       (specification 3.4 and 3.5).
     - model self-test; bench run ``test=review``
   * - R5
     - The predict-only pass wrote nothing, so the first update after start
       or after a rebuild used a stale shift and overflowed the 32-bit word.
     - serious
     - The predict-only pass supplies the exponents, and a build writes the
       peak at 2^30 (specification 3.5 and 3.7).
     - model self-test; bench run ``test=review``
   * - R6
     - Port valid and ready outputs held for two edges after a reset was
       asserted, so a log beat taken then was lost.
     - serious
     - Every port valid and ready output is gated by an asynchronously
       asserted copy of its own domain's reset (interface 5).
     - bench runs ``test=reset_core`` and ``test=reset_ctrl``
   * - R7
     - A narrowing at span 63 wrapped the span to row 0.
     - minor
     - The span holds at 63 and no rebuild starts there.
     - model self-test; bench run ``test=review``
   * - R8
     - Hold margins judged per block read 4 to 6 ps better than flat timing,
       so the B0 hold fixes would take most of the allowed change count.
     - serious
     - A0 hold margin is judged in flat timing, and the B0 change count is
       estimated at the first full pass.
     - flat timing script at the first full pass
   * - R9
     - The center crossing (about 40 x 30 um) holds far less than the
       center logic.
     - serious
     - The center logic fills the inner 80 um or so of each arm. Serializing
       the slice sums was not taken, because the requirements' top size and
       converging sums describe the parallel reduction.
     - top placement density and congestion maps
   * - R10
     - The kit ships no model of fakeram7_64x256.
     - not a fault
     - The project writes the model.
     - sign-off macros check
   * - C1
     - An asynchronously asserted reset output sampled by running logic in
       the other domain can be seen by one flop and missed by another.
     - serious
     - Each reset is synchronized in both edges in its own domain, and the
       other domain sees only the synchronized reset. The asynchronous copy
       gates the port handshakes, which also feed flops of their own domain
       (the command, ready and capture flops of the shot interface, the
       accepted-channel flags and address and data registers of the AXI
       slave, and the output flags and clock gate of the stream). Each such
       flop, or the flag that qualifies it, is cleared by the synchronized
       reset within three cycles (interface 5).
     - bench run ``test=reset_xfer``; crossings check
   * - C2
     - After a core reset, an outcome held from before the reset was taken
       as the answer to the first new command, and every later outcome was
       paired with the wrong delay.
     - serious
     - ``shot_ready`` rises only after ``shot_valid`` has been low since the
       command was taken, and the sequencer must drop its armed shot on
       reset (interface 2.1).
     - bench run ``test=reset_core``
   * - C3
     - The top's drop analysis had no power figure for the four slices.
     - serious
     - Sign-off takes each hardened block's power from its own run by
       default, and the top's configuration names it.
     - top sign-off ``ir``
   * - C4
     - No skew was budgeted between the ``clk`` and ``ctrl_clk`` ports.
     - serious
     - The interface allows 15 ps, which the constraints add to the
       uncertainty between the clocks both ways (interface 6).
     - sign-off ``slack`` in both revisions
   * - C5
     - A host write to the current delay row separated the commands from
       the tables built with the old delays.
     - serious
     - The row is captured when a build starts and serves both tables and
       commands until the next build (specification 3.2).
     - bench run ``test=axi``

3 Closure Findings
==================

The table below lists what the signed-off layouts of ``make-signoff-1``
showed on a second reading (K1 to K9) and what the release runs and
trials after it showed (K10 to K12), with the run records in
``runs/release.rst``. The release run ``make-signoff-4`` (1f96a86)
carries every fix below and signed off all four configurations, with
every own check passing (``runs/release.rst``, section 11).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - cover
   * - K1
     - The last buffer of every SRAM clock padding chain drove its SRAM pin
       at up to 92.5 ps at SS (top) and 89.2 ps (slice), over the 80 ps
       clock limit of both revisions, since the chains stood at the branch
       point and their BUFx4 drove the whole wire.
     - serious
     - The chains stand 10 um outside each SRAM, level with its clock
       pin, and the last buffer is sized for the pin (clock tree stage).
       Right at the macro a slice's chain broke the 1% drop budget
       (``slice-signoff-7``); 10 um out the slice reads 0.49%
       (``dev-slice-signoff-1``). The top over that slice routes since
       K10 is fixed.
     - own check ``clock transition`` in ``make check-skew``; runs
       ``clock-slew-probe-1``, ``top-a0-1``, ``dev-slice-signoff-1``
   * - K2
     - The own clock transition check took the ``is_clock`` property,
       which marks only the sinks' clock pins, and so never judged a
       tree or padding buffer.
     - serious
     - The check walks every pin that a clock reaches as a clock. On the
       A0 layout of ``make-signoff-1`` it fails at 92.2 ps.
     - run ``own-clock-fail-1``
   * - K3
     - Sign-off's electrical check applies no transition limit to the
       pins of a propagated clock network, so it passed K1.
     - serious
     - Open as a ``tool:`` row in ``signoff/pending``. The own check of
       K2 stands in.
     - run ``clock-slew-probe-1``
   * - K4
     - The top's stages from the clock tree on, and B0's ECO and swap
       stages, read the slices' SS view at the fast corner too, so hold
       repair at the top judged fast-corner hold from slow delays.
     - moderate
     - Each corner reads its own slice view (``FAST_ADDITIONAL_LIBS``).
     - runs ``top-a0-1``, ``top-b0-5``; flat hold in the own checks
   * - K5
     - B0's worst data transition was 89.6 ps against 90 ps at sign-off,
       and the flow read 93.2 ps on the same net: a BUFx3 driving 69 um
       of wire through the crossing for a 33 um box.
     - moderate
     - B0's swaps and routed slew round repair to 85 ps.
     - run ``top-b0-5`` and the B0 top's sign-off
   * - K6
     - CI ran the testbench and the mutants but not coverage, so a change
       could take a level under the 90% lines and branches bar unseen.
     - moderate
     - ``make ci`` runs coverage at both levels.
     - CI
   * - K7
     - With the corrected fast views, the A0 top's last routed round read
       -3.2 ps at SS on a register path that runs through two hold buffers
       of the clock tree stage.
     - serious
     - A swap stage within A0's flavours (RVT to LVT) on the paths under
       10 ps, which takes back any swap that brings hold under 5 ps.
     - run ``top-a0-1``; own check ``setup func SS``
   * - K8
     - ``cmd_valid`` left the top straight from its reset gate, with no
       buffer at the port, once a repair buffer that had stood there by
       chance was gone; sign-off's electrical check fails such a port.
     - serious
     - The A0 ECO on the routed top puts a buffer at each output that
       logic drives. Placement still buffers the inputs.
     - run ``dev-top-b0-1``; sign-off ``electrical`` in both revisions
   * - K9
     - The first net of the top's SRAM clock branch runs 221 um to two
       leaves, and its far pin reads 87.7 ps at SS by sign-off's
       extraction, over the 80 ps clock limit, but 71.1 ps by the
       flow's, which the own check reads.
     - serious
     - The SRAM branch is built with at most 60 um between buffers and
       50 ps of slew (3b642c4), and the own checks read sign-off's
       parasitics (4c132d2). On the build of ``dev-route-3`` the worst
       clock pin of the flat layout reads 73.3 ps at SS and 60.0 ps at FF
       with them, at a register leaf; no SRAM branch pin is the worst.
     - run ``top-b0-signoff-4`` (its SS slew report); ``cts-branch-1``,
       ``own-a0-5``
   * - K10
     - The top's detailed route stopped with 1,216 violations at the
       centre of the crossing in ``make-signoff-3`` and with 37 in
       ``dev-route-2``: repair, the tree and hold buffers filled the
       central bins to 0.84 to 0.88 of cell area, and the router found
       more nets than tracks there. Rip-up rounds after the first route
       made it worse (``route-ripup-1``).
     - serious
     - The top is placed at a density of 0.45 (the slice keeps 0.62).
       Its densest bin then holds 0.71 and the route ends clean.
     - run ``dev-route-3``; router DRC in the routed check
   * - K11
     - The own flat checks read the flow's extraction, which differs from
       sign-off's: on the B0 top of ``make-signoff-2`` flat setup read
       -0.0 ps with it and +4.3 ps with sign-off's SPEF (sign-off
       +5.0 ps).
     - moderate
     - ``check-flat``, ``check-skew`` and ``check-b0`` read sign-off's
       SPEF of each corner, and run after sign-off.
     - run ``flat-signoff-spef-1``
   * - K12
     - On the A0 top of ``dev-route-3`` the project's timer, given the
       same netlist, constraints and sign-off's SPEF, reads setup at SS
       of -6.8 ps from ``u_grid_ctrl.operand_b[3]`` to
       ``u_grid_ctrl.crumb[106]``, both flat and with the slices' views;
       sign-off's own timing lists +34.7 ps for the same pair. Both clock
       paths lie inside the top's gated ``u_grid_ctrl`` branch.
     - serious
     - The project's timer adds a delay where one net drives several
       inputs of a gate, and sign-off's Liberty delays leave it out. On
       the path's AO332x2, whose A1, B1 and C1 one net drives, the C2 arc
       takes 81.8 ps against 54.0 ps from the tables. The flow's stages timed with
       ``scan_en`` free, where the timer leaves that delay out, so they
       read the path at +25.2 ps against -11.0 ps in functional timing
       on their own SPEF, and never repaired it. Every setup repair, the
       swaps' setup rounds and the setup reports now hold ``scan_en``
       low, as the functional constraints do. The own timing checks time
       with both delay models, and either failing fails. On the rebuilt
       layouts flat setup at SS reads +9.5 ps (A0) and +9.8 ps (B0) with both.
     - runs ``own-a0-5``, ``own-delay-fail-2``, ``k12-route-1``,
       ``own-a0-8``, ``own-b0-8``; release 1.1 with both models: flat
       setup +16.9 ps (``own-a0-9``) and +13.0 ps (``own-b0-9``)

4 Hand-off Findings of Release 1.1
==================================

The table below lists what a reading of release 1.0 for the hand-off
showed (K13 to K18), and what the sign-off runs of release 1.1 showed
(K19, K20). Release 1.1 carries every fix below, and its release
run is recorded in ``runs/release.rst``, section 16. The timer finding
K12 above is taken up again in release 1.1 (section 15 of the same
record).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - cover
   * - K13
     - Neither level held a spare cell, so any logic fix after tapeout
       needed new base layers.
     - serious
     - A stage after scan stitching places groups of eleven spare cells
       on a pitch sized to 1% of each level's cell area, denser over
       the control units and clear of the SRAM pin channels and the
       crossing's middle (specification, section 12). The floorplan
       check holds their share, kinds, ties, keep-outs and distance,
       and the cell check counts them apart.
     - floorplan check in CI; run ``spare-check-fail-1`` (a copy with a
       third of the groups fails share and distance)
   * - K14
     - B0 must keep A0's macros and power grid, but sign-off's frozen
       check has no key for either, so a moved SRAM or a cut strap in
       B0 would pass.
     - moderate
     - ``make check-keep`` compares every macro (master, place,
       orientation, status) and all VDD and VSS special wiring of each
       B0 database with its A0 start, in ``make signoff``.
     - run ``keep-fail-1`` (one macro moved and one strap cut at each
       level, four FAIL lines); ``make signoff``
   * - K15
     - The top's models were written in functional mode with
       ``scan_en`` held, so they carried no arc of ``scan_en``, and
       chip-level scan could not time the scan ports.
     - moderate
     - ``make handoff`` writes shift-mode models of both levels and
       revisions at SS and FF from the shift constraints, and the check
       of the top's views compares their scan port arcs with the
       extracted top in shift mode, within its stated tolerance.
     - ``make handoff``; ``make check-views-wrong`` (the FF shift model
       given as SS fails on timing alone)
   * - K16
     - The B0 slice's models were written from A0's constraints and
       carried the 120 ps transition limit, not B0's 90 ps.
     - moderate
     - The B0 slice views take B0's limit, and the B0 top's ECO reads
       them. Every B0 model carries 90 ps on its data pins, except four
       unread address bits of the top (``s_axi_araddr[1:0]``,
       ``s_axi_awaddr[1:0]``), to which the model writer gives 320 ps in
       both revisions.
     - ``make handoff``, limits read from the written models
   * - K17
     - The README claimed a tag for release 1.0 that a fresh clone of
       main did not hold.
     - minor
     - Each release is named by its commit, and no tag is claimed.
     - fresh clone of the landed main in the release run
   * - K18
     - The README called 30,000 top cells planned, against 48,482 at
       synthesis, and the specification gave no count by unit.
     - minor
     - Specification section 5.3 gives each level's cells unit by unit
       from the synthesized netlists (``runs/cell_counts.py``), and the
       README's planned figures follow it.
     - ``runs/cell_counts.py`` on the netlists of ``make-signoff-4``
   * - K19
     - With the spare cells in, the top's tree builder joined a level of
       the register tree by a 143 um net from the crossing down the
       vertical arm, and the own check read 86.6 ps at its far pin
       (``clkbuf_5_5__f_clk/A``) against the 80 ps clock limit, in both
       revisions (``spares-signoff-2``).
     - serious
     - The top's register tree is built with its wires buffered every
       60 um, as its SRAM branch is. The slice's tree is unchanged.
     - own ``clock transition`` check; run ``cts-fix-1`` (66.0 ps)
   * - K20
     - On the B0 top two nets whose driver was already the largest
       buffer (BUFx12f) ran about 97 um along the vertical arm. The
       routed slew round could not grow the driver and left them, and
       sign-off read 90.5 ps at one far pin against 90 ps
       (``cts-fix-1``).
     - serious
     - The slew round splits such a net with a second BUFx12f halfway
       to its loads and routes both halves again. A0's rounds met no
       such net, so A0 is unchanged.
     - sign-off ``electrical``; run ``slew-fix-1``

5 Findings after Release 1.1
============================

The table below lists what was found after release 1.1. The RTL fixes
are in the RTL frozen at f539f07, from which the top of both revisions
is laid out again (``runs/release.rst``, sections 17 to 19).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - cover
   * - K21
     - The AXI slave refused an accepted access only if the synchronized
       core reset was high in the cycle its server reached the access.
       An access taken in the last clk cycles of ``rst_n`` that waited
       behind another access, whose response the host took late, was
       served after the reset and ended with OKAY, a write changing its
       register.
     - serious
     - A flag per held access (a write once both its channels are held,
       a read) is set while the core is in reset and cleared when the
       response is taken, and the server refuses the access on the flag
       or the reset. A write whose channels are taken on either side of
       the release is accepted after it and ends with OKAY.
     - bench run ``test=reset_axi``
   * - K22
     - The AXI slave served a held write ahead of a held read in every
       case. After ``rst_n`` had dropped a transfer in flight, the drop
       notice kept the server idle for a few control cycles past the
       release, and a write taken one or two cycles after a read was
       served first, so the read returned the written word.
     - serious
     - A flag marks a read held in a cycle without a complete write and
       is cleared when its response is taken. The server serves the write
       first only when the flag is clear, so a read and a write accepted
       in the same cycle still go write first. The refusal of an access
       held in the core reset follows the access served.
     - bench run ``test=reset_order``
   * - K23
     - The tree builder hung all 14 leaf buffers of the clock gate
       ``u_reduce.u_gate_pair_b_east.u_icg`` on the gate itself, spread
       over 103 um of the top's arm. The own check read 81.1 ps (A0) and
       81.2 ps (B0) at SS at the far leaf buffer, over the 80 ps clock
       limit, while sign-off's electrical check judged no clock pin
       (``make-signoff-7``).
     - serious
     - A last A0 round judges every clock gate and splits the loads of
       each gate whose far load misses the limit less a 15 ps margin
       into two halves along their longer span, each behind a BUFx12 at
       its centroid that the gate drives. It split the gates of both B
       pair sums, and the worst clock pin reads 62.7 ps at SS in both
       revisions (``make-signoff-9``).
     - own ``clock transition`` check
