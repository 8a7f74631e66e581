# ===========================================================================
# slice.toml  Sign-off configuration of the slice partition, A0
# ===========================================================================
include = "signoff/slice.limits.toml"
design  = "designs/slice.json"

[files]
synth = "build/slice/1_synth.v"
def   = "build/slice/final.def"
gds   = "build/slice/final.gds"

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/misty_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/misty_slice_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# The testbench runs the whole top around this slice, so the top's delay
# table needs its model here too.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]
