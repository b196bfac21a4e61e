# ============================================================================
# cfe_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/cfe_top.limits.toml", "signoff/cfe_top_common.toml"]

[files]
synth = "build/top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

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
# Crossings are searched in the netlist of files.def, so the patched RTL is
# synthesized and floorplanned and that database stands in for the layout.
[[fault]]
patch = "tests/faults/top_isolate_unsynchronized.patch"
build = "make top-floorplan && cp build/top/2_1_floorplan.def build/top/final.def"
fails = "crossings:synchroniser/pmc_p23_off_req"


# Power
# Release 1.5 takes 5% off the block's workload power of release 1.4
# (188.5 mW in run V6-SO, the four slices included).
[[goal]]
figure = "power_mw"
max    = 179.0
