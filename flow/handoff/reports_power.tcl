# ============================================================================
# reports_power.tcl : power of the slice or top at the workload's activity
# ============================================================================
# Make passes the level, libraries, database, dump and scope in the
# environment. The typical corner is the only one loaded.

set level   $::env(REPORT_LEVEL)
set out_dir $::env(REPORT_OUT)
set vcd     $::env(REPORT_VCD)
set scope   $::env(REPORT_SCOPE)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc write_power {name} {
  report_power -digits 4 > $::out_dir/$name.rpt
  report_power -format json -digits 4 > $::out_dir/$name.json
  report_activity_annotation > $::out_dir/$name.annotation
  report_power -instances [get_cells *] -highest_power_instances 20 -digits 4 >> $::out_dir/$name.rpt
}

# Macros by master, so that their specified power can replace Liberty's
set macros [open $out_dir/${level}_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $macros "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $macros

# Each slice copy takes its own part of the dump, one after another.
if {$level eq "slice"} {
  foreach instance $::env(REPORT_INSTANCES) {
    read_vcd -nets -scope $scope/$instance $vcd
    write_power slice_$instance
  }
} else {
  read_vcd -nets -scope $scope $vcd
  write_power $level

  # Power of every instance, for the drop analysis's loads. The columns and
  # names are those of sign-off's instance table, without the escapes.
  set table [open $out_dir/${level}_instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
