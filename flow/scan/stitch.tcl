# ============================================================================
# stitch.tcl : scan chains by location
# ============================================================================
# Chains are cut from the placed scan flops of one clock domain, each a
# column of the die. A chain runs south down the west half of its column and
# back north up the east half, so it starts and ends near the north edge.
#
# SDFH has only QN, so every flop inverts the chain. A chain of odd length
# ends in an inverter and one of even length in a buffer, which also serves
# as the scan output's port buffer. Every chain then shifts without
# inversion from scan_in[k] to scan_out[k]. Flops at odd positions of a
# chain hold the shifted data inverted, as the chain report marks.

namespace eval scan {}

# Port or pin at the head of a clock net, through buffers and clock gates
proc scan::clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of the given height, south to north or back
proc scan::serpentine {flops band_dbu northward} {
  set keyed {}
  foreach flop $flops {
    lassign [scan::centre $flop] x y
    set row [expr {$y / $band_dbu}]
    lappend keyed [list $row $x $flop]
  }
  set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if {!$northward} { set rows [lreverse $rows] }
  set order {}
  set eastward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 $members]
    if {!$eastward} { set members [lreverse $members] }
    foreach item $members { lappend order [lindex $item 2] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan::output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A cell beside a port, in the core, for detailed placement to legalize
proc scan::add_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan::port_location {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Takes a port off its old driver; a tie cell left with no load goes too
proc scan::free_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old eq "NULL" || [llength [$old getBTerms]]} { return }
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $old
  }
}

# domains: a list of {clock_root chain_count}, chains numbered in that order
# from first_chain
proc scan::stitch_chains {domains in_bus out_bus band sync_pattern report {first_chain 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]

  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend groups [scan::clock_root [$inst findITerm CLK]] $inst
  }
  foreach root [dict keys $groups] {
    if {[lsearch -index 0 $domains $root] < 0} {
      error "scan: flops clocked from $root belong to no listed domain"
    }
  }

  set out [open $report w]
  set chain $first_chain
  foreach domain $domains {
    lassign $domain root count
    if {![dict exists $groups $root]} continue
    set flops [lsort -integer -index 0 [lmap flop [dict get $groups $root] {
      list [lindex [scan::centre $flop] 0] $flop
    }]]
    set total [llength $flops]

    for {set column 0} {$column < $count} {incr column} {
      set first [expr {$column * $total / $count}]
      set last  [expr {($column + 1) * $total / $count - 1}]
      set members [lmap item [lrange $flops $first $last] { lindex $item 1 }]
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [scan::serpentine [lrange $members 0 [expr {$half - 1}]] $band_dbu 0] \
        [scan::serpentine [lrange $members $half end] $band_dbu 1]]

      # A synchronizer's first stage must not end a chain
      set tail [expr {[llength $order] - 1}]
      while {$tail > 0 && [string match $sync_pattern [[lindex $order $tail] getName]]} {
        incr tail -1
      }
      if {$tail < [llength $order] - 1} {
        set keep [lindex $order $tail]
        set order [concat [lreplace $order $tail $tail] [list $keep]]
      }

      # Scan input through a port buffer
      set in_port  "${in_bus}\[$chain\]"
      set out_port "${out_bus}\[$chain\]"
      set in_net [scan::port_net $in_port]
      set buffer [scan::add_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain [scan::port_location $in_port]]
      [$buffer findITerm A] connect $in_net
      set previous [odb::dbNet_create $block scan_in_buffered_$chain]
      [$buffer findITerm Y] connect $previous

      set index 0
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [scan::output_net $flop QN scan_chain_${chain}_$index]
        incr index
      }

      # Scan output through an inverter or a buffer, so the chain does not invert
      set length [llength $order]
      set odd [expr {$length % 2}]
      set cell [expr {$odd ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      set driver [scan::add_cell $cell scan_out_driver_$chain [scan::port_location $out_port]]
      [$driver findITerm A] connect $previous
      scan::free_port $out_port
      set port_net [odb::dbNet_create $block scan_out_driven_$chain]
      [$driver findITerm Y] connect $port_net
      [$block findBTerm $out_port] connect $port_net

      puts $out "chain $chain root $root length $length output [expr {$odd ? {inverter} : {buffer}}]"
      set position 0
      foreach flop $order {
        puts $out "  [expr {$position % 2 ? {inverted} : {true    }}] [$flop getName]"
        incr position
      }
      puts "scan: chain $chain has $length flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
      incr chain
    }
  }
  close $out
}
