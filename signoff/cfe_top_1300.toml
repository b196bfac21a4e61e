# ============================================================================
# cfe_top_1300.toml : top sign-off at 1,300 MHz
# ============================================================================
include = ["signoff/cfe_top.limits.toml", "signoff/cfe_top_common.toml"]
design  = "build/grade_1300/designs/cfe_top.json"

[files]
synth = "build/grade_1300/top/synth.v"
def   = "build/grade_1300/top/final.def"
gds   = "build/grade_1300/top/final.gds"

# Hardened slice
# The slice of this grade, and its sign-off run, which the levels check reads
[[macro]]
name = "cfe_slice"
lef  = "build/grade_1300/slice/views/cfe_slice.lef"
gds  = "build/grade_1300/slice/final.gds"
report = "build/signoff/cfe_slice_1300/report.json"
lib  = { slow = "build/grade_1300/slice/views/cfe_slice_slow.lib", fast = "build/grade_1300/slice/views/cfe_slice_fast.lib", typical = "build/grade_1300/slice/views/cfe_slice_typical.lib" }

# Modes
# The constraints take the grade's core period from CFE_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/cfe_top.sdc"]
vars = { CFE_CORE_PERIOD_PS = "769" }

[[mode]]
name = "func_p23off"
sdc  = ["constraints/cfe_top_p23off.sdc"]
vars = { CFE_CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top_shift.sdc"]
vars = { CFE_CORE_PERIOD_PS = "769" }

# Faults
# The testbench sees only the scan outputs of slices 2 and 3, which the
# slice RTL ties to 0. A missing clamp is found instead by the power-off run
# on the top RTL and the slice netlist, which forces the slice outputs
# unknown while VDD_P23 is off.
[[fault]]
patch   = "tests/faults/top_slice3_clamp_bypass.patch"
needs   = ["build/grade_1300/slice/final.v"]
command = "make GRADE=1300 power-off-rtl"
says    = "always-on bits turned unknown"

# The slice RTL ties scan_out low, so a clamp of a scan output with its
# select inverted, or a scan output left ungated, is found only by forcing
# the slice outputs in the RTL.
[[fault]]
patch   = "tests/faults/top_scan_clamp_select.patch"
command = "make GRADE=1300 clamp-force-rtl"
says    = "1 of 340 clamps wrong"

[[fault]]
patch   = "tests/faults/top_scan_gate_missing.patch"
command = "make GRADE=1300 clamp-force-rtl"
says    = "0 of 340 clamps wrong, first scan_out[12] is 1 instead of 0"

[[fault]]
patch = "tests/faults/top_drain_early_idle.patch"
fails = "bench:run/test=power"

# Crossings are searched in the netlist of files.def, so the patched RTL is
# synthesized and floorplanned and that database stands in for the layout.
[[fault]]
patch = "tests/faults/top_isolate_unsynchronized.patch"
build = "make GRADE=1300 top-floorplan && cp build/grade_1300/top/2_1_floorplan.def build/grade_1300/top/final.def"
fails = "crossings:synchroniser/pmc_p23_off_req"

# Speed grade
# The core clock runs at 1,300 MHz, and the workload's power at that clock
# is release 1.5's 167.6 mW (run V9-SO) scaled by the clock ratio, plus 3%.
[[goal]]
figure = "period_ns"
max    = 0.769

[[goal]]
figure = "power_mw"
max    = 188.5
