// ===========================================================================
// misty_post_update.sv  Posterior update by the selected likelihood
// ===========================================================================

module misty_post_update
  import misty_pkg::*;
(
  input  logic              clk,

  // SRAM read data
  input  logic [ROW_W-1:0]  likelihood_read,
  input  logic [POST_W-1:0] bank_a_read,
  input  logic [POST_W-1:0] bank_b_read,

  // Pass command
  input  logic              bank_b_current,
  input  logic              update,
  input  logic              outcome,
  input  logic [3:0]        index,
  input  logic [3:0]        shift,
  input  logic              product_valid,

  output logic [POST_W-1:0] posterior_new
);

  localparam int ROWS      = LIK_W + 1;
  localparam int PRODUCT_W = POST_W + LIK_W;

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
      low[i] = (i < LIK_W) ? i : 0;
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

  logic [LIK_W-1:0] likelihood_selected;
  logic             add_posterior;
  logic [3:0]       scale;

  logic [POST_W-1:0]            posterior;
  logic [LIK_W-1:0]             factor;
  logic [PRODUCT_W-1:0]         partial [ROWS];
  logic [PRODUCT_W-1:0]         sum_vector;
  logic [PRODUCT_W-1:CARRY_LOW] carry_high;
  logic [PRODUCT_W-1:0]         carry_vector;
  logic [PRODUCT_W-1:0]         product;

  // Factor coding
  // Outcome one multiplies by 4096 - L as P * ~L + P, which holds for every L from 1 to 4095.
  // A predict-only pass multiplies by 4096 and shifts by 12, so the word passes unchanged.
  assign likelihood_selected = likelihood_read[index*LIK_W +: LIK_W];
  assign add_posterior       = outcome | ~update;
  assign scale               = update ? shift : 4'd12;

  // Read registers, the likelihood selected straight from the SRAM outputs
  always_ff @(posedge clk) begin
    posterior <= bank_b_current ? bank_b_read : bank_a_read;
    if (!update) begin
      factor <= '1;
    end else if (outcome) begin
      factor <= ~likelihood_selected;
    end else begin
      factor <= likelihood_selected;
    end
  end

  // Partial products
  for (genvar i = 0; i < LIK_W; i++) begin : g_partial
    assign partial[i] = factor[i] ? PRODUCT_W'(posterior) << i : '0;
  end

  assign partial[LIK_W] = add_posterior ? PRODUCT_W'(posterior) : '0;

  // Carry-save tree
  // Every row is a non-negative part of a product below 2^44, so no carry is lost at the top bit.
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

  // Product and scale, zero outside the pass
  assign product = sum_vector + carry_vector;

  always_ff @(posedge clk) begin
    posterior_new <= product_valid ? POST_W'(product >> scale) : '0;
  end

endmodule
