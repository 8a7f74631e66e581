.. ===========================================================================
.. slice_route.rst  First routing of the slice and its two fixes
.. ===========================================================================

=======================
Misty-BFE Slice Routing
=======================

1 First Routing
===============

Run ``slice-route-1`` built the slice from synthesis through the clock
tree, global routing, detailed routing and GDS (``make THREADS=4
slice-gds``). It met setup (+10.75 ps) and hold (+12.03 ps at FF) on its
extracted parasitics, and global routing ended with no overflow. The
router left two spacing violations, and a partial sign-off failed two
checks. Both were fixed in ce3ee81, and run ``slice-route-2`` confirmed the
fixes from an empty build folder. The figures of every run stand in
``runs.rst``.

2 SRAM Clock Branch
===================

The six SRAM clock pins (25 fF each) are taken off the clock net before the
register tree is built, and get a branch of their own afterwards. The
branch leaves the root buffer's net through one buffer beside the first
branching point, and the tree builder then buffers it down to the six
pins. With the pins left as sinks of the register tree, the SRAMs take
their clock 41 to 65 ps ahead of the registers and up to 25 ps apart from
one another, and the tree's skew over its sinks is 75.7 ps. On their own
branch the six pins arrive within 4.1 ps of each other, 46 to 50 ps ahead
of the registers, as the branch's structure sets. The skew among the
registers barely changes. The branch gains 11 ps of setup slack into the
SRAMs and costs 13 ps of hold slack there, and the hold repair after the
tree mends the 8.3 ps that is then missing.

The table below compares the two trees. The figures come from run
``slice-tree-1``, which redid the clock tree stage both ways on the
placement of ``slice-route-1`` and stopped before repair. Arrivals are the
late arrivals at SS on placement estimates, register skew counts register
clock pins only, and slacks are the worst of SS and FF.

====================================== ================= ===================
figure                                 SRAMs in the      SRAMs on their
                                       register tree     own branch
====================================== ================= ===================
skew over the tree's sinks, as built   75.7 ps           11.9 ps, and 3.9 ps
                                                         on the branch
register clock arrival                 301.6 to 315.7 ps 290.1 to 302.7 ps
register skew                          14.1 ps           12.5 ps
SRAM clock arrival                     236.2 to 260.9 ps 239.7 to 243.8 ps
SRAM clock ahead of earliest register  40.7 to 65.4 ps   46.3 to 50.4 ps
setup slack into the SRAMs             +25.0 ps          +36.1 ps
hold slack into the SRAMs              +4.7 ps           -8.3 ps
====================================== ================= ===================

After routing, the slice's own skew check measures a register skew of
18.9 ps at SS and 16.4 ps at FF on ``slice-route-1``, against the
specification's limit of 60 ps.

3 Sign-off Failures and Fixes
=============================

The partial sign-off of ``slice-route-1`` (routing, electrical, slack,
clocks, placement, grid, macros and antenna) reported these two failures.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 291 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _009074_ and inst:u_likelihood_low.g_256x64.u_ram at 17.788 96.120 um, _009266_ and inst:u_entropy_low.g_256x64.u_ram at 54.508 96.120 um
   FAIL  electrical   12 of 13 items passed, 155 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ctl_param_addr[4], ctl_param_we

The two nets are bit 0 of the read data of the 256x128 likelihood and
entropy SRAMs. Each 256x128 sat directly on the 256x64 below it, and the
pin of that bit lies on its lower edge, so the router's M4 wire into the
pin ran closer to the lower SRAM's obstruction than the M4 spacing allows.
The router had counted the same two violations. The floorplan now leaves
one empty row (0.27 um) between stacked SRAMs, and counts the gaps in the
column height.

The two control inputs drove logic gates directly, with no buffer between
port and logic. Placement now buffers every input port ahead of repair
(``buffer_ports -inputs``), so that the driver and load of each port are
those of its constraints. Placement and global placement also take their
top routing layer from the level's setting, which is M6 for the slice
either way.

The table below compares the run before the fixes with the confirmation
run. Slacks are those of sign-off over all corners and modes.

============================== ================= =================
figure                         ``slice-route-1`` ``slice-route-2``
============================== ================= =================
router DRC count               2                 0
rules/Metal_Spacing/M4 markers 2                 0
ports without a buffer         2                 0
setup slack (sign-off)         +22.4 ps          +22.5 ps
hold slack (sign-off)          +12.7 ps          +14.0 ps
wire length                    302,322 um        299,479 um
core area                      20,232 um²        20,225 um²
cells, without fill            76,813            77,513
register skew at SS and FF     18.9 and 16.4 ps  17.5 and 19.2 ps
============================== ================= =================

Run ``slice-trial-1`` had tried first forms of both fixes in a scratch
checkout before they were committed, with the same result (router DRC
count 0, and routing, electrical and slack passing).

4 Not Checked
=============

Sign-off ran on ``slice-route-2`` only for routing, electrical, slack,
clocks, placement, grid and macros. DRC and LVS passed on
``slice-route-1`` and have not been run on ``slice-route-2``. That DRC pass
ran the deck on 46 of the die's 228 windows and did not judge 13,666
markers in 10 rules that stock blocks break too. The LVS pass traced metal
and vias to the cells' pins without extracting devices, and took the SRAMs
as their LEF pins. Power, IR drop, equivalence, the testbench on the
netlist, scan shift and flat timing with the top have not been run on
either routed run. Sign-off's antenna check does not apply, because the
kit has no antenna rules. Timing through the SRAMs is an estimate,
because their timing views are typical only. The global routing report of
``slice-route-2`` puts the clock pin of the build clock gate at 96.7 ps,
above the 80 ps limit for clock nets. That figure rests on global routing
parasitics. On the extracted parasitics sign-off's electrical check finds
no pin above 78.9 ps at SS, and the clock gate's clock pin at 59.1 ps at
TT.
