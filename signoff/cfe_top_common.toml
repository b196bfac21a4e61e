# ============================================================================
# cfe_top_common.toml : top sign-off settings of the released and ECO layouts
# ============================================================================
design = "designs/cfe_top.json"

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

# Structure
[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]",
  "m_axis_tdata[125]", "m_axis_tdata[128]", "m_axis_tdata[129]", "m_axis_tdata[130]", "m_axis_tdata[131]",
  "m_axis_tdata[132]", "m_axis_tdata[133]", "m_axis_tdata[134]", "m_axis_tdata[135]", "m_axis_tdata[136]",
  "m_axis_tdata[137]", "m_axis_tdata[138]", "m_axis_tdata[139]", "m_axis_tdata[140]", "m_axis_tdata[141]",
  "m_axis_tdata[142]", "m_axis_tdata[143]", "m_axis_tdata[448]", "m_axis_tdata[450]", "m_axis_tdata[451]",
  "m_axis_tdata[453]", "m_axis_tdata[454]", "m_axis_tdata[455]", "m_axis_tdata[459]", "m_axis_tdata[462]",
  "m_axis_tdata[464]", "m_axis_tdata[465]", "m_axis_tdata[466]", "m_axis_tdata[467]", "m_axis_tdata[468]",
  "m_axis_tdata[469]", "m_axis_tdata[470]", "m_axis_tdata[471]", "m_axis_tdata[472]", "m_axis_tdata[473]",
  "m_axis_tdata[474]", "m_axis_tdata[478]", "m_axis_tdata[479]", "m_axis_tdata[480]", "m_axis_tdata[481]",
  "m_axis_tdata[482]", "m_axis_tdata[483]", "m_axis_tdata[484]", "m_axis_tdata[485]", "m_axis_tdata[486]",
  "m_axis_tdata[487]", "m_axis_tdata[488]", "m_axis_tdata[489]", "m_axis_tdata[490]", "m_axis_tdata[491]",
  "m_axis_tdata[492]", "m_axis_tdata[493]", "m_axis_tdata[494]", "m_axis_tdata[495]", "m_axis_tdata[497]",
  "m_axis_tdata[498]", "m_axis_tdata[499]", "m_axis_tdata[500]", "m_axis_tdata[501]", "m_axis_tdata[502]",
  "m_axis_tdata[504]", "m_axis_tdata[505]", "m_axis_tdata[506]", "m_axis_tdata[507]", "m_axis_tdata[508]",
  "m_axis_tdata[509]", "m_axis_tdata[510]", "m_axis_tdata[511]"
]
reason = "header bits that are the same in both beats of every notification (the IPv6 flow label, the UDP destination port and the fixed BTH fields), sent as constants"

[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]", "m_axis_tkeep[4]",
  "m_axis_tkeep[5]", "m_axis_tkeep[6]", "m_axis_tkeep[7]", "m_axis_tkeep[8]", "m_axis_tkeep[9]",
  "m_axis_tkeep[10]", "m_axis_tkeep[11]", "m_axis_tkeep[12]", "m_axis_tkeep[13]", "m_axis_tkeep[14]",
  "m_axis_tkeep[15]", "m_axis_tkeep[16]", "m_axis_tkeep[17]", "m_axis_tkeep[18]", "m_axis_tkeep[19]",
  "m_axis_tkeep[20]", "m_axis_tkeep[21]", "m_axis_tkeep[22]", "m_axis_tkeep[23]", "m_axis_tkeep[24]",
  "m_axis_tkeep[25]", "m_axis_tkeep[26]", "m_axis_tkeep[27]", "m_axis_tkeep[28]", "m_axis_tkeep[29]",
  "m_axis_tkeep[30]", "m_axis_tkeep[31]", "m_axis_tkeep[32]", "m_axis_tkeep[33]", "m_axis_tkeep[34]",
  "m_axis_tkeep[35]", "m_axis_tkeep[36]", "m_axis_tkeep[37]", "m_axis_tkeep[38]", "m_axis_tkeep[39]",
  "m_axis_tkeep[40]", "m_axis_tkeep[41]", "m_axis_tkeep[42]", "m_axis_tkeep[43]", "m_axis_tkeep[44]",
  "m_axis_tkeep[45]"
]
reason = "bytes 0 to 45 are valid in both beats of a notification, so their tkeep bits are tied high"

