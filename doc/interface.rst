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

===================== ===== ========= ===== ==================================================
port                  dir   width     clock function
===================== ===== ========= ===== ==================================================
``clk``               in    1               core clock, 1.35 GHz
``ctrl_clk``          in    1               control clock, ``clk`` divided by two
``rst_n``             in    1               core reset, active low
``ctrl_rst_n``        in    1               control reset, active low
``test_mode``         in    1               bypasses reset synchronizers, enables clock gates with ``scan_en``
``scan_en``           in    1               scan shift enable
``scan_in``           in    18              scan chain inputs (16 core, 2 control)
``scan_out``          out   18              scan chain outputs
``shot_valid``        in    1     clk       outcome offered
``shot_outcome``      in    1     clk       measured outcome
``shot_ready``        out   1     clk       outcome accepted
``cmd_valid``         out   1     clk       command offered
``cmd_ready``         in    1     clk       command taken
``cmd_delay``         out   16    clk       Ramsey delay in sequencer ticks
``cmd_index``         out   4     clk       candidate index of the command
``s_axi_awaddr``      in    12    ctrl_clk  write address
``s_axi_awvalid``     in    1     ctrl_clk
``s_axi_awready``     out   1     ctrl_clk
``s_axi_wdata``       in    32    ctrl_clk
``s_axi_wstrb``       in    4     ctrl_clk
``s_axi_wvalid``      in    1     ctrl_clk
``s_axi_wready``      out   1     ctrl_clk
``s_axi_bresp``       out   2     ctrl_clk  OKAY (0) or SLVERR (2)
``s_axi_bvalid``      out   1     ctrl_clk
``s_axi_bready``      in    1     ctrl_clk
``s_axi_araddr``      in    12    ctrl_clk  read address
``s_axi_arvalid``     in    1     ctrl_clk
``s_axi_arready``     out   1     ctrl_clk
``s_axi_rdata``       out   32    ctrl_clk
``s_axi_rresp``       out   2     ctrl_clk  OKAY (0) or SLVERR (2)
``s_axi_rvalid``      out   1     ctrl_clk
``s_axi_rready``      in    1     ctrl_clk
``m_axis_log_tdata``  out   64    ctrl_clk  shot log beat
``m_axis_log_tvalid`` out   1     ctrl_clk
``m_axis_log_tready`` in    1     ctrl_clk
``m_axis_log_tlast``  out   1     ctrl_clk  second beat of a record
===================== ===== ========= ===== ==================================================

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``, because every access is
treated alike. Address bits 1:0 are ignored.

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
* ``shot_ready`` is high only while a command has been taken and its
  outcome not yet accepted, and only after ``shot_valid`` has been seen low
  in some cycle since that command was taken. An outcome held from before
  the command, or from before a reset, is therefore never accepted. It
  falls in the cycle after a transfer.
* The sequencer must drop an armed shot and any outcome not yet accepted
  when it sees ``rst_n`` asserted, and must not offer an outcome for a
  command that it took before the reset.

2.2 AXI4-Lite
-------------

The slave takes one access at a time. A write needs both its address and
its data. Reads and writes are served in order of acceptance, and when a
read and a write are offered in the same cycle the write is served first.
A read of a register in the same cycle as a write to it returns the value
after the write.

2.3 Shot log stream
-------------------

Each record is sent as two beats, bits 63:0 first, with ``tlast`` on the
second. ``tvalid`` stays high until the beat is taken. While the stream is
stalled, records collect in the log, which holds 256. Further records are
dropped and counted in ``LOG_DROPPED``.

3 Registers
===========

All registers are 32 bits wide and reset by ``rst_n``. Every access is one
transfer to the core clock. While the core is in reset, every access ends
with SLVERR and changes nothing. An access to an address not listed ends
with SLVERR.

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

5 Resets
========

Each reset is synchronized in both edges in its own domain by a two-flop
synchronizer, and every unit registers the synchronized reset once more.
Port valid and ready outputs are gated by an asynchronously asserted copy
of their own domain's reset, so they fall in the cycle the reset is
asserted. Logic of the other domain sees a reset only through the
synchronized signal, which is a timed path between the related clocks.

* ``rst_n`` alone: the core returns to idle, every command and outcome in
  flight is dropped, registers return to their reset values, and the log
  is emptied. ``shot_ready`` and ``cmd_valid`` are low. A transfer between
  the clocks in flight is dropped, counted in ``XFER_DROPPED`` after the
  reset, and an AXI access waiting for it ends with SLVERR. Accesses
  during the reset end with SLVERR.
* ``ctrl_rst_n`` alone: the AXI and stream ports accept nothing and offer
  nothing. A transfer in flight is dropped and counted, so the core never
  repeats or loses an access silently. A stream beat not yet taken is
  dropped with its record. The core keeps running.

Each reset must be held for at least 8 ``ctrl_clk`` cycles (16 ``clk``
cycles). An access may start in the first cycle after the reset ends.

6 Clock relationship
====================

``ctrl_clk`` rises with every second ``clk`` edge. The chip's clock
controller must deliver the two clocks with at most 15 ps of skew between
the ports. This skew is added to the setup and hold uncertainty of every
path between the two clocks.
