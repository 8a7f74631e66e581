// ===========================================================================
// misty_reset_sync.sv  Two-flop reset synchronizer with test bypass
// ===========================================================================

module misty_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  // Each reset input feeds one copy of each kind, so the lint rule against
  // a signal flopped both ways is waived here.
  /* verilator lint_off SYNCASYNCNET */
  if (ASYNC_ASSERT) begin : g_async_assert
    // This copy only gates port outputs, so it has no test bypass, which
    // keeps a multiplexer off those paths. In test mode the gates open two
    // edges after the reset input rises.
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n)
        stages <= 2'b00;
      else
        stages <= {stages[0], 1'b1};
    end

    assign reset_out_n = stages[1];
  end else begin : g_sync_assert
    logic test_mode_n;

    always_ff @(posedge clk) begin
      stages <= {stages[0], reset_in_n};
    end

    // Test bypass, as cells of its own: reset_out_n = test_mode ? reset_in_n
    // : stages[1]. Written as logic, it was merged by synthesis into the
    // gates of the registers that the output resets, where a held test_mode
    // no longer cut the raw reset's path to them. Here test_mode at 0 holds
    // the AND term of reset_in_n at 0 in functional mode.
    INVx1_ASAP7_75t_R u_bypass_select (
      .A (test_mode),
      .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
      .A1 (test_mode),
      .A2 (reset_in_n),
      .B1 (test_mode_n),
      .B2 (stages[1]),
      .Y  (reset_out_n)
    );
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
