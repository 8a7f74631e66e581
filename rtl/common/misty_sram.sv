// ===========================================================================
// misty_sram.sv  Single-port SRAM wrapper for each macro size
// ===========================================================================

module misty_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // Macro by size
  if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_ram (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_ram (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_ram (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_ram (
      .clk(clk), .ce_in(enable), .we_in(write), .addr_in(address), .wd_in(write_data), .rd_out(read_data)
    );
  end

endmodule
