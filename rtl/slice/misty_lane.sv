// ===========================================================================
// misty_lane.sv  Multiply-accumulate lane with outcome exponents
// ===========================================================================

module misty_lane
  import misty_pkg::*;
#(
  parameter bit EXPONENTS = 1'b0
) (
  input  logic             clk,
  input  logic [Q_W-1:0]   weight_in,
  input  logic [LIK_W-1:0] table_value,
  input  logic             sum_restart_in,
  input  logic             exponent_restart_in,
  output logic [SUM_W-1:0] sum,
  output logic [EXP_W-1:0] exponent_zero,
  output logic [EXP_W-1:0] exponent_one
);

  localparam int ROWS      = LIK_W;
  localparam int PRODUCT_W = Q_W + LIK_W;

  // Tree shape
  function automatic int rows_after(int levels);
    int rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int smallest(int a, int b, int c);
    int value = (a < b) ? a : b;
    return (value < c) ? value : c;
  endfunction

  function automatic int largest(int a, int b, int c);
    int value = (a > b) ? a : b;
    return (value > c) ? value : c;
  endfunction

  // Lowest bit that the final carry row can set, found by following the lowest bit of every row through the tree
  function automatic int carry_low();
    int low [ROWS];
    int next [ROWS];
    int count = ROWS;
    int groups;
    int a;
    int b;
    int c;
    for (int i = 0; i < ROWS; i++) begin
      low[i] = i;
    end
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        a           = low[3*g];
        b           = low[3*g+1];
        c           = low[3*g+2];
        next[2*g]   = smallest(a, b, c);
        next[2*g+1] = a + b + c - smallest(a, b, c) - largest(a, b, c) + 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r-groups] = low[r];
      end
      count = count - groups;
      low   = next;
    end
    return low[1];
  endfunction

  localparam int LEVELS    = tree_levels();
  localparam int CARRY_LOW = carry_low();

  logic [Q_W-1:0]               weight;
  logic                         sum_restart;
  logic [PRODUCT_W-1:0]         partial [ROWS];
  logic [PRODUCT_W-1:0]         sum_vector;
  logic [PRODUCT_W-1:CARRY_LOW] carry_high;
  logic [PRODUCT_W-1:0]         carry_vector;

  // Local copies of the weight and restart, so that their sources drive one flop per lane
  always_ff @(posedge clk) begin
    weight      <= weight_in;
    sum_restart <= sum_restart_in;
  end

  // Partial products
  for (genvar i = 0; i < ROWS; i++) begin : g_partial
    assign partial[i] = table_value[i] ? PRODUCT_W'(weight) << i : '0;
  end

  // Carry-save tree
  // Every row is a non-negative part of a product below 2^28, so no carry is lost at the top bit.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level

    localparam int IN     = rows_after(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT    = IN - GROUPS;

    logic [PRODUCT_W-1:0] rows_in [IN];
    logic [PRODUCT_W-1:0] rows_out [OUT];

    if (l == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[l-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      assign rows_out[2*g]   = rows_in[3*g] ^ rows_in[3*g+1] ^ rows_in[3*g+2];
      assign rows_out[2*g+1] = ((rows_in[3*g] & rows_in[3*g+1]) | (rows_in[3*g] & rows_in[3*g+2]) | (rows_in[3*g+1] & rows_in[3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign rows_out[r-GROUPS] = rows_in[r];
    end

  end

  always_ff @(posedge clk) begin
    sum_vector <= g_level[LEVELS-1].rows_out[0];
    carry_high <= g_level[LEVELS-1].rows_out[1][PRODUCT_W-1:CARRY_LOW];
  end

  assign carry_vector = {carry_high, CARRY_LOW'(0)};

  // Accumulate
  always_ff @(posedge clk) begin
    sum <= (sum_restart ? '0 : sum) + SUM_W'(sum_vector) + SUM_W'(carry_vector);
  end

  if (EXPONENTS) begin : g_exponents

    logic                 exponent_restart;
    logic [Q_W-1:0]       weight_delayed;
    logic [PRODUCT_W-1:0] zero_product;
    logic [PRODUCT_W-1:0] one_product;
    logic [EXP_W-1:0]     zero_lead;
    logic [EXP_W-1:0]     one_lead;
    logic [EXP_W-1:0]     zero_held;
    logic [EXP_W-1:0]     one_held;

    // Products for both outcomes
    always_ff @(posedge clk) begin
      exponent_restart <= exponent_restart_in;
      weight_delayed   <= weight;
      zero_product     <= sum_vector + carry_vector;
      one_product      <= {weight_delayed, LIK_W'(0)} - sum_vector - carry_vector;
    end

    // Leading ones
    always_comb begin
      zero_lead = '0;
      one_lead  = '0;
      for (int i = 0; i < PRODUCT_W; i++) begin
        if (zero_product[i]) begin
          zero_lead = EXP_W'(i);
        end
        if (one_product[i]) begin
          one_lead = EXP_W'(i);
        end
      end
    end

    // Largest over the pass
    // The leading one of an OR is the largest of the leading ones, so no OR register is kept.
    assign zero_held = exponent_restart ? '0 : exponent_zero;
    assign one_held  = exponent_restart ? '0 : exponent_one;

    always_ff @(posedge clk) begin
      exponent_zero <= (zero_lead > zero_held) ? zero_lead : zero_held;
      exponent_one  <= (one_lead > one_held) ? one_lead : one_held;
    end

  end else begin : g_plain

    assign exponent_zero = '0;
    assign exponent_one  = '0;

  end

endmodule
