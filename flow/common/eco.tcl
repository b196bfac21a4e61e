# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
# Sourced by each level's eco.tcl after setup.tcl. The level script names
# eco_modes, eco_keep and the routing layers, then calls run_eco.

set eco_dir $build_dir/eco

# ============================================================================
# Sessions
# ============================================================================
# Sign-off times every mode in a session of its own, so the ECO runs one
# session per mode for each repair, and one per mode and corner for each
# reading. The stage's own session only drives them.
# Readings run in the sign-off timer's own tool, from the database's DEF:
# the layout tool's timer takes a reference register's early arrival, with
# its pessimism removed, for an output's required time, where sign-off's
# takes its late arrival, and read ev3_ready 27 ps worse than sign-off.
proc eco_session {task mode corner database pass} {
  set tool [expr {$task eq "time" ? "STA" : "PNR"}]
  if {![info exists ::env($tool)]} {
    error "eco: $tool is not set, so no session can be started"
  }
  puts "eco: pass $pass, $task $mode $corner on [file tail $database]"
  array set ::env [list ECO_TASK $task ECO_MODE $mode ECO_CORNER $corner \
    ECO_DATABASE $database ECO_PASS $pass ECO_READING $::eco_reading_pass \
    ECO_LIMITS $::eco_limits_repair]
  exec {*}$::env($tool) $::eco_script >@ stdout 2>@ stderr
}

# The pass whose readings a repair session works from: the last pass kept,
# which is the one before unless a pass was taken back and run again
set eco_reading_pass 0
set eco_limits_repair 1
proc eco_reading {pass} {
  if {[info exists ::env(ECO_READING)]} { return $::env(ECO_READING) }
  return [expr {$pass - 1}]
}

proc eco_sdc {mode} {
  dict get $::eco_modes $mode
}

proc eco_side {corner} {
  expr {$corner eq "slow" ? "max" : "min"}
}

proc eco_margin {corner} {
  expr {$corner eq "slow" ? $::eco_setup_margin : $::eco_hold_margin}
}

# Sign-off's parasitics of a database, extracted once from its DEF; its
# readings and its repair share the file
proc eco_spef {database} {
  set spef $::eco_dir/[file rootname [file tail $database]].spef
  if {![file exists $spef]} {
    signoff_spef [file rootname $database].def $spef
  }
  return $spef
}

# Routed database with sign-off's parasitics and one mode's constraints.
# The SDC is read after the SPEF, as sign-off reads it, so the register
# that stands for the mean clock arrival is picked on the same wires; the
# SPEF is read again for the loads that the SDC sets.
proc eco_load {corners mode database} {
  set spef [eco_spef $database]
  read_libraries $corners
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [eco_sdc $mode]
  read_spef $spef
}

# Endpoints below the margin, each with its slack
proc eco_endpoints {side corner margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $margin} {
      dict set found [get_full_name [get_property $path endpoint]] $slack
    }
  }
  return $found
}

