# ============================================================================
# cfe_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/cfe_top.limits.toml"
design  = "designs/cfe_top.json"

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

# Macros
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "cfe_slice"
lef  = "build/slice/views/cfe_slice.lef"
gds  = "build/slice/final.gds"
lib  = { slow = "build/slice/views/cfe_slice_slow.lib", fast = "build/slice/views/cfe_slice_fast.lib", typical = "build/slice/views/cfe_slice_typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
reason = "asynchronous chip resets, each through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["pmc_p23_off_req", "pmc_p23_pwr_ok"]
reason = "power controller handshake, asynchronous to the core clock"

# Power: feed points on the M9 straps under each bump pad, three heights on
# each of the pad's own straps, as flow/top/grid.tcl writes them for the
# bump map in build/top/bumps.csv
[power]
sources.VDD = [
  ["M9", 27.264, 9.167], ["M9", 27.264, 14.500], ["M9", 27.264, 19.833],
  ["M9", 33.562, 9.167], ["M9", 33.562, 14.500], ["M9", 33.562, 19.833],
  ["M9", 27.264, 109.167], ["M9", 27.264, 114.500], ["M9", 27.264, 119.833],
  ["M9", 33.562, 109.167], ["M9", 33.562, 114.500], ["M9", 33.562, 119.833],
  ["M9", 77.648, 59.167], ["M9", 77.648, 64.500], ["M9", 77.648, 69.833],
  ["M9", 83.946, 59.167], ["M9", 83.946, 64.500], ["M9", 83.946, 69.833],
  ["M9", 77.648, 159.167], ["M9", 77.648, 164.500], ["M9", 77.648, 169.833],
  ["M9", 83.946, 159.167], ["M9", 83.946, 164.500], ["M9", 83.946, 169.833],
  ["M9", 121.734, 9.167], ["M9", 121.734, 14.500], ["M9", 121.734, 19.833],
  ["M9", 128.032, 9.167], ["M9", 128.032, 14.500], ["M9", 128.032, 19.833],
  ["M9", 134.330, 9.167], ["M9", 134.330, 14.500], ["M9", 134.330, 19.833],
  ["M9", 121.734, 109.167], ["M9", 121.734, 114.500], ["M9", 121.734, 119.833],
  ["M9", 128.032, 109.167], ["M9", 128.032, 114.500], ["M9", 128.032, 119.833],
  ["M9", 134.330, 109.167], ["M9", 134.330, 114.500], ["M9", 134.330, 119.833],
  ["M9", 172.118, 159.167], ["M9", 172.118, 164.500], ["M9", 172.118, 169.833],
  ["M9", 178.416, 159.167], ["M9", 178.416, 164.500], ["M9", 178.416, 169.833],
  ["M9", 184.714, 159.167], ["M9", 184.714, 164.500], ["M9", 184.714, 169.833],
  ["M9", 272.886, 159.167], ["M9", 272.886, 164.500], ["M9", 272.886, 169.833],
  ["M9", 279.184, 159.167], ["M9", 279.184, 164.500], ["M9", 279.184, 169.833],
  ["M9", 285.482, 159.167], ["M9", 285.482, 164.500], ["M9", 285.482, 169.833],
  ["M9", 323.270, 9.167], ["M9", 323.270, 14.500], ["M9", 323.270, 19.833],
  ["M9", 329.568, 9.167], ["M9", 329.568, 14.500], ["M9", 329.568, 19.833],
  ["M9", 323.270, 109.167], ["M9", 323.270, 114.500], ["M9", 323.270, 119.833],
  ["M9", 329.568, 109.167], ["M9", 329.568, 114.500], ["M9", 329.568, 119.833],
]
sources.VDD_P23 = [
  ["M9", 172.118, 59.167], ["M9", 172.118, 64.500], ["M9", 172.118, 69.833],
  ["M9", 178.416, 59.167], ["M9", 178.416, 64.500], ["M9", 178.416, 69.833],
  ["M9", 184.714, 59.167], ["M9", 184.714, 64.500], ["M9", 184.714, 69.833],
  ["M9", 222.502, 9.167], ["M9", 222.502, 14.500], ["M9", 222.502, 19.833],
  ["M9", 228.800, 9.167], ["M9", 228.800, 14.500], ["M9", 228.800, 19.833],
  ["M9", 235.098, 9.167], ["M9", 235.098, 14.500], ["M9", 235.098, 19.833],
  ["M9", 222.502, 109.167], ["M9", 222.502, 114.500], ["M9", 222.502, 119.833],
  ["M9", 228.800, 109.167], ["M9", 228.800, 114.500], ["M9", 228.800, 119.833],
  ["M9", 235.098, 109.167], ["M9", 235.098, 114.500], ["M9", 235.098, 119.833],
  ["M9", 272.886, 59.167], ["M9", 272.886, 64.500], ["M9", 272.886, 69.833],
  ["M9", 279.184, 59.167], ["M9", 279.184, 64.500], ["M9", 279.184, 69.833],
  ["M9", 285.482, 59.167], ["M9", 285.482, 64.500], ["M9", 285.482, 69.833],
]
sources.VSS = [
  ["M9", 24.115, 59.167], ["M9", 24.115, 64.500], ["M9", 24.115, 69.833],
  ["M9", 30.413, 59.167], ["M9", 30.413, 64.500], ["M9", 30.413, 69.833],
  ["M9", 24.115, 159.167], ["M9", 24.115, 164.500], ["M9", 24.115, 169.833],
  ["M9", 30.413, 159.167], ["M9", 30.413, 164.500], ["M9", 30.413, 169.833],
  ["M9", 74.499, 9.167], ["M9", 74.499, 14.500], ["M9", 74.499, 19.833],
  ["M9", 80.797, 9.167], ["M9", 80.797, 14.500], ["M9", 80.797, 19.833],
  ["M9", 74.499, 109.167], ["M9", 74.499, 114.500], ["M9", 74.499, 119.833],
  ["M9", 80.797, 109.167], ["M9", 80.797, 114.500], ["M9", 80.797, 119.833],
  ["M9", 124.883, 59.167], ["M9", 124.883, 64.500], ["M9", 124.883, 69.833],
  ["M9", 131.181, 59.167], ["M9", 131.181, 64.500], ["M9", 131.181, 69.833],
  ["M9", 124.883, 159.167], ["M9", 124.883, 164.500], ["M9", 124.883, 169.833],
  ["M9", 131.181, 159.167], ["M9", 131.181, 164.500], ["M9", 131.181, 169.833],
  ["M9", 175.267, 9.167], ["M9", 175.267, 14.500], ["M9", 175.267, 19.833],
  ["M9", 181.565, 9.167], ["M9", 181.565, 14.500], ["M9", 181.565, 19.833],
  ["M9", 175.267, 109.167], ["M9", 175.267, 114.500], ["M9", 175.267, 119.833],
  ["M9", 181.565, 109.167], ["M9", 181.565, 114.500], ["M9", 181.565, 119.833],
  ["M9", 225.651, 59.167], ["M9", 225.651, 64.500], ["M9", 225.651, 69.833],
  ["M9", 231.949, 59.167], ["M9", 231.949, 64.500], ["M9", 231.949, 69.833],
  ["M9", 225.651, 159.167], ["M9", 225.651, 164.500], ["M9", 225.651, 169.833],
  ["M9", 231.949, 159.167], ["M9", 231.949, 164.500], ["M9", 231.949, 169.833],
  ["M9", 276.035, 9.167], ["M9", 276.035, 14.500], ["M9", 276.035, 19.833],
  ["M9", 282.333, 9.167], ["M9", 282.333, 14.500], ["M9", 282.333, 19.833],
  ["M9", 276.035, 109.167], ["M9", 276.035, 114.500], ["M9", 276.035, 119.833],
  ["M9", 282.333, 109.167], ["M9", 282.333, 114.500], ["M9", 282.333, 119.833],
  ["M9", 326.419, 59.167], ["M9", 326.419, 64.500], ["M9", 326.419, 69.833],
  ["M9", 332.717, 59.167], ["M9", 332.717, 64.500], ["M9", 332.717, 69.833],
  ["M9", 326.419, 159.167], ["M9", 326.419, 164.500], ["M9", 326.419, 169.833],
  ["M9", 332.717, 159.167], ["M9", 332.717, 164.500], ["M9", 332.717, 169.833],
]
