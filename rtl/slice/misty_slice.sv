// ===========================================================================
// misty_slice.sv  Slice partition of 256 grid points
// ===========================================================================

module misty_slice
  import misty_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out,
  input  logic [1:0]                    slice_id,

  // Commands and parameters
  input  logic                          ctl_pass,
  input  logic                          ctl_update,
  input  logic                          ctl_outcome,
  input  logic [3:0]                    ctl_index,
  input  logic [3:0]                    ctl_shift,
  input  logic                          ctl_build,
  input  logic                          ctl_param_we,
  input  logic [4:0]                    ctl_param_addr,
  input  logic [31:0]                   ctl_param_data,

  // Status
  output logic                          sts_busy,
  output logic                          sts_done,

  // Sums
  output logic [CANDIDATES*SUM_W-1:0]   sum_s0,
  output logic [CANDIDATES*SUM_W-1:0]   sum_ent,
  output logic [CANDIDATES*EXP_W-1:0]   sum_exp0,
  output logic [CANDIDATES*EXP_W-1:0]   sum_exp1,
  output logic [M0_W-1:0]               sum_m0,
  output logic [M1_W-1:0]               sum_m1,
  output logic [M2_W-1:0]               sum_m2
);

  localparam int ROW_STAGES = 4;
  localparam int HIGH_W     = ROW_W - 64;

  logic                          reset_n;
  logic                          test_enable;
  logic                          pass_clock_enable;
  logic                          build_clock_enable;
  logic                          pass_clk;
  logic                          build_clk;

  // Control
  logic                          pass_update;
  logic                          pass_outcome;
  logic [3:0]                    pass_index;
  logic [3:0]                    pass_shift;
  logic                          bank_b_current;
  logic                          product_valid;
  logic                          index_first;
  logic                          lane_restart;
  logic                          exponent_restart;
  logic                          build_start;
  logic                          building;

  // Parameters
  logic [CANDIDATES*DELAY_W-1:0] delays;
  logic [31:0]                   grid_base;
  logic [31:0]                   grid_step;
  logic [10:0]                   contrast;
  logic [23:0]                   gauss_coefficient;

  // Generator outputs
  logic [ROW_W-1:0]              likelihood_row;
  logic [ROW_W-1:0]              entropy_row;
  logic [POST_W-1:0]             gauss_word;
  logic                          row_write;
  logic [7:0]                    row_address;
  logic                          build_finish;

  // SRAM pins
  logic                          table_enable;
  logic                          table_write;
  logic [7:0]                    table_address;
  logic                          bank_a_enable;
  logic                          bank_a_write;
  logic [7:0]                    bank_a_address;
  logic [POST_W-1:0]             bank_a_write_data;
  logic                          bank_b_enable;
  logic                          bank_b_write;
  logic [7:0]                    bank_b_address;
  logic [127:0]                  likelihood_read_high;
  logic [63:0]                   likelihood_read_low;
  logic [127:0]                  entropy_read_high;
  logic [63:0]                   entropy_read_low;
  logic [ROW_W-1:0]              likelihood_read;
  logic [ROW_W-1:0]              entropy_read;
  logic [POST_W-1:0]             bank_a_read;
  logic [POST_W-1:0]             bank_b_read;

  // Datapath
  logic [ROW_W-1:0]              likelihood_stage [ROW_STAGES];
  logic [ROW_W-1:0]              entropy_stage [ROW_STAGES];
  logic [POST_W-1:0]             posterior_new;
  logic [Q_W-1:0]                weight;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  // In test mode scan_en opens every gate, so that a shift clocks each flop
  assign test_enable = test_mode & scan_en;

  misty_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  misty_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (build_clk)
  );

  // ===========================================================================
  // Control
  // ===========================================================================

  misty_slice_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (reset_n),
    .ctl_pass           (ctl_pass),
    .ctl_update         (ctl_update),
    .ctl_outcome        (ctl_outcome),
    .ctl_index          (ctl_index),
    .ctl_shift          (ctl_shift),
    .ctl_build          (ctl_build),
    .ctl_param_we       (ctl_param_we),
    .ctl_param_addr     (ctl_param_addr),
    .ctl_param_data     (ctl_param_data),
    .sts_busy           (sts_busy),
    .sts_done           (sts_done),
    .pass_clock_enable  (pass_clock_enable),
    .build_clock_enable (build_clock_enable),
    .pass_update        (pass_update),
    .pass_outcome       (pass_outcome),
    .pass_index         (pass_index),
    .pass_shift         (pass_shift),
    .bank_b_current     (bank_b_current),
    .product_valid      (product_valid),
    .index_first        (index_first),
    .lane_restart       (lane_restart),
    .exponent_restart   (exponent_restart),
    .build_start        (build_start),
    .building           (building),
    .row_write          (row_write),
    .row_address        (row_address),
    .build_finish       (build_finish),
    .delays             (delays),
    .grid_base          (grid_base),
    .grid_step          (grid_step),
    .contrast           (contrast),
    .gauss_coefficient  (gauss_coefficient),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .bank_a_enable      (bank_a_enable),
    .bank_a_write       (bank_a_write),
    .bank_a_address     (bank_a_address),
    .bank_b_enable      (bank_b_enable),
    .bank_b_write       (bank_b_write),
    .bank_b_address     (bank_b_address)
  );

  // ===========================================================================
  // Table generator
  // ===========================================================================

  misty_table_gen u_table_gen (
    .clk               (build_clk),
    .rst_n             (reset_n),
    .build_start       (build_start),
    .slice_id          (slice_id),
    .delays            (delays),
    .grid_base         (grid_base),
    .grid_step         (grid_step),
    .contrast          (contrast),
    .gauss_coefficient (gauss_coefficient),
    .likelihood_row    (likelihood_row),
    .entropy_row       (entropy_row),
    .posterior_word    (gauss_word),
    .row_write         (row_write),
    .row_address       (row_address),
    .build_finish      (build_finish)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  // Table words: the upper bits in the 256x128 macro, bits 63:0 in the 256x64 macro
  misty_sram #(.DEPTH(256), .WIDTH(128)) u_likelihood_high (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (128'(likelihood_row[ROW_W-1:64])),
    .read_data  (likelihood_read_high)
  );

  misty_sram #(.DEPTH(256), .WIDTH(64)) u_likelihood_low (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (likelihood_row[63:0]),
    .read_data  (likelihood_read_low)
  );

  misty_sram #(.DEPTH(256), .WIDTH(128)) u_entropy_high (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (128'(entropy_row[ROW_W-1:64])),
    .read_data  (entropy_read_high)
  );

  misty_sram #(.DEPTH(256), .WIDTH(64)) u_entropy_low (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (entropy_row[63:0]),
    .read_data  (entropy_read_low)
  );

  // Builds write the Gaussian posterior into bank A
  assign bank_a_write_data = building ? gauss_word : posterior_new;

  misty_sram #(.DEPTH(256), .WIDTH(32)) u_bank_a (
    .clk        (clk),
    .enable     (bank_a_enable),
    .write      (bank_a_write),
    .address    (bank_a_address),
    .write_data (bank_a_write_data),
    .read_data  (bank_a_read)
  );

  misty_sram #(.DEPTH(256), .WIDTH(32)) u_bank_b (
    .clk        (clk),
    .enable     (bank_b_enable),
    .write      (bank_b_write),
    .address    (bank_b_address),
    .write_data (posterior_new),
    .read_data  (bank_b_read)
  );

  assign likelihood_read = {likelihood_read_high[HIGH_W-1:0], likelihood_read_low};
  assign entropy_read    = {entropy_read_high[HIGH_W-1:0], entropy_read_low};

  // ===========================================================================
  // Update and row pipeline
  // ===========================================================================

  misty_post_update u_post_update (
    .clk             (pass_clk),
    .likelihood_read (likelihood_read),
    .bank_a_read     (bank_a_read),
    .bank_b_read     (bank_b_read),
    .bank_b_current  (bank_b_current),
    .update          (pass_update),
    .outcome         (pass_outcome),
    .index           (pass_index),
    .shift           (pass_shift),
    .product_valid   (product_valid),
    .posterior_new   (posterior_new)
  );

  // Row pipeline, from the SRAM pins to the lanes
  always_ff @(posedge pass_clk) begin
    likelihood_stage[0] <= likelihood_read;
    entropy_stage[0]    <= entropy_read;
    for (int s = 1; s < ROW_STAGES; s++) begin
      likelihood_stage[s] <= likelihood_stage[s-1];
      entropy_stage[s]    <= entropy_stage[s-1];
    end
  end

  assign weight = posterior_new[POST_W-1 -: Q_W];

  // ===========================================================================
  // Lanes and moments
  // ===========================================================================

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate

    misty_lane #(.EXPONENTS(1'b1)) u_zero_lane (
      .clk                 (pass_clk),
      .weight_in           (weight),
      .table_value         (likelihood_stage[ROW_STAGES-1][j*LIK_W +: LIK_W]),
      .sum_restart_in      (lane_restart),
      .exponent_restart_in (exponent_restart),
      .sum                 (sum_s0[j*SUM_W +: SUM_W]),
      .exponent_zero       (sum_exp0[j*EXP_W +: EXP_W]),
      .exponent_one        (sum_exp1[j*EXP_W +: EXP_W])
    );

    misty_lane #(.EXPONENTS(1'b0)) u_entropy_lane (
      .clk                 (pass_clk),
      .weight_in           (weight),
      .table_value         (entropy_stage[ROW_STAGES-1][j*LIK_W +: LIK_W]),
      .sum_restart_in      (lane_restart),
      .exponent_restart_in (exponent_restart),
      .sum                 (sum_ent[j*SUM_W +: SUM_W]),
      .exponent_zero       (),
      .exponent_one        ()
    );

  end

  misty_moments u_moments (
    .clk            (pass_clk),
    .slice_id       (slice_id),
    .weight_in      (weight),
    .index_restart  (index_first),
    .sum_restart_in (exponent_restart),
    .m0             (sum_m0),
    .m1             (sum_m1),
    .m2             (sum_m2)
  );

endmodule