proc eco_write {file text} {
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

proc eco_read {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

# ============================================================================
# Reading: one mode at one corner
# ============================================================================
proc eco_time {mode corner database pass} {
  set name $::eco_dir/pass${pass}_${mode}_$corner
  set spef [eco_spef $database]
  read_physical
  read_libraries [list $corner]
  read_def [file rootname $database].def
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [eco_sdc $mode]
  read_spef $spef

  set side   [eco_side $corner]
  set margin [eco_margin $corner]
  set below  [eco_endpoints $side $corner $margin]
  set lines  {}
  dict for {endpoint slack} $below {
    lappend lines [format "%s\t%.1f" $endpoint $slack]
  }
  eco_write $name.endpoints.tsv [join $lines \n]\n

  # Endpoints within the span of the worst, to set beside sign-off's
  set lines {}
  set span [expr {$side eq "max" ? 150.0 : 100.0}]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max [expr {[worst_slack -$side] + $span}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend lines [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  eco_write $name.slacks.tsv [join $lines \n]\n
  eco_write $name.result [list worst [worst_slack -$side] below [dict size $below]]
}

# ============================================================================
# Repair: one mode at both corners
# ============================================================================
# Instance to master and location, and each instance's nets
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

# Worst slack at each pin of the paths below the margin
proc eco_path_slacks {side corner margin} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  return $slacks
}

# The tree and routing stages pad hold on estimated wires, and left up to
# four hold buffers (150 ps at SS) on paths that sign-off's timing shows to
# have 200 ps of hold at SS. Each hold buffer on a path under the setup
# margin is taken out, one at a time, and put back if either corner's worst
# hold then falls under the hold margin. The net it leaves has no extracted
# wire until the next reading, so hold is judged short of that wire.
proc eco_unpad {} {
  set buffers {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::eco_setup_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {![string match $::eco_hold_buffer_pattern $name]} continue
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && ![$inst isDoNotTouch]} { dict set buffers $name 1 }
    }
  }
  set floor [expr {min($::eco_hold_margin, [worst_slack -min])}]
  set taken 0
  foreach name [lsort [dict keys $buffers]] {
    trial_begin
    remove_buffers [list $name]
    set worst [expr {min([eco_worst_hold slow], [eco_worst_hold fast])}]
    if {$worst >= $floor} {
      trial_end 1
      incr taken
    } else {
      trial_end 0
    }
  }
  puts "eco: $taken of [dict size $buffers] hold buffers on setup paths taken out"
}

proc eco_worst_hold {corner} {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0]
  get_property $path slack
}

# Hold is repaired only at the endpoints that the sign-off timer's reading
# of this mode put under the margin. The layout tool's timer, with both
# corners loaded, found 14 endpoints under it where the reading found 10,
# and its repair padded others that met it, 436 buffers in all. Every other
# endpoint under the margin in this session gets a hold false path that
# lives only in the session, so the repair leaves it alone. The margin is
# raised by the most that this timer reads a listed endpoint better than
# the sign-off timer does, so each listed endpoint is repaired to the
# margin as sign-off reads it.
proc eco_unslashed {name} {
  string map {\\ {}} $name
}

proc eco_repair_hold {mode pass} {
  set file $::eco_dir/pass[eco_reading $pass]_${mode}_fast.endpoints.tsv
  set listed {}
  foreach line [split [eco_read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] endpoint slack
    if {![string is double -strict $slack]} {
      error "eco: unreadable line in [file tail $file]: $line"
    }
    dict set listed [eco_unslashed $endpoint] $slack
  }

  # An endpoint repaired for an earlier mode of this pass has a stale reading
  set repaired_file $::eco_dir/pass${pass}_hold_repaired.txt
  if {[file exists $repaired_file]} {
    foreach name [split [eco_read $repaired_file] \n] {
      if {$name ne ""} { dict unset listed $name }
    }
  }
  if {[dict size $listed] == 0} {
    puts "eco: no hold endpoint of $mode under the margin is left to repair"
    return
  }
  set out [open $repaired_file a]
  foreach name [dict keys $listed] { puts $out $name }
  close $out

  set others {}
  set found {}
  set offset 0.0
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$::eco_hold_margin + 50.0}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [eco_unslashed [get_full_name $pin]]
    if {[dict exists $listed $name]} {
      dict set found $name 1
      set offset [expr {max($offset, [get_property $path slack] - [dict get $listed $name])}]
    } elseif {[get_property $path slack] < $::eco_hold_margin + 50.0} {
      lappend others $pin
    }
  }
  foreach name [dict keys $listed] {
    if {![dict exists $found $name]} {
      error "eco: hold endpoint $name of the sign-off reading is not timed in the repair session"
    }
  }
  if {[llength $others] > 0} {
    set_false_path -hold -to $others
  }
  set margin [expr {$::eco_hold_margin + $offset}]
  puts [format "eco: hold repair of %d endpoints to %.1f ps, %d others left alone" \
    [dict size $listed] $margin [llength $others]]
  repair_hold_misses $margin -setup_margin $::eco_setup_margin {*}$::eco_hold_options
}

