# ============================================================================
# cfe_top_shift.sdc : top-level constraints, scan shift
# ============================================================================
# Units are ps and fF.

set shift_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes its chain input and every clock gate is
# held open by its test enable. VDD_P23 is on, so no clamp is held.
set_case_analysis 1 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The tester changes the inputs and samples the outputs half a shift period
# away from the active clock edge. Every path from an input or to an output
# is bounded by a fifth of the period instead of a port budget, and hold at
# the ports cannot fail, so it is not checked.
# The bound to the outputs counts the launch clock's latency. A slice output
# starts at a view arc that holds the slice's own clock insertion, which a
# bound ignoring latency still counted at the top but not flat, and the
# slices' output groups read up to 268 ps apart.
set port_inputs  [get_ports {ev*_valid ev*_data[*] m_axis_tready scan_in[*] hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready rst_n hresetn pmc_p23_off_req pmc_p23_pwr_ok}]
set port_outputs [all_outputs]
set_max_delay -ignore_clock_latency 2000 -from $port_inputs
set_false_path -hold -from $port_inputs
set_max_delay 2000 -to $port_outputs
set_false_path -hold -to $port_outputs

# ----------------------------------------------------------------------------
# clk and hclk crossings
# ----------------------------------------------------------------------------
# No chain crosses between the clocks, but the register bridge's functional
# crossings stay in the netlist. They are bounded by a fifth of the shift
# period, and hold has no meaning between the two tester clocks, which are
# not aligned, so it is not checked.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 2000 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
