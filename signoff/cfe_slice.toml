# ============================================================================
# cfe_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/cfe_slice.limits.toml"
design  = "designs/cfe_slice.json"

[files]
synth = "build/slice/synth.v"
def   = "build/slice/final.def"
gds   = "build/slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cfe_slice.sdc"]

[[mode]]
name = "func_p23off"
sdc  = ["constraints/cfe_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_slice_shift.sdc"]

# Port budgets
# The slice's own budgets, derived in constraints/cfe_slice.sdc: events keep
# 500 ps outside the slice (380 ps at the top's pins plus 120 ps of top
# buffers, holds and wire), the registered record link and register bus split
# the period.
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["ev_valid", "ev_data*", "ev_ready"]
modes     = ["func", "func_p23off"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
