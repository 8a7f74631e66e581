.. ===========================================================================
.. interface.rst  Misty-BFE ports, registers and transfer rules
.. ===========================================================================

==========================
Misty-BFE Interface
==========================

1 Top-level ports
=================

The ports of ``misty_top`` are listed below by edge. ``C`` is
``misty_pkg::CANDIDATES``.

========================= ===== ===== ======== ==================================================================
port                      dir   width clock    function
========================= ===== ===== ======== ==================================================================
``clk``                   in    1              core clock, 1.35 GHz
``ctrl_clk``              in    1              control clock, ``clk`` divided by two
``rst_n``                 in    1              core reset, active low
``ctrl_rst_n``            in    1              control reset, active low
``test_mode``             in    1              bypasses reset synchronizers, enables clock gates with ``scan_en``
``scan_en``               in    1              scan shift enable
``scan_in``               in    18             scan chain inputs (16 core, 2 control)
``scan_out``              out   18             scan chain outputs
``shot_valid``            in    1     clk      outcome offered
``shot_outcome``          in    1     clk      measured outcome
``shot_ready``            out   1     clk      outcome accepted
``cmd_valid``             out   1     clk      command offered
``cmd_ready``             in    1     clk      command taken
``cmd_delay``             out   16    clk      Ramsey delay in sequencer ticks
``cmd_index``             out   4     clk      candidate index of the command
``s_axi_awaddr``          in    12    ctrl_clk write address
``s_axi_awvalid``         in    1     ctrl_clk
``s_axi_awready``         out   1     ctrl_clk
``s_axi_wdata``           in    32    ctrl_clk
``s_axi_wstrb``           in    4     ctrl_clk
``s_axi_wvalid``          in    1     ctrl_clk
``s_axi_wready``          out   1     ctrl_clk
``s_axi_bresp``           out   2     ctrl_clk OKAY (0) or SLVERR (2)
``s_axi_bvalid``          out   1     ctrl_clk
``s_axi_bready``          in    1     ctrl_clk
``s_axi_araddr``          in    12    ctrl_clk read address
``s_axi_arvalid``         in    1     ctrl_clk
``s_axi_arready``         out   1     ctrl_clk
``s_axi_rdata``           out   32    ctrl_clk
``s_axi_rresp``           out   2     ctrl_clk OKAY (0) or SLVERR (2)
``s_axi_rvalid``          out   1     ctrl_clk
``s_axi_rready``          in    1     ctrl_clk
``m_axis_log_tdata``      out   64    ctrl_clk shot log beat
``m_axis_log_tvalid``     out   1     ctrl_clk
``m_axis_log_tready``     in    1     ctrl_clk
``m_axis_log_tlast``      out   1     ctrl_clk second beat of a record
========================= ===== ===== ======== ==================================================================

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``, because every access is
treated alike. Address bits 1:0 are ignored. The RTL drives ``scan_out``
low, and the scan chains are stitched by the flow.

2 Handshakes
============

2.1 West edge
-------------

Both west-edge ports are valid and ready handshakes, and a transfer happens
in a cycle where both are high. Outputs come straight from flops, through
the reset gate only.

* ``cmd_valid`` rises with ``cmd_delay`` and ``cmd_index`` stable, and stays
  high until a transfer. It falls in the cycle after the transfer, so a
  sequencer holding ``cmd_ready`` high takes each command once.
* ``cmd_delay`` and ``cmd_index`` change only when a new command is offered,
  and hold the last command otherwise. Both are zero after a reset.
* At most one command is outstanding. The next command is offered only
  after the outcome of the previous one has been accepted and processed.
* ``shot_ready`` is high only while a command has been taken and its
  outcome not yet accepted. It rises in the cycle after the first cycle,
  from that of the command transfer on, in which ``shot_valid`` is low. An
  outcome held from before the command, or from before a reset, is
  therefore never accepted. It falls in the cycle after a transfer.
