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
# The top's own cells draw their power at the dump's activity. Each SRAM is
# given its specified power alone: the solver draws an SRAM's Liberty power
# on top of a given load, though its printed total counts only the given
# load. Giving the sum drew each top SRAM's Liberty power twice (3.3 mW),
# which read VDD 0.49 points high at the MAC table. Each slice copy draws its
# cells' power and its SRAMs' specified power from the loads file, plus its
# SRAMs' Liberty power from its own power report. The loads file gives mW.
package require json
source $::env(REPORT_LOADS)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set given_mw [dict create]
set unprinted_mw [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  if {[dict exists $instance_mw $name]} {
    set file [open $::env(REPORT_POWER)/slice_$name.json]
    set slice [json::json2dict [read $file]]
    close $file
    set power [expr {[dict get $instance_mw $name] + 1000.0 * [dict get $slice Macro total]}]
  } elseif {[dict exists $master_mw $master]} {
    set liberty_mw [expr {1000.0 * [lindex [sta::instance_power $inst $scene] 3]}]
    set power [expr {$liberty_mw + [dict get $master_mw $master]}]
    set_pdnsim_inst_power -inst $name -power [expr {[dict get $master_mw $master] / 1000.0}]
    dict set given_mw $name $power
    dict set unprinted_mw $name $liberty_mw
    continue
  } else {
    continue
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power / 1000.0}]
  dict set given_mw $name $power
}
if {[dict size $given_mw] != [dict size $instance_mw] + $master_count} {
  puts "ir: FAIL, loads for [dict keys $instance_mw] and $master_count macros, set on [dict keys $given_mw]"
  exit 1
}

# Load of each rail
# Every instance that draws power is put on the rails of its supply pins,
# for the check of the solver's total and of the instances it attaches. It
# must have a power and a ground pin on a rail, or it draws on one side only.
set rails {VDD VDD_P23 VSS}
set rail_load [dict create]
foreach net $rails {
  dict set rail_load $net [dict create]
}
set no_rail [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  if {[dict exists $given_mw $name]} {
    set power [dict get $given_mw $name]
  } else {
    set power [expr {1000.0 * [lindex [sta::instance_power $inst $scene] 3]}]
  }
  if {$power <= 0.0} {
    continue
  }
  set supplied {}
  foreach iterm [$db_inst getITerms] {
    set type [$iterm getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND} && $net ne "NULL" && [dict exists $rail_load [$net getName]]} {
      dict set rail_load [$net getName] $name $power
      lappend supplied $type
    }
  }
  if {"POWER" ni $supplied || "GROUND" ni $supplied} {
    dict set no_rail $name [[$db_inst getMaster] getName]
  }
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
# Each rail's total in the solver must be its load above less the SRAMs'
# Liberty power, which the solver draws but leaves out of its total. Every
# loaded instance on the rail must have a pin in the voltage file. An
# instance that the solver leaves out draws nothing, so either fault fails
# the report.
set summary [open $out_dir/ir_loads.csv w]
puts $summary "rail,instances,load_mw,solver_mw,expected_mw,unmatched,unmatched_masters"
set faults {}
foreach net $rails {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply_voltage}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -variable solver_log [list analyze_power_grid -net $net -vsrc $::env(REPORT_SOURCES)/sources_$net.vsrc \
    -voltage_file $out_dir/ir_$net.csv]

  set solver_mw -1.0
  regexp {Total power\s*:\s*(\S+)} $solver_log -> solver_w
  if {[info exists solver_w]} {
    set solver_mw [expr {1000.0 * $solver_w}]
    unset solver_w
  }
  set attached [dict create]
  set voltages [open $out_dir/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    dict set attached [lindex [split $line ,] 0] 1
  }
  close $voltages

  set loads [dict get $rail_load $net]
  set load_mw 0.0
  set expected_mw 0.0
  set unmatched [dict create]
  dict for {name power} $loads {
    set load_mw [expr {$load_mw + $power}]
    set expected_mw [expr {$expected_mw + $power}]
    if {[dict exists $unprinted_mw $name]} {
      set expected_mw [expr {$expected_mw - [dict get $unprinted_mw $name]}]
    }
    if {![dict exists $attached $name]} {
      set master [[$block findInst $name] getMaster]
      dict incr unmatched [$master getName]
    }
  }
  set missing [tcl::mathop::+ 0 {*}[dict values $unmatched]]
  puts $summary [format "%s,%d,%.4f,%.4f,%.4f,%d,%s" $net [dict size $loads] $load_mw $solver_mw $expected_mw \
    $missing [join [lmap {master count} $unmatched {string cat $master=$count}] " "]]
  puts [format "ir: %s load %.2f mW on %d instances, solver %.2f mW of %.2f expected, unmatched %d %s" \
    $net $load_mw [dict size $loads] $solver_mw $expected_mw $missing $unmatched]

  # The solver prints its total to three digits
  if {abs($solver_mw - $expected_mw) > 0.01 * $expected_mw} {
    lappend faults "$net solver total $solver_mw mW against $expected_mw mW expected"
  }
  if {$missing} {
    lappend faults "$net leaves out $missing loaded instances ($unmatched)"
  }
}
close $summary
if {[dict size $no_rail]} {
  lappend faults "[dict size $no_rail] loaded instances lack a power or ground pin on a rail: [lrange $no_rail 0 19]"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "ir: FAIL, $fault"
  }
  exit 1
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
puts "ir: loads set on [dict size $given_mw] instances"
