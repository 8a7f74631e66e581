# ===========================================================================
# top_level.toml  Sign-off settings of the top level in both revisions
# ===========================================================================
# Included by top.toml (A0) and top_b0.toml (B0), which add the files,
# modes and slice views of their revision.
design         = "designs/top.json"
related_clocks = [["clk", "ctrl_clk"]]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronously asserted resets, released through two-flop synchronizers"

# Scan
[[inserted]]
hold   = { scan_en = 0, "misty_slice/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, through the chains of the four slices; the RTL ties the slices' scan inputs to 0, the stitched netlist drives them from the top's chain segments, and with scan_en at 0 they reach only the slices' scan multiplexers, so both are compared with them at 0"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (interface section 2.2), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, and address bits 1:0 are ignored (interface section 2.2)"