# Setup margin of the repair, raised by the most that this timer reads an
# endpoint better than the sign-off timer's reading of this mode did, or
# nothing where that reading lists no endpoint under the margin. The raise
# is at most 30 ps, and 30 where an endpoint is not found. With the
# plain margin the repair left the register fabric's read path at 30.0 ps,
# which this timer read over 42.
proc eco_setup_target {mode pass} {
  set file $::eco_dir/pass[eco_reading $pass]_${mode}_slow.endpoints.tsv
  set listed {}
  foreach line [split [eco_read $file] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] endpoint slack
    if {![string is double -strict $slack]} {
      error "eco: unreadable line in [file tail $file]: $line"
    }
    dict set listed [eco_unslashed $endpoint] $slack
  }
  if {[dict size $listed] == 0} { return "" }

  set offset 0.0
  set found 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$::eco_setup_margin + 100.0}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [eco_unslashed [get_full_name [get_property $path endpoint]]]
    if {![dict exists $listed $name]} continue
    incr found
    set offset [expr {max($offset, [get_property $path slack] - [dict get $listed $name])}]
  }
  if {$found < [dict size $listed]} {
    set offset 30.0
  }
  set margin [expr {$::eco_setup_margin + min($offset, 30.0)}]
  puts [format "eco: setup repair of %d endpoints to %.1f ps" [dict size $listed] $margin]
  return $margin
}

# Leakage recovery on the finished repair. Each logic cell of LVT or SLVT
# off the clock network takes the highest threshold voltage, of the same
# footprint, that keeps the worst setup slack through it at the margin plus
# a guard for the difference between this timer and sign-off's. Cells with
# the most slack go first. SLVT cells were 8% of the top's cells and 70% of
# its leakage in release 1.4, placed by repairs whose paths later gained
# slack.
#
# Where a level sets eco_recover_hold_guard, cells with a pin on a net of a
# hold path at the fast corner within that guard of the hold margin keep
# their threshold voltage: a swap changes a cell's input capacitance and so
# the delay of the net that drives it. In run V8-A the top's recovery moved
# 4,091 cells and took a scan input's hold at FF from 5.05 to 4.85 ps, so
# the whole pass was taken back.
proc eco_recover_vt {} {
  set floor [expr {$::eco_setup_margin + $::eco_recover_guard}]
  set held_nets {}
  if {[info exists ::eco_recover_hold_guard]} {
    foreach path [find_timing_paths -path_delay min -scenes fast \
                    -slack_max [expr {$::eco_hold_margin + $::eco_recover_hold_guard}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} { dict set held_nets [get_full_name $net] 1 }
      }
    }
    puts "eco: [dict size $held_nets] nets on hold paths within $::eco_recover_hold_guard ps of the margin keep their cells"
  }
  set candidates {}
  set held 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|FILLER|DECAP|TAP|TIE)} $base]} continue
    set name [get_full_name $cell]
    if {[string match spare_* $name]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} continue
    set net [[sta::sta_to_db_pin $outputs] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slack [get_property $outputs slack_max]
    if {$slack < $floor || $slack > 1e6} continue
    if {[dict size $held_nets] > 0} {
      set on_hold_path 0
      foreach pin [get_pins -of_objects $cell] {
        set pin_net [get_nets -quiet -of_objects $pin]
        if {$pin_net ne "" && [dict exists $held_nets [get_full_name $pin_net]]} { set on_hold_path 1 }
      }
      if {$on_hold_path} {
        incr held
        continue
      }
    }
    lappend candidates [list $slack $cell $outputs $base $vt]
  }

  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item slack cell output base vt
    set current ${base}_ASAP7_75t_$vt
    foreach target [expr {$vt eq "SL" ? {R L} : {R}}] {
      set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_$target]
      if {$lib_cell eq ""} continue
      replace_cell $cell $lib_cell
      if {[get_property $output slack_max] >= $floor} {
        incr swapped
        break
      }
      replace_cell $cell [get_lib_cells */$current]
    }
  }
  puts "eco: [llength $candidates] LVT and SLVT cells with room, $swapped moved to a higher threshold voltage, $held kept for hold"
}