* ``shot_outcome`` is sampled in the cycle of the outcome transfer only.
* The sequencer must drop an armed shot and any outcome not yet accepted
  when it sees ``rst_n`` asserted, and must not offer an outcome for a
  command that it took before the reset.

The decision time of a command is the number of ``clk`` cycles from the
edge that captures its outcome transfer to the edge at which ``cmd_valid``
of the next command rises. Outside table builds it is bounded as section 4
of the specification states. It is exactly 290 cycles when no table build
follows the outcome, and exactly 4,783 cycles when one does.

2.2 AXI4-Lite
-------------

The slave serves one access at a time. A write needs both its address and
its data. Reads and writes are served in order of acceptance, and when a
read and a write are accepted in the same cycle the write is served first.
A write counts as offered once both its address and its data have been
presented, and as accepted once both have been taken. A read accepted in
the same cycle as a write to the same register returns the value after the
write.

The slave accepts at most one write and one read. ``s_axi_awready`` and
``s_axi_wready`` stay low from the cycle after their channel is taken until
the write response has been taken, and ``s_axi_arready`` stays low from
the cycle after the read address is taken until the read data has been
taken. Every ready and valid output is registered, so none depends on an
input in the same cycle.

Every register is a 32-bit word, so address bits 1:0 are ignored, and an
access always covers the whole word under its write strobes. The
responses follow these rules.

* An access to a listed register ends with OKAY. An access to an address
  not listed ends with SLVERR and changes nothing.
* A byte whose write strobe is low keeps its value. ``ROW_COMMAND`` and
  ``CONTROL`` act only when strobe 0 is set.
* A write to a read-only register is ignored and ends with OKAY. A read of
  the write-only ``ROW_COMMAND`` returns zero.
* ``s_axi_rdata`` is zero with SLVERR.
* An access is carried out before the next one starts, and a
  ``ROW_COMMAND`` write completes its SRAM operations first, so every
  access sees the effect of the one before.

2.3 Shot log stream
-------------------

Each record is sent as two beats, bits 63:0 first, with ``tlast`` on the
second. ``tvalid`` stays high until the beat is taken. While the stream is
stalled, records collect in the log, which holds 256. Further records are
dropped and counted in ``LOG_DROPPED``.

Records are sent whole and in the order they were written. ``tdata`` and
``tlast`` do not change while ``tvalid`` is high and the beat has not been
taken. Two more records can wait after leaving the log, one in the core
and one handed to the control side at the stream port, so a stalled stream
holds up to 258 records before the first one is dropped.

3 Registers
===========

All registers are 32 bits wide and reset by ``rst_n``. Every register
resets to zero, except ``ID``. Bits outside the listed fields read as zero,
and writes to them are ignored. Every access is one transfer to the core
clock. An access taken while ``rst_n`` is asserted ends with SLVERR and
changes nothing (section 5).

======= ==================== ====== ===========================================================
offset  name                 access contents
======= ==================== ====== ===========================================================
0x000   ``ID``               R      0x4D42_0000 + C
0x004   ``CONTROL``          RW     bit 0 ``RUN``; bit 1 ``LOG_ENABLE``
0x008   ``STATUS``           R      bit 0 running; bit 1 pass active; bit 2 building;
                                    bit 3 command offered; bits 13:8 span level
