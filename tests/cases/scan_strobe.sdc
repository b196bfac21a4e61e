# ============================================================================
# scan_strobe.sdc : constraints of the scan strobe check's bad input
# ============================================================================
create_clock -name clk -period 840 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {scan_en scan_in*}]
set_output_delay 100 -clock clk [get_ports scan_out*]
set_case_analysis 1 [get_ports scan_en]
