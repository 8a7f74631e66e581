// ===========================================================================
// misty_top_scan_tb.sv  Scan shift bench of the top with its slices
// ===========================================================================

module misty_top_scan_tb;

  logic        clk;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  scan_shift_check #(.CHAINS(18)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both clocks shift together, other inputs held low
  misty_top u_dut (
    .clk               (clk),
    .ctrl_clk          (clk),
    .rst_n             (1'b1),
    .ctrl_rst_n        (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .shot_valid        (1'b0),
    .shot_outcome      (1'b0),
    .cmd_ready         (1'b0),
    .s_axi_awaddr      (12'd0),
    .s_axi_awvalid     (1'b0),
    .s_axi_wdata       (32'd0),
    .s_axi_wstrb       (4'd0),
    .s_axi_wvalid      (1'b0),
    .s_axi_bready      (1'b0),
    .s_axi_araddr      (12'd0),
    .s_axi_arvalid     (1'b0),
    .s_axi_rready      (1'b0),
    .m_axis_log_tready (1'b0)
  );

endmodule
