.. ===========================================================================
.. top_place.rst  Record of the first top placements
.. ===========================================================================

==========================
Top Placement, First Runs
==========================

1 Starting Point
================

The first top placement (``top-place-0``, bfcd51d) placed the four slices
at R0, MY, MX and R180 around the cross, with a die of 269.6 x 393.4 um.
Its worst paths all started at ``scan_en``, which the flow leaves free so
that shift paths get hold repair. The functional SDC gave it 370 ps
outside, and the slice's view needs about 465 ps inside. The trial global
route lacked 16,753 tracks, all horizontal.

2 Causes and Fixes
==================

The scan ports carry data only while shifting, and ``scan_en`` is held at
0 in functional mode. They now take the shift mode's bound (0 outside and
a 7 ns maximum delay) in the functional SDC. Chains that end in the
southern slices cross the die to the north ``scan_out`` pins, which the
same bound covers.

80% of the overflow lay in gcells inside the slices, 0 to 20 um from the
arm edges. Of the 400 worst nets there, about half belonged to the
delay table's 256-bit staging and readback rows. The AXI read multiplexer
chose 32 of those 512 bits at the north end of the vertical arm while the
table stands at its south end, so 512 wires ran the whole arm, and their
repeaters spilled west into the slices. Moving the select beside the table
cut the overflow to 1,161 tracks (``top-place-4``), but every register
write merged its partial word through the same multiplexer, and those
paths failed by 129 ps. Each register now merges its own value, and the
selected word is registered beside the table, which adds one core cycle
to each AXI access (``top-place-6``).

The top's adders are built for a clock that ignores the wires across the
arms. Synthesis of the top now takes 100 ps of extra setup uncertainty,
which costs about 600 cells.

The table below compares the first run with the last.

=================== ============== ==============
figure              top-place-0    top-place-7
=================== ============== ==============
setup WNS           -350.8 ps      -13.4 ps
setup TNS           -366.9 ns      -71.7 ps
overflow            16,753 tracks  7,186 tracks
cells               73,843         70,543
=================== ============== ==============

3 Open
======

Setup at placement is within the 37 ps aim, but the trial route still
lacks 7,186 tracks, with the worst gcell at 297% at the northeast slice's
inner corner and 9.6% of the die over 100%. Why ``top-place-6`` and
``top-place-7`` sit near 7,200 tracks while ``top-place-4`` reached 1,161
has not been traced yet. The remaining failing paths are AXI reads from
``access_address`` to ``core_data`` (-13.4 to -5.6 ps). Hold, shift-mode
timing, the clock tree and routing of the top have not been run.
