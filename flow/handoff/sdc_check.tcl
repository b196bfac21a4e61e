# ============================================================================
# sdc_check.tcl : standalone constraints timed in a fresh session
# ============================================================================
# The session holds the hand-off netlist, SPEF and Liberty and the written
# file alone. Its slacks go to a record that check_sdc.py holds against
# the sign-off report.
source $::env(FLOW_DIR)/handoff/session.tcl

read_sdc $::env(HANDOFF_SDC)
set measured [slack_summary]

# Worst slack over the output ports, on both sides. The captured command
# sees no local variable, so the side is put into its text.
foreach {key side} {output_setup max output_hold min} {
  with_output_to_variable text "report_checks -path_delay $side -to \[all_outputs\] -format end -digits 4"
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  dict set measured $key $worst
}

set record [open $::env(HANDOFF_MEASURED) w]
puts $record $measured
close $record
puts "sdc_check: $::env(HANDOFF_SDC): $measured"
