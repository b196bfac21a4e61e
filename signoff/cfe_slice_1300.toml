# ============================================================================
# cfe_slice_1300.toml : slice sign-off at 1,300 MHz
# ============================================================================
include = ["signoff/cfe_slice.limits.toml", "signoff/cfe_slice_common.toml"]
design  = "build/grade_1300/designs/cfe_slice.json"

[files]
synth = "build/grade_1300/slice/synth.v"
def   = "build/grade_1300/slice/final.def"
gds   = "build/grade_1300/slice/final.gds"

# Modes
# The constraints take the grade's core period from CFE_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/cfe_slice.sdc"]
vars = { CFE_CORE_PERIOD_PS = "769" }

[[mode]]
name = "func_p23off"
sdc  = ["constraints/cfe_slice.sdc"]
vars = { CFE_CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_slice_shift.sdc"]
vars = { CFE_CORE_PERIOD_PS = "769" }

# Port budgets
# As in the standard grade: the events keep their absolute 500 ps outside
# the slice, and the registered record link and register bus split the
# 769 ps period evenly.
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
input_ns  = [0.0, 0.3845]
output_ns = [0.0, 0.3845]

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

# Speed grade
# The core clock runs at 1,300 MHz, and the workload's power at that clock
# is release 1.5's 33.2 mW (run V9-SO) scaled by the clock ratio, plus 3%.
[[goal]]
figure = "period_ns"
max    = 0.769

[[goal]]
figure = "power_mw"
max    = 37.4
