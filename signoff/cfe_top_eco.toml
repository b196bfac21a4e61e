# ============================================================================
# cfe_top_eco.toml : sign-off configuration of the top after the scan ECO
# ============================================================================
include = ["signoff/cfe_top.limits.toml", "signoff/cfe_top_common.toml"]

[files]
synth = "build/top/synth.v"
def   = "build/top_eco/final.def"
gds   = "build/top_eco/final.gds"

# The released top of the same build is the start. Spare cells are rewired
# and the changed nets routed again, so only the netlist and the wires may
# differ from it.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO on release 1.3: each scan_out bit ANDed with scan_en on spare cells"

# Modes
# The functional modes read the released constraints without the bound on
# the scan outputs, which are constant 0 there (flow/top_eco.mk).
[[mode]]
name = "func"
sdc  = ["build/top_eco/constraints/cfe_top.sdc"]

[[mode]]
name = "func_p23off"
sdc  = ["build/top_eco/constraints/cfe_top_p23off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top_shift.sdc"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "rerouted"
value  = "nets_rerouted"

# Faults
# Crossings are searched in the netlist of files.def, so the patched RTL is
# synthesized and floorplanned and that database stands in for the layout.
[[fault]]
patch = "tests/faults/top_isolate_unsynchronized.patch"
build = "make top-floorplan && mkdir -p build/top_eco && cp build/top/2_1_floorplan.def build/top_eco/final.def"
fails = "crossings:synchroniser/pmc_p23_off_req"
