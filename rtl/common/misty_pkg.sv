// ===========================================================================
// misty_pkg.sv  Sizing constants shared by both levels
// ===========================================================================

package misty_pkg;

  // Sizing
  localparam int CANDIDATES = 16;
  localparam int LANES      = 2 * CANDIDATES;
  localparam int POINTS     = 256;

  // Word widths
  localparam int POST_W     = 32;
  localparam int Q_W        = 16;
  localparam int LIK_W      = 12;
  localparam int SUM_W      = 36;
  localparam int EXP_W      = 5;
  localparam int M0_W       = 24;
  localparam int M1_W       = 34;
  localparam int M2_W       = 44;
  localparam int DELAY_W    = 16;
  localparam int ROW_W      = CANDIDATES * LIK_W;

  // Top totals over four slices
  localparam int SUM_T_W    = SUM_W + 2;
  localparam int M0_T_W     = M0_W + 2;
  localparam int M1_T_W     = M1_W + 2;
  localparam int M2_T_W     = M2_W + 2;

endpackage
