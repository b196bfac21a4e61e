# ============================================================================
# sync_resolution.tcl : synchronizer stage paths at the slow corner
# ============================================================================
# One JSON path report for each link between two stages, for
# sync_resolution.py to read with the level's DEF.

source [file join [file dirname [info script]] .. flow common sync_stages.tcl]

set out_dir $::env(SYNC_OUT)
set top     $::env(SYNC_TOP)
file mkdir $out_dir
file delete {*}[glob -nocomplain -directory $out_dir *.json] $out_dir/stages.txt

foreach lib $::env(SYNC_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SYNC_NETLISTS) {
  read_verilog $netlist
}
link_design $top
read_spef $::env(SYNC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SYNC_SDC)
set_propagated_clock [all_clocks]

# Synchronizers from the wrappers in the level's RTL
set sync_rtl_files $::env(SYNC_RTL)
set syncs [sync::find $top]
set strays [sync::strays $syncs]
if {[llength $strays] > 0} {
  error "sync_resolution: [llength $strays] flops named as a synchronizer stage belong to no wrapper found, first [lindex $strays 0]"
}

# One line for each link: synchronizer, link, both stages, the cells on
# the link and the path report
set list [open $out_dir/stages.txt w]
puts $list [join [list level $top synchronizers [llength $syncs]] \t]
foreach sync $syncs {
  set name   [dict get $sync name]
  set stages [dict get $sync stages]
  set index 0
  foreach link [dict get $sync links] {
    set from [lindex $stages $index]
    set to   [lindex $stages [incr index]]
    set clock_pin [get_pins -of_objects $from -filter "is_register_clock"]
    set data_pin  [get_pins -of_objects $to -filter "name == [sync::setting sync_data_pin]"]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
      error "sync_resolution: no clock pin on [get_full_name $from] or data pin on [get_full_name $to]"
    }
    set cells [lmap cell [lindex $link 1] { format "%s:%s" [get_full_name $cell] [get_property $cell ref_name] }]
    set file [regsub -all {[^A-Za-z0-9_.]} ${name}_$index _].json
    report_checks -path_delay max -from $clock_pin -to $data_pin -format json > $out_dir/$file
    puts $list [join [list link $name $index [get_full_name $from] [get_full_name $to] [join $cells ,] $file] \t]
  }
}
close $list
puts "sync_resolution: [llength $syncs] synchronizers of $top written to $out_dir"
