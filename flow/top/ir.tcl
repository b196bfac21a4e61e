# ============================================================================
# ir.tcl : early static drop of the placed grid
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_physical

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAMs draw their specified power, and each slice its two SRAMs and its
# standard cells as estimated on its own layout. They stand as fixed
# leakage in a small library of their own. The top's own cells draw what
# their typical Liberty gives at one switching activity on every net.
set slice_cells_mw [string trim [exec cat $build_dir/reports/slice_power.txt]]
set macro_mw [concat $ir_macro_mw [list $slice_master [expr {$ir_slice_sram_mw + $slice_cells_mw}]]]

set lib_path $build_dir/ir_macros.lib
set lib [open $lib_path w]
puts $lib "library (ir_macros) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1mA\" ;"
puts $lib "  leakage_power_unit : \"1mW\" ;"
puts $lib "  capacitive_load_unit (1,ff) ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  nom_voltage : $supply_voltage ;"
puts $lib "  nom_temperature : 25 ;"
puts $lib "  nom_process : 1 ;"
puts $lib "  voltage_map (VDD, $supply_voltage) ;"
puts $lib "  voltage_map (VSS, 0.0) ;"
foreach {master power} $macro_mw {
  puts $lib "  cell ($master) {"
  puts $lib "    cell_leakage_power : $power ;"
  puts $lib "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }"
  puts $lib "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }"
  puts $lib "  }"
}
puts $lib "}"
close $lib

foreach path [concat $::env(TYPICAL_LIBS) [list $lib_path]] {
  read_liberty $path
}
read_db $build_dir/3_3_place.odb
read_sdc $::env(SDC)
source $::flow_common_dir/rc.tcl
estimate_parasitics -placement

set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power > $build_dir/reports/ir_power.rpt

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $ir_m8_m9_rc
set_layer_rc -layer M9 -resistance $ir_m8_m9_rc

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/ir_early.rpt w]
puts $report [format "slice %.2f mW: SRAMs %.2f, standard cells %.2f at activity %.2f" \
  [expr {$ir_slice_sram_mw + $slice_cells_mw}] $ir_slice_sram_mw $slice_cells_mw $ir_activity]
foreach net {VDD VDD_P23 VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply_voltage}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build_dir/sources_$net.vsrc \
    -voltage_file $build_dir/reports/ir_$net.csv
}

foreach net {VDD VDD_P23 VSS} {
  set worst 0.0
  set place {}
  set csv [open $build_dir/reports/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net eq "VSS" ? $volts : $supply_voltage - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
  }
  close $csv
  set pct [expr {100.0 * $worst / $supply_voltage}]
  set verdict [expr {$pct <= $ir_limit_pct ? "met" : "MISSED"}]
  puts $report [format "%-8s worst drop %6.2f mV  %5.2f %%  limit %.1f %%  %-6s at %s" \
    $net [expr {1000 * $worst}] $pct $ir_limit_pct $verdict [join $place ,]]
}
close $report
puts [exec cat $build_dir/reports/ir_early.rpt]
