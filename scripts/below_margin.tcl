# ============================================================================
# below_margin.tcl : sign-off endpoints under the ECO setup margin
# ============================================================================
# Reads the routed database, parasitics and libraries that a whole sign-off
# run left in its folder, applies the mode's constraints as sign-off does,
# and lists every setup endpoint at SS below the margin with its slack.
# Environment: SIGNOFF_DIR, SDC, MODE, MARGIN_PS, OUT.

foreach name {SIGNOFF_DIR SDC MODE MARGIN_PS OUT} {
  if {![info exists ::env($name)]} { error "below_margin: $name is not set" }
}
set run $::env(SIGNOFF_DIR)
set script $run/timing/$::env(MODE)/SS/sta.tcl
foreach file [list $script $run/layout/final.odb $run/parasitics/SS.spef $::env(SDC)] {
  if {![file readable $file]} { error "below_margin: cannot read $file" }
}

# Libraries as the sign-off session of that mode read them
set text [read [open $script]]
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libraries]} {
  error "below_margin: no library list in $script"
}
foreach library $libraries { read_liberty $library }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/SS.spef] 1]
read_spef $run/parasitics/SS.spef
sta::set_path_divider /

set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Endpoints
set out [open $::env(OUT) w]
set count 0
set worst ""
foreach path [find_timing_paths -path_delay max -slack_max $::env(MARGIN_PS) \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.1f $slack]"
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  incr count
}
close $out
puts [format "below_margin: %s %s, %d endpoints below %s ps%s" [file tail $run] $::env(MODE) $count \
  $::env(MARGIN_PS) [expr {$worst eq "" ? "" : [format ", worst %.1f ps" $worst]}]]
