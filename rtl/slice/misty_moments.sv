// ===========================================================================
// misty_moments.sv  Posterior total, first and second moments
// ===========================================================================

module misty_moments
  import misty_pkg::*;
(
  input  logic            clk,
  input  logic [1:0]      slice_id,
  input  logic [Q_W-1:0]  weight_in,
  input  logic            index_restart,
  input  logic            sum_restart_in,
  output logic [M0_W-1:0] m0,
  output logic [M1_W-1:0] m1,
  output logic [M2_W-1:0] m2
);

  localparam int INDEX_W  = 10;
  localparam int SQUARE_W = 2 * INDEX_W;
  localparam int CHUNK_W  = 5;
  localparam int PART_W   = Q_W + CHUNK_W;
  localparam int FIRST_W  = Q_W + INDEX_W;
  localparam int SECOND_W = Q_W + SQUARE_W;

  logic [Q_W-1:0]      weight;
  logic                sum_restart;
  logic [3:0]          slice_square;
  logic [INDEX_W-1:0]  index;
  logic [SQUARE_W-1:0] square;

  logic [Q_W-1:0]      weight_part;
  logic [PART_W-1:0]   index_part [INDEX_W/CHUNK_W];
  logic [PART_W-1:0]   square_part [SQUARE_W/CHUNK_W];

  logic [Q_W-1:0]      weight_total;
  logic [FIRST_W-1:0]  first_product;
  logic [SECOND_W-1:0] second_product;
  logic [FIRST_W-1:0]  first_sum;
  logic [SECOND_W-1:0] second_sum;

  // Local copies of the weight and restart
  always_ff @(posedge clk) begin
    weight      <= weight_in;
    sum_restart <= sum_restart_in;
  end

  // Global index and its square, aligned with the weight
  assign slice_square = {2'b00, slice_id} * {2'b00, slice_id};

  always_ff @(posedge clk) begin
    if (index_restart) begin
      index  <= {slice_id, 8'd0};
      square <= {slice_square, 16'd0};
    end else begin
      index  <= index + INDEX_W'(1);
      square <= square + SQUARE_W'({index, 1'b1});
    end
  end

  // Partial products by five-bit chunks
  always_ff @(posedge clk) begin
    weight_part <= weight;
    for (int i = 0; i < INDEX_W / CHUNK_W; i++) begin
      index_part[i] <= weight * index[i*CHUNK_W +: CHUNK_W];
    end
    for (int i = 0; i < SQUARE_W / CHUNK_W; i++) begin
      square_part[i] <= weight * square[i*CHUNK_W +: CHUNK_W];
    end
  end

  // Products
  always_comb begin
    first_sum = '0;
    for (int i = 0; i < INDEX_W / CHUNK_W; i++) begin
      first_sum = first_sum + (FIRST_W'(index_part[i]) << (i * CHUNK_W));
    end
    second_sum = '0;
    for (int i = 0; i < SQUARE_W / CHUNK_W; i++) begin
      second_sum = second_sum + (SECOND_W'(square_part[i]) << (i * CHUNK_W));
    end
  end

  always_ff @(posedge clk) begin
    weight_total   <= weight_part;
    first_product  <= first_sum;
    second_product <= second_sum;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    m0 <= (sum_restart ? '0 : m0) + M0_W'(weight_total);
    m1 <= (sum_restart ? '0 : m1) + M1_W'(first_product);
    m2 <= (sum_restart ? '0 : m2) + M2_W'(second_product);
  end

endmodule
