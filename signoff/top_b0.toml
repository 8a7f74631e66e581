# ===========================================================================
# top_b0.toml  Sign-off configuration of the top level, B0
# ===========================================================================
# B0's own limits come first, so that their hold uncertainty binds ahead of
# A0's; the 90 ps transition limit stands in the B0 constraints.
include = ["signoff/b0.limits.toml", "signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top_level.toml"]

[files]
synth = "build/top/1_synth.v"
def   = "build/top_b0/final.def"
gds   = "build/top_b0/final.gds"

# The B0 slice
[[macro]]
name = "misty_slice"
lef  = "build/slice_b0/views/misty_slice.lef"
gds  = "build/slice_b0/final.gds"
lib  = { slow = "build/slice_b0/views/misty_slice_SS.lib", typical = "build/slice_b0/views/misty_slice_TT.lib", fast = "build/slice_b0/views/misty_slice_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/misty_top_func_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/misty_top_shift_b0.sdc"]

# The ECO starts from the routed A0 top, whose logic, clock tree, ports
# and pins it keeps.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and transition ECO on the A0 database: buffers and sizes only (specification section 11)"