0x00C   ``SHOT_COUNT``       R      outcomes accepted since ``RUN`` was set
0x010   ``GRID_BASE``        RW     base of span 0 (section 3.1 of the specification)
0x014   ``GRID_STEP``        RW     step of span 0
0x018   ``VISIBILITY``       RW     bits 10:0, contrast A
0x01C   ``NARROW_THRESHOLD`` RW     bits 15:0, variance threshold T in squared index units
0x020   ``SPAN_BASE``        R      base of the current span
0x024   ``SPAN_STEP``        R      step of the current span
0x028   ``LAST_COMMAND``     R      bits 15:0 delay; bits 19:16 index
0x02C   ``DECISION_MAX``     R/W1C  largest decision time in core cycles since cleared
0x030   ``XFER_DROPPED``     R/W1C  transfers dropped by a reset
0x034   ``LOG_DROPPED``      R/W1C  log records dropped because the log was full
0x040   ``ROW_SELECT``       RW     bits 5:0, delay table row
0x044   ``ROW_COMMAND``      W      bit 0 commit the staging row; bit 1 read the row into readback
0x080   ``STAGE0..7``        RW     staging row, word i holds delays 2i (15:0) and 2i+1 (31:16)
0x0C0   ``READBACK0..7``     R      row read by ``ROW_COMMAND`` bit 1
======= ==================== ====== ===========================================================

3.1 Shot log record
-------------------

A record is written for each accepted outcome while ``LOG_ENABLE`` is set.
Its fields are below.

======== ===================================================
bits     field
======== ===================================================
31:0     shot number, counted from 0 after ``RUN`` is set
47:32    delay of the command that the outcome answers
51:48    candidate index of that command
52       outcome
58:53    span level when the outcome was accepted
63:59    zero
95:64    core cycles since ``RUN`` was set, low 32 bits
111:96   decision time of that command in core cycles, saturated at 65535
127:112  zero
======== ===================================================

The cycle count of bits 95:64 is zero at the ``clk`` edge at which the idle
estimator takes ``RUN``, which is 4,454 edges before the first
``cmd_valid`` of the run rises, and a record holds its value at the second
edge after the edge that captures the outcome. The difference between two
records of one run therefore equals the cycles between the captures of
their outcomes. The decision time of bits 111:96 is that of section 2.1.
For the first command of a run it counts from the cycle the run started,
and for a command that follows a table build it includes the build. The
record of the first shot of a run holds 4,454 in this field.

3.2 Register fields
-------------------

The fields behave as follows.

* ``CONTROL.RUN``: setting it while the estimator is idle starts a run at
  span 0 (section 2.1 of the specification). Clearing it stops the run at
  the next point where a command would be offered (section 2.3 of the
  specification). If it is set again before that point is reached, the run
  goes on as if it had not been cleared. ``RUN`` is read at the ``clk``
  edge before the one at which ``cmd_valid`` would rise.
* ``CONTROL.LOG_ENABLE`` is sampled for each record as its outcome is
  accepted.
* ``STATUS`` bit 0 is high from the start of a run until it stops. Bit 1 is
  high while a slice runs a pass, outside builds. Bit 2 is high from the
  capture of a span's delay row to the end of its table build. Bit 3
  follows ``cmd_valid``. The span level changes as bit 2 rises. The bits
  are read from registers of the core, and each may change up to 4 ``clk``
  cycles before or after the event that defines it.
* ``SHOT_COUNT`` is cleared when a run starts and keeps its value when the
  run stops. It counts one outcome in the third cycle after its capture.
* ``GRID_BASE`` and ``GRID_STEP`` are read when a run starts, and
  ``VISIBILITY`` at every table build. ``NARROW_THRESHOLD`` is read by
  every narrowing test.
* ``SPAN_BASE`` and ``SPAN_STEP`` take the values of span 0 when a run
  starts, and the new span's values when the grid controller has computed
  them after a narrowing, ahead of the build. The span level of
  ``STATUS``, ``SPAN_BASE`` and ``SPAN_STEP`` keep their values when a run
  stops, until the next run starts.
* ``LAST_COMMAND`` holds the last command offered on the west edge.
* ``DECISION_MAX`` holds in bits 15:0 the largest decision time of the
  commands that followed an outcome without a table build in between.
* ``XFER_DROPPED`` counts the transfers and accesses that a reset dropped,
  as section 5 states. ``LOG_DROPPED`` counts records dropped by a full
  log. Both saturate at 0xFFFF_FFFF.