[[allow]]
what   = "unread_input"
names  = [
  "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]",
  "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]",
  "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
  "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]",
  "hprot[2]", "hprot[3]", "htrans[0]"
]
reason = "AHB-Lite inputs that the slave does not need: address bits above its 128 KiB window (hsel decodes them), burst, protection, and htrans[0], since htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Crossings
# The AHB slave's state takes hresetn as a synchronous reset, and the bridge
# samples the core reset pin once beside its synchronizer. Both come ahead of
# the reset entry, which would hold them to a reset synchronizer's form.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.state"]
reason = "AHB-Lite releases hresetn after an hclk edge with no transfer on the bus, so the slave's state is IDLE whichever edge first sees the release, and a transfer in the next cycle is served"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reg_bridge.core_pin_sample"]
reason = "one sample of the core reset pin clears the bridge's reset flag an edge ahead of its synchronizer; it has a whole hclk cycle to settle, and either value is a correct answer to an access that meets the pin's edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
reason = "asynchronous chip resets, each through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["pmc_p23_off_req", "pmc_p23_pwr_ok"]
reason = "power controller handshake, asynchronous to the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.ahb_half_run", "u_reg_bridge.core_half_run", "u_reg_bridge.core_side_down"]
reason = "run and down flags of the register bridge's two halves, each level through a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_bridge.req_toggle"]
to       = ["u_reg_bridge.u_req_sync.stage1"]
gated_by = ["u_reg_bridge.core_half_run"]
reason   = "request toggle into the core, whose synchronizer is cleared while the core half is down"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_bridge.ack_toggle"]
to       = ["u_reg_bridge.u_ack_sync.stage1"]
gated_by = ["u_reg_bridge.ahb_half_run"]
reason   = "acknowledge toggle into the AHB half, whose synchronizer is cleared while that half is down"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.access_addr", "u_ahb_slave.access_wdata", "u_ahb_slave.access_write"]
reason = "request words that the AHB side holds until the acknowledge toggle returns; the core loads them on the request toggle out of u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_fabric.bus_rdata", "u_reg_fabric.bus_error"]
reason = "answer words that the core holds until the next request; the AHB side takes them on the acknowledge toggle out of u_ack_sync"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
reason = "scan data into the slices' chains, which move only in shift mode; the functional modes hold scan_en low, so nothing is captured from these pins"

