# ===========================================================================
# slice.toml  Sign-off configuration of the slice partition, A0
# ===========================================================================
include = ["signoff/slice.limits.toml", "signoff/slice_level.toml"]

[files]
synth = "build/slice/1_synth.v"
def   = "build/slice/final.def"
gds   = "build/slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/misty_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/misty_slice_shift.sdc"]
