# ============================================================================
# swap.tcl : replace plain flops by scan flops
# ============================================================================
# The kit's SDFH has the pins of DFFHQN plus SI and SE, so odb can't swap the
# master in place. Each flop is rebuilt under its own name, which keeps the
# register names that sign-off and the equivalence check pair by.

namespace eval scan {}

# The net of a port, made if the netlist left the port unconnected
proc scan::port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan::swap_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan::port_net $enable_port]

  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend skipped "[$inst getName] $name" }
      continue
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set location  [$inst getLocation]
    set status    [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops"
  foreach entry $skipped {
    puts "scan: left off the chains: $entry"
  }
  return $swapped
}
