# ============================================================================
# cfe_slice_shift.sdc : slice constraints, mode shift
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Shift clock
# ============================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# Held high because this mode only shifts the chains. Clock gates take it on
# their test pin, so every register is clocked while shifting.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The state SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Port electrical
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [current_design]

# ============================================================================
# Port budgets
# ============================================================================
# The top's scan pins are on its west edge, up to about 350 um from a slice,
# and its other ports keep their functional timing. At 10 ns every port gets
# 4,000 ps outside the slice, which covers that wire with room to spare.
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 [get_ports {rst_n ev_valid ev_data[*] fb_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay  {*}$outside -min    0 [get_ports {rst_n ev_valid ev_data[*] fb_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
