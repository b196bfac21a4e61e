# ============================================================================
# gate_checks.tcl : stop a stage on loose constraints or supplies
# ============================================================================
# A stage that sources this file ends with an error when any endpoint is
# unconstrained, a macro is placed illegally or a supply pin is left open.
# Constraints that match nothing are caught from the stage log by make.

# The check runs with scan_en held as the functional SDC holds it, because
# layout leaves it free for hold repair of the shift paths.
proc check_unconstrained {} {
  set_case_analysis 0 [get_ports scan_en]
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  unset_case_analysis [get_ports scan_en]
  # Library warnings that the timer prints lazily land in the same text
  set problems [regexp -all -line {^Warning: There (is|are) } $report]
  if {$problems > 0} {
    puts $report
    error "gate: unconstrained endpoints or unclocked registers found"
  }
  puts "gate: every endpoint is constrained"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "gate: macro $name is not placed"
    }
    if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
      error "gate: macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "gate: macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "gate: macro $name is off the manufacturing grid"
    }
    lappend macros $inst
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "gate: macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "gate: [llength $macros] macros placed legally"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "gate: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "gate: $open supply pins are not connected"
  }
  puts "gate: every supply pin is connected"
}

proc check_flow_gate {} {
  check_unconstrained
  check_macros
  check_supplies
}
