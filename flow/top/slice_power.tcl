# ============================================================================
# slice_power.tcl : standard-cell power of one slice for the drop analysis
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

foreach lib [concat $::env(TYPICAL_LIBS) $::env(SLICE_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_SDC)
source $::env(RC_TCL)
read_spef $::env(SLICE_SPEF)

# Every net switches at the same rate, the SRAMs are left out: they are
# counted at their specified power.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power > $build_dir/reports/slice_power.rpt

set cells 0.0
foreach line [split [exec cat $build_dir/reports/slice_power.rpt] \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    set cells [expr {$cells + 1000.0 * $total}]
  }
}
set out [open $build_dir/reports/slice_power.txt w]
puts $out [format "%.2f" $cells]
close $out
puts [format "slice power: %.2f mW in standard cells at activity %.2f" $cells $ir_activity]
