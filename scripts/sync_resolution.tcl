# ============================================================================
# sync_resolution.tcl : synchronizer stage paths at the slow corner
# ============================================================================
# One JSON path report for each synchronizer's first stage to its second,
# for sync_resolution.py to read.

set out_dir $::env(SYNC_OUT)
file mkdir $out_dir

foreach lib $::env(SYNC_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SYNC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SYNC_TOP)
read_spef $::env(SYNC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SYNC_SDC)
set_propagated_clock [all_clocks]

# Flops only: the pattern also meets the tie cells of their set and reset
# pins, which have no clock pin
set firsts {}
foreach cell [get_cells -hierarchical $::env(SYNC_PATTERN)] {
  if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0} {
    lappend firsts $cell
  }
}
if {[llength $firsts] == 0} {
  error "sync_resolution: no cell matches $::env(SYNC_PATTERN)"
}
set list [open $out_dir/stages.txt w]
foreach first $firsts {
  set name   [get_full_name $first]
  set second [string map {stage1 stage2} $name]
  set clock_pin [get_pins -quiet "$name/CLK"]
  set data_pin  [get_pins -quiet "$second/D"]
  if {[llength $clock_pin] == 0 || [llength $data_pin] == 0} {
    error "sync_resolution: no second stage for $name"
  }
  set file $out_dir/[regsub -all {[^A-Za-z0-9_.]} $name _].json
  report_checks -path_delay max -from $clock_pin -to $data_pin -format json > $file
  puts $list "$name\t$file"
}
close $list
puts "sync_resolution: [llength $firsts] synchronizers written to $out_dir"
