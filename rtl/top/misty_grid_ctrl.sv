// ===========================================================================
// misty_grid_ctrl.sv  Narrowing test and parameters of the halved span
// ===========================================================================

module misty_grid_ctrl
  import misty_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [M0_T_W-1:0]    m0_total,
  input  logic [M1_T_W-1:0]    m1_total,
  input  logic [M2_T_W-1:0]    m2_total,
  input  logic [15:0]          threshold,
  input  logic [31:0]          base,
  input  logic [31:0]          step,
  output logic                 narrow_done,
  output logic                 narrowed,
  output logic                 params_done,
  output logic [31:0]          new_base,
  output logic [31:0]          new_step,
  output logic [23:0]          gauss_g
);

  localparam int A_W       = 52;
  localparam int PRODUCT_W = A_W + 16;
  localparam int ACC_W     = 78;
  localparam int COUNT_W   = 6;

  // round(2^24 log2(e))
  localparam logic [24:0] LOG2E = 25'd24204406;

  // Schedule, in cycles after start
  localparam int NARROW_AT  = 15;
  localparam int MEAN_START = 16;
  localparam int G_START    = 32;
  localparam int BASE_AT    = 39;
  localparam int G_DONE     = 57;

  // Accumulator operations
  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOAD,
    OP_ADD,
    OP_SUB,
    OP_SNAPSHOT_SUB,
    OP_ADD_SAVE,
    OP_CAPTURE_SCALED,
    OP_CAPTURE_MEAN
  } operation_t;

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  // Products in issue order
  typedef enum logic [3:0] {
    SLOT_NONE,
    SLOT_SCALED,
    SLOT_M2_LOW,
    SLOT_M2_HIGH,
    SLOT_M1_LOW,
    SLOT_M1_MIDDLE,
    SLOT_M1_HIGH,
    SLOT_SCALED_LOW,
    SLOT_SCALED_HIGH,
    SLOT_SQUARE_LOW,
    SLOT_SQUARE_HIGH,
    SLOT_LOG2E_LOW,
    SLOT_LOG2E_HIGH,
    SLOT_MEAN
  } slot_t;

  function automatic slot_t slot_at(input logic [COUNT_W-1:0] at);
    case (at)
      COUNT_W'(1):  return SLOT_SCALED;
      COUNT_W'(2):  return SLOT_M2_LOW;
      COUNT_W'(3):  return SLOT_M2_HIGH;
      COUNT_W'(4):  return SLOT_M1_LOW;
      COUNT_W'(5):  return SLOT_M1_MIDDLE;
      COUNT_W'(6):  return SLOT_M1_HIGH;
      COUNT_W'(7):  return SLOT_SCALED_LOW;
      COUNT_W'(8):  return SLOT_SCALED_HIGH;
      COUNT_W'(16): return SLOT_SQUARE_LOW;
      COUNT_W'(17): return SLOT_SQUARE_HIGH;
      COUNT_W'(24): return SLOT_LOG2E_LOW;
      COUNT_W'(25): return SLOT_LOG2E_HIGH;
      COUNT_W'(33): return SLOT_MEAN;
      default:      return SLOT_NONE;
    endcase
  endfunction

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               running;
  logic               running_next;
  slot_t              slot;
  logic               spread_negative;
  logic [ACC_W-1:0]   accumulator;

  // Stops after the narrowing test unless it passed, else after the divide
  always_comb begin
    count_next   = count;
    running_next = running;
    if (start) begin
      count_next   = COUNT_W'(1);
      running_next = 1'b1;
    end else if (running) begin
      count_next = count + 1'b1;
      if (count == COUNT_W'(NARROW_AT) && !accumulator[ACC_W-1]) begin
        running_next = 1'b0;
      end
      if (count == COUNT_W'(G_DONE)) begin
        running_next = 1'b0;
      end
    end
  end

  // The slot is decoded a cycle ahead to keep the decode out of the operand path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count   <= '0;
      running <= 1'b0;
      slot    <= SLOT_NONE;
    end else begin
      count   <= count_next;
      running <= running_next;
      slot    <= running_next ? slot_at(count_next) : SLOT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      narrow_done <= 1'b0;
      params_done <= 1'b0;
    end else begin
      narrow_done <= running && count == COUNT_W'(NARROW_AT);
      params_done <= running && count == COUNT_W'(G_DONE);
    end
  end

  // Datapath clock
  logic datapath_clk;

  misty_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (start | running),
    .test_enable (test_mode & scan_en),
    .gated_clk   (datapath_clk)
  );

  // ===========================================================================
  // Multiplier issue
  // ===========================================================================

  logic [41:0]        scaled_weight;
  logic [51:0]        weight_square;
  logic [15:0]        mean;
  logic [A_W-1:0]     issue_a;
  logic [15:0]        issue_b;
  operation_t         issue_operation;
  logic [1:0]         issue_shift;

  always_comb begin
    issue_a         = '0;
    issue_b         = '0;
    issue_operation = OP_NONE;
    issue_shift     = 2'd0;
    case (slot)
      SLOT_SCALED: begin
        issue_a         = A_W'(m0_total);
        issue_b         = threshold;
        issue_operation = OP_CAPTURE_SCALED;
      end
      SLOT_M2_LOW: begin
        issue_a         = A_W'(m2_total);
        issue_b         = m0_total[15:0];
        issue_operation = OP_LOAD;
      end
      SLOT_M2_HIGH: begin
        issue_a         = A_W'(m2_total);
        issue_b         = 16'(m0_total[M0_T_W-1:16]);
        issue_operation = OP_ADD;
        issue_shift     = 2'd1;
      end
      SLOT_M1_LOW: begin
        issue_a         = A_W'(m1_total);
        issue_b         = m1_total[15:0];
        issue_operation = OP_SUB;
      end
      SLOT_M1_MIDDLE: begin
        issue_a         = A_W'(m1_total);
        issue_b         = m1_total[31:16];
        issue_operation = OP_SUB;
        issue_shift     = 2'd1;
      end
      SLOT_M1_HIGH: begin
        issue_a         = A_W'(m1_total);
        issue_b         = 16'(m1_total[M1_T_W-1:32]);
        issue_operation = OP_SUB;
        issue_shift     = 2'd2;
      end
      SLOT_SCALED_LOW: begin
        issue_a         = A_W'(scaled_weight);
        issue_b         = m0_total[15:0];
        issue_operation = OP_SNAPSHOT_SUB;
      end
      SLOT_SCALED_HIGH: begin
        issue_a         = A_W'(scaled_weight);
        issue_b         = 16'(m0_total[M0_T_W-1:16]);
        issue_operation = OP_SUB;
        issue_shift     = 2'd1;
      end
      SLOT_SQUARE_LOW: begin
        issue_a         = A_W'(m0_total);
        issue_b         = m0_total[15:0];
        issue_operation = OP_LOAD;
      end
      SLOT_SQUARE_HIGH: begin
        issue_a         = A_W'(m0_total);
        issue_b         = 16'(m0_total[M0_T_W-1:16]);
        issue_operation = OP_ADD_SAVE;
        issue_shift     = 2'd1;
      end
      SLOT_LOG2E_LOW: begin
        issue_a         = weight_square;
        issue_b         = LOG2E[15:0];
        issue_operation = OP_LOAD;
      end
      SLOT_LOG2E_HIGH: begin
        issue_a         = weight_square;
        issue_b         = 16'(LOG2E[24:16]);
        issue_operation = OP_ADD;
        issue_shift     = 2'd1;
      end
      SLOT_MEAN: begin
        issue_a         = A_W'(step);
        issue_b         = mean;
        issue_operation = OP_CAPTURE_MEAN;
      end
      default: begin
        issue_operation = OP_NONE;
      end
    endcase
  end

  // ===========================================================================
  // Multiplier, 52 by 16, five stages
  // ===========================================================================

  // Operands
  logic [A_W-1:0] operand_a;
  logic [15:0]    operand_b;
  operation_t     operation [6];
  logic [1:0]     shift     [6];

  always_ff @(posedge datapath_clk) begin
    operand_a    <= issue_a;
    operand_b    <= issue_b;
    operation[0] <= issue_operation;
    shift[0]     <= issue_shift;
    for (int s = 1; s < 6; s++) begin
      operation[s] <= operation[s-1];
      shift[s]     <= shift[s-1];
    end
  end

  // Two-bit partial products
  logic [7:0][A_W+1:0] crumb;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 8; i++) begin
      crumb[i] <= operand_a * operand_b[2*i +: 2];
    end
  end

  // Nibble, byte and full sums
  logic [3:0][A_W+3:0]  nibble;
  logic [1:0][A_W+7:0]  byte_sum;
  logic [PRODUCT_W-1:0] product;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 4; i++) begin
      nibble[i] <= (A_W + 4)'(crumb[2*i]) + ((A_W + 4)'(crumb[2*i+1]) << 2);
    end
    for (int i = 0; i < 2; i++) begin
      byte_sum[i] <= (A_W + 8)'(nibble[2*i]) + ((A_W + 8)'(nibble[2*i+1]) << 4);
    end
    product <= PRODUCT_W'(byte_sum[0]) + (PRODUCT_W'(byte_sum[1]) << 8);
  end

  // Addend, shifted by 16 bits a step and inverted for a subtraction
  logic [ACC_W-1:0] shifted_product;
  logic [ACC_W-1:0] addend;
  logic             carry_in;
  logic             subtract;
  logic [31:0]      mean_product;

  assign shifted_product = ACC_W'(product) << (16 * shift[4]);
  assign subtract        = operation[4] == OP_SUB || operation[4] == OP_SNAPSHOT_SUB;

  always_ff @(posedge datapath_clk) begin
    addend   <= subtract ? ~shifted_product : shifted_product;
    carry_in <= subtract;
    if (operation[4] == OP_CAPTURE_SCALED) begin
      scaled_weight <= product[41:0];
    end
    if (operation[4] == OP_CAPTURE_MEAN) begin
      mean_product <= product[37:6];
    end
  end

  // Accumulator
  logic [ACC_W-1:0] accumulated;
  logic [ACC_W-1:0] spread;

  assign accumulated = accumulator + addend + ACC_W'(carry_in);

  always_ff @(posedge datapath_clk) begin
    case (operation[5])
      OP_LOAD: begin
        accumulator <= addend;
      end
      OP_ADD, OP_SUB: begin
        accumulator <= accumulated;
      end
      OP_SNAPSHOT_SUB: begin
        spread      <= accumulator;
        accumulator <= accumulated;
      end
      OP_ADD_SAVE: begin
        accumulator   <= accumulated;
        weight_square <= accumulated[51:0];
      end
      default: begin
        accumulator <= accumulator;
      end
    endcase
  end

  assign spread_negative = spread[ACC_W-1];

  // ===========================================================================
  // Narrowing result
  // ===========================================================================

  // The accumulator holds M2T M0T - M1T^2 - T M0T^2, so its sign is the result
  always_ff @(posedge datapath_clk) begin
    if (running && count == COUNT_W'(NARROW_AT)) begin
      narrowed <= accumulator[ACC_W-1];
    end
  end

  // ===========================================================================
  // Mean, 64 M1T / M0T
  // ===========================================================================

  logic [M0_T_W-1:0]  mean_remainder;
  logic [M0_T_W:0]    mean_trial;
  logic [15:0]        mean_bits;
  logic [15:0]        mean_quotient;
  logic               mean_saturated;

  assign mean_trial = {mean_remainder, mean_bits[15]};

  always_ff @(posedge datapath_clk) begin
    if (count == COUNT_W'(MEAN_START)) begin
      mean_remainder <= M0_T_W'(m1_total >> 10);
      mean_bits      <= {m1_total[9:0], 6'd0};
      mean_saturated <= (m1_total >> 10) >= M1_T_W'(m0_total);
      mean_quotient  <= '0;
    end else if (count > COUNT_W'(MEAN_START) && count <= COUNT_W'(MEAN_START + 16)) begin
      if (mean_trial >= (M0_T_W + 1)'(m0_total)) begin
        mean_remainder <= M0_T_W'(mean_trial - (M0_T_W + 1)'(m0_total));
        mean_quotient  <= {mean_quotient[14:0], 1'b1};
      end else begin
        mean_remainder <= M0_T_W'(mean_trial);
        mean_quotient  <= {mean_quotient[14:0], 1'b0};
      end
      mean_bits <= {mean_bits[14:0], 1'b0};
    end
  end

  assign mean = mean_saturated ? 16'hFFFF : mean_quotient;

  // ===========================================================================
  // Gaussian coefficient, LOG2E M0T^2 / (128 V)
  // ===========================================================================

  localparam int DIVISOR_W = ACC_W + 2;

  logic [DIVISOR_W-1:0] divisor;
  logic [DIVISOR_W-1:0] g_remainder;
  logic [DIVISOR_W:0]   g_trial;
  logic [23:0]          g_bits;
  logic [23:0]          g_quotient;
  logic                 g_saturated;

  assign divisor = DIVISOR_W'(spread) << 7;
  assign g_trial = {g_remainder, g_bits[23]};

  always_ff @(posedge datapath_clk) begin
    if (count == COUNT_W'(G_START)) begin
      g_remainder <= DIVISOR_W'(accumulator[ACC_W-1:24]);
      g_bits      <= accumulator[23:0];
      g_saturated <= spread_negative || DIVISOR_W'(accumulator[ACC_W-1:24]) >= divisor;
      g_quotient  <= '0;
    end else if (count > COUNT_W'(G_START) && count <= COUNT_W'(G_START + 24)) begin
      if (g_trial >= (DIVISOR_W + 1)'(divisor)) begin
        g_remainder <= DIVISOR_W'(g_trial - (DIVISOR_W + 1)'(divisor));
        g_quotient  <= {g_quotient[22:0], 1'b1};
      end else begin
        g_remainder <= DIVISOR_W'(g_trial);
        g_quotient  <= {g_quotient[22:0], 1'b0};
      end
      g_bits <= {g_bits[22:0], 1'b0};
    end
  end

  // ===========================================================================
  // New span parameters
  // ===========================================================================

  always_ff @(posedge datapath_clk) begin
    if (count == COUNT_W'(BASE_AT)) begin
      new_step <= {1'b0, step[31:1]};
      new_base <= base + mean_product - {step[23:1], 9'd0};
    end
    if (count == COUNT_W'(G_DONE)) begin
      gauss_g <= g_saturated ? 24'hFFFFFF : g_quotient;
    end
  end

endmodule
