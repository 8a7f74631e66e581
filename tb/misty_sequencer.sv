// ===========================================================================
// misty_sequencer.sv  Pulse sequencer model with west-edge checks
// ===========================================================================

`timescale 1ns/1ps

module misty_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        shot_valid,
  output logic        shot_outcome,
  input  logic        shot_ready,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [15:0] cmd_delay,
  input  logic [3:0]  cmd_index
);

  localparam int SHOTS  = 512;
  localparam int EPOCHS = 16;

  // Decision times without and with a table build
  localparam int DECISION_CYCLES = 290;
  localparam int REBUILD_CYCLES  = 4783;

  // Ready policies
  localparam int READY_REALISTIC = 0;
  localparam int READY_HIGH      = 1;
  localparam int READY_TOGGLE    = 2;
  localparam int READY_STRETCH   = 3;
  localparam int READY_LOW       = 4;

  // Expected commands of the loaded case
  logic [3:0]  expected_index   [SHOTS];
  logic [15:0] expected_delay   [SHOTS];
  logic        expected_outcome [SHOTS];
  logic        expected_rebuilt [SHOTS];
  logic [5:0]  expected_span    [SHOTS];
  int          expected_count = 0;

  // History by epoch and shot
  int          shot_cycle    [EPOCHS][SHOTS];
  int          decision      [EPOCHS][SHOTS];
  logic [3:0]  taken_index   [EPOCHS][SHOTS];
  logic [15:0] taken_delay   [EPOCHS][SHOTS];
  logic        taken_outcome [EPOCHS][SHOTS];
  logic [5:0]  taken_span    [EPOCHS][SHOTS];

  // Configuration
  int ready_mode     = READY_REALISTIC;
  int answer_min     = 20;
  int answer_spread  = 16;
  int answer_shift   = 9;
  int release_limit  = 0;
  bit expect_silence = 1'b0;
  bit stray_offers   = 1'b0;
  int stale_hold     = 0;

  // State
  int          cycle                = 0;
  int          epoch                = 0;
  int          taken                = 0;
  int          shots                = 0;
  bit          outstanding          = 1'b0;
  bit          seen_low             = 1'b0;
  bit          offering             = 1'b0;
  int          answer_at            = 0;
  int          stray_left           = 0;
  bit          stray_value          = 1'b0;
  int          pending_stray_cycles = 0;
  bit          pending_stray_value  = 1'b0;
  bit          was_valid            = 1'b0;
  bit          was_taken            = 1'b0;
  logic [15:0] held_delay;
  logic [3:0]  held_index;
  int          ready_wait           = 0;

  initial begin
    shot_valid   = 1'b0;
    shot_outcome = 1'b0;
    cmd_ready    = 1'b0;
  end

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: sequencer, cycle %0d, epoch %0d, command %0d: %s", cycle, epoch, taken, message);
    $finish;
  endfunction

  // ===========================================================================
  // Control from the test
  // ===========================================================================

  function automatic void start_epoch();
    epoch        = epoch + 1;
    taken        = 0;
    shots        = 0;
    outstanding  = 1'b0;
    if (epoch >= EPOCHS)
      fail("too many epochs");
  endfunction

  // A stray outcome held for some cycles from the next edge on
  function automatic void offer_stray(input bit value, input int cycles);
    pending_stray_value  = value;
    pending_stray_cycles = cycles;
  endfunction

  function automatic int answer_wait(input logic [15:0] delay);
    return answer_min + int'(delay >> answer_shift) + (answer_spread > 0 ? $urandom_range(answer_spread) : 0);
  endfunction

  // ===========================================================================
  // Port behaviour and checks
  // ===========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      if (cycle > 2 && (cmd_valid || shot_ready))
        fail("cmd_valid or shot_ready high while rst_n is asserted");

      // Armed shot and unanswered outcome are dropped on reset
      outstanding  = 1'b0;
      offering     = 1'b0;
      was_valid    = 1'b0;
      was_taken    = 1'b0;
    end else begin

      // Command offer rules
      if (was_taken && cmd_valid)
        fail("cmd_valid did not fall in the cycle after its transfer");
      if (was_valid && !was_taken && (!cmd_valid || cmd_delay !== held_delay || cmd_index !== held_index))
        fail("command withdrawn or changed before it was taken");
      if (cmd_valid && outstanding)
        fail("command offered before the outcome of the previous one was accepted");
      if (cmd_valid && expect_silence)
        fail("command offered after RUN was cleared");

      // Decision time from the capture edge to the edge that raised cmd_valid
      if (cmd_valid && !was_valid && taken > 0 && taken < SHOTS) begin
        decision[epoch][taken] = cycle - 1 - shot_cycle[epoch][taken - 1];
        if (decision[epoch][taken] != (expected_rebuilt[taken] ? REBUILD_CYCLES : DECISION_CYCLES))
          fail($sformatf("decision took %0d cycles, %s", decision[epoch][taken],
                         expected_rebuilt[taken] ? "after a table build" : "without a build"));
      end

      // Outcome offer rules
      if (shot_ready && !(outstanding && seen_low))
        fail("shot_ready high with no command waiting for an outcome that was seen low");
      if (shot_valid && shot_ready) begin
        if (!offering || stray_left > 0)
          fail("a stray or stale outcome was accepted");
        if (shots < SHOTS) begin
          shot_cycle[epoch][shots]    = cycle;
          taken_outcome[epoch][shots] = shot_outcome;
        end
        shots       = shots + 1;
        outstanding = 1'b0;
        offering    = 1'b0;
        shot_valid <= 1'b0;
      end
      if (outstanding && !shot_valid)
        seen_low = 1'b1;

      // Command transfer
      was_taken = cmd_valid && cmd_ready;
      if (was_taken) begin
        if (taken >= expected_count)
          fail("more commands than the case holds");
        if (cmd_index !== expected_index[taken] || cmd_delay !== expected_delay[taken])
          fail($sformatf("command index %0d delay %0d, expected index %0d delay %0d",
                         cmd_index, cmd_delay, expected_index[taken], expected_delay[taken]));
        taken_index[epoch][taken] = cmd_index;
        taken_delay[epoch][taken] = cmd_delay;
        taken_span[epoch][taken]  = expected_span[taken];
        outstanding               = 1'b1;
        seen_low                  = !shot_valid;
        answer_at                 = cycle + answer_wait(cmd_delay);
        taken                     = taken + 1;
        if (stale_hold > 0 && shot_valid && stray_left > 0)
          stray_left = stale_hold;
      end
      was_valid  = cmd_valid;
      held_delay = cmd_delay;
      held_index = cmd_index;
    end

    // Stray outcomes
    if (pending_stray_cycles > 0) begin
      stray_left           = pending_stray_cycles;
      stray_value          = pending_stray_value;
      pending_stray_cycles = 0;
    end else if (stray_offers && rst_n && !outstanding && stray_left == 0 && $urandom_range(99) < 2) begin
      stray_left  = 2 + $urandom_range(6);
      stray_value = $urandom_range(1);
    end
    if (stray_left > 0) begin
      stray_left    = stray_left - 1;
      shot_valid   <= 1'b1;
      shot_outcome <= stray_value;
      if (stray_left == 0)
        shot_valid <= 1'b0;
    end else if (rst_n && outstanding && !offering && taken - 1 < release_limit && cycle >= answer_at &&
                 !shot_valid) begin
      offering      = 1'b1;
      shot_valid   <= 1'b1;
      shot_outcome <= expected_outcome[taken - 1];
    end else if (!offering) begin
      shot_valid <= 1'b0;
    end

    // Command ready
    case (ready_mode)
      READY_HIGH:   cmd_ready <= 1'b1;
      READY_TOGGLE: cmd_ready <= !cmd_ready;
      READY_LOW:    cmd_ready <= 1'b0;
      READY_STRETCH: begin
        if (ready_wait > 0) begin
          ready_wait = ready_wait - 1;
          cmd_ready <= 1'b0;
        end else if (cmd_ready) begin
          ready_wait = 100 + $urandom_range(300);
          cmd_ready <= 1'b0;
        end else begin
          cmd_ready <= 1'b1;
        end
      end
      default: begin
        if (cmd_valid && cmd_ready)
          cmd_ready <= 1'b0;
        else if (cmd_valid && ready_wait > 0)
          ready_wait = ready_wait - 1;
        else if (cmd_valid)
          cmd_ready <= 1'b1;
        else begin
          ready_wait = $urandom_range(4);
          cmd_ready <= ($urandom_range(3) == 0);
        end
      end
    endcase
  end

endmodule
