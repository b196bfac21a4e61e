# ============================================================================
# budget_reference.tcl : port budgets from the top's signed-off pins
# ============================================================================
# The top's constraints count each clock's port budgets from the register
# clock pin nearest the mean clock arrival. Flat, the slices' flops would
# join that mean and move the pick (about 17 ps later at SS at 1,300 MHz),
# so a flat session counts from the pin that the top's sign-off read, which
# the hand-off constraints name as well.

proc count_budgets_from {constraints} {
  if {![file readable $constraints]} {
    error "$constraints is missing"
  }
  set pins {}
  set in [open $constraints]
  foreach line [split [read $in] \n] {
    set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
    if {![regexp $pattern $line -> clock pin]} continue
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      error "$constraints gives $clock two reference pins"
    }
    dict set pins $clock $pin
  }
  close $in
  set ::budget_reference_pins $pins
  trace add execution source leave name_budget_references
}

# The constraints source the sign-off command's sdc.tcl, which defines
# at_mean_arrival afresh, so it is replaced whenever a source returns.
proc name_budget_references {args} {
  if {[info procs ::at_mean_arrival] eq ""} return
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::budget_reference_pins $clock]} {
      error "the top's sign-off gives $clock no reference pin"
    }
    set name [dict get $::budget_reference_pins $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin $name"
    }
    set ::clock_arrival::chosen($clock,$name) $pin
    list -clock $clock -reference_pin $pin
  }
}
