# ============================================================================
# reports_timing.tcl : hand-off timing of one level, mode and corner
# ============================================================================
# Make passes the level, libraries, design files and constraints in the
# environment. One session times one mode at one corner.

set level   $::env(REPORT_LEVEL)
set mode    $::env(REPORT_MODE)
set corner  $::env(REPORT_CORNER)
set prefix  $::env(REPORT_OUT)
set paths   20
file mkdir [file dirname $prefix]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}

# The slice and the top alone come from their routed databases, the flat
# design from the final netlists with each slice copy's parasitics.
if {$level eq "flat"} {
  foreach netlist $::env(REPORT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(REPORT_DESIGN)
  read_spef $::env(REPORT_SPEF)
  foreach instance $::env(REPORT_BLOCKS) {
    read_spef -path $instance $::env(REPORT_BLOCK_SPEF)
  }
} else {
  read_db $::env(REPORT_DB)
  read_spef $::env(REPORT_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# One path per endpoint, so that a wide bus does not fill the list. Each
# path group gives its worst paths, and the worst of all groups are kept.
proc worst_ends {side count} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}
}

proc path_line {rank end} {
  set clock [get_property $end endpoint_clock]
  format "%3d %9.1f  %-8s %s -> %s" $rank [get_property $end slack] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set summary [open $prefix.summary w]
set table   [open $prefix.paths.rpt w]
puts $table "level $level, mode $mode, corner $corner"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [worst_ends $side $paths]
  set violators [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max -0.0001]]
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  puts $summary [format "%s %s %s %s %s %.1f %d" $level $mode $corner $check $worst \
    [total_negative_slack -$side] $violators]

  puts $table ""
  puts $table "==== $check: [llength $ends] worst endpoints, slack in ps"
  set rank 0
  foreach end $ends {
    puts $table [path_line [incr rank] $end]
  }
  set rank 0
  foreach end $ends {
    puts $table ""
    puts $table "---- $check path [incr rank]"
    with_output_to_variable text {
      report_checks -path_delay $side -from [get_property $end startpoint] \
        -to [get_property $end endpoint] -fields {slew cap fanout} -digits 1
    }
    puts $table $text
  }
}

# Pulse width and electrical checks
with_output_to_variable text {
  report_check_types -min_pulse_width -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
puts $table ""
puts $table "==== pulse width, and slew, capacitance and fanout violators"
puts $table $text
close $summary
close $table
puts [exec cat $prefix.summary]