* In an R/W1C register, writing 1 to a bit of a byte whose strobe is set
  clears that bit. A clearing write applies before an event counted in the
  same cycle, so no event is lost to it.
* ``ROW_COMMAND`` bit 0 writes the staging row into the row given by
  ``ROW_SELECT``, and bit 1 reads that row into ``READBACK0..7``. With both
  bits set, the commit comes first and the readback returns the committed
  row.

3.3 Delay table
---------------

Row n of the delay table holds the delays of span n, and delay j of a row
is the 16-bit entry j, in ``STAGE`` word j/2. The estimator captures the
row of a span when its build starts (section 3.2 of the specification).
A host commit and a capture that meet in one cycle are served capture
first, so the capture reads the row as it was before the commit. The
delay table keeps its contents through both resets, while ``rst_n`` resets
the staging row and the readback row to zero, and ``ctrl_rst_n`` leaves
them as they are.

4 Slice ports
=============

The slice's ports are listed below. All are on ``clk``.

===================== ===== ======== =========================================================
port                  dir   width    function
===================== ===== ======== =========================================================
``clk``               in    1        core clock
``rst_n``             in    1        synchronous reset from the top, active low
``test_mode``         in    1        enables clock gates with ``scan_en``
``scan_en``           in    1        scan shift enable
``scan_in``           in    16       scan chain inputs
``scan_out``          out   16       scan chain outputs
``slice_id``          in    2        position, tied at the top
``ctl_pass``          in    1        one-cycle pulse: start a pass
``ctl_update``        in    1        with ``ctl_pass``: 1 update pass, 0 predict-only
``ctl_outcome``       in    1        with ``ctl_pass``: outcome o
``ctl_index``         in    4        with ``ctl_pass``: candidate j*
``ctl_shift``         in    4        with ``ctl_pass``: right shift r
``ctl_build``         in    1        one-cycle pulse: build tables and write the Gaussian posterior
``ctl_param_we``      in    1        parameter write
``ctl_param_addr``    in    5        0 to C-1 delay tau_j; 16 base; 17 step; 18 contrast A; 19 g
``ctl_param_data``    in    32       parameter value
``sts_busy``          out   1        pass or build in progress
``sts_done``          out   1        one-cycle pulse: pass or build finished, sums valid
``sum_s0``            out   C*36     S0_j, candidate 0 in the low bits
``sum_ent``           out   C*36     E_j
``sum_exp0``          out   C*5      F0_j
``sum_exp1``          out   C*5      F1_j
``sum_m0``            out   24       M0
``sum_m1``            out   34       M1
``sum_m2``            out   44       M2
===================== ===== ======== =========================================================

The ``sum_`` outputs come from the accumulators. They are valid from
``sts_done`` until the next ``ctl_pass``. Parameters may be written only
while ``sts_busy`` is low, and a build uses the values written before its
``ctl_build``. A build ends with the new posterior in bank A, which is then
the current bank.

A ``ctl_pass`` or ``ctl_build`` that arrives while ``sts_busy`` is high is
ignored, and when both arrive in one cycle the pass is taken. A pass raises
``sts_done`` 263 cycles after the edge that samples ``ctl_pass``, and a
build 4,137 cycles after the edge that samples ``ctl_build`` (C = 16). The
``sts_done`` of a build leaves the ``sum_`` outputs as they were. The slice
registers ``rst_n`` once more, so ``sts_busy`` and ``sts_done`` fall two
edges after ``rst_n`` is asserted, and commands are taken from the second
cycle after ``rst_n`` is released.

The top drives every ``ctl_`` input from a register beside the slice, and
``rst_n`` from a reset register of its own. It writes all C + 4 parameters
before each build, one a cycle in address order, and leaves at least one
cycle between the last write and ``ctl_build``. The four slices receive
every command in the same cycle. The top takes the sums of a slice into
its pair adders in the cycle that slice's ``sts_done`` is high, and again
whenever ``sts_done`` of the other slice of the pair is high.

