# ============================================================================
# layout_hooks.tcl : place-and-route commands of the tool's own
# ============================================================================
# The layout scripts keep to OpenROAD's commands and call these names for
# the few steps that only this tool offers.

# Trial changes that can be taken back, wires and all
proc trial_begin {} {
  begin_trial
}

proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Failing paths by register, with what is at fault on each
proc report_failing_ends {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# Hold repair of the endpoints that miss the margin, without padding the
# ones that meet it narrowly
proc repair_hold_misses {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# Price of setup against area in repairs, as a percentage of area that 1%
# of period is worth
proc set_setup_price {percent} {
  set_opt_config -area_per_period $percent
}
