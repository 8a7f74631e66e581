// ===========================================================================
// misty_slice_scan_tb.sv  Scan shift bench of the slice netlist
// ===========================================================================

module misty_slice_scan_tb;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_check #(.CHAINS(16)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, other inputs held low
  misty_slice u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_id       (2'b00),
    .ctl_pass       (1'b0),
    .ctl_update     (1'b0),
    .ctl_outcome    (1'b0),
    .ctl_index      (4'd0),
    .ctl_shift      (4'd0),
    .ctl_build      (1'b0),
    .ctl_param_we   (1'b0),
    .ctl_param_addr (5'd0),
    .ctl_param_data (32'd0)
  );

endmodule
