# ============================================================================
# reports_ir.tcl : static drop of the final top at given loads
# ============================================================================
# Make passes the layout, the loads table and the feed points in the
# environment, with the top's layout settings for the supply and M8/M9.
# The analysis runs in the sign-off timer's grid solver on the final DEF:
# the router's own solver read VDD_P23 0.27 points higher with the same
# grid, loads and feed points.

source $::env(SETTINGS)
set out_dir $::env(REPORT_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# No Liberty is read, so the solver draws the table's loads and nothing
# else. With Liberty it draws an SRAM's own power on top of a given load.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# The table names instances without the DEF's escapes, as sign-off does.
set table [open $::env(REPORT_LOADS)]
set loads_w [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[string match "#*" $line] || [lindex $fields 0] eq "instance"} {
    continue
  }
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    puts "ir: FAIL, $::env(REPORT_LOADS) has an unread line: $line"
    exit 1
  }
  dict set loads_w [lindex $fields 0] [lindex $fields 2]
}
close $table

set block [ord::get_db_block]
set given_mw [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $loads_w $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $loads_w $name]
    dict set given_mw [$inst getName] [expr {1000.0 * [dict get $loads_w $name]}]
  }
}
if {[dict size $given_mw] != [dict size $loads_w]} {
  puts "ir: FAIL, [expr {[dict size $loads_w] - [dict size $given_mw]}] of [dict size $loads_w] loads name no instance of $::env(REPORT_DEF)"
  exit 1
}

# Load of each rail
# Every loaded instance is put on the rails of its supply pins. It must
# have a power and a ground pin on a rail, or it draws on one side only.
set rails {VDD VDD_P23 VSS}
set rail_load [dict create]
foreach net $rails {
  dict set rail_load $net [dict create]
}
set no_rail [dict create]
dict for {name power} $given_mw {
  set inst [$block findInst $name]
  set supplied {}
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND} && $net ne "NULL" && [dict exists $rail_load [$net getName]]} {
      dict set rail_load [$net getName] $name $power
      lappend supplied $type
    }
  }
  if {"POWER" ni $supplied || "GROUND" ni $supplied} {
    dict set no_rail $name [[$inst getMaster] getName]
  }
}
if {[dict size $no_rail]} {
  puts "ir: FAIL, [dict size $no_rail] loaded instances lack a power or ground pin on a rail: [lrange $no_rail 0 19]"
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
# The solver's own report of each rail is kept, so that its total can be
# held against the rail's load (report_ir.py check). An instance that the
# solver leaves out of the voltage file draws nothing, and is counted here.
set summary [open $out_dir/ir_loads.csv w]
puts $summary "rail,instances,load_mw,unmatched,unmatched_masters"
foreach net $rails {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply_voltage}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  tee -variable solver_log [list analyze_power_grid -net $net -vsrc $::env(REPORT_SOURCES)/sources_$net.vsrc \
    -voltage_file $out_dir/ir_$net.csv]
  set file [open $out_dir/ir_$net.solver.txt w]
  puts -nonewline $file $solver_log
  close $file

  set attached [dict create]
  set voltages [open $out_dir/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    dict set attached [lindex [split $line ,] 0] 1
  }
  close $voltages

  set loads [dict get $rail_load $net]
  set load_mw 0.0
  set unmatched [dict create]
  dict for {name power} $loads {
    set load_mw [expr {$load_mw + $power}]
    if {![dict exists $attached $name]} {
      dict incr unmatched [[[$block findInst $name] getMaster] getName]
    }
  }
  set missing [tcl::mathop::+ 0 {*}[dict values $unmatched]]
  puts $summary [format "%s,%d,%.4f,%d,%s" $net [dict size $loads] $load_mw $missing \
    [join [lmap {master count} $unmatched {string cat $master=$count}] " "]]
  puts [format "ir: %s load %.2f mW on %d instances, unmatched %d %s" $net $load_mw [dict size $loads] \
    $missing $unmatched]
}
close $summary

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