# Changes between two snapshots: {instance change} pairs
proc eco_compare {before after} {
  set changes {}
  dict for {name cell} $after {
    lassign $cell master location
    if {![dict exists $before $name]} {
      lappend changes $name "inserted $master"
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$master ne $old_master} {
      lappend changes $name "sized $old_master to $master"
    } elseif {$location ne $old_location} {
      lappend changes $name "moved"
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend changes $name "removed [lindex $cell 0]"
    }
  }
  return $changes
}

# A cell that kept its place and took a master of the same outline and pin
# shapes (another threshold voltage) keeps its wires, so its nets are not
# routed again
proc eco_same_footprint {before after name} {
  if {![dict exists $before $name] || ![dict exists $after $name]} { return 0 }
  lassign [dict get $before $name] old_master old_location
  lassign [dict get $after $name] new_master new_location
  if {$old_location ne $new_location} { return 0 }
  if {$old_master eq $new_master} { return 1 }
  expr {[eco_master_shape $old_master] eq [eco_master_shape $new_master]}
}

proc eco_master_shape {name} {
  if {[info exists ::eco_shapes($name)]} { return $::eco_shapes($name) }
  set master [[ord::get_db] findMaster $name]
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  set ::eco_shapes($name) $shape
  return $shape
}

# Output pin of an instance, or the driver of a new one's input net
proc eco_driver_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "" }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return "$name/[[$term getMTerm] getName]" }
  }
  return ""
}

proc eco_input_driver {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [list [[$other getInst] getName] "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
  }
  return ""
}

proc eco_pin_slack {pin side} {
  if {$pin eq ""} { return "" }
  set value [get_property [get_pins $pin] slack_$side]
  if {abs($value) > 1e6} { return "" }
  format %.1f $value
}

# Slack before a change: the instance's own output, or for a new cell the
# first old driver upstream of it
proc eco_slack_before {name slacks original} {
  set pin [eco_driver_pin $name]
  set seen {}
  while {![dict exists $original $name] && $name ni $seen} {
    lappend seen $name
    set upstream [eco_input_driver $name]
    if {$upstream eq ""} break
    lassign $upstream name pin
  }
  set pin [string map {\\ {}} $pin]
  if {[dict exists $slacks $pin]} { return [format %.1f [dict get $slacks $pin]] }
  return ""
}

