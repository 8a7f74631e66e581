.. ===========================================================================
.. mutants.rst  Mutant survivors of both levels and their reasons
.. ===========================================================================

==========================
Misty-BFE Mutant Survivors
==========================

1 Runs
======

The runs below took the sign-off's own draw of mutants, with the default
seed, on the RTL of af0da50, which keeps the bypass cells of the reset
synchronizers (specification section 7). Each was ``signoff run CONFIG
--only bench,mutants -j 4``, except the coverage run. The slice is tested
through the whole top, so the slice draw holds mutants of ``misty_slice``
and its units alone, in every slice instance.

The table below lists the runs, with the wall time of each check on a
shared machine.

==================== ===== ========================= ============================
run                  level testbench                 checks
==================== ===== ========================= ============================
``top_function``     top   before the new cases      bench 70 s, mutants 478 s
``slice-mutants-1``  slice before the new cases      bench 96 s, mutants 265 s
``top-mutants-2``    top   with the new cases        bench 60 s, mutants 878 s
``slice-mutants-2``  slice with the new cases        bench 84 s, mutants 221 s
``top-coverage-1``   top   with the new cases        coverage 80 s
==================== ===== ========================= ============================

``top_function`` is the earlier top run whose survivors started this
record. With the new cases the eight runs together took 4.4 s of
simulation at the top and 5.4 s at the slice, against the sign-off's
limit of 40 s.

2 Figures
=========

The sign-off asks for 26 of 30 mutants drawn over all modules and 14 of
20 in control logic. The figures of both levels are below.

===== ======= ============== ==============
level draw    before         after
===== ======= ============== ==============
top   all     27 of 30       27 of 30
top   control 16 of 20       16 of 20
slice all     26 of 30       28 of 30
slice control 17 of 20       17 of 20
===== ======= ============== ==============

At the top two more mutants of the all draw were proved equivalent and
redrawn, and one of the control draw was set aside by the sign-off's rule
for a RAM's idle pins. Coverage at the top after the change was 96.3% of
lines (4,620 of 4,800) and 95.4% of branches (3,801 of 3,985).

3 New Cases
===========

Two slice survivors, 11 and 24, sat in the leading-one search of
candidate 4's outcome-zero products. Survivor 11 sets bit 0 of every
exponent below 19, and survivor 24 reads an exponent of 15 as 13. The
exponent reaches the design only through the update shift max(f - 13,
0), so a misread exponent shows only where it moves that shift and the
changed shift then changes a command or a narrowing. No case moved
candidate 4's shift through such an exponent.

Two cases were added to the run ``test=edges``, both with every delay
zero but that of candidate 4.

* ``lone_exponent_a`` is the lone exponent case with its delay moved from
  candidate 12 to candidate 4 of group A. The outcome-zero exponent is
  18, in the northwest slice alone, and the third update narrows.
* ``floor_exponent`` puts candidate 4 near the likelihood floor, with L0
  from 5 down to 1 across the grid, so the exponent is 15 at the third
  update. The narrowing threshold (51,379) lies above the variance after
  that update and below the same variance with the shift one or two bits
  less. The case generator checks both sides of that edge.

Both new checks were seen to fail against their mutants, first on a
local build of the mutated slice with the new testbench and then in
``slice-mutants-2``.

.. code-block:: text

   11,all,caught,test=edges  (bit 19 of the search)
   BENCH FAIL: edges, cycle 90378, waiting for command 3: SPAN_BASE:
   register 020 reads d45192d2, expected dc5180e7
   24,all,caught,test=edges  (bit 15 of the search)
   BENCH FAIL: sequencer, cycle 99029, epoch 7, command 3: decision took
   290 cycles, after a table build

The run ``test=edges`` grew from 80,176 to 105,190 ``clk`` cycles. No top
survivor gained a check (section 4).

4 Survivors Left
================

None of the reasons below is a proof. The sign-off's own proof left every
one of these mutants undecided, and each reason rests on reading the RTL
and the interface document. A survivor reached only by a reset shorter
than the minimum, or by a host other than the top, was not tested,
because that stimulus is outside the specification.

