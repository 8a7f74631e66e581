.. ===========================================================================
.. slice_first_signoff.rst  First whole sign-off of the routed slice
.. ===========================================================================

===================================
Misty-BFE Slice First Sign-off
===================================

1 First Run
===========

Run ``slice-signoff-1`` was the first whole sign-off of the slice
(``signoff run signoff/slice.toml``). It judged a build made with ``make
THREADS=4 slice-gds`` from the inputs of ``slice-route-1``, that is commit
75599bb with the clock tree, routing and GDS scripts of ce3ee81, and it
reproduced that run's flow figures exactly. The verdict was SIGNOFF FAIL,
with 20 checks passed. The failing checks reported these lines.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 216 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ctl_param_addr[4], ctl_param_we
   FAIL  bench        9 of 10 items passed, 381 s
           fail run/test=reset_xfer,verilator+rand+reset+2: BENCH FAIL: reset_xfer, cycle 30802, chained resets point 0: XFER_DROPPED 1 after a dropped commit and a write not carried out, expected 2
   ERROR coverage     1 of 2 items passed, 762 s
   FAIL  routing      5 of 6 items passed, 918 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _009074_ and inst:u_likelihood_low.g_256x64.u_ram at 17.788 96.120 um, _009266_ and inst:u_entropy_low.g_256x64.u_ram at 54.508 96.120 um
   FAIL  gatesim      13 of 14 items passed, 955 s
           fail final/test=reset_xfer,verilator+rand+reset+2: fails from seed1, seed2, seed3, ones
   FAIL  ir           0 of 2 items passed, 989 s
           fail drop/VDD: 1.558 % (at most 1), 10.9 mV at clkbuf_leaf_14_clk (35.316, 137.43)
           fail drop/VSS: 2.0331 % (at most 1), 14.2 mV at clkbuf_leaf_14_clk (35.316, 137.7)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slice: run once with --record, and commit it
   SIGNOFF FAIL slice (not signed off): 20 passed; failed: bench, coverage, gatesim, routing, ir, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup (+22.4 ps), hold (+12.7 ps at FF), clocks, equivalence with the
synthesized netlist and with the RTL, crossings, DRC and LVS passed.

2 Causes and Fixes
==================

2.1 Port buffers and SRAM spacing
---------------------------------

The two unbuffered inputs and the two M4 spacing markers are the failures
of ``slice-route-1``, which ``slice_route.rst`` describes. Their fixes (an
input buffer on every port and one empty row between stacked SRAMs) came
in with ce3ee81, after this build was made. Run ``slice-grid-0`` built
commit 93d83e4, which holds them, and sign-off passed electrical (13 of 13)
and routing (6 of 6) on it, with no router DRC violation.

2.2 Static IR drop
------------------

Both rails dropped about twice the slice's 1% share. The worst cells stood
at the east end of the rows in the 20 um channel between the two SRAM
columns. The core grid had M5 straps every 10.8 um, and pdngen cuts them
within 2 um of an SRAM, so the channel kept a single strap pair, at
x = 25.5 um. Cells at x = 35 um drew their current through 10 um of M1 and
M2 rail. On ``slice-grid-0`` the worst cell moved to the SRAM clock branch
beside the posterior bank (48.7, 52.1 um), in rows fed from 10 um away, and
the drop was 1.88% on VDD and 1.94% on VSS.

The M5 straps of ``flow/power_grid.tcl`` now stand 5.4 um apart, with an
offset of 4.5 um, which puts a strap within about 3 um of each end of the
rows in the channel, beside the posterior bank and east of the columns.
The pitch alone (``slice-grid-1``) met the limit by 0.16 points, and the
offset more than doubled that margin. Each trial changed only the M5 strap
line, on an export of 93d83e4 built in a scratch folder. The table below
gives the drop that sign-off reported for each grid.

=============== ======== ====== ======= ======= ============================= =========== ==========
run             M5 pitch offset VDD     VSS     worst cell (um)               flow setup  flow hold
                (um)     (um)   drop    drop                                  WNS (ps)    WNS (ps)
=============== ======== ====== ======= ======= ============================= =========== ==========
slice-grid-0    10.8     2.7    1.88%   1.94%   48.7, 52.1 and 35.2, 133.4    +17.89      +14.57
slice-grid-1    5.4      2.7    0.78%   0.84%   48.7, 51.6                    +13.23      +12.61
slice-grid-2    5.4      4.5    0.65%   0.61%   57.1, 95.8                    +15.59      +13.96
=============== ======== ====== ======= ======= ============================= =========== ==========

All three routed with no router DRC violation and no global routing
overflow.

2.3 Testbench runs
------------------