proc eco_repair {mode database pass} {
  set name $::eco_dir/pass${pass}_$mode
  eco_load {slow fast} $mode $database
  source $::flow_common_dir/rc.tcl
  use_libraries
  set block [ord::get_db_block]
  set task $::env(ECO_TASK)
  set original_ports {}
  if {$task eq "ports"} {
    set original_ports [eco_snapshot]
    puts "eco: port buffers put back on [join [buffer_bare_inputs] {, }]"
  }

  # Cells kept as they are
  # Port buffers are kept too, so sign-off still finds one at every port.
  set kept {}
  # Supply ports reach every cell, so only signal ports count.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach term [$net getITerms] { lappend kept [$term getInst] }
  }
  foreach pattern $::eco_keep {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} { lappend kept $inst }
    }
  }
  set added {}
  foreach inst [lsort -unique $kept] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend added $inst
    }
  }

  # Slack before, on the paths below the margin
  set slacks(setup) [eco_path_slacks max slow $::eco_setup_margin]
  set slacks(hold)  [eco_path_slacks min fast $::eco_hold_margin]
  set original [eco_snapshot]

  # Repair
  lassign $::eco_layers signal_min signal_max clock_min clock_max
  set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$clock_max
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  set recover [expr {$task eq "recover"}]
  if {$task eq "ports"} {
    set original $original_ports
    foreach snapshot {after_design after_unpad after_swap after_setup} { set $snapshot $original }
    set repaired [eco_snapshot]
  } elseif {$recover} {
    foreach snapshot {after_design after_unpad after_swap after_setup} { set $snapshot $original }
    eco_recover_vt
    set repaired [eco_snapshot]
  } else {
    if {![info exists ::env(ECO_LIMITS)] || $::env(ECO_LIMITS)} {
      repair_design
    } else {
      puts "eco: no slew or load repair in this pass"
    }
    set after_design [eco_snapshot]

    # Hold buffers of earlier stages on paths under the setup margin
    if {[dict size $slacks(setup)] > 0} {
      eco_unpad
    }
    set after_unpad [eco_snapshot]

    # Threshold voltage first, on the paths below the margin only: a swap
    # keeps the cell's footprint and its wires
    # A few late paths cost little area to mend, and the repair's default
    # price left the register fabric's read path 10 ps under the margin.
    if {$::eco_setup_from_signoff} {
      set setup_margin [eco_setup_target $mode $pass]
    } else {
      set setup_margin [expr {[dict size $slacks(setup)] > 0 ? $::eco_setup_margin : ""}]
    }
    if {[info exists ::eco_setup_price]} {
      set_setup_price $::eco_setup_price
    }
    if {$setup_margin ne ""} {
      repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    }
    set after_swap [eco_snapshot]
    if {$setup_margin ne ""} {
      repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options
    }
    set after_setup [eco_snapshot]
    eco_repair_hold $mode $pass
    set repaired [eco_snapshot]
  }

  # Unchanged cells are locked around legalization, so only new and resized
  # cells move and the routed neighbours keep their wires.
  set changed {}
  foreach {inst change} [eco_compare $original $repaired] {
    if {![eco_same_footprint $original $repaired $inst]} { dict set changed $inst $change }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  set placed [eco_snapshot]

  # Changes, each with the repair that made it
  set step {}
  foreach {inst change} [eco_compare $after_setup $repaired] {
    dict set step $inst [dict get {ports ports recover recover repair hold} $task]
  }
  foreach {inst change} [eco_compare $after_swap $after_setup] { dict set step $inst setup }
  foreach {inst change} [eco_compare $after_unpad $after_swap] { dict set step $inst swap }
  foreach {inst change} [eco_compare $after_design $after_unpad] { dict set step $inst unpad }
  foreach {inst change} [eco_compare $original $after_design] { dict set step $inst limits }
  set rows {}
  set touched {}
  foreach {inst change} [eco_compare $original $placed] {
    set reason [expr {[dict exists $step $inst] ? [dict get $step $inst] : "legalization"}]
    lappend rows [list $inst $change $reason]
    if {[eco_same_footprint $original $placed $inst]} continue
    foreach snapshot [list $original $placed] {
      if {[dict exists $snapshot $inst]} {
        foreach net [lindex [dict get $snapshot $inst] 2] { dict set touched $net 1 }
      }
    }
  }

  if {[llength $rows] == 0} {
    global_route -end_incremental
    eco_write $name.result [list changes 0 nets 0 violations 0]
    eco_write $name.changes.tsv ""
    return
  }

  # Route the changed nets
  set rerouted 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $name.drc.rpt \
    -bottom_routing_layer $signal_min -top_routing_layer $signal_max -verbose 1
  set violations [eco_count_violations $name.drc.rpt]

  # The repair also strips the wires of nets that it tried and took back,
  # so every signal net is checked for wire before the database is kept.
  set open_nets [eco_unrouted]
  if {[llength $open_nets] > 0} {
    error "eco: [llength $open_nets] nets left without wire, first [lindex $open_nets 0]"
  }

  foreach inst $added { $inst setDoNotTouch 0 }
  write_db  $name.odb
  write_def $name.def

  # Slack after, on sign-off's parasitics of the new route
  read_spef [eco_spef $name.odb]

  set lines {}
  foreach row $rows {
    lassign $row inst change reason
    set side   [expr {$reason eq "hold" ? "min" : "max"}]
    set check  [expr {$reason eq "hold" ? "hold" : "setup"}]
    set before [eco_slack_before $inst $slacks($check) $original]
    set after  [expr {[string match removed* $change] ? "" : [eco_pin_slack [eco_driver_pin $inst] $side]}]
    set text   [dict get {limits "slew or load limit" unpad "hold buffer on a setup path, hold has room"
                          swap "setup at slow, threshold voltage"
                          setup "setup at slow" hold "hold at fast" legalization "moved for a new cell"
                          recover "leakage, threshold voltage up where setup has room"
                          ports "port buffer put back"} $reason]
    lappend lines [join [list $pass $mode $inst $change $text $before $after] \t]
  }
  eco_write $name.changes.tsv [join $lines \n]\n
  eco_write $name.result [list changes [llength $rows] nets $rerouted violations $violations]
}

