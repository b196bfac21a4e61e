# ============================================================================
# scan_strobe.tcl : scan_en to scan_out delay at SS
# ============================================================================
# Make passes the libraries, netlist, parasitics, constraints and limit in
# the environment. Every scan output must be reached from scan_en, and each
# path's delay from the scan_en pin to the scan_out pin must stay under the
# limit.

foreach lib $::env(STROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STROBE_NETLIST)
link_design $::env(STROBE_TOP)
if {$::env(STROBE_SPEF) ne ""} {
  read_spef $::env(STROBE_SPEF)
}
read_sdc $::env(STROBE_SDC)

# Shift mode holds scan_en at 1; here its own edge is timed
unset_case_analysis [get_ports scan_en]

set limit [expr {$::env(STROBE_LIMIT_NS) * 1000.0}]
set ports [get_ports scan_out*]
if {[llength $ports] == 0} {
  error "strobe: the netlist has no scan_out port"
}

set out [open $::env(STROBE_OUT) w]
set failed 0
set worst 0.0
foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_ports $port] -path_delay max -unconstrained]
  if {[llength $paths] == 0} {
    puts $out [format "%-14s no path from scan_en" $port]
    incr failed
    continue
  }
  set points [get_property [lindex $paths 0] points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set worst [expr {max($worst, $delay)}]
  set verdict [expr {$delay < $limit ? "met" : "MISSED"}]
  if {$delay >= $limit} { incr failed }
  puts $out [format "%-14s %8.1f ps  %s" $port $delay $verdict]
}
close $out

if {$failed} {
  puts "strobe: FAIL, $failed of [llength $ports] scan outputs miss [expr {$limit / 1000.0}] ns from scan_en"
  exit 1
}
puts [format "strobe: PASS, %d scan outputs, worst %.1f ps from scan_en, limit %.1f ns" \
  [llength $ports] $worst [expr {$limit / 1000.0}]]
