// ===========================================================================
// misty_decide.sv  Reciprocal, information gain and argmax
// ===========================================================================

module misty_decide
  import misty_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic                            start,
  input  logic [CANDIDATES*SUM_T_W-1:0]   s0_total,
  input  logic [CANDIDATES*SUM_T_W-1:0]   ent_total,
  input  logic [M0_T_W-1:0]               m0_total,
  output logic                            done,
  output logic [3:0]                      best_index,
  output logic signed [15:0]              best_gain
);

  localparam int PAIRS     = (CANDIDATES + 1) / 2;
  localparam int PAIR_W    = $clog2(PAIRS);
  localparam int LEAD_W    = $clog2(M0_T_W);
  localparam int ALIGN_W   = 16;
  localparam int INVERSE_W = 16;
  localparam int P14_W     = 15;
  localparam int GAIN_W    = 16;

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  // The issue counter steps through the pairs while the reciprocal finishes
  logic              start_delayed;
  logic              issue_active;
  logic [PAIR_W-1:0] issue_pair;
  logic              busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delayed <= 1'b0;
      issue_active  <= 1'b0;
      issue_pair    <= '0;
    end else begin
      start_delayed <= start;

      if (start_delayed) begin
        issue_active <= 1'b1;
        issue_pair   <= '0;
      end else if (issue_active) begin
        if (issue_pair == PAIR_W'(PAIRS - 1)) begin
          issue_active <= 1'b0;
        end
        issue_pair <= issue_pair + 1'b1;
      end
    end
  end

  // Valid and last-pair flags along the candidate stages
  localparam int STAGES = 9;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_active};
      stage_first <= {stage_first[STAGES-2:0], issue_active && issue_pair == '0};
      stage_last  <= {stage_last[STAGES-2:0],  issue_active && issue_pair == PAIR_W'(PAIRS - 1)};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (stage_last[STAGES-1]) begin
      busy <= 1'b0;
    end
  end

  // Datapath clock
  logic datapath_clk;

  misty_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_mode & scan_en),
    .gated_clk   (datapath_clk)
  );

  // ===========================================================================
  // Reciprocal of M0T
  // ===========================================================================

  // Leading one and mantissa below it
  logic [LEAD_W-1:0]    lead_next;
  logic [M0_T_W+14:0]   widened_weight;
  logic [LEAD_W-1:0]    lead;
  logic [14:0]          mantissa;

  always_comb begin
    lead_next = '0;
    for (int i = 1; i < M0_T_W; i++) begin
      if (m0_total[i]) begin
        lead_next = LEAD_W'(i);
      end
    end
  end

  assign widened_weight = {m0_total, 15'd0};

  always_ff @(posedge datapath_clk) begin
    lead     <= lead_next;
    mantissa <= 15'(widened_weight >> lead_next);
  end

  // Segment lookup
  logic [15:0] segment_offset;
  logic [11:0] segment_slope;
  logic [15:0] offset;
  logic [11:0] slope;
  logic [7:0]  fraction;

  misty_recip_rom u_recip_rom (
    .index  (mantissa[14:8]),
    .offset (segment_offset),
    .slope  (segment_slope)
  );

  always_ff @(posedge datapath_clk) begin
    offset   <= segment_offset;
    slope    <= segment_slope;
    fraction <= mantissa[7:0];
  end

  // Slope times fraction, kept above the ten fraction bits
  logic [9:0]  slope_product;
  logic [15:0] offset_held;

  always_ff @(posedge datapath_clk) begin
    slope_product <= 10'((20'(slope) * 20'(fraction)) >> 10);
    offset_held   <= offset;
  end

  // Inverse, one copy for each side of a pair to halve its fanout into the products
  logic [INVERSE_W-1:0]       inverse_next;
  logic [1:0][INVERSE_W-1:0]  inverse;

  assign inverse_next = offset_held - 16'(slope_product);

  always_ff @(posedge datapath_clk) begin
    inverse[0] <= inverse_next;
    inverse[1] <= inverse_next;
  end

  // ===========================================================================
  // Candidate pairs
  // ===========================================================================

  // Second candidate of the last pair is absent for an odd count
  localparam int PADDED = 2 * PAIRS;

  logic [PADDED-1:0][SUM_T_W-1:0] probability_sums;
  logic [PADDED-1:0][SUM_T_W-1:0] entropy_sums;

  always_comb begin
    probability_sums    = '0;
    entropy_sums = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      probability_sums[j]    = s0_total[j*SUM_T_W +: SUM_T_W];
      entropy_sums[j] = ent_total[j*SUM_T_W +: SUM_T_W];
    end
  end

  // Pair select
  logic [1:0][SUM_T_W-1:0] probability_selected;
  logic [1:0][SUM_T_W-1:0] entropy_selected;
  logic [PAIR_W-1:0]       selected_pair;

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 2; side++) begin
      probability_selected[side]    <= probability_sums[2*issue_pair + side];
      entropy_selected[side] <= entropy_sums[2*issue_pair + side];
    end
    selected_pair <= issue_pair;
  end

  // Alignment to the mantissa
  logic [1:0][SUM_T_W+2:0] probability_widened;
  logic [1:0][SUM_T_W+2:0] entropy_widened;
  logic [1:0][ALIGN_W-1:0] probability_aligned;
  logic [1:0][ALIGN_W-1:0] entropy_aligned;
  logic [PAIR_W-1:0]       aligned_pair;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      probability_widened[side]    = {probability_selected[side], 3'd0};
      entropy_widened[side] = {entropy_selected[side], 3'd0};
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 2; side++) begin
      probability_aligned[side]    <= ALIGN_W'(probability_widened[side] >> lead);
      entropy_aligned[side] <= ALIGN_W'(entropy_widened[side] >> lead);
    end
    aligned_pair <= selected_pair;
  end

  // Products, one partial product per nibble of the inverse
  localparam int NIBBLE_W = ALIGN_W + 4;
  localparam int HALF_W   = ALIGN_W + 9;

  logic [1:0][3:0][NIBBLE_W-1:0] probability_nibble;
  logic [1:0][3:0][NIBBLE_W-1:0] entropy_nibble;
  logic [PAIR_W-1:0]             nibble_pair;

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int n = 0; n < 4; n++) begin
        probability_nibble[side][n]    <= probability_aligned[side] * inverse[side][4*n +: 4];
        entropy_nibble[side][n] <= entropy_aligned[side] * inverse[side][4*n +: 4];
      end
    end
    nibble_pair <= aligned_pair;
  end

  // Products, byte sums
  logic [1:0][HALF_W-1:0] probability_low;
  logic [1:0][HALF_W-1:0] probability_high;
  logic [1:0][HALF_W-1:0] entropy_low;
  logic [1:0][HALF_W-1:0] entropy_high;
  logic [PAIR_W-1:0]      half_pair;

  // The rounding constant of p14 enters here, one half of a 12-bit code
  localparam logic [HALF_W-1:0] ROUNDING = HALF_W'(1) << 18;

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 2; side++) begin
      probability_low[side]     <= HALF_W'(probability_nibble[side][0]) + (HALF_W'(probability_nibble[side][1]) << 4) + ROUNDING;
      probability_high[side]    <= HALF_W'(probability_nibble[side][2]) + (HALF_W'(probability_nibble[side][3]) << 4);
      entropy_low[side]  <= HALF_W'(entropy_nibble[side][0]) + (HALF_W'(entropy_nibble[side][1]) << 4);
      entropy_high[side] <= HALF_W'(entropy_nibble[side][2]) + (HALF_W'(entropy_nibble[side][3]) << 4);
    end
    half_pair <= nibble_pair;
  end

  // Products, final sums, and the probability rounded to 12 bits
  logic [1:0][32:0]      probability_product;
  logic [1:0][31:0]      entropy_product;
  logic [1:0][11:0]      probability_12;
  logic [1:0][P14_W-1:0] conditional;
  logic [PAIR_W-1:0]     rounded_pair;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      probability_product[side]    = 33'(probability_low[side]) + {probability_high[side], 8'd0};
      entropy_product[side] = 32'(entropy_low[side]) + {entropy_high[side][23:0], 8'd0};
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (probability_product[side][32:31] != 2'd0) begin
        probability_12[side] <= 12'd4095;
      end else begin
        probability_12[side] <= probability_product[side][30:19];
      end
      conditional[side] <= entropy_product[side][31:17];
    end
    rounded_pair <= half_pair;
  end

  // Predicted-outcome entropy
  logic [1:0][11:0]      outcome_entropy;
  logic [1:0][11:0]      entropy;
  logic [1:0][P14_W-1:0] conditional_late;
  logic [PAIR_W-1:0]     entropy_pair;

  for (genvar side = 0; side < 2; side++) begin : g_entropy
    misty_entropy_rom u_entropy_rom (
      .likelihood (probability_12[side]),
      .entropy    (outcome_entropy[side])
    );
  end

  always_ff @(posedge datapath_clk) begin
    entropy          <= outcome_entropy;
    conditional_late <= conditional;
    entropy_pair     <= rounded_pair;
  end

  // Gain
  logic [1:0][GAIN_W-1:0] gain;
  logic [PAIR_W-1:0]      gain_pair;

  always_ff @(posedge datapath_clk) begin
    for (int side = 0; side < 2; side++) begin
      gain[side] <= {2'd0, entropy[side], 2'd0} - {1'b0, conditional_late[side]};
    end
    gain_pair <= entropy_pair;
  end

  // ===========================================================================
  // Argmax
  // ===========================================================================

  // Pair winner, ties to the lower index
  logic                     second_present;
  logic                     second_wins;
  logic signed [GAIN_W-1:0] pair_gain;
  logic [3:0]               pair_index;

  assign second_present = (2 * gain_pair + 1) < CANDIDATES;
  assign second_wins    = second_present && $signed(gain[1]) > $signed(gain[0]);

  always_ff @(posedge datapath_clk) begin
    pair_gain  <= second_wins ? $signed(gain[1]) : $signed(gain[0]);
    pair_index <= 4'({gain_pair, second_wins});
  end

  // Running best over the pairs
  always_ff @(posedge datapath_clk) begin
    if (stage_valid[STAGES-2] && (stage_first[STAGES-2] || pair_gain > best_gain)) begin
      best_gain  <= pair_gain;
      best_index <= pair_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= stage_last[STAGES-2];
    end
  end

endmodule
