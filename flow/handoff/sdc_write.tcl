# ============================================================================
# sdc_write.tcl : standalone constraints of one mode and corner
# ============================================================================
# The mode's constraints are read as sign-off reads them and written back
# with every computed value resolved. Each port budget keeps the register
# clock pin that sign-off picks at this corner as its reference pin.
source $::env(FLOW_DIR)/handoff/session.tcl

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_MODE_SDC) {
  read_sdc $sdc
}

# Sign-off propagates every clock, whether the mode's constraints do or not
set_propagated_clock [all_clocks]

set draft $::env(HANDOFF_SDC).draft
write_sdc -digits 4 $draft

# ----------------------------------------------------------------------------
# Reference pin arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the clock's rising edge at a register clock pin.
# The report is captured by the timer's own redirection, since it ignores
# with_output_to_variable.
proc pin_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival [get_pins $pin]
  set text [sta::redirect_string_end]
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "sdc_write: no rising $clock arrival at $pin"
  }
  list $early $late
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# Budgets keep their reference pin instead of a number, because sign-off
# leaves the pin's arrival out of a path under -ignore_clock_latency.
set file [open $draft]
set lines [split [read $file] \n]
close $file

set references {}
foreach line $lines {
  set pattern {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
  if {![regexp $pattern $line -> direction clock pin]} continue
  if {![dict exists $references $clock]} {
    dict set references $clock [list $pin {*}[pin_arrival $clock $pin]]
  } elseif {[lindex [dict get $references $clock] 0] ne $pin} {
    error "sdc_write: $clock has two reference pins"
  }
}

set file [open $::env(HANDOFF_SDC) w]
puts $file "# $design, mode $::env(HANDOFF_MODE), corner $corner"
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $file [format "# %s budgets count from %s, early %.2f late %.2f" $clock $pin $early $late]
}
puts $file [join $lines \n]
close $file
file delete $draft

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $::env(HANDOFF_SLACKS) w]
puts $record [slack_summary]
close $record

set table [open $::env(HANDOFF_CLOCKS) w]
puts $table "clock,mean,pin,early,late"
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set mean ""
  if {![catch { mean_clock_arrival $clock } value]} {
    set mean [format %.4f $value]
  }
  if {[dict exists $references $clock]} {
    puts $table [join [list $clock $mean {*}[dict get $references $clock]] ,]
  } else {
    puts $table "$clock,$mean,,,"
  }
}
close $table
puts "sdc_write: $::env(HANDOFF_SDC): [slack_summary]"
