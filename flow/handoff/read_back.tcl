# ============================================================================
# read_back.tcl : hand-off LEF and Liberty views read back
# ============================================================================
# Each timing model is read at a corner of its own, and the models of one
# cell must have the same pins at every corner. Each abstract must have the
# pins of its models.
read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

set corners {}
foreach lib $::env(HANDOFF_LIBS) {
  regexp {_([a-z]+)\.lib$} [file tail $lib] -> corner
  if {$corner ni $corners} { lappend corners $corner }
}
define_corners {*}$corners

set report [open $::env(HANDOFF_REPORT) w]
proc fail {message} {
  puts $::report "FAIL: $message"
  close $::report
  puts "read_back: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
set pins {}
puts $report [format "%-24s %-12s %6s" library cell pins]
foreach lib $::env(HANDOFF_LIBS) {
  regexp {_([a-z]+)\.lib$} [file tail $lib] -> corner
  set before [lmap library [get_libs *] { get_name $library }]
  read_liberty -corner $corner $lib
  set name [lindex [lmap library [get_libs *] { get_name $library }] end]
  if {$name in $before} { fail "$lib names library $name a second time" }
  foreach cell [get_lib_cells $name/*] {
    set cell_name [get_name $cell]
    set names [lsort [lmap pin [get_lib_pins $name/$cell_name/*] { get_name $pin }]]
    puts $report [format "%-24s %-12s %6d" $name $cell_name [llength $names]]
    if {[dict exists $pins $cell_name] && [dict get $pins $cell_name] ne $names} {
      fail "$cell_name has other pins in $name"
    }
    dict set pins $cell_name $names
  }
}

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-12s %10s %10s %6s %8s" cell width height pins supplies]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell_name [$master getName]
    if {![dict exists $pins $cell_name]} continue
    set signals {}
    set supplies 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        incr supplies
      } else {
        lappend signals [$term getName]
      }
    }
    set dbu [$lib getDbUnitsPerMicron]
    puts $report [format "%-12s %10.3f %10.3f %6d %8d" $cell_name \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
      [llength $signals] $supplies]
    if {[lsort $signals] ne [dict get $pins $cell_name]} {
      fail "$cell_name has other pins in its abstract than in its models"
    }
    dict unset pins $cell_name
  }
}
if {[dict size $pins]} {
  fail "no abstract of [dict keys $pins]"
}
close $report
puts [exec cat $::env(HANDOFF_REPORT)]
