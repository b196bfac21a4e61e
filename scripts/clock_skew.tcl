# ============================================================================
# clock_skew.tcl : register clock arrivals and skew of one clock
# ============================================================================
# Sourced into a timing session with one corner loaded and the clocks
# propagated. Each register's arrival is taken midway between its early and
# late rising arrival, as the port budgets take it. Registers that drive
# clocks (clock gates) and cells marked as macros in their Liberty are no
# sinks and are left out (the fakeram views are not so marked, and their
# clock pins count), as are registers
# whose instance name matches one of the glob patterns in exclude.

proc clock_skew_sinks {clock {exclude {}}} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [get_full_name $cell]]} { set skip 1 }
    }
    if {$skip} continue
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      error "clock_skew: [get_full_name $pin] has no arrival of $clock"
    }
    lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
  }
  if {[llength $sinks] == 0} {
    error "clock_skew: no register of $clock"
  }
  return $sinks
}

# Driver of the net at a pin, as instance name
proc clock_skew_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  return "-"
}

# Writes PREFIX.tsv (one line a register) and PREFIX.rpt (the summary), and
# returns the skew
proc write_clock_skew {clock prefix {title ""} {exclude {}}} {
  set sinks [lsort -real -index 3 [clock_skew_sinks $clock $exclude]]
  set count [llength $sinks]

  set table [open $prefix.tsv w]
  puts $table "pin\tearly_ps\tlate_ps\tmid_ps\tdriver"
  set total 0.0
  set groups {}
  foreach sink $sinks {
    lassign $sink name early late mid
    set driver [clock_skew_driver $name]
    puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%s" $name $early $late $mid $driver]
    set total [expr {$total + $mid}]
    dict lappend groups $driver $mid
  }
  close $table

  set first [lindex $sinks 0 3]
  set last  [lindex $sinks end 3]
  set mean  [expr {$total / $count}]
  set skew  [expr {$last - $first}]

  set report [open $prefix.rpt w]
  if {$title ne ""} { puts $report $title }
  puts $report [format "clock %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $count $first $last $mean $skew]

  # Registers per band of 10 ps
  set bands {}
  foreach sink $sinks {
    dict incr bands [expr {int(floor([lindex $sink 3] / 10.0)) * 10}]
  }
  puts $report "\narrival band      registers"
  foreach band [lsort -integer [dict keys $bands]] {
    puts $report [format "%5d to %5d  %8d" $band [expr {$band + 10}] [dict get $bands $band]]
  }

  # Leaf drivers, earliest and latest by their registers' mean
  set leaves {}
  dict for {driver mids} $groups {
    set sum 0.0
    foreach value $mids { set sum [expr {$sum + $value}] }
    lappend leaves [list $driver [llength $mids] [expr {$sum / [llength $mids]}]]
  }
  set leaves [lsort -real -index 2 $leaves]
  puts $report "\nearliest leaf drivers              registers  mean ps"
  foreach leaf [lrange $leaves 0 9] {
    puts $report [format "%-34s %9d %8.1f" {*}$leaf]
  }
  puts $report "\nlatest leaf drivers                registers  mean ps"
  foreach leaf [lreverse [lrange $leaves end-9 end]] {
    puts $report [format "%-34s %9d %8.1f" {*}$leaf]
  }
  close $report
  return $skew
}
