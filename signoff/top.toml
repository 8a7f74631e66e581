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
reason = "scan flops are swapped in and stitched by location after synthesis"
