# ============================================================================
# synth.tcl : gatesyn synthesis of one design from make variables
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set reports  [setting SYNTH_REPORTS [file dirname $out]]
set stages   [setting SYNTH_STAGES]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Kit cells come first, because the first file sets the time unit (ps).
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

if {[setting SYNTH_RC] ne ""} {
  flow_source [setting SYNTH_RC]
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
foreach dir [setting SYNTH_INCLUDES] {
  read_rtl -include $dir
}
foreach box [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[setting SYNTH_FILES]

# Registers keep their RTL names and are neither joined nor inverted, so
# sign-off and the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Cells kept as instantiated, even where nothing reads their output, such as
# the isolation clamps on unused outputs of the switched slices
foreach pattern [setting SYNTH_DONT_TOUCH] {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] == 0} {
    error "synth: SYNTH_DONT_TOUCH pattern $pattern matches no cell"
  }
  set_dont_touch $cells
  puts "synth: $pattern keeps [llength $cells] cells"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
if {$stages ne ""} {
  file mkdir $stages
  synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages
} else {
  synthesize -effort [setting SYNTH_EFFORT medium]
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results                         > $reports/synth_results.rpt
report_estimate -path_count 20         > $reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 20 -format end > $reports/synth_ends.rpt
report_checks -path_count 10           > $reports/synth_paths.rpt
report_cell_usage                      > $reports/synth_cells.rpt
report_design_area                     > $reports/synth_area.rpt
report_wns                             > $reports/synth_wns.rpt
report_tns                             >> $reports/synth_wns.rpt

write_netlist $out