# Signal nets with two pins or more and no wire
proc eco_unrouted {} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
  }
  return $open_nets
}

# The router's report holds one block of lines for each violation, and is
# empty on a clean route
proc eco_count_violations {file} {
  set text [eco_read $file]
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "eco: no violation could be read from $file"
  }
  return $count
}

# ============================================================================
# Stage
# ============================================================================
# The readings of one database run side by side, eco_reading_jobs at a
# time; each session's log follows in order once it has ended.
proc eco_readings {database pass} {
  eco_spef $database
  set waiting {}
  foreach mode [dict keys $::eco_modes] {
    foreach corner {slow fast} { lappend waiting [list $mode $corner] }
  }
  set running {}
  set finished {}
  while {[llength $waiting] || [llength $running]} {
    while {[llength $waiting] && [llength $running] < $::eco_reading_jobs} {
      set waiting [lassign $waiting job]
      lassign $job mode corner
      puts "eco: pass $pass, time $mode $corner on [file tail $database]"
      set log $::eco_dir/pass${pass}_${mode}_$corner.log
      set env_list [list ECO_TASK=time ECO_MODE=$mode ECO_CORNER=$corner ECO_DATABASE=$database ECO_PASS=$pass]
      set pid [exec env {*}$env_list {*}$::env(STA) $::eco_script > $log 2>@1 &]
      lappend running [list $pid $job $log]
    }
    after 500
    set still {}
    foreach entry $running {
      lassign $entry pid job log
      if {[file exists /proc/$pid] && ![regexp {State:\s+Z} [eco_read_quiet /proc/$pid/status]]} {
        lappend still $entry
      } else {
        lappend finished $entry
      }
    }
    set running $still
  }
  set readings {}
  foreach mode [dict keys $::eco_modes] {
    foreach corner {slow fast} {
      set log $::eco_dir/pass${pass}_${mode}_$corner.log
      puts -nonewline [eco_read $log]
      set result $::eco_dir/pass${pass}_${mode}_$corner.result
      if {![file exists $result]} {
        error "eco: the reading of $mode at $corner on [file tail $database] ended without a result"
      }
      dict set readings $mode $corner [eco_read $result]
    }
  }
  return $readings
}

# Endpoints under the margins of one mode at both corners, as the reading
# of a pass gave them
proc eco_mode_endpoints {mode pass} {
  set endpoints {}
  foreach corner {slow fast} {
    foreach line [split [eco_read $::eco_dir/pass${pass}_${mode}_$corner.endpoints.tsv] \n] {
      if {[string trim $line] eq ""} continue
      lappend endpoints "$corner [lindex [split $line \t] 0]"
    }
  }
  return $endpoints
}

proc eco_read_quiet {file} {
  if {[catch {eco_read $file} text]} { return "" }
  return $text
}

proc eco_below {readings} {
  set count 0
  dict for {mode corners} $readings {
    dict for {corner result} $corners { incr count [dict get $result below] }
  }
  return $count
}

