# ===========================================================================
# top.toml  Sign-off configuration of the top level, A0
# ===========================================================================
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top_level.toml"]

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# The routed A0 slice
[[macro]]
name = "misty_slice"
lef  = "build/slice/views/misty_slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/views/misty_slice_SS.lib", typical = "build/slice/views/misty_slice_TT.lib", fast = "build/slice/views/misty_slice_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/misty_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/misty_top_shift.sdc"]
