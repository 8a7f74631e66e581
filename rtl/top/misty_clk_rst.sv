// ===========================================================================
// misty_clk_rst.sv  Reset synchronizers, port gates and slice resets
// ===========================================================================

module misty_clk_rst (
  input  logic       clk,
  input  logic       ctrl_clk,
  input  logic       rst_n,
  input  logic       ctrl_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_reset_n,
  output logic       core_gate_n,
  output logic       ctrl_reset_n,
  output logic       ctrl_gate_n,
  output logic [3:0] slice_reset_n,
  output logic       clock_gate_test
);

  // Core clock resets
  misty_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // The gate copy clears asynchronously so that the port valid and ready
  // outputs fall in the cycle rst_n is asserted, ahead of the logic.
  misty_reset_sync #(.ASYNC_ASSERT(1'b1)) u_core_gate (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_gate_n)
  );

  // Control clock resets
  misty_reset_sync #(.ASYNC_ASSERT(1'b0)) u_ctrl_sync (
    .clk         (ctrl_clk),
    .reset_in_n  (ctrl_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ctrl_reset_n)
  );

  misty_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ctrl_gate (
    .clk         (ctrl_clk),
    .reset_in_n  (ctrl_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ctrl_gate_n)
  );

  // One reset register beside each slice
  always_ff @(posedge clk) begin
    slice_reset_n <= {4{core_reset_n}};
  end

  // Clock gate test enable
  assign clock_gate_test = test_mode & scan_en;

endmodule
