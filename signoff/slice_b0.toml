# ===========================================================================
# slice_b0.toml  Sign-off configuration of the slice partition, B0
# ===========================================================================
# B0's own limits come first, so that their hold uncertainty binds ahead of
# A0's; the 90 ps transition limit stands in the B0 constraints.
include = ["signoff/b0.limits.toml", "signoff/slice.limits.toml", "signoff/slice_level.toml"]

[files]
synth = "build/slice/1_synth.v"
def   = "build/slice_b0/final.def"
gds   = "build/slice_b0/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/misty_slice_func_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/misty_slice_shift_b0.sdc"]

# The ECO starts from the routed A0 slice, whose logic, clock tree, ports
# and pins it keeps.
[frozen]
start  = "build/slice/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and transition ECO on the A0 database: buffers and sizes only (specification section 11)"