# Power: feed points on the M9 straps under each bump pad, three heights on
# each of the pad's own straps. Written by make top-power-sources from the
# bump map and the layout, never by hand.
[power]
sources.VDD = [
  ["M9", 13.851, 5.167], ["M9", 13.851, 10.500], ["M9", 13.851, 15.833],
  ["M9", 20.147, 5.167], ["M9", 20.147, 10.500], ["M9", 20.147, 15.833],
  ["M9", 26.443, 5.167], ["M9", 26.443, 10.500], ["M9", 26.443, 15.833],
  ["M9", 13.851, 105.167], ["M9", 13.851, 110.500], ["M9", 13.851, 115.833],
  ["M9", 20.147, 105.167], ["M9", 20.147, 110.500], ["M9", 20.147, 115.833],
  ["M9", 26.443, 105.167], ["M9", 26.443, 110.500], ["M9", 26.443, 115.833],
  ["M9", 64.219, 55.167], ["M9", 64.219, 60.500], ["M9", 64.219, 65.833],
  ["M9", 70.515, 55.167], ["M9", 70.515, 60.500], ["M9", 70.515, 65.833],
  ["M9", 76.811, 55.167], ["M9", 76.811, 60.500], ["M9", 76.811, 65.833],
  ["M9", 64.219, 155.167], ["M9", 64.219, 160.500], ["M9", 64.219, 165.833],
  ["M9", 70.515, 155.167], ["M9", 70.515, 160.500], ["M9", 70.515, 165.833],
  ["M9", 76.811, 155.167], ["M9", 76.811, 160.500], ["M9", 76.811, 165.833],
  ["M9", 114.587, 5.167], ["M9", 114.587, 10.500], ["M9", 114.587, 15.833],
  ["M9", 120.883, 5.167], ["M9", 120.883, 10.500], ["M9", 120.883, 15.833],
  ["M9", 127.179, 5.167], ["M9", 127.179, 10.500], ["M9", 127.179, 15.833],
  ["M9", 114.587, 105.167], ["M9", 114.587, 110.500], ["M9", 114.587, 115.833],
  ["M9", 120.883, 105.167], ["M9", 120.883, 110.500], ["M9", 120.883, 115.833],
  ["M9", 127.179, 105.167], ["M9", 127.179, 110.500], ["M9", 127.179, 115.833],
  ["M9", 164.955, 155.167], ["M9", 164.955, 160.500], ["M9", 164.955, 165.833],
  ["M9", 171.251, 155.167], ["M9", 171.251, 160.500], ["M9", 171.251, 165.833],
  ["M9", 265.691, 155.167], ["M9", 265.691, 160.500], ["M9", 265.691, 165.833],
  ["M9", 271.987, 155.167], ["M9", 271.987, 160.500], ["M9", 271.987, 165.833],
  ["M9", 316.059, 5.167], ["M9", 316.059, 10.500], ["M9", 316.059, 15.833],
  ["M9", 322.355, 5.167], ["M9", 322.355, 10.500], ["M9", 322.355, 15.833],
  ["M9", 316.059, 105.167], ["M9", 316.059, 110.500], ["M9", 316.059, 115.833],
  ["M9", 322.355, 105.167], ["M9", 322.355, 110.500], ["M9", 322.355, 115.833],
]
sources.VDD_P23 = [
  ["M9", 164.955, 55.167], ["M9", 164.955, 60.500], ["M9", 164.955, 65.833],
  ["M9", 171.251, 55.167], ["M9", 171.251, 60.500], ["M9", 171.251, 65.833],
  ["M9", 215.323, 5.167], ["M9", 215.323, 10.500], ["M9", 215.323, 15.833],
  ["M9", 221.619, 5.167], ["M9", 221.619, 10.500], ["M9", 221.619, 15.833],
  ["M9", 215.323, 105.167], ["M9", 215.323, 110.500], ["M9", 215.323, 115.833],
  ["M9", 221.619, 105.167], ["M9", 221.619, 110.500], ["M9", 221.619, 115.833],
  ["M9", 265.691, 55.167], ["M9", 265.691, 60.500], ["M9", 265.691, 65.833],
  ["M9", 271.987, 55.167], ["M9", 271.987, 60.500], ["M9", 271.987, 65.833],
]
sources.VSS = [
  ["M9", 16.999, 55.167], ["M9", 16.999, 60.500], ["M9", 16.999, 65.833],
  ["M9", 23.295, 55.167], ["M9", 23.295, 60.500], ["M9", 23.295, 65.833],
  ["M9", 16.999, 155.167], ["M9", 16.999, 160.500], ["M9", 16.999, 165.833],
  ["M9", 23.295, 155.167], ["M9", 23.295, 160.500], ["M9", 23.295, 165.833],
  ["M9", 67.367, 5.167], ["M9", 67.367, 10.500], ["M9", 67.367, 15.833],
  ["M9", 73.663, 5.167], ["M9", 73.663, 10.500], ["M9", 73.663, 15.833],
  ["M9", 67.367, 105.167], ["M9", 67.367, 110.500], ["M9", 67.367, 115.833],
  ["M9", 73.663, 105.167], ["M9", 73.663, 110.500], ["M9", 73.663, 115.833],
  ["M9", 117.735, 55.167], ["M9", 117.735, 60.500], ["M9", 117.735, 65.833],
  ["M9", 124.031, 55.167], ["M9", 124.031, 60.500], ["M9", 124.031, 65.833],
  ["M9", 117.735, 155.167], ["M9", 117.735, 160.500], ["M9", 117.735, 165.833],
  ["M9", 124.031, 155.167], ["M9", 124.031, 160.500], ["M9", 124.031, 165.833],
  ["M9", 168.103, 5.167], ["M9", 168.103, 10.500], ["M9", 168.103, 15.833],
  ["M9", 174.399, 5.167], ["M9", 174.399, 10.500], ["M9", 174.399, 15.833],
  ["M9", 168.103, 105.167], ["M9", 168.103, 110.500], ["M9", 168.103, 115.833],
  ["M9", 174.399, 105.167], ["M9", 174.399, 110.500], ["M9", 174.399, 115.833],
  ["M9", 218.471, 55.167], ["M9", 218.471, 60.500], ["M9", 218.471, 65.833],
  ["M9", 224.767, 55.167], ["M9", 224.767, 60.500], ["M9", 224.767, 65.833],
  ["M9", 218.471, 155.167], ["M9", 218.471, 160.500], ["M9", 218.471, 165.833],
  ["M9", 224.767, 155.167], ["M9", 224.767, 160.500], ["M9", 224.767, 165.833],
  ["M9", 268.839, 5.167], ["M9", 268.839, 10.500], ["M9", 268.839, 15.833],
  ["M9", 275.135, 5.167], ["M9", 275.135, 10.500], ["M9", 275.135, 15.833],
  ["M9", 268.839, 105.167], ["M9", 268.839, 110.500], ["M9", 268.839, 115.833],
  ["M9", 275.135, 105.167], ["M9", 275.135, 110.500], ["M9", 275.135, 115.833],
  ["M9", 319.207, 55.167], ["M9", 319.207, 60.500], ["M9", 319.207, 65.833],
  ["M9", 325.503, 55.167], ["M9", 325.503, 60.500], ["M9", 325.503, 65.833],
  ["M9", 319.207, 155.167], ["M9", 319.207, 160.500], ["M9", 319.207, 165.833],
  ["M9", 325.503, 155.167], ["M9", 325.503, 160.500], ["M9", 325.503, 165.833],
]

# Faults
# The testbench sees only the scan outputs of slices 2 and 3, which the
# slice RTL ties to 0. A missing clamp is found instead by the power-off run
# on the top RTL and the slice netlist, which forces the slice outputs
# unknown while VDD_P23 is off.
[[fault]]
patch   = "tests/faults/top_slice3_clamp_bypass.patch"
needs   = ["build/slice/final.v"]
command = "make power-off-rtl"
says    = "always-on bits turned unknown"

# The slice RTL ties scan_out low, so a clamp of a scan output with its
# select inverted, or a scan output left ungated, is found only by forcing
# the slice outputs in the RTL.
[[fault]]
patch   = "tests/faults/top_scan_clamp_select.patch"
command = "make clamp-force-rtl"
says    = "1 of 340 clamps wrong"

[[fault]]
patch   = "tests/faults/top_scan_gate_missing.patch"
command = "make clamp-force-rtl"
says    = "0 of 340 clamps wrong, first scan_out[12] is 1 instead of 0"

[[fault]]
patch = "tests/faults/top_drain_early_idle.patch"
fails = "bench:run/test=power"
