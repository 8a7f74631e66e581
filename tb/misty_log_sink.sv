// ===========================================================================
// misty_log_sink.sv  Shot log stream sink with beat checks
// ===========================================================================

`timescale 1ns/1ps

module misty_log_sink (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast
);

  // Ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF    = 2;

  int ready_mode    = READY_ALWAYS;
  int ready_percent = 50;

  // Whole records, low beat first
  logic [127:0] records[$];
  int           record_cycles[$];
  int           beats       = 0;
  int           partial     = 0;

  int          cycle      = 0;
  bit          have_first = 1'b0;
  logic [63:0] first_beat;
  bit          held       = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  initial tready = 1'b0;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: log sink, control cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  always @(posedge ctrl_clk) begin
    cycle = cycle + 1;

    if (!ctrl_rst_n) begin
      if (cycle > 2 && tvalid)
        fail("m_axis_log_tvalid high while ctrl_rst_n is asserted");

      // A record cut by the reset is lost whole
      if (have_first)
        partial = partial + 1;
      have_first = 1'b0;
      held       = 1'b0;
    end else begin

      // Beat held until taken
      if (held && (!tvalid || tdata !== held_data || tlast !== held_last))
        fail("beat withdrawn or changed before tready");

      if (tvalid && tready) begin
        beats = beats + 1;
        if (!have_first) begin
          if (tlast)
            fail("tlast on the first beat of a record");
          first_beat = tdata;
          have_first = 1'b1;
        end else begin
          if (!tlast)
            fail("no tlast on the second beat of a record");
          records.push_back({tdata, first_beat});
          record_cycles.push_back(cycle);
          have_first = 1'b0;
        end
      end

      held      = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end

    // Ready policy
    case (ready_mode)
      READY_RANDOM: tready <= ($urandom_range(99) < ready_percent);
      READY_OFF:    tready <= 1'b0;
      default:      tready <= 1'b1;
    endcase
  end

endmodule
