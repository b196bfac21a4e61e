# ============================================================================
# cfe_top.sdc : top-level constraints, all slices on
# ============================================================================
# Units are ps and fF.

# The speed grade's core period comes from the environment; the standard
# grade runs at 840 ps.
if {[info exists ::env(CFE_CORE_PERIOD_PS)]} {
  set core_period $::env(CFE_CORE_PERIOD_PS)
} else {
  set core_period 840
}
set fabric_period 1333

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have one typical view, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk: events
# ----------------------------------------------------------------------------
set event_inputs  [get_ports {ev*_valid ev*_data[*]}]
set event_outputs [get_ports {ev*_ready}]
set_input_delay  {*}$core_clock -max 380 $event_inputs
set_input_delay  {*}$core_clock -min 0   $event_inputs
set_output_delay {*}$core_clock -max 380 $event_outputs
set_output_delay {*}$core_clock -min 0   $event_outputs

# ----------------------------------------------------------------------------
# clk: notifications
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {m_axis_tready}]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_input_delay  {*}$core_clock -max 420 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 420 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# hclk: AHB-Lite
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$fabric_clock -max 530 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0   $ahb_inputs
set_output_delay {*}$fabric_clock -max 530 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0   $ahb_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and outputs
# ----------------------------------------------------------------------------
# The resets assert asynchronously and are released through reset
# synchronizers, and the power controller's handshake enters through
# two-flop synchronizers and leaves from a register. A bound of one core
# period keeps each wire short. Hold has no meaning for an asynchronous
# signal, so it is not checked.
set async_inputs  [get_ports {rst_n hresetn pmc_p23_off_req pmc_p23_pwr_ok}]
set async_outputs [get_ports {pmc_p23_off_ack}]
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay -ignore_clock_latency $core_period -to $async_outputs
set_false_path -hold -to $async_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry nothing while scan_en is low, and the scan inputs have no
# functional budget. They are bounded by one core period so that their wires
# stay short, and their hold is not checked. Every scan output is gated with
# scan_en, so it is constant 0 in this mode and needs no bound.
set scan_inputs  [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
set_false_path -hold -from $scan_inputs

# ----------------------------------------------------------------------------
# clk and hclk crossings
# ----------------------------------------------------------------------------
# The register bridge passes each access by a toggle through a two-flop
# synchronizer and holds its address and data registers until the toggle is
# seen on the other side. A bound of one core period on every path between
# the clocks keeps those registers' skew below one synchronizer cycle.
# Hold has no meaning between asynchronous clocks, so it is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
