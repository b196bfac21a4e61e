# ============================================================================
# cfe_slice_common.toml : slice sign-off settings of every speed grade
# ============================================================================
# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Structure
[[allow]]
what   = "constant_output"
names  = [
  "fb_data[48]", "fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]",
  "fb_data[53]", "fb_data[54]", "fb_data[55]", "fb_data[56]", "fb_data[57]",
  "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]", "fb_data[62]",
  "fb_data[63]"
]
reason = "bits 48 to 63 of both record beats are reserved and sent as 0"

[[allow]]
what   = "unread_input"
names  = [
  "ev_data[9]", "ev_data[10]", "ev_data[11]", "ev_data[12]", "ev_data[13]",
  "ev_data[14]", "ev_data[15]", "ev_data[56]", "ev_data[57]", "ev_data[58]",
  "ev_data[59]", "ev_data[60]", "ev_data[61]", "ev_data[62]", "ev_data[63]",
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]"
]
reason = "reserved event bits and register write bits that no slice register holds"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Extra bench
# Holds the port bounds that the design review's arguments for the tracker
# slot order, the history capture and the top's queue empty flag rest on.
[[extra_bench]]
top      = "cfe_slice_bounds_tb"
files    = ["tests/benches/cfe_slice_bounds_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Faults
[[fault]]
patch = "tests/faults/slice_late_forward_select.patch"
fails = "bench"

# The top's drain relies on idle never rising with a beat on the link
[[fault]]
patch = "tests/faults/slice_idle_last_record.patch"
fails = "bench"

# Sign-off runs the extra bench only under coverage and mutants, so its
# checks are shown failing through make slice-bounds-rtl
[[fault]]
patch   = "tests/faults/slice_link_data_unheld.patch"
command = "make slice-bounds-rtl"
says    = "fb_data changed without fb_valid"
