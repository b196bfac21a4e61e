# ============================================================================
# setup.tcl : libraries, constraints and stage files for layout
# ============================================================================
# Make passes the platform's files and the level's paths in the environment.

set flow_common_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set design    $::env(DESIGN)
file mkdir $build_dir/reports $build_dir/logs

source $::env(SETTINGS)

# The tool's own commands, under names that the stages call
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  error "setup: LAYOUT_HOOKS names no readable file"
}
source $::env(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at SS and FF. The SRAM's one typical view
# stands in both corners.
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set variable [string toupper $corner]_LIBS
    foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# scan_en stays free in layout, so shift paths get hold repair too. The
# sign-off modes hold it by case analysis.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  source $::flow_common_dir/rc.tcl
}

# Parasitics of a routed DEF as sign-off extracts them, in the sign-off
# timer's own tool with the kit's via resistance (parasitics.tcl). The
# layout tool's own extraction leaves via resistance out, and read the top's
# worst path 26 ps better than sign-off on release 1.2.
proc signoff_spef {def spef} {
  if {![info exists ::env(STA)]} {
    error "setup: STA is not set, so no parasitics can be extracted"
  }
  if {![file exists $def]} {
    error "setup: $def is missing"
  }
  set ::env(PARASITICS_DEF) $def
  set ::env(HANDOFF_SPEF) $spef.tmp
  exec {*}$::env(STA) $::flow_common_dir/parasitics.tcl > $spef.log 2>@1
  file rename -force $spef.tmp $spef
}

proc use_libraries {} {
  set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------------
# Database queries
# ----------------------------------------------------------------------------
# Centre of an instance or pin, in database units
proc box_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate of each SRAM, from the SRAM wrapper
proc sram_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm clk] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "clock: [$inst getName] has no clock gate of its own"
    }
    lappend gates $gate [$inst findITerm clk]
  }
  return $gates
}

# An SRAM's clock gate stands beside the leaf buffer nearest the SRAM's
# clock pin and drives the SRAM's wire alone. It is fed from the tree the
# given number of buffers above that leaf buffer, so the SRAM is clocked
# that much ahead of the leaf's registers: its inputs need 50 ps of hold
# and its output has 218 ps from the clock, and a gate fed beside the leaf
# put two hold buffers on most write data bits.
proc hang_sram_gates {gates master levels} {
  set block [ord::get_db_block]
  set leaves [leaf_clock_nets]
  foreach {gate pin} $gates {
    lassign [box_centre $pin] x y
    set best ""
    set best_distance 1e30
    dict for {net driver} $leaves {
      if {[$driver findITerm A] eq "NULL"} continue
      lassign [box_centre $driver] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set driver ""
      foreach term [$feed getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} break
      set feed [[$driver findITerm A] getNet]
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    lassign [box_centre $best] bx by
    $gate setLocation $bx $by
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts "clock: [[$pin getInst] getName] gated by [$gate getName] beside [$best getName], fed from [$feed getName]"
  }
}

# Inputs that meet logic or several cells get a port buffer of their own
proc buffer_bare_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -of_objects $port]
    if {$net eq "" || [get_full_name $port] in $clock_ports} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
    insert_buffer -buffer_cell $::port_buffer -net $net -buffer_name port_buffer -net_name port_net
    lappend added [get_full_name $port]
  }
  return $added
}

# Nets that drive flop clock pins, each with its driving instance
proc leaf_clock_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    # Spare flops have their clock pin tied, and a tie cell is no leaf
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
      dict set leaves $net $driver
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
proc load_stage {name {corners {slow fast}}} {
  read_libraries $corners
  read_db $::build_dir/$name.odb
  read_constraints
  use_libraries
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Setup at SS, hold at both corners, and the design's size
proc report_stage {name} {
  set file $::build_dir/reports/$name
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $file.hold_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $file.hold_fast.rpt
  report_failing_ends $file.failing.tsv
  with_output_to_variable summary {
    foreach corner {slow fast} {
      foreach side {max min} {
        puts "$corner [expr {$side eq {max} ? {setup} : {hold}}]"
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
      }
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set out [open $file.rpt w]
  puts $out $summary
  close $out
  puts $summary
}
