# ============================================================================
# cfe_top_2x2.toml : sign-off of the derivative top, slices in two rows
# ============================================================================
include = ["signoff/cfe_top.limits.toml", "signoff/cfe_top_common.toml"]
design  = "designs/cfe_top.json"

[files]
synth = "build/top_2x2/synth.v"
def   = "build/top_2x2/final.def"
gds   = "build/top_2x2/final.gds"

# Hardened slice
# The standard grade's slice and its sign-off run, which the levels check reads
[[macro]]
name = "cfe_slice"
lef  = "build/slice/views/cfe_slice.lef"
gds  = "build/slice/final.gds"
report = "build/signoff/cfe_slice/report.json"
lib  = { slow = "build/slice/views/cfe_slice_slow.lib", fast = "build/slice/views/cfe_slice_fast.lib", typical = "build/slice/views/cfe_slice_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cfe_top.sdc"]

[[mode]]
name = "func_p23off"
sdc  = ["constraints/cfe_top_p23off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top_shift.sdc"]

# Faults
# The testbench sees only the scan outputs of slices 2 and 3, which the
# slice RTL ties to 0. A missing clamp is found instead by the power-off run
# on the top RTL and the slice netlist, which forces the slice outputs
# unknown while VDD_P23 is off.
[[fault]]
patch   = "tests/faults/top_slice3_clamp_bypass.patch"
needs   = ["build/slice/final.v"]
command = "make OUTLINE=2x2 power-off-rtl"
says    = "always-on bits turned unknown"

# The slice RTL ties scan_out low, so a clamp of a scan output with its
# select inverted, or a scan output left ungated, is found only by forcing
# the slice outputs in the RTL.
[[fault]]
patch   = "tests/faults/top_scan_clamp_select.patch"
command = "make OUTLINE=2x2 clamp-force-rtl"
says    = "1 of 340 clamps wrong"

[[fault]]
patch   = "tests/faults/top_scan_gate_missing.patch"
command = "make OUTLINE=2x2 clamp-force-rtl"
says    = "0 of 340 clamps wrong, first scan_out[12] is 1 instead of 0"

[[fault]]
patch = "tests/faults/top_drain_early_idle.patch"
fails = "bench:run/test=power"

# Crossings are searched in the netlist of files.def, so the patched RTL is
# synthesized and floorplanned and that database stands in for the layout.
[[fault]]
patch = "tests/faults/top_isolate_unsynchronized.patch"
build = "make OUTLINE=2x2 top-floorplan && cp build/top_2x2/2_1_floorplan.def build/top_2x2/final.def"
fails = "crossings:synchroniser/pmc_p23_off_req"

# Power
# Release 1.5 takes 5% off the block's workload power of release 1.4
# (188.5 mW in run V6-SO, the four slices included).
[[goal]]
figure = "power_mw"
max    = 179.0
