// ===========================================================================
// misty_xcheck_tb.sv  Unknown control outputs of misty_top after reset
// ===========================================================================

`timescale 1ns/1ps

module misty_xcheck_tb;

  // Both resets are held for their minimum length, 8 ctrl_clk cycles.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 500;
  localparam int REPORT_LIMIT = 10;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns  = 0.7407407;
  logic clk        = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // ctrl_clk toggles on every clk rise, so both rise together every second edge
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // ===========================================================================
  // Design with idle inputs
  // ===========================================================================

  logic        shot_ready;
  logic        cmd_valid;
  logic [15:0] cmd_delay;
  logic [3:0]  cmd_index;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [63:0] m_axis_log_tdata;
  logic        m_axis_log_tvalid;
  logic        m_axis_log_tlast;
  logic [17:0] scan_out;

  misty_top dut (
    .clk               (clk),
    .ctrl_clk          (ctrl_clk),
    .rst_n             (rst_n),
    .ctrl_rst_n        (ctrl_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (18'd0),
    .scan_out          (scan_out),
    .shot_valid        (1'b0),
    .shot_outcome      (1'b0),
    .shot_ready        (shot_ready),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (1'b0),
    .cmd_delay         (cmd_delay),
    .cmd_index         (cmd_index),
    .s_axi_awaddr      (12'd0),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (32'd0),
    .s_axi_wstrb       (4'd0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (1'b0),
    .s_axi_araddr      (12'd0),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (1'b0),
    .m_axis_log_tdata  (m_axis_log_tdata),
    .m_axis_log_tvalid (m_axis_log_tvalid),
    .m_axis_log_tready (1'b0),
    .m_axis_log_tlast  (m_axis_log_tlast)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Names of the control outputs that are X or Z now. A response code
  // counts only while its valid is high.
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(cmd_valid))         names = {names, " cmd_valid"};
    if ($isunknown(shot_ready))        names = {names, " shot_ready"};
    if ($isunknown(s_axi_awready))     names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))      names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))      names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready))     names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))      names = {names, " s_axi_rvalid"};
    if ($isunknown(m_axis_log_tvalid)) names = {names, " m_axis_log_tvalid"};
    if ($isunknown(m_axis_log_tlast))  names = {names, " m_axis_log_tlast"};
    if ($isunknown(scan_out))          names = {names, " scan_out"};
    if (s_axi_bvalid !== 1'b0 && $isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if (s_axi_rvalid !== 1'b0 && $isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    return names;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int unknown_cycles = 0;

  initial begin
    string names;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n      <= 1'b1;
    ctrl_rst_n <= 1'b1;

    // Outputs are sampled in the middle of each clk cycle.
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT)
          $display("cycle %0d after reset, unknown:%s", cycle, names);
      end
    end

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
      $finish;
    end
    $fatal(1, "XCHECK FAIL: a control output unknown in %0d of %0d cycles after reset",
           unknown_cycles, CHECK_CYCLES);
  end

endmodule
