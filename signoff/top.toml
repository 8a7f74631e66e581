# ===========================================================================
# top.toml  Sign-off configuration of the top level, A0
# ===========================================================================
include        = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design         = "designs/top.json"
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# Macros
[[macro]]
name = "misty_slice"
lef  = "build/slice/views/misty_slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/views/misty_slice_SS.lib", typical = "build/slice/views/misty_slice_TT.lib", fast = "build/slice/views/misty_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/misty_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/misty_top_shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronously asserted resets, released through two-flop synchronizers"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, through the chains of the four slices"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (interface section 2.2), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, and address bits 1:0 are ignored (interface section 2.2)"
