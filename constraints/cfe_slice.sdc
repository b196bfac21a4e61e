# ============================================================================
# cfe_slice.sdc : slice constraints, modes func and func_p23off
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================
# The speed grade's period comes from the environment; the standard grade
# runs at 840 ps.
if {[info exists ::env(CFE_CORE_PERIOD_PS)]} {
  set core_period $::env(CFE_CORE_PERIOD_PS)
} else {
  set core_period 840
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# Held low because the functional modes never shift the chains. The shift
# mode holds it high, so the two modes together time both uses of the flops.
set_case_analysis 0 [get_ports scan_en]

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
# Every budget counts from the mean clock arrival at the slice's registers.
# The top balances the slice clock pin against its own registers, so both
# levels count from the same edge.
#
# Events. The parser's 380 ps outside the chip and the setup uncertainty
# leave the top and the slice
#   840 - 380 - 25 = 435 ps (769 - 380 - 25 = 364 ps in the 1,300 MHz grade)
# between the top's pins and the slice's ingress and ready registers. The
# top's share is its port buffer, the event hold (AND) and, on slices 2 and 3,
# the ready clamp, all in the south strip a few microns from the slice edge:
#   3 cells x 30 ps (SS, 5% derate) + 30 ps wire and pin loads = 120 ps
# The slice keeps the rest from its pin to the register and back (315 ps, or
# 244 ps in the faster grade), so its budgets are absolute:
#   input and output delay  -max = 380 + 120 = 500 ps
#   input and output delay  -min = 0 ps (the top's buffers are not counted)
#
# Record link, register bus, reset and status. Both ends are registers, the
# top's in the north band just above the slice. The period is split evenly:
#   input and output delay  -max = period / 2 (420 ps, 384.5 ps)
#   input and output delay  -min = 0 ps
# Scan ports carry nothing while scan_en is low and take the same split.
set outside [at_mean_arrival clk]
set half_period [expr {$core_period / 2.0}]

# Events
set_input_delay  {*}$outside -max 500 [get_ports {ev_valid ev_data[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports ev_ready]
set_output_delay {*}$outside -min   0 [get_ports ev_ready]

# Record link
set_input_delay  {*}$outside -max $half_period [get_ports fb_ready]
set_input_delay  {*}$outside -min   0 [get_ports fb_ready]
set_output_delay {*}$outside -max $half_period [get_ports {fb_valid fb_last fb_data[*]}]
set_output_delay {*}$outside -min   0 [get_ports {fb_valid fb_last fb_data[*]}]

# Register bus
set_input_delay  {*}$outside -max $half_period [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min   0 [get_ports {reg_ack reg_rdata[*]}]

# Reset and status
set_input_delay  {*}$outside -max $half_period [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]
set_output_delay {*}$outside -max $half_period [get_ports {idle init_done}]
set_output_delay {*}$outside -min   0 [get_ports {idle init_done}]

# Scan
set_input_delay  {*}$outside -max $half_period [get_ports scan_in[*]]
set_input_delay  {*}$outside -min   0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$outside -min   0 [get_ports scan_out[*]]