Bench, gatesim and coverage failed in one run, ``test=reset_xfer``, and the
mutant analysis could not start for the same reason. The whole run read
the testbench and the top RTL from a working copy that held uncommitted
edits, among them a new chained-resets case in that test, which expects
XFER_DROPPED to count 2 and read 1. With the committed testbench and RTL,
all 10 bench runs pass (``slice-grid-2`` at 93d83e4, ``slice-signoff-3`` at
8a2c579). On the layout of ``slice-grid-2`` gatesim passed (14 of 14) and
coverage passed with both, and mutants caught 22 of 30 over all modules,
below the 26 needed, which ``signoff/pending`` lists. A later bench run on
the working copy, after an edit of the register block there, passed all
11 runs, the new case included.

2.4 Record
----------

``runs/signoff.csv`` holds the figures that sign-off records with
``--record``, in its own columns (name, figure, value). They come from
``slice-signoff-2``, and the bench's decision cycles from
``slice-signoff-3``.

3 Confirmation
==============

Run ``slice-signoff-2`` rebuilt the slice in ``build/`` with the new grid
(``make THREADS=4 slice-gds``), which gave the same netlist and DEF as
``slice-grid-2``, and ran ``signoff run signoff/slice.toml --only
timing,layout,decks,equiv,structure,size,record --record``. All 19 checks
passed, and the verdict was SIGNOFF PARTIAL. Run ``slice-signoff-3`` ran
bench, coverage, gatesim, crossings and rtl on the same layout, with the
sources of commit 8a2c579 and the new grid, and all five passed. The rtl
check left 7 of 28,765 compare points in the moment sums to 20,000 random
cycles. The decision took 290 cycles there, one more than at 93d83e4,
because 8a2c579 registers the decision results. The table below compares
the sign-off figures before and after.

============================== =================== ===================
figure                         ``slice-signoff-1`` ``slice-signoff-2``
============================== =================== ===================
setup slack, worst corner      +22.4 ps (SS)       +19.3 ps (SS)
hold slack, worst corner       +12.7 ps (FF)       +13.5 ps (FF)
IR drop VDD                    1.56%, 10.9 mV      0.65%, 4.6 mV
IR drop VSS                    2.03%, 14.2 mV      0.61%, 4.2 mV
router violations              2                   0
ports without a buffer         2                   0
register skew                  16.3 ps             15.4 ps
port skew                      9.4 ps              7.4 ps
clock slew at registers        40.7 ps             38.0 ps
power (workload, TT)           56.4 mW             56.2 mW
wire length                    302,322 um          296,576 um
placed cells (no fill or tap)  73,519              73,117
cell area (no SRAM)            9,371.6 um²         9,322.5 um²
utilization                    71.1%               70.9%
============================== =================== ===================

The runs of this record are listed below with the flow's figures at
detailed routing. Setup WNS and TNS are at SS, and hold WNS is the worse
of SS and FF, on the extracted parasitics. Area is the design area with
SRAMs and taps, and cells count the same instances, without fill.
``slice-signoff-3`` made no build of its own and judged the layout of
``slice-grid-2``.

=================== =========== ======== ==== ======== ======== ====== ====== ==== ====== ================================
run                 stage       setup    TNS  hold WNS overflow router area   util cells  sign-off verdict
                                WNS (ps) (ps) (ps)              DRC    (um²)
=================== =========== ======== ==== ======== ======== ====== ====== ==== ====== ================================
slice-signoff-1     GDS         +10.75   0    +12.03   0        2      14,383 71%  76,813 FAIL (whole run)
slice-grid-0        GDS         +17.89   0    +14.57   0        0      14,409 71%  77,513 FAIL on ir, four checks run
slice-grid-1        GDS         +13.23   0    +12.61   0        0      14,382 71%  76,816 PARTIAL (power, ir pass)
slice-grid-2        GDS         +15.59   0    +13.96   0        0      14,334 71%  76,421 PARTIAL (mutants open)
slice-signoff-2     GDS         +15.59   0    +13.96   0        0      14,334 71%  76,421 PARTIAL (19 checks pass)
slice-signoff-3     GDS         +15.59   0    +13.96   0        0      14,334 71%  76,421 PARTIAL (5 checks pass)
=================== =========== ======== ==== ======== ======== ====== ====== ==== ====== ================================

4 Open and Not Checked
======================

Mutants stay open at 22 of 30. No whole run has been made since the
fixes. The partial runs together leave out lock and design, and mutants
ran only with the sources of 93d83e4. The record check has not yet
compared a run with ``runs/signoff.csv``. DRC ran on 46 of the die's 228
windows, and did not judge 17,277 markers in nine rules that stock blocks
break too. LVS traced metal and vias without extracting devices, and took
the SRAMs as their LEF pins. Power and IR drop rest on the SRAMs' typical
Liberty and the specification's power per SRAM, and the drop is static,
with every M6 pin as an ideal source, so the top's grid is not in it.
Timing through the SRAMs is an estimate, because their timing views are
typical only. Flat timing with the top, scan shift and the B0 limits were
not run.
