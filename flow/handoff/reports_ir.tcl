# ============================================================================
# reports_ir.tcl : static drop of the final top at the workload's power
# ============================================================================
# Make passes the libraries, layout, dump, loads and feed points in the
# environment, with the top's layout settings for the supply and M8/M9.
# The analysis runs in the sign-off timer's grid solver on the final DEF:
# the router's own solver read VDD_P23 0.27 points higher with the same
# grid, loads and feed points.

source $::env(SETTINGS)
set out_dir $::env(REPORT_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# This timer matches the dump's ports and a few pins, not its inner net
# names, so the top's own cells come out about 1.5 mW low.
read_vcd -scope $::env(REPORT_SCOPE) $::env(REPORT_VCD)

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# The top's own cells draw their power at the dump's activity. SRAMs draw
# their specified power on top of their Liberty power, which the solver
# adds to a given load, as sign-off counts them. Each slice copy draws its
# cells' power from its own part of the dump plus its SRAMs', as the loads
# file gives them in mW.
source $::env(REPORT_LOADS)
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $instance_mw $name]} {
    set power [dict get $instance_mw $name]
  } elseif {[dict exists $master_mw $master]} {
    set power [dict get $master_mw $master]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power / 1000.0}]
  lappend placed $name $power
}
if {[llength $placed] / 2 != [dict size $instance_mw] + $master_count} {
  puts "ir: FAIL, loads for [dict keys $instance_mw] and $master_count macros, set on [dict keys $placed]"
  exit 1
}

# Grid resistance
# The solver reads resistance from the technology, where the kit leaves it
# out. Each layer takes the kit's estimate per um times its least width, and
# each via its own value. The platform gives M8 and M9 none, so they take
# ir_m8_m9_rc.
set tech [ord::get_db_tech]
set rc [open $::env(RC_TCL)]
set kohm_per_um [dict create M8 $ir_m8_m9_rc M9 $ir_m8_m9_rc]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set kohm_per_um $name $value
  }
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {1000.0 * $value}]
  }
}
close $rc
dict for {name value} $kohm_per_um {
  set layer [$tech findLayer $name]
  set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  $layer setResistance [expr {1000.0 * $value * $width}]
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------
foreach net {VDD VDD_P23 VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply_voltage}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(REPORT_SOURCES)/sources_$net.vsrc \
    -voltage_file $out_dir/ir_$net.csv
}

# Block outlines and the die, for the maps
set outlines [open $out_dir/ir_blocks.csv w]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
puts $outlines "instance,master,x0,y0,x1,y1"
puts $outlines [format "die,die,%.3f,%.3f,%.3f,%.3f" [expr {double([$die xMin]) / $unit}] \
  [expr {double([$die yMin]) / $unit}] [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
      [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
  }
}
close $outlines
puts "ir: loads set on [expr {[llength $placed] / 2}] instances"
