# ============================================================================
# stitch.tcl : top scan chains by location
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/scan/swap.tcl
source $::env(FLOW_DIR)/scan/stitch.tcl

load_stage 3_1_gplace

# Chains 16 to 19 on clk and 20 on hclk. The slices' chains pass through
# the top from scan_in[4N+k] to scan_out[4N+k], gated with scan_en in the
# RTL.
scan::stitch_chains $scan_domains scan_in scan_out $scan_band $scan_sync_pattern \
  $build_dir/reports/scan_chains.txt $scan_first_chain

# The top's own scan outputs read 0 while scan_en is low, as the slices'
# do. Each gets an AND of its chain and scan_en after the port buffer of
# scan_en, and a port buffer of its own after the gate.
set enable_port [[ord::get_db_block] findBTerm scan_en]
set enable_loads [[$enable_port getNet] getITerms]
set enable_buffer [[lindex $enable_loads 0] getInst]
if {[llength $enable_loads] != 1 || ![string match BUF* [[$enable_buffer getMaster] getName]]} {
  error "scan: scan_en does not end on its port buffer"
}
set enable [[$enable_buffer findITerm Y] getNet]

proc gate_scan_output {bit enable gate_cell buffer_cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$bit\]"]
  set chain [$port getNet]
  if {$chain eq "NULL"} {
    error "scan: scan_out\[$bit\] has no driver to gate"
  }
  set location [scan::port_location "scan_out\[$bit\]"]

  set gate [scan::add_cell $gate_cell scan_out_gate_$bit $location]
  $port disconnect
  if {[$chain getName] eq [$port getName]} {
    $chain rename scan_out_chain_$bit
  }
  [$gate findITerm A] connect $chain
  [$gate findITerm B] connect $enable
  set gated [odb::dbNet_create $block scan_out_gated_$bit]
  [$gate findITerm Y] connect $gated

  set driver [scan::add_cell $buffer_cell scan_out_buffer_$bit $location]
  [$driver findITerm A] connect $gated
  set out [odb::dbNet_create $block scan_out_port_$bit]
  [$driver findITerm Y] connect $out
  $port connect $out
}

set chains_total [expr {$scan_first_chain + $scan_chains}]
for {set bit $scan_first_chain} {$bit < $chains_total} {incr bit} {
  gate_scan_output $bit $enable $scan_out_gate $port_buffer
}
if {[[ord::get_db_block] findBTerm "scan_out\[$chains_total\]"] ne "NULL"} {
  error "scan: more scan outputs than the $chains_total chains planned"
}
puts "scan: scan outputs $scan_first_chain to [expr {$chains_total - 1}] gated with [$enable getName]"
global_connect

save_stage 3_2_stitch
