// ===========================================================================
// misty_table_gen.sv  Likelihood, entropy and Gaussian posterior builder
// ===========================================================================

module misty_table_gen
  import misty_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          build_start,
  input  logic [1:0]                    slice_id,

  // Parameters
  input  logic [CANDIDATES*DELAY_W-1:0] delays,
  input  logic [31:0]                   grid_base,
  input  logic [31:0]                   grid_step,
  input  logic [10:0]                   contrast,
  input  logic [23:0]                   gauss_coefficient,

  // Rows and posterior word for the SRAMs
  output logic [ROW_W-1:0]              likelihood_row,
  output logic [ROW_W-1:0]              entropy_row,
  output logic [POST_W-1:0]             posterior_word,
  output logic                          row_write,
  output logic [7:0]                    row_address,
  output logic                          build_finish
);

  localparam int          INDEX_W     = $clog2(CANDIDATES);
  localparam int          PHASE_W     = 32;
  localparam int          COS_W       = 12;
  localparam int          ATTEN_W     = 42;
  localparam int          SLOPE_W     = 36;
  localparam logic [31:0] HALF_INDEX  = 32'h0020_0000;
  localparam logic [22:0] HALF_SCALE  = 23'h40_0000;

  logic [INDEX_W-1:0]        last_index;

  // Setup
  logic [23:0]               slice_offset;
  logic [31:0]               slice_start;
  logic                      issue_valid;
  logic                      issue_phase;
  logic [INDEX_W-1:0]        issue_index;
  logic [31:0]               operand;
  logic [DELAY_W-1:0]        delay;
  logic                      operand_increment;
  logic                      operand_phase;
  logic                      operand_last;
  logic [31:0]               part_0;
  logic [27:0]               part_1;
  logic [23:0]               part_2;
  logic [19:0]               part_3;
  logic [31:0]               part_sum;
  logic                      multiply_increment;
  logic                      multiply_phase;
  logic                      multiply_last;
  logic [31:0]               product;
  logic                      product_increment;
  logic                      product_phase;
  logic                      product_last;

  // Rotation
  logic [PHASE_W-1:0]        phase [CANDIDATES];
  logic [PHASE_W-1:0]        increment [CANDIDATES];

  // Steps
  logic                      run_valid;
  logic [INDEX_W-1:0]        candidate;
  logic [7:0]                point;
  logic                      point_end;
  logic [3:1]                stage_end;
  logic signed [COS_W-1:0]   cosine_value;
  logic signed [COS_W-1:0]   cosine;
  logic signed [16:0]        contrast_low;
  logic signed [16:0]        contrast_middle;
  logic signed [15:0]        contrast_high;
  logic [22:0]               likelihood_sum;
  logic [LIK_W-1:0]          likelihood;
  logic [LIK_W-1:0]          entropy;

  // Gaussian
  logic signed [SLOPE_W-1:0] coefficient;
  logic [ATTEN_W-1:0]        first_attenuation;
  logic signed [SLOPE_W-1:0] first_slope;
  logic [ATTEN_W-1:0]        attenuation;
  logic signed [SLOPE_W-1:0] slope;
  logic [30:0]               power_value;
  logic [30:0]               power;
  logic [4:0]                power_shift;
  logic                      power_zero;
  logic [30:0]               gauss_value;

  assign last_index = INDEX_W'(CANDIDATES - 1);

  // ===========================================================================
  // Setup
  // ===========================================================================

  // Detuning of the slice's first point, base + 256 * slice_id * step
  assign slice_offset = (slice_id[0] ? grid_step[23:0] : 24'd0) + (slice_id[1] ? {grid_step[22:0], 1'b0} : 24'd0);

  always_ff @(posedge clk) begin
    slice_start <= grid_base + {slice_offset, 8'd0};
  end

  // Issue order: every increment, then every phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (build_start) begin
      issue_valid <= 1'b1;
    end else if (issue_valid && issue_phase && issue_index == last_index) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      issue_phase <= 1'b0;
      issue_index <= '0;
    end else if (issue_valid) begin
      if (issue_index == last_index) begin
        issue_phase <= 1'b1;
        issue_index <= '0;
      end else begin
        issue_index <= issue_index + INDEX_W'(1);
      end
    end
  end

  // Shared multiplier operands
  always_ff @(posedge clk) begin
    operand <= issue_phase ? slice_start : grid_step;
    delay   <= delays[issue_index*DELAY_W +: DELAY_W];
  end

  // Partial products by four-bit chunks of the delay, each to bit 31 of the product
  always_ff @(posedge clk) begin
    part_0 <= operand * delay[3:0];
    part_1 <= operand[27:0] * delay[7:4];
    part_2 <= operand[23:0] * delay[11:8];
    part_3 <= operand[19:0] * delay[15:12];
  end

  // Product
  // The phases carry half a cosine index, so that the index is a plain bit field.
  assign part_sum = part_0 + {part_1, 4'd0} + {part_2, 8'd0} + {part_3, 12'd0};

  always_ff @(posedge clk) begin
    product <= part_sum + (multiply_phase ? HALF_INDEX : 32'd0);
  end

  // Product kind by stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_increment  <= 1'b0;
      operand_phase      <= 1'b0;
      operand_last       <= 1'b0;
      multiply_increment <= 1'b0;
      multiply_phase     <= 1'b0;
      multiply_last      <= 1'b0;
      product_increment  <= 1'b0;
      product_phase      <= 1'b0;
      product_last       <= 1'b0;
    end else begin
      operand_increment  <= issue_valid & ~issue_phase;
      operand_phase      <= issue_valid & issue_phase;
      operand_last       <= issue_valid & issue_phase & (issue_index == last_index);
      multiply_increment <= operand_increment;
      multiply_phase     <= operand_phase;
      multiply_last      <= operand_last;
      product_increment  <= multiply_increment;
      product_phase      <= multiply_phase;
      product_last       <= multiply_last;
    end
  end

  // ===========================================================================
  // Phase rotation
  // ===========================================================================

  // Phases and increments move one place every cycle, so the head holds the candidate of the current step.
  // Setup fills them in two rounds: the increments enter first and recirculate while the phases enter.
  always_ff @(posedge clk) begin
    for (int j = 0; j < CANDIDATES - 1; j++) begin
      phase[j]     <= phase[j+1];
      increment[j] <= increment[j+1];
    end
    phase[CANDIDATES-1]     <= product_phase ? product : phase[0] + increment[0];
    increment[CANDIDATES-1] <= product_increment ? product : increment[0];
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  // Step counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (product_last) begin
      run_valid <= 1'b1;
    end else if (point_end && point == 8'd255) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_last) begin
      candidate <= '0;
      point     <= '0;
    end else if (run_valid) begin
      if (candidate == last_index) begin
        candidate <= '0;
        point     <= point + 8'd1;
      end else begin
        candidate <= candidate + INDEX_W'(1);
      end
    end
  end

  assign point_end = run_valid && candidate == last_index;

  // Cosine
  misty_cos_rom u_cos_rom (
    .index (phase[0][PHASE_W-1 -: 10]),
    .value (cosine_value)
  );

  always_ff @(posedge clk) begin
    cosine <= cosine_value;
  end

  // Contrast product by four-bit chunks
  always_ff @(posedge clk) begin
    contrast_low    <= $signed({1'b0, contrast[3:0]}) * cosine;
    contrast_middle <= $signed({1'b0, contrast[7:4]}) * cosine;
    contrast_high   <= $signed({1'b0, contrast[10:8]}) * cosine;
  end

  // Likelihood of outcome zero
  // With an 11-bit contrast L0 stays within 1 to 4093, so the clamp to 1..4095 never acts and has no logic.
  assign likelihood_sum = 23'(contrast_low) + (23'(contrast_middle) << 4) + (23'(contrast_high) << 8) + HALF_SCALE;

  always_ff @(posedge clk) begin
    likelihood <= LIK_W'(likelihood_sum >> 11);
  end

  // Binary entropy
  misty_entropy_rom u_entropy_rom (
    .likelihood (likelihood),
    .entropy    (entropy)
  );

  // Row assembly, candidate 0 ends in the low bits
  always_ff @(posedge clk) begin
    likelihood_row <= {likelihood, likelihood_row[ROW_W-1:LIK_W]};
    entropy_row    <= {entropy, entropy_row[ROW_W-1:LIK_W]};
  end

  // Row writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_end    <= '0;
      row_write    <= 1'b0;
      build_finish <= 1'b0;
    end else begin
      stage_end    <= {stage_end[2:1], point_end};
      row_write    <= stage_end[3];
      build_finish <= row_write && row_address == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      row_address <= '0;
    end else if (row_write) begin
      row_address <= row_address + 8'd1;
    end
  end

  // ===========================================================================
  // Gaussian posterior
  // ===========================================================================

  assign coefficient = SLOPE_W'(gauss_coefficient);

  // Attenuation d * d * g and its first difference at the slice's first point, d = 256 * slice_id - 512
  always_comb begin
    case (slice_id)
      2'd0 : begin
        first_attenuation = ATTEN_W'(gauss_coefficient) << 18;
        first_slope       = coefficient - (coefficient <<< 10);
      end
      2'd1 : begin
        first_attenuation = ATTEN_W'(gauss_coefficient) << 16;
        first_slope       = coefficient - (coefficient <<< 9);
      end
      2'd2 : begin
        first_attenuation = '0;
        first_slope       = coefficient;
      end
      default : begin
        first_attenuation = ATTEN_W'(gauss_coefficient) << 16;
        first_slope       = coefficient + (coefficient <<< 9);
      end
    endcase
  end

  // Next point by second differences, after each row write
  always_ff @(posedge clk) begin
    if (build_start) begin
      attenuation <= first_attenuation;
      slope       <= first_slope;
    end else if (row_write) begin
      attenuation <= attenuation + ATTEN_W'(slope);
      slope       <= slope + (coefficient <<< 1);
    end
  end

  // Fractional power of two
  misty_exp2_rom u_exp2_rom (
    .fraction (attenuation[19:10]),
    .value    (power_value)
  );

  always_ff @(posedge clk) begin
    power       <= power_value;
    power_shift <= attenuation[24:20];
    power_zero  <= |attenuation[ATTEN_W-1:25];
  end

  // The word settles two cycles after the attenuation moves, well before the row write of its point
  always_ff @(posedge clk) begin
    gauss_value <= power_zero ? '0 : power >> power_shift;
  end

  assign posterior_word = POST_W'(gauss_value);

endmodule
