# ============================================================================
# flat_timing.tcl : timing across the top and the slices, flat
# ============================================================================
# Make passes the libraries, netlists, parasitics, mode and corner in the
# environment: one session times one mode at one corner. It runs in the
# timing engine of the sign-off command, without a layout database.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set prefix  $out_dir/${mode}_$corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Coupling capacitance is kept as extracted. Reduced to ground on reading,
# a block's coupling at its port nodes was lost under -path, 3.1 of 5.4 fF
# on the net of slice 3's fb_data[102] (Noatak-CFE Level Correlation,
# Release 1.6, Section 3.1).
read_spef -keep_capacitive_coupling $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_BLOCKS) {
  read_spef -keep_capacitive_coupling -path $instance $::env(FLAT_BLOCK_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source [file join [file dirname [info script]] budget_reference.tcl]
count_budgets_from $::env(FLAT_REFERENCES)
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $prefix.rpt w]
puts $report "mode $mode, corner $corner"
puts $report [format "worst setup %8.1f ps  tns %10.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "worst hold  %8.1f ps  tns %10.1f ps" [worst_slack -min] [total_negative_slack -min]]

# Event ports in and out, the slices' ready through the clamps to the
# ports, and the record and register links between each slice and the top
set groups [list \
  event_inputs  [list -from [get_ports {ev*_valid ev*_data[*]}]] \
  event_ready   [list -to [get_ports {ev*_ready}]] \
  slice_ready   [list -through [get_pins {u_slice*/ev_ready}] -to [get_ports {ev*_ready}]] \
  record_links  [list -through [get_pins {u_slice*/fb_valid u_slice*/fb_last u_slice*/fb_data[*] u_slice*/fb_ready}]] \
  register_bus  [list -through [get_pins {u_slice*/reg_*}]]]
foreach {name selection} $groups {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
      puts $report [format "%-14s %-5s no constrained path" $name $kind]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-14s %-5s %8.1f ps  %s -> %s" $name $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# Paths of each group and the worst, written by the report commands' own
# redirection; a file with no path fails the session
set paths_file $prefix.paths.rpt
set file [open $paths_file w]
close $file
proc flat_paths_heading {file text} {
  set out [open $file a]
  puts $out "==== $text"
  close $out
}
foreach {name selection} $groups {
  flat_paths_heading $paths_file $name
  report_checks -path_delay max {*}$selection -fields {slew cap fanout} -digits 1 >> $paths_file
  report_checks -path_delay min {*}$selection -digits 1 >> $paths_file
}
flat_paths_heading $paths_file worst
report_checks -path_delay max -group_path_count 5 -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths_file
set file [open $paths_file]
set written [regexp -all {Startpoint:} [read $file]]
close $file
if {$written == 0} {
  puts "flat timing: FAIL, no path written to $paths_file"
  exit 1
}

# Clock skew of func at the slow corner, as the flat timing sees it: over
# the top's registers alone, and over those and the slices' flops
if {$mode eq "func" && $corner eq "slow"} {
  source [file join [file dirname [info script]] clock_skew.tcl]
  set slice_patterns {}
  foreach instance $::env(FLAT_BLOCKS) { lappend slice_patterns $instance/* }
  set top_skew  [write_clock_skew clk $prefix.skew_top "flat timing, $mode, $corner, top registers" $slice_patterns]
  set flat_skew [write_clock_skew clk $prefix.skew_flat "flat timing, $mode, $corner, top registers and slice flops"]
  set report [open $prefix.rpt a]
  puts $report [format "clock skew  %8.1f ps  top registers" $top_skew]
  puts $report [format "clock skew  %8.1f ps  top registers and slice flops" $flat_skew]
  close $report
}

puts [exec cat $prefix.rpt]

# A negative slack fails the check, after the reports are written
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
  puts "flat timing: FAIL, setup $setup_slack ps, hold $hold_slack ps"
  exit 1
}
puts "flat timing: PASS"
