.. ===========================================================================
.. top_route.rst  First routing and sign-off of the top
.. ===========================================================================

===================================
Misty-BFE Top Routing and Sign-off
===================================

1 Global Route
==============

The first clock tree and global route of the top (``top-route-0``, on
912b5df with the slice views taken from the routed slice) lacked 6,849
tracks, and global routing detoured horizontal wires over the slices,
where only M7 is free. A map of the overflowing gcells showed it all on
the slice side of the arm edges and in the horizontal arm next to the
crossing. A count of the wires across cuts of the horizontal arm gave
1,867 at 4 um from the crossing, against about 1,830 horizontal tracks in
30 um, and the count rose from 1,365 to 2,210 within the 14 um that the
center region reached into the horizontal arm. Three changes followed.

* The M7 straps stand 21.6 um apart per rail. Each M2-to-M7 via stack
  closes M3 to M6 under its strap in every row, and halving the stacks
  alone cut the overflow from 6,849 to 3,259 tracks on the same placement.
* The horizontal arm is 35.6 um tall. At 34.6 um alone the overflow was
  1,502.
* The center region takes the crossing and 26 um of the vertical arm on
  both sides, and none of the horizontal arm. The overflow fell to 20.

2 Detailed Route
================

The first detailed route found no access to 4,082 pins of the slices and
SRAMs. A pin on two layers of one edge cannot stay on its tracks in a
mirrored copy (48 nm pitch with a 12 nm offset on M4, 64 nm with 16 nm on
M6). The slice's group A pins now stand on M4 alone and group B on M5
alone, its height is 24 nm over a multiple of 48 nm, and the top picks
each arm width near its target so that every pin of the four copies lies
on a track.

With a 42 um vertical arm the router then left 53,919 violations, 99% in
the vertical arm on M2 to M7. Global routes crossed each point of the arm
with about 2,500 vertical wires, 97% of M3, 91% of M5 and 99% of M7 there.
At 55.8 um (``top-route-3``) the route ended with none.

3 Clocks and Timing
===================

The top's register tree matches the slices' own trees, 417 to 425 ps from
the port at SS after the tree. The SRAM branch (148 to 235 ps) and the
ctrl_clk tree (100 ps) ended far earlier, which failed the ctrl_clk to clk
paths by 326 ps. The clock tree stage now pads each SRAM clock pin and the
ctrl_clk root with buffers to the mean register arrival of clk (29
buffers). The scan enable takes the shift mode's 7 ns bound in the flow,
where the whole core period was asked of its tree (WNS -502 ps at the
start of repair).

Two RTL changes followed from the worst paths. The AXI read decode is
registered a cycle ahead, and the delay table's word select has its own
copy of the word address, loaded in every cycle. Loaded while a request
was pending, that copy drew the request toggle to the table, and the
routed WNS was -38.5 ps. After the change it was -26.9 ps.

The table below follows the top through these runs, at the flow's own
SS and FF timing.

============== ========== =========== ========== ============ ==========
run            overflow   router DRC  WNS (ps)   TNS (ps)     hold (ps)
============== ========== =========== ========== ============ ==========
top-route-0    6,849      not run     -265.2     -133,302.8   +3.1
top-route-1    7          53,919      -315.7     -56,954.9    +11.8
top-route-2    0          0           -38.5      -224.4       +8.4
top-route-3    0          0           -26.9      -45.9        +2.5
============== ========== =========== ========== ============ ==========

Runs ``top-route-1`` had the 42 um arm, ``top-route-2`` the 55.8 um arm
before the word-select change, and ``top-route-3`` is the build of
9811868.

4 First Whole Sign-off
======================

Run ``top-signoff-1`` judged ``top-route-3``. The verdict was SIGNOFF FAIL
with 21 checks passed, DRC, LVS, routing, gatesim, mutants (27 of 30),
coverage and power among them. The failures and what followed are listed
below.

.. code-block:: text

   FAIL  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
   FAIL  crossings    fail reset/rst_n: ctrl_rst_n to u_axi_regs.ctrl_down_q
   FAIL  electrical   fail slew/func/SS: 19 pins over; worst load_slew47466/A 0.2871 ns
   FAIL  slack        fail setup/func/SS: -0.005727 ns, serve_state[1] to xfer_events[0]
                      fail removal/shift/SS: -0.051175 ns, ctrl_rst_n to u_ctrl_gate.stages[1]
   FAIL  equiv        fail macros: 64 of 703 macro inputs differ: u_slice_sw/scan_in[0] ...
   FAIL  ir           fail drop/VDD: 2.9174 %, fail drop/VSS: 6.5097 % (at most 2)
   SIGNOFF FAIL top (not signed off): 21 passed; failed: equiv, rtl, structure,
   crossings, ir, slack, electrical, levels

* Structure: the constant response bits and the unread address bits 1:0
  are listed under ``[[allow]]``, and the interface states that address
  bits 1:0 are ignored.
* Equivalence: the slices' scan inputs, which the chains rewire after
  synthesis, are listed under ``[[inserted]]``.
* Crossings: the port reaches ``ctrl_down_q`` only through the test-mode
  bypass of the control reset synchronizer, which synthesis merged into
  the gate at its input. It has an entry of scheme ``other``, which the
  check takes on its reason and prints as not verified.
* Removal in shift mode: the shift SDC gives the resets the functional
  mode's hold exception, since both are asserted asynchronously and
  released through their synchronizers.
* Drop, slew and the setup miss stand in ``signoff/pending``. Freeing the
  test mode in the flow, so that repair sizes its net, left 27 router
  violations, and M7 straps at 10.8 um left 3,716, so both were set back.

5 Final Whole Sign-off
======================

Run ``top-signoff-3`` judged the same build on 37a91f7, right after
``slice-signoff-3`` (SIGNOFF PASS) of the slice. Its verdict lines are
these.

.. code-block:: text

   OPEN  crossings    2 of 3 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  rtl          4 of 6 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN top (not signed off): 23 passed; open: equiv, rtl, crossings,
   ir, slack, electrical

Every other check passed, DRC, LVS, routing, gatesim, coverage and
mutants among them, and every miss stands in ``signoff/pending``.
