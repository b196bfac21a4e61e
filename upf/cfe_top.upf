# ============================================================================
# cfe_top.upf : power domains, supplies and isolation of the top
# ============================================================================
upf_version 2.1
set_design_top cfe_top

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
create_power_domain PD_TOP -include_scope
create_power_domain PD_P23 -elements {u_slice2 u_slice3}

# ----------------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------------
create_supply_port VDD
create_supply_port VDD_P23
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_P23
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_P23 -ports VDD_P23
connect_supply_net VSS     -ports VSS

create_supply_set SS_TOP -function {power VDD}     -function {ground VSS}
create_supply_set SS_P23 -function {power VDD_P23} -function {ground VSS}

associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_P23 -handle PD_P23.primary

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------
add_port_state VDD     -state {ON 0.70}
add_port_state VDD_P23 -state {ON 0.70} -state {OFF off}
add_port_state VSS     -state {GND 0.00}

create_pst cfe_pst -supplies {VDD VDD_P23 VSS}
add_pst_state ALL_ON  -pst cfe_pst -state {ON ON  GND}
add_pst_state P23_OFF -pst cfe_pst -state {ON OFF GND}

# ----------------------------------------------------------------------------
# Port supplies
# ----------------------------------------------------------------------------
# Every port is driven or received by cells of PD_TOP, those of slices 2
# and 3 too: their inputs pass the top's buffers and their outputs the
# clamps. The chip's logic beyond the ports is taken to run on VDD and VSS.
set_port_attributes -ports {clk rst_n}                                            -driver_supply   SS_TOP

set_port_attributes -ports {ev0_valid ev0_data ev1_valid ev1_data}                -driver_supply   SS_TOP
set_port_attributes -ports {ev2_valid ev2_data ev3_valid ev3_data}                -driver_supply   SS_TOP
set_port_attributes -ports {ev0_ready ev1_ready ev2_ready ev3_ready}              -receiver_supply SS_TOP

set_port_attributes -ports {m_axis_tready}                                        -driver_supply   SS_TOP
set_port_attributes -ports {m_axis_tvalid m_axis_tdata m_axis_tkeep m_axis_tlast} -receiver_supply SS_TOP

set_port_attributes -ports {hclk hresetn hsel haddr htrans hwrite}                -driver_supply   SS_TOP
set_port_attributes -ports {hsize hburst hprot hwdata hready}                     -driver_supply   SS_TOP
set_port_attributes -ports {hreadyout hrdata hresp}                               -receiver_supply SS_TOP

set_port_attributes -ports {pmc_p23_off_req pmc_p23_pwr_ok}                       -driver_supply   SS_TOP
set_port_attributes -ports {pmc_p23_off_ack}                                      -receiver_supply SS_TOP

set_port_attributes -ports {scan_en scan_in}                                      -driver_supply   SS_TOP
set_port_attributes -ports {scan_out}                                             -receiver_supply SS_TOP

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# The clamps already stand in the RTL as cfe_iso_clamp instances in PD_TOP,
# one AND gate per output bit of u_slice2 and u_slice3, so the strategy maps
# onto them and no cell is inserted. Their enable is the sequencer's
# isolation register gated off by scan_en.
set_isolation ISO_P23 -domain PD_P23 \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_TOP \
  -isolation_signal p23_clamp \
  -isolation_sense high \
  -location parent

use_interface_cell ISO_P23_CLAMPS -strategy ISO_P23 -domain PD_P23 \
  -lib_cells {AND2x2_ASAP7_75t_R}

# No level shifters: both supplies run at the same voltage
