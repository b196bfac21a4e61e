# ============================================================================
# sdc_check.tcl : standalone constraints against the originals
# ============================================================================
# A fresh session reads the written file alone. It passes when worst and
# total negative slack on both sides agree within the tolerance and the
# same endpoints are constrained.
source $::env(FLOW_DIR)/handoff/session.tcl

set tolerance 0.5
set sdc $::env(HANDOFF_SDC)

set file [open $sdc]
set text [read $file]
close $file
set faults {}
foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival}} {
  if {[regexp -line -- $pattern $text match]} {
    lappend faults "the file still holds '[string trim $match]'"
  }
}

read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)
set now [slack_summary]

set file [open $::env(HANDOFF_SLACKS)]
set then [read $file]
close $file

set report [open $::env(HANDOFF_REPORT) w]
puts $report [format "%-14s %12s %12s %10s" item original standalone difference]
foreach key {setup hold setup_tns hold_tns unconstrained} {
  set difference [expr {[dict get $now $key] - [dict get $then $key]}]
  puts $report [format "%-14s %12s %12s %10.3f" $key [dict get $then $key] [dict get $now $key] $difference]
  set limit [expr {$key eq "unconstrained" ? 0 : $tolerance}]
  if {abs($difference) > $limit} {
    lappend faults "$key differs by [format %.3f $difference]"
  }
}
foreach fault $faults {
  puts $report "FAIL: $fault"
}
puts $report [expr {[llength $faults] ? "sdc_check: FAIL" : "sdc_check: PASS"}]
close $report

puts [exec cat $::env(HANDOFF_REPORT)]
if {[llength $faults]} {
  exit 1
}
