--- a/flow/scan/stitch.tcl
+++ b/flow/scan/stitch.tcl
@@ -10,6 +10,9 @@
 # as the scan output's port buffer. Every chain then shifts without
 # inversion from scan_in[k] to scan_out[k]. Flops at odd positions of a
 # chain hold the shifted data inverted, as the chain report marks.
+#
+# The top gates every scan output with scan_en after stitching, so there the
+# port is driven by the gate and no longer by the chain's buffer.
 
 namespace eval scan {}
 
@@ -199,3 +202,50 @@
   }
   close $out
 }
+
+# Puts an AND of the port's present net and the enable between that net and
+# the port, and a port buffer after it, so the port is still driven by a
+# buffer of its own. A net left with the port's own name is renamed first,
+# because a netlist would read it as the port again.
+proc scan::gate_output {port enable_port cell buffer name} {
+  set block [ord::get_db_block]
+  set bterm [$block findBTerm $port]
+  set chain_net [$bterm getNet]
+  if {$chain_net eq "NULL"} {
+    error "scan: $port has no driver to gate"
+  }
+  set enable [scan::port_net $enable_port]
+
+  set gate [scan::add_cell $cell scan_out_gate_$name [scan::port_location $port]]
+  $bterm disconnect
+  if {[$chain_net getName] eq $port} {
+    $chain_net rename scan_out_chain_$name
+  }
+  [$gate findITerm A] connect $chain_net
+  [$gate findITerm B] connect $enable
+  set gated [odb::dbNet_create $block scan_out_gated_$name]
+  [$gate findITerm Y] connect $gated
+  set driver [scan::add_cell $buffer scan_out_buffer_$name [scan::port_location $port]]
+  [$driver findITerm A] connect $gated
+  set out [odb::dbNet_create $block scan_out_port_$name]
+  [$driver findITerm Y] connect $out
+  $bterm connect $out
+  return $gate
+}
+
+# Every bit of out_bus through its own gate, from bit 0 up to the last port
+proc scan::gate_outputs {out_bus enable_port cell buffer} {
+  foreach master [list $cell $buffer] {
+    if {[[ord::get_db] findMaster $master] eq "NULL"} {
+      error "scan: no cell $master in the libraries"
+    }
+  }
+  set block [ord::get_db_block]
+  set bit 0
+  while {[$block findBTerm "${out_bus}\[$bit\]"] ne "NULL"} {
+    scan::gate_output "${out_bus}\[$bit\]" $enable_port $cell $buffer $bit
+    incr bit
+  }
+  puts "scan: $bit outputs of $out_bus gated with $enable_port"
+  return $bit
+}
--- a/flow/top/settings.tcl
+++ b/flow/top/settings.tcl
@@ -78,6 +78,7 @@
 set scan_first_chain      16
 set scan_band             5.4
 set scan_sync_pattern     {*sync*stage1*}
+set scan_out_gate         AND2x2_ASAP7_75t_R
 
 # ----------------------------------------------------------------------------
 # Placement and routing
--- a/flow/top/stitch.tcl
+++ b/flow/top/stitch.tcl
@@ -8,9 +8,19 @@
 load_stage 3_1_gplace
 
 # Chains 16 to 19 on clk and 20 on hclk. The slices' chains pass through
-# the top from scan_in[4N+k] to scan_out[4N+k] and are left as they are.
+# the top from scan_in[4N+k] to scan_out[4N+k] and are only gated below.
 scan::stitch_chains $scan_domains scan_in scan_out $scan_band $scan_sync_pattern \
   $build_dir/reports/scan_chains.txt $scan_first_chain
+
+# Every scan output reads 0 while scan_en is low. The gate takes the net of
+# the scan_en port itself, whose tree the later stages build, and a port
+# buffer drives each port after its gate.
+set gated [scan::gate_outputs scan_out scan_en $scan_out_gate $port_buffer]
+set chains_total [expr {$scan_first_chain + $scan_chains}]
+if {$gated != $chains_total} {
+  error "scan: $gated scan outputs gated, $chains_total chains planned"
+}
 global_connect
 
 save_stage 3_2_stitch
+write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/3_2_stitch.v
