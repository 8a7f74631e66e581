# ===========================================================================
# slice_level.toml  Sign-off settings of the slice partition in both revisions
# ===========================================================================
# Included by slice.toml (A0) and slice_b0.toml (B0), which add the files
# and modes of their revision.
design = "designs/slice.json"

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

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

# Port budgets, from the top floorplan. Inputs come from top registers
# beside the slice, one arm width away: 65 ps clock to output, 45 ps of
# repeated wire and 40 ps of skew. Outputs cross half an arm into a 38-bit
# pair adder: 30 ps of wire, 250 ps of adder, 30 ps of setup and 90 ps for
# skew.
[[timing.port]]
name     = ["ctl_*", "rst_n", "slice_id*", "scan_en", "test_mode", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name      = ["sum_*", "sts_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
