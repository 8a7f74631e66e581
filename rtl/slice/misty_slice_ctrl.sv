// ===========================================================================
// misty_slice_ctrl.sv  Pass and build sequencing, banks and parameters
// ===========================================================================

module misty_slice_ctrl
  import misty_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Commands from the top
  input  logic                          ctl_pass,
  input  logic                          ctl_update,
  input  logic                          ctl_outcome,
  input  logic [3:0]                    ctl_index,
  input  logic [3:0]                    ctl_shift,
  input  logic                          ctl_build,
  input  logic                          ctl_param_we,
  input  logic [4:0]                    ctl_param_addr,
  input  logic [31:0]                   ctl_param_data,
  output logic                          sts_busy,
  output logic                          sts_done,

  // Clock enables
  output logic                          pass_clock_enable,
  output logic                          build_clock_enable,

  // Pass command
  output logic                          pass_update,
  output logic                          pass_outcome,
  output logic [3:0]                    pass_index,
  output logic [3:0]                    pass_shift,
  output logic                          bank_b_current,

  // Point flags by pipeline stage
  output logic                          product_valid,
  output logic                          index_first,
  output logic                          lane_restart,
  output logic                          exponent_restart,

  // Table generator
  output logic                          build_start,
  output logic                          building,
  input  logic                          row_write,
  input  logic [7:0]                    row_address,
  input  logic                          build_finish,

  // Parameters
  output logic [CANDIDATES*DELAY_W-1:0] delays,
  output logic [31:0]                   grid_base,
  output logic [31:0]                   grid_step,
  output logic [10:0]                   contrast,
  output logic [23:0]                   gauss_coefficient,

  // Table SRAM pins
  output logic                          table_enable,
  output logic                          table_write,
  output logic [7:0]                    table_address,

  // Posterior bank pins
  output logic                          bank_a_enable,
  output logic                          bank_a_write,
  output logic [7:0]                    bank_a_address,
  output logic                          bank_b_enable,
  output logic                          bank_b_write,
  output logic [7:0]                    bank_b_address
);

  localparam int LAST_STAGE     = 7;
  localparam int PARAM_BASE     = 16;
  localparam int PARAM_STEP     = 17;
  localparam int PARAM_CONTRAST = 18;
  localparam int PARAM_GAUSS    = 19;

  logic                  busy;
  logic                  done;
  logic                  pass_busy;
  logic                  build_busy;
  logic                  pass_accept;
  logic                  build_accept;
  logic                  pass_end;
  logic                  build_end;
  logic                  row_write_valid;

  logic                  read_valid;
  logic [7:0]            read_address;
  logic [7:0]            write_address;
  logic                  write_valid;
  logic [3:1]            stage_valid;
  logic [6:1]            stage_first;
  logic [LAST_STAGE:1]   stage_last;

  // Command acceptance, a pass first when both come together
  assign pass_accept  = ctl_pass & ~busy;
  assign build_accept = ctl_build & ~ctl_pass & ~busy;

  // The generator flops sit behind a gated clock and hold their last value, so their flags count only during a build
  assign row_write_valid = building & row_write;
  assign build_end       = building & build_finish;
  assign pass_end     = stage_last[LAST_STAGE];

  // Busy and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      pass_busy  <= 1'b0;
      build_busy <= 1'b0;
    end else begin
      busy       <= (busy | pass_accept | build_accept) & ~(pass_end | build_end);
      done       <= pass_end | build_end;
      pass_busy  <= (pass_busy | pass_accept) & ~pass_end;
      build_busy <= (build_busy | build_accept) & ~build_end;
    end
  end

  assign sts_busy = busy;
  assign sts_done = done;
  assign building = build_busy;

  // Generator start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_start <= 1'b0;
    end else begin
      build_start <= build_accept;
    end
  end

  // Clock enables
  assign pass_clock_enable  = pass_busy;

  // The generator clock also runs in reset, so that its sequencing flops clear
  assign build_clock_enable = build_busy | ~rst_n;

  // Pass command
  always_ff @(posedge clk) begin
    if (pass_accept) begin
      pass_update  <= ctl_update;
      pass_outcome <= ctl_outcome;
      pass_index   <= ctl_index;
      pass_shift   <= ctl_shift;
    end
  end

  // Current bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_b_current <= 1'b0;
    end else if (build_end) begin
      bank_b_current <= 1'b0;
    end else if (pass_end && pass_update) begin
      bank_b_current <= ~bank_b_current;
    end
  end

  // Read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_address <= '0;
    end else if (pass_accept) begin
      read_valid   <= 1'b1;
      read_address <= '0;
    end else if (read_valid) begin
      read_valid   <= (read_address != 8'd255);
      read_address <= read_address + 8'd1;
    end
  end

  // Stage flags
  // Bit s is high while point 0, any point or point 255 lies s registers past the read address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], read_valid};
      stage_first <= {stage_first[5:1], read_valid && read_address == 8'd0};
      stage_last  <= {stage_last[LAST_STAGE-1:1], read_valid && read_address == 8'd255};
    end
  end

  assign product_valid    = stage_valid[3];
  assign index_first      = stage_first[4];
  assign lane_restart     = stage_first[5];
  assign exponent_restart = stage_first[6];

  // Write-back sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid   <= stage_valid[3] & pass_update;
      write_address <= stage_first[3] ? 8'd0 : write_address + 8'd1;
    end
  end

  // Parameter registers
  for (genvar j = 0; j < CANDIDATES; j++) begin : g_delay
    always_ff @(posedge clk) begin
      if (ctl_param_we && ctl_param_addr == 5'(j)) begin
        delays[j*DELAY_W +: DELAY_W] <= ctl_param_data[DELAY_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_param_we) begin
      case (ctl_param_addr)
        5'(PARAM_BASE)     : grid_base         <= ctl_param_data;
        5'(PARAM_STEP)     : grid_step         <= ctl_param_data;
        5'(PARAM_CONTRAST) : contrast          <= ctl_param_data[10:0];
        5'(PARAM_GAUSS)    : gauss_coefficient <= ctl_param_data[23:0];
        default            : ;
      endcase
    end
  end

  // Table SRAM pins
  assign table_enable  = read_valid | row_write_valid;
  assign table_write   = row_write_valid;
  assign table_address = building ? row_address : read_address;

  // Posterior bank pins
  assign bank_a_enable  = (read_valid & ~bank_b_current) | (write_valid & bank_b_current) | row_write_valid;
  assign bank_a_write   = (write_valid & bank_b_current) | row_write_valid;
  assign bank_a_address = building ? row_address : (bank_b_current ? write_address : read_address);
  assign bank_b_enable  = (read_valid & bank_b_current) | (write_valid & ~bank_b_current);
  assign bank_b_write   = write_valid & ~bank_b_current;
  assign bank_b_address = bank_b_current ? read_address : write_address;

endmodule
