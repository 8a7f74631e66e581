// ===========================================================================
// misty_reduce.sv  Pair sums in the arms and center totals
// ===========================================================================

module misty_reduce
  import misty_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic [3:0]                          sts_done,
  input  logic                                total_load,

  // Slice sums, indexed by slice_id
  input  logic [3:0][CANDIDATES*SUM_W-1:0]    sum_s0,
  input  logic [3:0][CANDIDATES*SUM_W-1:0]    sum_ent,
  input  logic [3:0][CANDIDATES*EXP_W-1:0]    sum_exp0,
  input  logic [3:0][CANDIDATES*EXP_W-1:0]    sum_exp1,
  input  logic [3:0][M0_W-1:0]                sum_m0,
  input  logic [3:0][M1_W-1:0]                sum_m1,
  input  logic [3:0][M2_W-1:0]                sum_m2,

  // Totals
  output logic [CANDIDATES*SUM_T_W-1:0]       s0_total,
  output logic [CANDIDATES*SUM_T_W-1:0]       ent_total,
  output logic [CANDIDATES*EXP_W-1:0]         exp0_total,
  output logic [CANDIDATES*EXP_W-1:0]         exp1_total,
  output logic [M0_T_W-1:0]                   m0_total,
  output logic [M1_T_W-1:0]                   m1_total,
  output logic [M2_T_W-1:0]                   m2_total
);

  localparam int HALF = CANDIDATES / 2;

  // Candidate sums are added as two halves, each with its own carry, and
  // the halves are joined only at the outputs. A register stage then holds
  // a carry chain of about 20 bits instead of 38, because a pair sum also
  // crosses up to 180 um of arm to the center. The decision unit takes the
  // joined totals a register later, so the join costs no cycle.
  localparam int LOW_W   = SUM_W / 2;
  localparam int HIGH_W  = SUM_W - LOW_W;
  localparam int PAIR_W  = LOW_W + HIGH_W + 2;
  localparam int TOTAL_W = LOW_W + HIGH_W + 4;

  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;

  function automatic logic [EXP_W-1:0] exp_max(input logic [EXP_W-1:0] a, input logic [EXP_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // Halves of two slice sums, high half above the low one
  function automatic logic [PAIR_W-1:0] pair_add(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b);
    logic [HIGH_W:0] high;
    logic [LOW_W:0]  low;
    high = (HIGH_W + 1)'(a[SUM_W-1:LOW_W]) + (HIGH_W + 1)'(b[SUM_W-1:LOW_W]);
    low  = (LOW_W + 1)'(a[LOW_W-1:0]) + (LOW_W + 1)'(b[LOW_W-1:0]);
    return {high, low};
  endfunction

  // Halves of two pair sums
  function automatic logic [TOTAL_W-1:0] total_add(input logic [PAIR_W-1:0] a, input logic [PAIR_W-1:0] b);
    logic [HIGH_W+1:0] high;
    logic [LOW_W+1:0]  low;
    high = (HIGH_W + 2)'(a[PAIR_W-1:LOW_W+1]) + (HIGH_W + 2)'(b[PAIR_W-1:LOW_W+1]);
    low  = (LOW_W + 2)'(a[LOW_W:0]) + (LOW_W + 2)'(b[LOW_W:0]);
    return {high, low};
  endfunction

  // Whole total, with the carries of the low half added into the high one
  function automatic logic [SUM_T_W-1:0] join_halves(input logic [TOTAL_W-1:0] total);
    logic [HIGH_W+1:0] high;
    high = total[TOTAL_W-1:LOW_W+2] + (HIGH_W + 2)'(total[LOW_W+1:LOW_W]);
    return {high, total[LOW_W-1:0]};
  endfunction

  // Pair registers, group A across the vertical arm
  logic [HALF-1:0][PAIR_W-1:0] pair_a_north_s0;
  logic [HALF-1:0][PAIR_W-1:0] pair_a_north_ent;
  logic [HALF-1:0][EXP_W-1:0]  pair_a_north_exp0;
  logic [HALF-1:0][EXP_W-1:0]  pair_a_north_exp1;
  logic [M0_W:0]               pair_a_north_m0;
  logic [HALF-1:0][PAIR_W-1:0] pair_a_south_s0;
  logic [HALF-1:0][PAIR_W-1:0] pair_a_south_ent;
  logic [HALF-1:0][EXP_W-1:0]  pair_a_south_exp0;
  logic [HALF-1:0][EXP_W-1:0]  pair_a_south_exp1;
  logic [M0_W:0]               pair_a_south_m0;

  // Pair registers, group B across the horizontal arm
  logic [HALF-1:0][PAIR_W-1:0] pair_b_west_s0;
  logic [HALF-1:0][PAIR_W-1:0] pair_b_west_ent;
  logic [HALF-1:0][EXP_W-1:0]  pair_b_west_exp0;
  logic [HALF-1:0][EXP_W-1:0]  pair_b_west_exp1;
  logic [M1_W:0]               pair_b_west_m1;
  logic [M2_W:0]               pair_b_west_m2;
  logic [HALF-1:0][PAIR_W-1:0] pair_b_east_s0;
  logic [HALF-1:0][PAIR_W-1:0] pair_b_east_ent;
  logic [HALF-1:0][EXP_W-1:0]  pair_b_east_exp0;
  logic [HALF-1:0][EXP_W-1:0]  pair_b_east_exp1;
  logic [M1_W:0]               pair_b_east_m1;
  logic [M2_W:0]               pair_b_east_m2;

  // Each pair clock runs in the cycles where either of its slices reports
  // done, and the later report leaves the final sum.
  logic north_clk;
  logic south_clk;
  logic west_clk;
  logic east_clk;
  logic total_a_clk;
  logic total_b_clk;

  misty_clock_gate u_gate_pair_a_north (
    .clk         (clk),
    .enable      (sts_done[NW] | sts_done[NE]),
    .test_enable (test_enable),
    .gated_clk   (north_clk)
  );

  misty_clock_gate u_gate_pair_a_south (
    .clk         (clk),
    .enable      (sts_done[SW] | sts_done[SE]),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  misty_clock_gate u_gate_pair_b_west (
    .clk         (clk),
    .enable      (sts_done[NW] | sts_done[SW]),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  misty_clock_gate u_gate_pair_b_east (
    .clk         (clk),
    .enable      (sts_done[NE] | sts_done[SE]),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  // Center clocks
  misty_clock_gate u_gate_total_a (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (test_enable),
    .gated_clk   (total_a_clk)
  );

  misty_clock_gate u_gate_total_b (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (test_enable),
    .gated_clk   (total_b_clk)
  );

  // North pair, northwest plus northeast
  always_ff @(posedge north_clk) begin
    for (int j = 0; j < HALF; j++) begin
      pair_a_north_s0[j]   <= pair_add(sum_s0[NW][j*SUM_W +: SUM_W], sum_s0[NE][j*SUM_W +: SUM_W]);
      pair_a_north_ent[j]  <= pair_add(sum_ent[NW][j*SUM_W +: SUM_W], sum_ent[NE][j*SUM_W +: SUM_W]);
      pair_a_north_exp0[j] <= exp_max(sum_exp0[NW][j*EXP_W +: EXP_W], sum_exp0[NE][j*EXP_W +: EXP_W]);
      pair_a_north_exp1[j] <= exp_max(sum_exp1[NW][j*EXP_W +: EXP_W], sum_exp1[NE][j*EXP_W +: EXP_W]);
    end
    pair_a_north_m0 <= (M0_W+1)'(sum_m0[NW]) + (M0_W+1)'(sum_m0[NE]);
  end

  // South pair, southwest plus southeast
  always_ff @(posedge south_clk) begin
    for (int j = 0; j < HALF; j++) begin
      pair_a_south_s0[j]   <= pair_add(sum_s0[SW][j*SUM_W +: SUM_W], sum_s0[SE][j*SUM_W +: SUM_W]);
      pair_a_south_ent[j]  <= pair_add(sum_ent[SW][j*SUM_W +: SUM_W], sum_ent[SE][j*SUM_W +: SUM_W]);
      pair_a_south_exp0[j] <= exp_max(sum_exp0[SW][j*EXP_W +: EXP_W], sum_exp0[SE][j*EXP_W +: EXP_W]);
      pair_a_south_exp1[j] <= exp_max(sum_exp1[SW][j*EXP_W +: EXP_W], sum_exp1[SE][j*EXP_W +: EXP_W]);
    end
    pair_a_south_m0 <= (M0_W+1)'(sum_m0[SW]) + (M0_W+1)'(sum_m0[SE]);
  end

  // West pair, northwest plus southwest
  always_ff @(posedge west_clk) begin
    for (int j = 0; j < HALF; j++) begin
      pair_b_west_s0[j]   <= pair_add(sum_s0[NW][(HALF+j)*SUM_W +: SUM_W], sum_s0[SW][(HALF+j)*SUM_W +: SUM_W]);
      pair_b_west_ent[j]  <= pair_add(sum_ent[NW][(HALF+j)*SUM_W +: SUM_W], sum_ent[SW][(HALF+j)*SUM_W +: SUM_W]);
      pair_b_west_exp0[j] <= exp_max(sum_exp0[NW][(HALF+j)*EXP_W +: EXP_W], sum_exp0[SW][(HALF+j)*EXP_W +: EXP_W]);
      pair_b_west_exp1[j] <= exp_max(sum_exp1[NW][(HALF+j)*EXP_W +: EXP_W], sum_exp1[SW][(HALF+j)*EXP_W +: EXP_W]);
    end
    pair_b_west_m1 <= (M1_W+1)'(sum_m1[NW]) + (M1_W+1)'(sum_m1[SW]);
    pair_b_west_m2 <= (M2_W+1)'(sum_m2[NW]) + (M2_W+1)'(sum_m2[SW]);
  end

  // East pair, northeast plus southeast
  always_ff @(posedge east_clk) begin
    for (int j = 0; j < HALF; j++) begin
      pair_b_east_s0[j]   <= pair_add(sum_s0[NE][(HALF+j)*SUM_W +: SUM_W], sum_s0[SE][(HALF+j)*SUM_W +: SUM_W]);
      pair_b_east_ent[j]  <= pair_add(sum_ent[NE][(HALF+j)*SUM_W +: SUM_W], sum_ent[SE][(HALF+j)*SUM_W +: SUM_W]);
      pair_b_east_exp0[j] <= exp_max(sum_exp0[NE][(HALF+j)*EXP_W +: EXP_W], sum_exp0[SE][(HALF+j)*EXP_W +: EXP_W]);
      pair_b_east_exp1[j] <= exp_max(sum_exp1[NE][(HALF+j)*EXP_W +: EXP_W], sum_exp1[SE][(HALF+j)*EXP_W +: EXP_W]);
    end
    pair_b_east_m1 <= (M1_W+1)'(sum_m1[NE]) + (M1_W+1)'(sum_m1[SE]);
    pair_b_east_m2 <= (M2_W+1)'(sum_m2[NE]) + (M2_W+1)'(sum_m2[SE]);
  end

  // Center totals
  logic [HALF-1:0][TOTAL_W-1:0] total_a_s0;
  logic [HALF-1:0][TOTAL_W-1:0] total_a_ent;
  logic [HALF-1:0][EXP_W-1:0]   total_a_exp0;
  logic [HALF-1:0][EXP_W-1:0]   total_a_exp1;
  logic [HALF-1:0][TOTAL_W-1:0] total_b_s0;
  logic [HALF-1:0][TOTAL_W-1:0] total_b_ent;
  logic [HALF-1:0][EXP_W-1:0]   total_b_exp0;
  logic [HALF-1:0][EXP_W-1:0]   total_b_exp1;

  // Center sum, group A
  always_ff @(posedge total_a_clk) begin
    for (int j = 0; j < HALF; j++) begin
      total_a_s0[j]   <= total_add(pair_a_north_s0[j], pair_a_south_s0[j]);
      total_a_ent[j]  <= total_add(pair_a_north_ent[j], pair_a_south_ent[j]);
      total_a_exp0[j] <= exp_max(pair_a_north_exp0[j], pair_a_south_exp0[j]);
      total_a_exp1[j] <= exp_max(pair_a_north_exp1[j], pair_a_south_exp1[j]);
    end
    m0_total <= M0_T_W'(pair_a_north_m0) + M0_T_W'(pair_a_south_m0);
  end

  // Center sum, group B
  always_ff @(posedge total_b_clk) begin
    for (int j = 0; j < HALF; j++) begin
      total_b_s0[j]   <= total_add(pair_b_west_s0[j], pair_b_east_s0[j]);
      total_b_ent[j]  <= total_add(pair_b_west_ent[j], pair_b_east_ent[j]);
      total_b_exp0[j] <= exp_max(pair_b_west_exp0[j], pair_b_east_exp0[j]);
      total_b_exp1[j] <= exp_max(pair_b_west_exp1[j], pair_b_east_exp1[j]);
    end
    m1_total <= M1_T_W'(pair_b_west_m1) + M1_T_W'(pair_b_east_m1);
    m2_total <= M2_T_W'(pair_b_west_m2) + M2_T_W'(pair_b_east_m2);
  end

  // Candidate order, group A in the low half
  always_comb begin
    for (int j = 0; j < HALF; j++) begin
      s0_total[j*SUM_T_W +: SUM_T_W]         = join_halves(total_a_s0[j]);
      s0_total[(HALF+j)*SUM_T_W +: SUM_T_W]  = join_halves(total_b_s0[j]);
      ent_total[j*SUM_T_W +: SUM_T_W]        = join_halves(total_a_ent[j]);
      ent_total[(HALF+j)*SUM_T_W +: SUM_T_W] = join_halves(total_b_ent[j]);
    end
  end

  assign exp0_total = {total_b_exp0, total_a_exp0};
  assign exp1_total = {total_b_exp1, total_a_exp1};

endmodule
