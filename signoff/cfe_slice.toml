# ============================================================================
# cfe_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = ["signoff/cfe_slice.limits.toml", "signoff/cfe_slice_common.toml"]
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

# Power
# Release 1.5 takes 5% off the slice's workload power of release 1.4
# (36.0 mW in run V6-SO).
[[goal]]
figure = "power_mw"
max    = 34.2
