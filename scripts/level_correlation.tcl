# ============================================================================
# level_correlation.tcl : slice pin groups, view against flat timing
# ============================================================================
# LC_LEVEL picks the session: "view" times the top with the slice's Liberty
# view as sign-off does, "flat" reads both netlists and parasitics, and
# "table" puts the two readings of one mode side by side.
#
# The worst slack of a pin group is the lowest slack of any path that passes
# through one of the group's pins on any of the four slice copies. In the
# view session those paths end at the view's setup or hold arc on a slice
# input, or start at the view's clock-to-output arc on a slice output. In
# the flat session the same pins are hierarchical pins, so the paths end at
# the flops, clock gates and outputs behind a slice input and start at the
# flops behind a slice output. Both sessions count every path from the top
# startpoint to the final endpoint, so the two slacks are directly
# comparable. The flat session counts the port budgets from the reference
# pins that the top's sign-off read, so the slices' flops do not move them.
# Setup is read at the slow corner and hold at the fast one.

set level   $::env(LC_LEVEL)
set mode    $::env(LC_MODE)
set out_dir $::env(LC_OUT)
file mkdir $out_dir

proc fail {text} {
  puts "level correlation: FAIL, $text"
  exit 1
}

proc need_files {files} {
  if {[llength $files] == 0} { fail "an input list is empty" }
  foreach file $files {
    if {![file readable $file]} { fail "$file is missing" }
  }
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# Every port of cfe_slice but its clock falls into exactly one group.
set groups {
  events_in      {ev_valid ev_data[*]}
  ready_out      {ev_ready}
  record_link    {fb_valid fb_last fb_data[*] fb_ready}
  register_bus   {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  power_control  {idle init_done}
  clock_gate_en  {scan_en}
  reset          {rst_n}
  scan_in        {scan_in[*]}
  scan_out       {scan_out[*]}
}
set clock_port clk
set margin_setup [expr {[info exists ::env(CFE_SETUP_MARGIN_PS)] ? double($::env(CFE_SETUP_MARGIN_PS)) : 42.0}]
set margin_hold  5.0
set tolerance    5.0

# ============================================================================
# Table of one mode
# ============================================================================
proc read_readings {file} {
  set readings {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "$file: unparsed line: $line" }
    lassign $fields group check slack slice startpoint endpoint
    dict set readings $group $check [list $slack $slice $startpoint $endpoint]
  }
  close $in
  return $readings
}

proc slack_text {slack} {
  expr {$slack eq "none" ? "none" : [format %.1f $slack]}
}

if {$level eq "table"} {
  set in_dir $out_dir
  if {[info exists ::env(LC_IN)]} { set in_dir $::env(LC_IN) }
  set files {}
  foreach level_name {view flat} {
    foreach corner {slow fast} {
      lappend files $in_dir/${level_name}_${mode}_$corner.tsv
    }
  }
  foreach corner {slow fast} {
    lappend files $in_dir/flat_${mode}_$corner.margin.tsv
  }
  need_files $files
  foreach level_name {view flat} {
    foreach corner {slow fast} {
      set reading($level_name,$corner) [read_readings $in_dir/${level_name}_${mode}_$corner.tsv]
    }
  }

  # Differences whose cause is known and kept, each with its reason
  set known {}
  if {[info exists ::env(LC_KNOWN)]} {
    need_files [list $::env(LC_KNOWN)]
    set in [open $::env(LC_KNOWN)]
    foreach line [split [read $in] \n] {
      if {$line eq "" || [string match "#*" $line]} continue
      set fields [split $line \t]
      if {[llength $fields] != 4} { fail "$::env(LC_KNOWN): unparsed line: $line" }
      lassign $fields known_mode group check reason
      if {$known_mode eq $mode} { dict set known $group,$check $reason }
    }
    close $in
  }
  set used {}

  set tsv [open $out_dir/$mode.tsv w]
  set text [open $out_dir/$mode.txt w]
  puts $tsv [join {group check corner view_ps flat_ps difference_ps slice flat_startpoint flat_endpoint} \t]
  puts $text "Slice pin groups in mode $mode, slack in ps, flat minus view as the difference"
  puts $text "Setup at SS and hold at FF over all four slices; none means no constrained path on that side\n"
  puts $text [format "%-14s %-6s %9s %9s %9s" group check view flat diff.]
  set over 0
  set largest 0.0
  foreach {group patterns} $groups {
    foreach {check corner} {setup slow hold fast} {
      foreach level_name {view flat} {
        if {![dict exists $reading($level_name,$corner) $group $check]} {
          fail "$level_name $mode $corner has no reading for $group $check"
        }
        set row($level_name) [dict get $reading($level_name,$corner) $group $check]
      }
      set view_slack [lindex $row(view) 0]
      set flat_slack [lindex $row(flat) 0]
      set difference ""
      set mark ""
      if {$view_slack ne "none" && $flat_slack ne "none"} {
        set difference [format %+.1f [expr {$flat_slack - $view_slack}]]
        set largest [expr {max($largest, abs($flat_slack - $view_slack))}]
        if {abs($flat_slack - $view_slack) > $tolerance} {
          set mark "  over $tolerance ps"
        }
      } elseif {$view_slack ne $flat_slack} {
        # A path that only one level sees is a difference too
        set difference only
        set mark "  constrained at one level only"
      }
      if {$mark ne "" && [dict exists $known $group,$check]} {
        set mark "  known: [dict get $known $group,$check]"
        lappend used $group,$check
      } elseif {$mark ne ""} {
        incr over
      }
      puts $tsv [join [list $group $check $corner [slack_text $view_slack] [slack_text $flat_slack] $difference \
        [lindex $row(flat) 1] [lindex $row(flat) 2] [lindex $row(flat) 3]] \t]
      puts $text [format "%-14s %-6s %9s %9s %9s%s" $group $check [slack_text $view_slack] [slack_text $flat_slack] \
        $difference $mark]
    }
  }
  puts $text [format "\nlargest difference %.1f ps, %d rows over %.1f ps or constrained at one level only and not known" \
    $largest $over $tolerance]

  # A known difference that is gone is taken off the list
  set stale {}
  foreach key [dict keys $known] {
    if {$key ni $used} { lappend stale $key }
  }

  # Flat endpoints under the margins, listed
  set under {}
  foreach corner {slow fast} {
    set in [open $in_dir/flat_${mode}_$corner.margin.tsv]
    foreach line [split [read $in] \n] {
      if {$line eq "" || [string match "#*" $line]} continue
      set fields [split $line \t]
      if {[llength $fields] != 5} { fail "flat_${mode}_$corner.margin.tsv: unparsed line: $line" }
      lappend under [linsert $fields 0 $corner]
    }
    close $in
  }
  puts $text [format "flat endpoints under %g ps setup at SS or %g ps hold: %d" $margin_setup $margin_hold [llength $under]]
  foreach entry $under {
    lassign $entry corner check slack startpoint endpoint
    puts $text [format "  %-5s %-5s %7.1f  %s -> %s" $corner $check $slack $startpoint $endpoint]
  }
  close $tsv
  close $text
  puts [exec cat $out_dir/$mode.txt]
  if {$over > 0} { fail "$over rows of mode $mode differ by more than $tolerance ps" }
  if {[llength $stale]} { fail "known differences of mode $mode no longer seen: [join $stale {, }]" }
  exit 0
}

# ============================================================================
# Timing session
# ============================================================================
set corner $::env(LC_CORNER)
set prefix $out_dir/${level}_${mode}_$corner
set blocks $::env(LC_BLOCKS)

need_files $::env(LC_LIBS)
need_files $::env(LC_NETLISTS)
need_files [list $::env(LC_TOP_SPEF)]
need_files $::env(LC_SDC)
if {$level eq "flat"} {
  need_files [list $::env(LC_BLOCK_SPEF) $::env(LC_REFERENCES)]
} elseif {$level ne "view"} {
  fail "LC_LEVEL is $level, not view, flat or table"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LC_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(LC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LC_TOP)

# Flat, the coupling capacitance is kept as it is extracted. Reduced to
# ground on reading, the block's coupling at its port nodes was lost under
# -path, 3.1 of 5.4 fF on the net of slice 3's fb_data[102].
if {$level eq "flat"} {
  read_spef -keep_capacitive_coupling $::env(LC_TOP_SPEF)
  foreach instance $blocks {
    read_spef -keep_capacitive_coupling -path $instance $::env(LC_BLOCK_SPEF)
  }
} else {
  read_spef $::env(LC_TOP_SPEF)
}

# Each slice copy is a view cell or a netlist, as the level asks
foreach instance $blocks {
  set cell [get_cells $instance]
  if {$cell eq ""} { fail "no instance $instance" }
  set leaf [get_property $cell is_hierarchical]
  if {($level eq "view") == $leaf} {
    fail "$instance is [expr {$leaf ? "a netlist" : "a library cell"}] in the $level session"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {$level eq "flat"} {
  source [file join [file dirname [info script]] budget_reference.tcl]
  count_budgets_from $::env(LC_REFERENCES)
}
foreach sdc $::env(LC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set references [open $prefix.reference.txt w]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $references $name
}
close $references

# ----------------------------------------------------------------------------
# Pin groups against the slice's ports
# ----------------------------------------------------------------------------
set first [lindex $blocks 0]
set mapped {}
foreach {group patterns} $groups {
  foreach pattern $patterns {
    set pins [get_pins -quiet $first/$pattern]
    if {[llength $pins] == 0} { fail "$group: no pin $first/$pattern" }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $mapped $name]} { fail "$name is in [dict get $mapped $name] and $group" }
      dict set mapped $name $group
    }
  }
}
foreach pin [get_pins $first/*] {
  set name [get_full_name $pin]
  if {$name ne "$first/$clock_port" && ![dict exists $mapped $name]} {
    fail "$name is in no pin group"
  }
}

# ----------------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------------
set check  [expr {$corner eq "slow" ? "setup" : "hold"}]
set side   [expr {$corner eq "slow" ? "max" : "min"}]
set tsv [open $prefix.tsv w]
puts $tsv "# $level, mode $mode, corner $corner: group, check, slack ps, slice, startpoint, endpoint"
set paths_file $prefix.paths.rpt
close [open $paths_file w]
foreach {group patterns} $groups {
  set pins {}
  foreach instance $blocks {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $instance/$pattern]
    }
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} {
    puts $tsv [join [list $group $check none - - -] \t]
    continue
  }
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint   [get_full_name [get_property $worst endpoint]]
  set slice -
  foreach instance $blocks {
    if {[string match $instance/* $startpoint] || [string match $instance/* $endpoint]} { set slice $instance }
  }
  puts $tsv [join [list $group $check [format %.2f [get_property $worst slack]] $slice $startpoint $endpoint] \t]
  set out [open $paths_file a]
  puts $out "==== $group $check"
  close $out
  report_checks -path_delay $side -through $pins -fields {slew cap input_pins} -digits 1 >> $paths_file
}
close $tsv

# ----------------------------------------------------------------------------
# Endpoints under the margins, flat
# ----------------------------------------------------------------------------
# Setup counts at the slow corner, hold at both
if {$level eq "flat"} {
  set under [open $prefix.margin.tsv w]
  puts $under "# flat, mode $mode, corner $corner: check, slack ps, startpoint, endpoint, margin ps"
  set checks [list hold min $margin_hold]
  if {$corner eq "slow"} {
    set checks [list setup max $margin_setup hold min $margin_hold]
  }
  set count 0
  foreach {name path_side margin} $checks {
    set paths [find_timing_paths -path_delay $path_side -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $under [join [list $name [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $margin] \t]
      incr count
    }
  }
  close $under
  puts "level correlation: $count flat endpoints under the margins in $mode at $corner"
}

puts [exec cat $prefix.tsv]
puts "level correlation: $level $mode $corner written"