The table below lists every survivor of ``top-mutants-2`` and
``slice-mutants-2``. The top's draw on the RTL of f539f07 in the runs
``make-signoff-7`` and ``make-signoff-9`` caught 27 of 30 mutants over
all modules and 16 of 20 in control logic, with two more proved
equivalent and one set aside. Its
survivors are those of ``top-mutants-2``, and the slice's draw left the
same five. Mutant 24 of that draw, which sets bit 1 of an outcome-one
exponent of candidate 8 in the northeast slice wherever the leading one
lies at bit 9 or below, is one of the two proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 6 6 22 22 44

   * - level
     - number
     - place
     - change
     - reason it escapes the testbench
   * - top
     - 3
     - ``misty_slice.sv:118``
     - ``test_mode`` stuck at 0 in the test enable of the northwest
       slice's build clock gate
     - Only scan shift, with ``test_mode`` and ``scan_en`` both high,
       shows it. The RTL has no scan chains (they are stitched after
       placement and ``scan_out`` is tied low), so the testbench holds
       both inputs low.
   * - top
     - 8
     - ``misty_decide.sv:100``
     - ``start`` stuck at 1 in the datapath clock gate enable
     - A power-saving enable. The datapath then clocks in every cycle, but
       the best index loads only when the valid flags on the free clock
       mark a candidate pair, so no output changes.
   * - top
     - 25
     - ``misty_slice_ctrl.sv:103``
     - ``done`` of the northeast slice inverted
     - The four slices take every command in the same cycle and finish
       together, so the shot controller, which waits for all four done
       flags, starts the decision in the same cycle. Of the extra loads of
       the pair registers that the flag clocks, only the one at the done
       cycle reaches the totals, and it takes the same held sums.
   * - top
     - 96
     - ``misty_decide.sv:74``
     - reset of ``stage_last`` lost
     - The flags shift in every cycle and take only zeros once the issue
       counter is reset, so they are clear after ten cycles of reset. Only
       a reset shorter than the 16-cycle minimum shows it.
   * - top
     - 103
     - ``misty_slice_ctrl.sv:174``
     - reset of ``stage_last`` lost in the northeast slice
     - The same for the slice's seven flag stages, which are clear long
       before a legal reset ends. The registers that the flags drive
       (busy, done, the bank select) are reset themselves.
   * - top
     - 105
     - ``misty_shot_ctrl.sv:310``
     - the ready condition stuck at 1 for ``shift_one``
     - ``shift_one`` is then written in every cycle of the decision, but
       always again in the cycle that offers the command, so the shift
       that an outcome selects is the same.
   * - top
     - 110
     - ``misty_delay_table.sv:54``
     - reset of ``readback_load`` lost
     - The lost reset leaves ``readback_load`` high for one cycle inside
       the reset, where the readback row reloads zero anyway and the core
       reset holds off every AXI capture. Only a reset shorter than the
       minimum shows it.
   * - slice
     - 0
     - ``misty_lane.sv:166``
     - bit 5 of candidate 9's outcome-zero product ignored by the
       leading-one search
     - It lowers only an exponent of 5, to 4 or less. Both give a shift
       of 0, so no input can show it at the top's ports.
   * - slice
     - 29
     - ``misty_slice_ctrl.sv:232``
     - bank B's write pin raised in every write cycle, also while bank B
       is the one read
     - While bank B is read, each extra write lands on the word read in
       that cycle, after the read. The next update pass rewrites all 256
       words of bank B before it is read again, and a build makes bank A
       current.
   * - slice
     - 98
     - ``misty_slice_ctrl.sv:212``
     - ``grid_base`` loaded whenever the parameter address is 16, written
       or not
     - The top drives address 16 only in the cycle that writes it and
       leaves the address at 19 after each series of writes, so no other
       value reaches the register. Another host of the slice would show
       it.
   * - slice
     - 101
     - ``misty_slice_ctrl.sv:112``
     - pass clock left on but for the cycle after each pass
     - A power-saving enable. The lanes go on adding after ``sts_done``,
       so the slice's sums drift from the next cycle on, but the top takes
       them only in the cycle of ``sts_done`` and every pass restarts
       them.
   * - slice
     - 107
     - ``misty_slice_ctrl.sv:138``
     - ``pass_outcome`` loaded in every cycle but the one that accepts a
       pass
     - The top changes ``ctl_outcome`` only with ``ctl_pass`` and holds it
       through the pass, so ``pass_outcome`` takes the new value one cycle
       late, still a cycle before its first use.

Slice survivors 98, 101 and 107 are faults of the slice as a block that
this top never exposes. Survivor 101 breaks the interface's rule that
the sums hold from ``sts_done`` until the next ``ctl_pass``, which only a
testbench at the slice's own ports could check.

5 Not Done
==========

Gate-level runs of the new cases, a whole sign-off of either level and a
run with another seed were not made. No legal stimulus was found for the
seven top survivors, so the top's figures are unchanged.
