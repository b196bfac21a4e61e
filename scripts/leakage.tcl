# ============================================================================
# leakage.tcl : standard-cell leakage of a final netlist at SS
# ============================================================================
# Make passes the LEFs, libraries, netlist and top in the environment. Leakage
# needs no activity, so neither parasitics nor constraints are read. Macros
# (SRAMs and hardened blocks) are left out of the sums.

foreach lef $::env(LEAKAGE_LEFS) {
  read_lef $lef
}
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

set total 0.0
set cells 0
set by_vt {}
set leak_vt {}
foreach cell [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} continue
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
  set total [expr {$total + $power}]
  dict incr by_vt $vt
  dict set leak_vt $vt [expr {([dict exists $leak_vt $vt] ? [dict get $leak_vt $vt] : 0.0) + $power}]
  incr cells
}
if {$cells == 0} {
  error "leakage: no standard cell in $::env(LEAKAGE_NETLIST)"
}

set out [open $::env(LEAKAGE_OUT) w]
puts $out [format "%s: %d standard cells, leakage %.1f uW at SS" $::env(LEAKAGE_TOP) $cells [expr {$total * 1e6}]]
foreach vt {R L SL} {
  set count [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0}]
  set power [expr {[dict exists $leak_vt $vt] ? [dict get $leak_vt $vt] : 0.0}]
  puts $out [format "  %-3s %7d cells (%5.2f%%)  %9.1f uW" $vt $count [expr {100.0 * $count / $cells}] [expr {$power * 1e6}]]
}
close $out