# A worst slack that falls counts only below the margin: shift mode's 1.3
# ns at the top moving by 0.2 ps took back a pass that had lifted func from
# 5.9 to 40.6 ps.
proc eco_worse {before after} {
  dict for {mode corners} $before {
    dict for {corner result} $corners {
      set now [dict get $after $mode $corner]
      set worst [dict get $now worst]
      if {$worst < [eco_margin $corner] && $worst < [dict get $result worst] - 0.05} { return 1 }
      if {[dict get $now below] > [dict get $result below]} { return 1 }
    }
  }
  return 0
}

proc run_eco {} {
  global eco_dir build_dir
  if {[info exists ::env(ECO_TASK)]} {
    set pass $::env(ECO_PASS)
    set mode $::env(ECO_MODE)
    if {$::env(ECO_TASK) eq "time"} {
      eco_time $mode $::env(ECO_CORNER) $::env(ECO_DATABASE) $pass
    } else {
      eco_repair $mode $::env(ECO_DATABASE) $pass
    }
    return
  }

  file delete -force $eco_dir
  file mkdir $eco_dir
  set database $build_dir/5_2_route.odb

  # Port buffers that timed placement took out of the top are put back
  # first, and stay whatever the passes after them do
  set changes {}
  set violations {}
  set mode [lindex [dict keys $::eco_modes] 0]
  set result {changes 0}
  if {[info exists ::port_buffer]} {
    eco_session ports $mode both $database 0
    set result [eco_read $eco_dir/pass0_$mode.result]
  }
  if {[dict get $result changes] > 0} {
    set database $eco_dir/pass0_$mode.odb
    append changes [eco_read $eco_dir/pass0_$mode.changes.tsv]
    lappend violations [dict get $result violations]
  }

  set first [eco_readings $database 0]
  set last $first
  set last_pass 0
  set passes 0

  # Passes
  set taken_back 0
  while {$passes < $::eco_passes && [eco_below $last] > 0} {
    incr passes
    set ::eco_reading_pass $last_pass
    set made 0
    set start $database
    set pass_changes {}
    set pass_violations {}
    set repaired_endpoints {}
    foreach mode [dict keys $::eco_modes] {
      set below 0
      foreach corner {slow fast} { incr below [dict get $last $mode $corner below] }
      if {$below == 0} continue
      # A mode whose endpoints under the margins were all repaired for an
      # earlier mode of this pass gets no session: its electrical repair
      # alone would resize again what the earlier session sized, and in run
      # V9-A func_p23off's took a stream output register from 44 ps to -20.7
      # ps of setup after func's repair had met every margin.
      set endpoints [eco_mode_endpoints $mode $last_pass]
      set left 0
      foreach endpoint $endpoints {
        if {![dict exists $repaired_endpoints $endpoint]} { incr left }
      }
      if {$left == 0} {
        puts "eco: pass $passes, $mode has no endpoint under a margin that an earlier mode did not repair"
        continue
      }
      foreach endpoint $endpoints { dict set repaired_endpoints $endpoint 1 }
      eco_session repair $mode both $database $passes
      set result [eco_read $eco_dir/pass${passes}_$mode.result]
      if {[dict get $result changes] == 0} continue
      incr made [dict get $result changes]
      lappend pass_violations [dict get $result violations]
      append pass_changes [eco_read $eco_dir/pass${passes}_$mode.changes.tsv]
      set database $eco_dir/pass${passes}_$mode.odb
    }
    if {$made == 0} break
    set readings [eco_readings $database $passes]

    # A pass that leaves any worst slack lower, or more endpoints below a
    # margin, is taken back: buffers that legalization piles up beside a
    # block can make a path slower than before the repair.
    if {[eco_worse $last $readings]} {
      set database $start
      set taken_back $passes
      # The slew and load repair works on the router's own limits, which
      # include sharper edges on nets into and over the slices than
      # sign-off's Liberty and SDC limits. In run V9-B it resized and
      # buffered 13 such nets, left a stream output register at 6.7 ps of
      # setup, and so took back the hold repair with it. A pass taken back
      # with such changes is run once more without them.
      if {$::eco_limits_repair && [string match "*slew or load limit*" $pass_changes]} {
        puts "eco: pass $passes taken back; the next pass runs without the slew and load repair"
        set ::eco_limits_repair 0
        continue
      }
      break
    }
    set last $readings
    set last_pass $passes
    append changes $pass_changes
    lappend violations {*}$pass_violations
  }

  # Leakage recovery on the database kept, taken back as a pass is
  set recovered 0
  if {$::eco_recover_guard ne ""} {
    set recover_pass [expr {$passes + 1}]
    set mode [lindex [dict keys $::eco_modes] 0]
    eco_session recover $mode both $database $recover_pass
    set result [eco_read $eco_dir/pass${recover_pass}_$mode.result]
    if {[dict get $result changes] > 0} {
      set candidate $eco_dir/pass${recover_pass}_$mode.odb
      set readings [eco_readings $candidate $recover_pass]
      if {[eco_worse $last $readings]} {
        puts "eco: leakage recovery taken back"
      } else {
        set database $candidate
        set last $readings
        set last_pass $recover_pass
        set recovered [dict get $result changes]
        append changes [eco_read $eco_dir/pass${recover_pass}_$mode.changes.tsv]
        lappend violations [dict get $result violations]
      }
    }
  }

  # Database
  # A copy keeps its source's time, which make would take for out of date
  set base [file rootname $database]
  foreach suffix {odb def} {
    file copy -force $base.$suffix $build_dir/5_3_eco.$suffix
    file mtime $build_dir/5_3_eco.$suffix [clock seconds]
  }

  # Endpoint slacks of the database kept, for the comparison with sign-off
  foreach mode [dict keys $::eco_modes] {
    foreach corner {slow fast} {
      file copy -force $eco_dir/pass${last_pass}_${mode}_$corner.slacks.tsv \
        $build_dir/reports/5_3_eco.slacks.${mode}_$corner.tsv
    }
  }

  # Change list
  set header [join {pass mode instance change reason slack_before slack_after} \t]
  eco_write $build_dir/reports/5_3_eco.changes.tsv $header\n$changes

  # Summary
  set lines {}
  lappend lines [format "%-12s %-6s %-6s %9s %9s %8s %8s" mode corner check worst worst below below]
  lappend lines [format "%-12s %-6s %-6s %9s %9s %8s %8s" "" "" "" before after before after]
  foreach mode [dict keys $::eco_modes] {
    foreach corner {slow fast} {
      set check [expr {$corner eq "slow" ? "setup" : "hold"}]
      lappend lines [format "%-12s %-6s %-6s %9.1f %9.1f %8d %8d" $mode $corner $check \
        [dict get $first $mode $corner worst] [dict get $last $mode $corner worst] \
        [dict get $first $mode $corner below] [dict get $last $mode $corner below]]
    }
  }
  lappend lines ""
  lappend lines [format "setup margin          %s ps at slow" $::eco_setup_margin]
  lappend lines [format "hold margin           %s ps at fast" $::eco_hold_margin]
  lappend lines [format "passes run            %d of %d" $passes $::eco_passes]
  if {$taken_back} {
    lappend lines [format "pass %d taken back    it left a slack lower or more endpoints below a margin" $taken_back]
  }
  set count [expr {[string trim $changes] eq "" ? 0 : [llength [split [string trim $changes] \n]]}]
  lappend lines [format "cells changed         %d" $count]
  lappend lines [format "router violations     %s" [expr {$violations eq "" ? "-" : [join $violations " "]}]]
  if {$passes == 0} {
    lappend lines "nothing below the margins: 5_3_eco is 5_2_route unchanged"
  } elseif {[string trim $changes] eq "" && $taken_back} {
    lappend lines "every change taken back: 5_3_eco is 5_2_route unchanged"
  } elseif {[string trim $changes] eq ""} {
    lappend lines "repair found no change: 5_3_eco is 5_2_route unchanged"
  }
  eco_write $build_dir/reports/5_3_eco.rpt [join $lines \n]\n
  puts [join $lines \n]
}
