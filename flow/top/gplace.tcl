# ============================================================================
# gplace.tcl : top port buffers and first global placement
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_4_pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

# Event buffers land in the south strip under their slice, stream buffers
# at the builder's east edge.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over a few inputs that go straight into logic. Each
# such port gets its buffer here, since sign-off wants one on every port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added {}
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  if {$net eq "" || [get_full_name $port] in $clock_ports} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  set buffered 0
  foreach load $loads {
    if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} { set buffered 1 }
  }
  if {$buffered} continue
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_net
  lappend added [get_full_name $port]
}
puts "place: port buffers added on [join $added {, }]"

global_placement -timing_driven -density $place_density

save_stage 3_1_gplace