5 Resets
========

Each reset is synchronized in both edges in its own domain by a two-flop
synchronizer, and every unit registers the synchronized reset once more.
Port valid and ready outputs are gated by an asynchronously asserted copy
of their own domain's reset, so they fall in the cycle the reset is
asserted. Logic of the other domain sees a reset only through the
synchronized signal, which is a timed path between the related clocks.

The outcome of each reset is stated below. A transfer between the clocks
is in flight from the cycle its request leaves one side until its answer
reaches the other.

* ``rst_n`` alone: the core returns to idle, every command and outcome in
  flight is dropped, registers return to their reset values, and the log
  is emptied. ``shot_ready`` and ``cmd_valid`` are low. A transfer between
  the clocks in flight is dropped, counted in ``XFER_DROPPED`` after the
  reset, and an AXI access waiting for it ends with SLVERR.
* With ``rst_n``, an access ends in one of three ways. It ends with OKAY
  if the core carried it out before the reset reached it, with SLVERR and
  a count in ``XFER_DROPPED`` if its transfer was in flight, and with
  SLVERR and no count if its transfer had not started. An access taken
  from the cycle ``rst_n`` is asserted until the reset ends never ends
  with OKAY. A record already handed to the control side is still sent,
  while the record waiting in the core and the records in the log are
  lost.
* ``ctrl_rst_n`` alone: the AXI and stream ports accept nothing and offer
  nothing. A transfer in flight is dropped and counted, so the core never
  repeats or loses an access silently. A stream beat not yet taken is
  dropped with its record. The core keeps running.
* With ``ctrl_rst_n``, every access that the slave has accepted and whose
  response has not been taken either was carried out by the core and is
  not counted, its response being lost, or was not carried out and is
  counted in ``XFER_DROPPED``. This holds also for an access that waited
  behind another one. A record handed to the control side whose last beat
  has not been taken is dropped and counted in ``XFER_DROPPED``, and the
  stream resumes after the reset with the next record, the one waiting in
  the core if there is one. Records keep collecting in the log during the
  reset, and ``LOG_DROPPED`` counts those that find it full.
* Both resets together, overlapping in either order: every count restarts
  at zero, and nothing dropped by them is counted.

The outputs take the values below while a reset is asserted.

======================================================== ============== =====================================
outputs                                                  reset          value
======================================================== ============== =====================================
``shot_ready``, ``cmd_valid``                            ``rst_n``      low from the assertion
``cmd_delay``, ``cmd_index``                             ``rst_n``      zero from the fourth ``clk`` edge
AXI readies and valids, ``m_axis_log_tvalid``            ``ctrl_rst_n`` low from the assertion
``s_axi_bresp``, ``s_axi_rresp``, ``m_axis_log_tlast``   ``ctrl_rst_n`` zero from the fourth ``ctrl_clk`` edge
======================================================== ============== =====================================

Each reset must be held for at least 8 ``ctrl_clk`` cycles (16 ``clk``
cycles). An access may start in the first cycle after the reset ends.
After ``ctrl_rst_n`` the readies rise at the fourth ``ctrl_clk`` edge after
the release, so an access offered in the first cycle is taken at the
fifth. After ``rst_n`` an access offered in the first cycle ends with
OKAY. The estimator stays idle until ``RUN`` is set.

While ``test_mode`` is high the synchronizers are bypassed, and the resets
inside follow ``rst_n`` and ``ctrl_rst_n`` directly. The gates on the port
valid and ready outputs keep their own synchronizer in test mode too, so
they open two edges after their reset is released.

6 Clock relationship
====================

``ctrl_clk`` rises with every second ``clk`` edge. The chip's clock
controller must deliver the two clocks with at most 15 ps of skew between
the ports. This skew is added to the setup and hold uncertainty of every
path between the two clocks.
