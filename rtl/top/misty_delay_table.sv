// ===========================================================================
// misty_delay_table.sv  Candidate delay rows, host staging and readback
// ===========================================================================

module misty_delay_table #(
  parameter int ROWS     = 64,
  parameter int ROW_BITS = 256
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  // Row capture for a build
  input  logic                    capture_request,
  input  logic [$clog2(ROWS)-1:0] capture_row,
  output logic                    capture_done,
  output logic [ROW_BITS-1:0]     delay_row,

  // Host access
  input  logic [ROW_BITS/32-1:0]  stage_write,
  input  logic [3:0]              stage_strobe,
  input  logic [31:0]             stage_data,
  input  logic                    commit_request,
  input  logic                    readback_request,
  input  logic [$clog2(ROWS)-1:0] row_select,
  output logic                    row_busy,
  output logic [ROW_BITS-1:0]     stage_row,
  output logic [ROW_BITS-1:0]     readback_row
);

  localparam int WORDS  = ROW_BITS / 32;
  localparam int ADDR_W = $clog2(ROWS);

  logic                unit_reset_n;
  logic                capture_pending;
  logic                commit_pending;
  logic                readback_pending;
  logic                capture_load;
  logic                readback_load;
  logic                ram_enable;
  logic                ram_write;
  logic [ADDR_W-1:0]   ram_address;
  logic [ROW_BITS-1:0] ram_read_data;
  logic                row_clk;
  logic                readback_clk;

  // Unit reset
  always_ff @(posedge clk) begin
    unit_reset_n <= reset_n;
  end

  // Requests waiting for the SRAM
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      capture_pending  <= 1'b0;
      commit_pending   <= 1'b0;
      readback_pending <= 1'b0;
      capture_load     <= 1'b0;
      readback_load    <= 1'b0;
      capture_done     <= 1'b0;
    end else begin
      capture_pending  <= capture_request;
      commit_pending   <= commit_request | (commit_pending & capture_pending);
      readback_pending <= readback_request | (readback_pending & (capture_pending | commit_pending));
      capture_load     <= capture_pending;
      readback_load    <= readback_pending & ~capture_pending & ~commit_pending;
      capture_done     <= capture_load;
    end
  end

  // A capture is served ahead of a host commit, and a commit ahead of a
  // readback.
  assign ram_enable  = capture_pending | commit_pending | readback_pending;
  assign ram_write   = commit_pending & ~capture_pending;
  assign ram_address = capture_pending ? capture_row : row_select;

  misty_sram #(
    .DEPTH (ROWS),
    .WIDTH (ROW_BITS)
  ) u_table (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (stage_row),
    .read_data  (ram_read_data)
  );

  assign row_busy = (|stage_write) | commit_request | readback_request | commit_pending | readback_pending | readback_load;

  // Captured row
  misty_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    delay_row <= ram_read_data;
  end

  // Readback row
  misty_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback_load | ~unit_reset_n),
    .test_enable (test_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (!unit_reset_n)
      readback_row <= '0;
    else
      readback_row <= ram_read_data;
  end

  // The staging row has one clock gate per byte, which lets the strobes
  // select bytes without a hold multiplexer.
  for (genvar w = 0; w < WORDS; w++) begin : g_stage_word
    for (genvar b = 0; b < 4; b++) begin : g_stage_byte
      logic       byte_clk;
      logic [7:0] stage_byte;

      misty_clock_gate u_gate_byte (
        .clk         (clk),
        .enable      ((stage_write[w] & stage_strobe[b]) | ~unit_reset_n),
        .test_enable (test_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!unit_reset_n)
          stage_byte <= '0;
        else
          stage_byte <= stage_data[b*8 +: 8];
      end

      assign stage_row[w*32+b*8 +: 8] = stage_byte;
    end
  end

endmodule
