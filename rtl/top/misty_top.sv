// ===========================================================================
// misty_top.sv  Estimator top level around four slices
// ===========================================================================

module misty_top
  import misty_pkg::*;
(
  input  logic               clk,
  input  logic               ctrl_clk,
  input  logic               rst_n,
  input  logic               ctrl_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  // Scan chains are stitched by the flow and scan_in is left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]        scan_out,

  // West edge
  input  logic               shot_valid,
  input  logic               shot_outcome,
  output logic               shot_ready,
  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [DELAY_W-1:0] cmd_delay,
  output logic [3:0]         cmd_index,

  // AXI4-Lite control
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  // Shot log stream
  output logic [63:0]        m_axis_log_tdata,
  output logic               m_axis_log_tvalid,
  input  logic               m_axis_log_tready,
  output logic               m_axis_log_tlast
);

  localparam int ROW_BITS = 256;

  // Clocks and resets
  logic       core_reset_n;
  logic       core_gate_n;
  logic       ctrl_reset_n;
  logic       ctrl_gate_n;
  logic [3:0] slice_reset_n;
  logic       clock_gate_test;

  // Registers
  logic        run;
  logic        log_enable;
  logic [31:0] grid_base;
  logic [31:0] grid_step;
  logic [10:0] visibility;
  logic [15:0] narrow_threshold;
  logic [5:0]  row_select;
  logic        row_commit;
  logic        row_readback;
  logic [7:0]  stage_write;
  logic [3:0]  stage_strobe;
  logic [31:0] stage_data;
  logic        row_busy;
  logic [ROW_BITS-1:0] stage_row;
  logic [ROW_BITS-1:0] readback_row;

  // Shot controller
  logic               running;
  logic               pass_active;
  logic               building;
  logic [5:0]         span;
  logic [31:0]        span_base;
  logic [31:0]        span_step;
  logic [31:0]        shot_count;
  logic [DELAY_W-1:0] command_delay;
  logic [3:0]         command_index;
  logic               decision_event;
  logic [15:0]        decision_time;
  logic               outcome_event;
  logic               outcome_value;
  logic               offer;
  logic               command_offered;
  logic               capture_request;
  logic               capture_done;
  logic [ROW_BITS-1:0] delay_row;
  logic               total_load;
  logic               record_write;
  logic [127:0]       record_data;
  logic               log_dropped;
  logic               log_xfer_dropped;

  // Decision and grid
  logic        decide_start;
  logic        decide_done;
  logic [3:0]  best_index;
  logic        grid_start;
  logic        narrow_done;
  logic        narrowed;
  logic        params_done;
  logic [31:0] new_base;
  logic [31:0] new_step;
  logic [23:0] gauss_g;

  // Totals
  logic [CANDIDATES*SUM_T_W-1:0] s0_total;
  logic [CANDIDATES*SUM_T_W-1:0] ent_total;
  logic [CANDIDATES*EXP_W-1:0]   exp0_total;
  logic [CANDIDATES*EXP_W-1:0]   exp1_total;
  logic [M0_T_W-1:0]             m0_total;
  logic [M1_T_W-1:0]             m1_total;
  logic [M2_T_W-1:0]             m2_total;

  // Slice ports, indexed by slice_id
  logic [3:0]                       ctl_pass;
  logic [3:0]                       ctl_update;
  logic [3:0]                       ctl_outcome;
  logic [3:0][3:0]                  ctl_index;
  logic [3:0][3:0]                  ctl_shift;
  logic [3:0]                       ctl_build;
  logic [3:0]                       ctl_param_we;
  logic [3:0][4:0]                  ctl_param_addr;
  logic [3:0][31:0]                 ctl_param_data;
  logic [3:0]                       sts_busy;
  logic [3:0]                       sts_done;
  logic [3:0][CANDIDATES*SUM_W-1:0] sum_s0;
  logic [3:0][CANDIDATES*SUM_W-1:0] sum_ent;
  logic [3:0][CANDIDATES*EXP_W-1:0] sum_exp0;
  logic [3:0][CANDIDATES*EXP_W-1:0] sum_exp1;
  logic [3:0][M0_W-1:0]             sum_m0;
  logic [3:0][M1_W-1:0]             sum_m1;
  logic [3:0][M2_W-1:0]             sum_m2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0]                 slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Clocks and resets
  misty_clk_rst u_clk_rst (
    .clk             (clk),
    .ctrl_clk        (ctrl_clk),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_reset_n    (core_reset_n),
    .core_gate_n     (core_gate_n),
    .ctrl_reset_n    (ctrl_reset_n),
    .ctrl_gate_n     (ctrl_gate_n),
    .slice_reset_n   (slice_reset_n),
    .clock_gate_test (clock_gate_test)
  );

  // West edge
  misty_shot_if u_shot_if (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .gate_n          (core_gate_n),
    .shot_valid      (shot_valid),
    .shot_outcome    (shot_outcome),
    .shot_ready      (shot_ready),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_delay       (cmd_delay),
    .cmd_index       (cmd_index),
    .offer           (offer),
    .offer_delay     (command_delay),
    .offer_index     (command_index),
    .outcome_event   (outcome_event),
    .outcome_value   (outcome_value),
    .command_offered (command_offered)
  );

  // Shot sequencing
  misty_shot_ctrl #(
    .ROW_BITS (ROW_BITS)
  ) u_shot_ctrl (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .run             (run),
    .grid_base       (grid_base),
    .grid_step       (grid_step),
    .visibility      (visibility),
    .running         (running),
    .pass_active     (pass_active),
    .building        (building),
    .span            (span),
    .span_base       (span_base),
    .span_step       (span_step),
    .shot_count      (shot_count),
    .command_delay   (command_delay),
    .command_index   (command_index),
    .decision_event  (decision_event),
    .decision_time   (decision_time),
    .outcome_event   (outcome_event),
    .outcome_value   (outcome_value),
    .offer           (offer),
    .capture_request (capture_request),
    .capture_done    (capture_done),
    .delay_row       (delay_row),
    .exp0_total      (exp0_total),
    .exp1_total      (exp1_total),
    .total_load      (total_load),
    .decide_start    (decide_start),
    .decide_done     (decide_done),
    .best_index      (best_index),
    .grid_start      (grid_start),
    .narrow_done     (narrow_done),
    .narrowed        (narrowed),
    .params_done     (params_done),
    .new_base        (new_base),
    .new_step        (new_step),
    .gauss_g         (gauss_g),
    .sts_busy        (sts_busy),
    .sts_done        (sts_done),
    .ctl_pass        (ctl_pass),
    .ctl_update      (ctl_update),
    .ctl_outcome     (ctl_outcome),
    .ctl_index       (ctl_index),
    .ctl_shift       (ctl_shift),
    .ctl_build       (ctl_build),
    .ctl_param_we    (ctl_param_we),
    .ctl_param_addr  (ctl_param_addr),
    .ctl_param_data  (ctl_param_data),
    .record_write    (record_write),
    .record_data     (record_data)
  );

  // Slices
  misty_slice u_slice_nw (
    .clk            (clk),
    .rst_n          (slice_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[0]),
    .slice_id       (2'd0),
    .ctl_pass       (ctl_pass[0]),
    .ctl_update     (ctl_update[0]),
    .ctl_outcome    (ctl_outcome[0]),
    .ctl_index      (ctl_index[0]),
    .ctl_shift      (ctl_shift[0]),
    .ctl_build      (ctl_build[0]),
    .ctl_param_we   (ctl_param_we[0]),
    .ctl_param_addr (ctl_param_addr[0]),
    .ctl_param_data (ctl_param_data[0]),
    .sts_busy       (sts_busy[0]),
    .sts_done       (sts_done[0]),
    .sum_s0         (sum_s0[0]),
    .sum_ent        (sum_ent[0]),
    .sum_exp0       (sum_exp0[0]),
    .sum_exp1       (sum_exp1[0]),
    .sum_m0         (sum_m0[0]),
    .sum_m1         (sum_m1[0]),
    .sum_m2         (sum_m2[0])
  );

  misty_slice u_slice_ne (
    .clk            (clk),
    .rst_n          (slice_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[1]),
    .slice_id       (2'd1),
    .ctl_pass       (ctl_pass[1]),
    .ctl_update     (ctl_update[1]),
    .ctl_outcome    (ctl_outcome[1]),
    .ctl_index      (ctl_index[1]),
    .ctl_shift      (ctl_shift[1]),
    .ctl_build      (ctl_build[1]),
    .ctl_param_we   (ctl_param_we[1]),
    .ctl_param_addr (ctl_param_addr[1]),
    .ctl_param_data (ctl_param_data[1]),
    .sts_busy       (sts_busy[1]),
    .sts_done       (sts_done[1]),
    .sum_s0         (sum_s0[1]),
    .sum_ent        (sum_ent[1]),
    .sum_exp0       (sum_exp0[1]),
    .sum_exp1       (sum_exp1[1]),
    .sum_m0         (sum_m0[1]),
    .sum_m1         (sum_m1[1]),
    .sum_m2         (sum_m2[1])
  );

  misty_slice u_slice_sw (
    .clk            (clk),
    .rst_n          (slice_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[2]),
    .slice_id       (2'd2),
    .ctl_pass       (ctl_pass[2]),
    .ctl_update     (ctl_update[2]),
    .ctl_outcome    (ctl_outcome[2]),
    .ctl_index      (ctl_index[2]),
    .ctl_shift      (ctl_shift[2]),
    .ctl_build      (ctl_build[2]),
    .ctl_param_we   (ctl_param_we[2]),
    .ctl_param_addr (ctl_param_addr[2]),
    .ctl_param_data (ctl_param_data[2]),
    .sts_busy       (sts_busy[2]),
    .sts_done       (sts_done[2]),
    .sum_s0         (sum_s0[2]),
    .sum_ent        (sum_ent[2]),
    .sum_exp0       (sum_exp0[2]),
    .sum_exp1       (sum_exp1[2]),
    .sum_m0         (sum_m0[2]),
    .sum_m1         (sum_m1[2]),
    .sum_m2         (sum_m2[2])
  );

  misty_slice u_slice_se (
    .clk            (clk),
    .rst_n          (slice_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (slice_scan_out[3]),
    .slice_id       (2'd3),
    .ctl_pass       (ctl_pass[3]),
    .ctl_update     (ctl_update[3]),
    .ctl_outcome    (ctl_outcome[3]),
    .ctl_index      (ctl_index[3]),
    .ctl_shift      (ctl_shift[3]),
    .ctl_build      (ctl_build[3]),
    .ctl_param_we   (ctl_param_we[3]),
    .ctl_param_addr (ctl_param_addr[3]),
    .ctl_param_data (ctl_param_data[3]),
    .sts_busy       (sts_busy[3]),
    .sts_done       (sts_done[3]),
    .sum_s0         (sum_s0[3]),
    .sum_ent        (sum_ent[3]),
    .sum_exp0       (sum_exp0[3]),
    .sum_exp1       (sum_exp1[3]),
    .sum_m0         (sum_m0[3]),
    .sum_m1         (sum_m1[3]),
    .sum_m2         (sum_m2[3])
  );

  // Reduction
  misty_reduce u_reduce (
    .clk         (clk),
    .test_enable (clock_gate_test),
    .sts_done    (sts_done),
    .total_load  (total_load),
    .sum_s0      (sum_s0),
    .sum_ent     (sum_ent),
    .sum_exp0    (sum_exp0),
    .sum_exp1    (sum_exp1),
    .sum_m0      (sum_m0),
    .sum_m1      (sum_m1),
    .sum_m2      (sum_m2),
    .s0_total    (s0_total),
    .ent_total   (ent_total),
    .exp0_total  (exp0_total),
    .exp1_total  (exp1_total),
    .m0_total    (m0_total),
    .m1_total    (m1_total),
    .m2_total    (m2_total)
  );

  // Decision
  misty_decide u_decide (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .start      (decide_start),
    .s0_total   (s0_total),
    .ent_total  (ent_total),
    .m0_total   (m0_total),
    .done       (decide_done),
    .best_index (best_index),
    // Only the index of the best candidate is used at the top.
    /* verilator lint_off PINCONNECTEMPTY */
    .best_gain  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Grid controller
  misty_grid_ctrl u_grid_ctrl (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .start       (grid_start),
    .m0_total    (m0_total),
    .m1_total    (m1_total),
    .m2_total    (m2_total),
    .threshold   (narrow_threshold),
    .base        (span_base),
    .step        (span_step),
    .narrow_done (narrow_done),
    .narrowed    (narrowed),
    .params_done (params_done),
    .new_base    (new_base),
    .new_step    (new_step),
    .gauss_g     (gauss_g)
  );

  // Delay table
  misty_delay_table #(
    .ROWS     (64),
    .ROW_BITS (ROW_BITS)
  ) u_delay_table (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_enable      (clock_gate_test),
    .capture_request  (capture_request),
    .capture_row      (span),
    .capture_done     (capture_done),
    .delay_row        (delay_row),
    .stage_write      (stage_write),
    .stage_strobe     (stage_strobe),
    .stage_data       (stage_data),
    .commit_request   (row_commit),
    .readback_request (row_readback),
    .row_select       (row_select),
    .row_busy         (row_busy),
    .stage_row        (stage_row),
    .readback_row     (readback_row)
  );

  // Shot log
  misty_shot_log #(
    .DEPTH (256)
  ) u_shot_log (
    .clk               (clk),
    .ctrl_clk          (ctrl_clk),
    .core_reset_n      (core_reset_n),
    .ctrl_reset_n      (ctrl_reset_n),
    .ctrl_gate_n       (ctrl_gate_n),
    .test_enable       (clock_gate_test),
    .log_enable        (log_enable),
    .record_write      (record_write),
    .record_data       (record_data),
    .log_dropped       (log_dropped),
    .xfer_dropped      (log_xfer_dropped),
    .m_axis_log_tdata  (m_axis_log_tdata),
    .m_axis_log_tvalid (m_axis_log_tvalid),
    .m_axis_log_tready (m_axis_log_tready),
    .m_axis_log_tlast  (m_axis_log_tlast)
  );

  // Control port and registers
  misty_axi_regs #(
    .ROW_BITS (ROW_BITS)
  ) u_axi_regs (
    .clk              (clk),
    .ctrl_clk         (ctrl_clk),
    .core_reset_n     (core_reset_n),
    .ctrl_reset_n     (ctrl_reset_n),
    .ctrl_gate_n      (ctrl_gate_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .run              (run),
    .log_enable       (log_enable),
    .grid_base        (grid_base),
    .grid_step        (grid_step),
    .visibility       (visibility),
    .narrow_threshold (narrow_threshold),
    .row_select       (row_select),
    .row_commit       (row_commit),
    .row_readback     (row_readback),
    .stage_write      (stage_write),
    .stage_strobe     (stage_strobe),
    .stage_data       (stage_data),
    .row_busy         (row_busy),
    .stage_row        (stage_row),
    .readback_row     (readback_row),
    .running          (running),
    .pass_active      (pass_active),
    .building         (building),
    .command_offered  (command_offered),
    .span             (span),
    .shot_count       (shot_count),
    .span_base        (span_base),
    .span_step        (span_step),
    .last_delay       (command_delay),
    .last_index       (command_index),
    .decision_event   (decision_event),
    .decision_time    (decision_time),
    .log_dropped      (log_dropped),
    .log_xfer_dropped (log_xfer_dropped)
  );

endmodule
