# ============================================================================
# scan_eco.tcl : scan outputs gated by scan_en on spare cells
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
read_libraries
read_db $::env(SCAN_ECO_BASE)
read_constraints
use_libraries

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} continue
  set name
}]]
if {[llength $ports] != 21} {
  error "scan_eco: [llength $ports] scan_out ports, 21 expected"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Wire of a net as straight segments, in microns
proc route_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "scan_eco: [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      set last {}
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} { lappend segments [concat $last $point] }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  lmap segment $segments { lmap value $segment { expr {$value / double($::dbu)} } }
}

proc segment_distance {x y segment} {
  lassign $segment x1 y1 x2 y2
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set length [expr {$dx * $dx + $dy * $dy}]
  set t [expr {$length > 0 ? max(0.0, min(1.0, (($x - $x1) * $dx + ($y - $y1) * $dy) / $length)) : 0.0}]
  expr {hypot($x - $x1 - $t * $dx, $y - $y1 - $t * $dy)}
}

proc route_distance {x y segments} {
  set best Inf
  foreach segment $segments {
    set best [expr {min($best, [segment_distance $x $y $segment])}]
  }
  return $best
}

proc centre_um {inst} {
  lassign [box_centre $inst] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tie_net {net} {
  set driver [driver_of $net]
  expr {$driver ne "" && [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}
}

# A spare is a logic cell whose inputs are all on tie cells and whose
# output drives nothing
proc free_spare {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![tie_net $net]} { return 0 }
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    }
  }
  expr {$inputs > 0}
}

# A spare's output net loads nothing, and goes once the output leaves it
proc release_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Nets of scan_en's buffer tree, without inversion
proc scan_enable_nets {} {
  set queue [list [[$::block findBTerm scan_en] getNet]]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Spares that make an AND
# ----------------------------------------------------------------------------
# Sign-off wants a buffer or an inverter at every port, so each gate drives
# the port through a second spare of its cluster. NAND2, and AOI22 or OAI22
# with their second AND or OR on the tie-low cell, go before an inverter.
# AND2 and AO21, with its OR input on the tie, go before BUFx4 and BUFx2.
set spares {}
foreach inst [$block getInsts] {
  if {[free_spare $inst]} { lappend spares $inst }
}
set by_kind {}
foreach inst $spares {
  set cell [[$inst getMaster] getName]
  foreach {pattern kind} {AND2x* and AO21x* ao21 NAND2x* nand AOI22x* aoi22 OAI22x* oai22
                          INVx* inv BUFx2_* buf BUFx4_* bufx} {
    if {[string match $pattern $cell]} { dict lappend by_kind $kind $inst }
  }
}
puts "scan_eco: [llength $spares] free spares, [join [lmap {kind list} $by_kind { list $kind [llength $list] }] {, }]"

# Pin use of each kind: chain input, scan_en input, output
set pin_use {
  and   {A B Y}
  ao21  {A1 A2 Y}
  nand  {A B Y}
  aoi22 {A1 A2 Y}
  oai22 {A1 B1 Y}
}
set inverting {nand aoi22 oai22}

# Nearest free cell of a pool to a gate, within its cluster
proc cluster_partner {gate pool} {
  lassign [centre_um $gate] x y
  set partner ""
  set gap 10.0
  foreach cell $pool {
    lassign [centre_um $cell] cx cy
    set apart [expr {hypot($cx - $x, $cy - $y)}]
    if {$apart < $gap} { set gap $apart; set partner $cell }
  }
  return $partner
}

proc kind_list {kind} {
  expr {[dict exists $::by_kind $kind] ? [dict get $::by_kind $kind] : {}}
}

# Candidate pairs, each port driver given to one gate only
set pools [dict create inv [kind_list inv] buf [kind_list buf] bufx [kind_list bufx]]
set candidates {}
foreach {kind driver} {nand inv aoi22 inv oai22 inv and bufx ao21 buf} {
  foreach gate [kind_list $kind] {
    set partner [cluster_partner $gate [dict get $pools $driver]]
    if {$partner eq ""} continue
    dict set pools $driver [lsearch -all -inline -not -exact [dict get $pools $driver] $partner]
    lappend candidates [list $kind [list $gate $partner]]
  }
}

# Wire that a cell can drive to a port within the slew limit, from the
# first trial: AO22x1 reached 366 ps over 100 um and 530 ps over 132 um
proc reach_um {cell} {
  set master [[$cell getMaster] getName]
  if {[string match BUFx4* $master]} { return 250.0 }
  if {[string match *x1_* $master]} { return 75.0 }
  return 140.0
}

proc port_gap {cell port} {
  lassign [centre_um $cell] x y
  set box [[$::block findBTerm $port] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  expr {abs($x - $px) + abs($y - $py)}
}

# Cost of a port on a candidate: the gate's distance to the chain's route
# and a quarter of the output wire to the port. A driver that cannot reach
# the port within the slew limit costs 1e6.
set rows [llength $ports]
set columns [llength $candidates]
if {$columns < $rows} {
  error "scan_eco: $columns spare pairs for $rows scan outputs"
}
for {set i 1} {$i <= $rows} {incr i} {
  set port [lindex $ports [expr {$i - 1}]]
  set segments [route_segments [[$block findBTerm $port] getNet]]
  for {set j 1} {$j <= $columns} {incr j} {
    lassign [lindex $candidates [expr {$j - 1}]] kind cells
    lassign [centre_um [lindex $cells 0]] x y
    set route_gap($i,$j) [route_distance $x $y $segments]
    set wire [port_gap [lindex $cells end] $port]
    set cost($i,$j) 1e6
    if {$wire <= [reach_um [lindex $cells end]]} {
      set cost($i,$j) [expr {$route_gap($i,$j) + 0.25 * $wire}]
    }
  }
}

# Least total cost, by the Hungarian method
for {set j 0} {$j <= $columns} {incr j} { set v($j) 0.0; set owner($j) 0; set way($j) 0 }
for {set i 0} {$i <= $rows} {incr i} { set u($i) 0.0 }
for {set i 1} {$i <= $rows} {incr i} {
  set owner(0) $i
  set j0 0
  for {set j 0} {$j <= $columns} {incr j} { set least($j) Inf; set done($j) 0 }
  while {1} {
    set done($j0) 1
    set i0 $owner($j0)
    set delta Inf
    set j1 0
    for {set j 1} {$j <= $columns} {incr j} {
      if {$done($j)} continue
      set reduced [expr {$cost($i0,$j) - $u($i0) - $v($j)}]
      if {$reduced < $least($j)} { set least($j) $reduced; set way($j) $j0 }
      if {$least($j) < $delta} { set delta $least($j); set j1 $j }
    }
    for {set j 0} {$j <= $columns} {incr j} {
      if {$done($j)} {
        set u($owner($j)) [expr {$u($owner($j)) + $delta}]
        set v($j) [expr {$v($j) - $delta}]
      } else {
        set least($j) [expr {$least($j) - $delta}]
      }
    }
    set j0 $j1
    if {$owner($j0) == 0} break
  }
  while {$j0 != 0} {
    set j1 $way($j0)
    set owner($j0) $owner($j1)
    set j0 $j1
  }
}

set plan {}
for {set j 1} {$j <= $columns} {incr j} {
  if {$owner($j) == 0} continue
  set i $owner($j)
  set port [lindex $ports [expr {$i - 1}]]
  if {$cost($i,$j) >= 1e6} {
    error "scan_eco: no spare within reach can drive $port"
  }
  set kind [lindex $candidates [expr {$j - 1}] 0]
  dict set plan $port [list $kind [lindex $candidates [expr {$j - 1}] 1] $route_gap($i,$j)]
}
if {[dict size $plan] != $rows} {
  error "scan_eco: spares found for [dict size $plan] of $rows scan outputs"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The port keeps its net, so its name and pin stay. The chain's last driver
# moves to a new net that feeds the spare, and the spare drives the port's
# net. Each spare input that is used leaves its tie net.
# Spares and their tie nets are held against repair. The hold is lifted
# for the rewiring and set again after it.
set held_cells {}
set held_nets {}
foreach {port entry} $plan {
  foreach cell [lindex $entry 1] {
    lappend held_cells $cell
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} { dict set held_nets [$net getName] 1 }
    }
  }
}
foreach cell $held_cells { $cell setDoNotTouch 0 }
foreach name [dict keys $held_nets] { [$block findNet $name] setDoNotTouch 0 }

set enable_nets [scan_enable_nets]
set changed {}
set records {}
foreach port $ports {
  lassign [dict get $plan $port] kind cells distance
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver_of $port_net]
  if {$driver eq ""} {
    error "scan_eco: $port has no driver"
  }
  set index [regsub -all {\D} $port ""]
  set chain_net [odb::dbNet_create $block scan_out_chain_$index]
  $driver disconnect
  $driver connect $chain_net
  dict set changed [$port_net getName] $port_net
  dict set changed [$chain_net getName] $chain_net

  set gate [lindex $cells 0]
  lassign [centre_um $gate] x y
  set enable ""
  set enable_distance Inf
  foreach net $enable_nets {
    set apart [route_distance $x $y [route_segments $net]]
    if {$apart < $enable_distance} { set enable_distance $apart; set enable $net }
  }

  lassign [dict get $pin_use $kind] chain_pin enable_pin out_pin
  foreach pin [list $chain_pin $enable_pin] new [list $chain_net $enable] {
    set iterm [$gate findITerm $pin]
    set tie [$iterm getNet]
    dict set changed [$tie getName] $tie
    $iterm disconnect
    $iterm connect $new
  }
  dict set changed [$enable getName] $enable
  set out [$gate findITerm $out_pin]
  release_output $out

  if {[llength $cells] > 1} {
    set second [lindex $cells 1]
    set middle [odb::dbNet_create $block scan_out_gate_$index]
    $out connect $middle
    set second_in [$second findITerm A]
    set tie [$second_in getNet]
    dict set changed [$tie getName] $tie
    $second_in disconnect
    $second_in connect $middle
    set second_out [$second findITerm Y]
    release_output $second_out
    $second_out connect $port_net
    dict set changed [$middle getName] $middle
  } else {
    $out connect $port_net
  }

  foreach cell $cells {
    set role [expr {$kind in $inverting ? "nand of chain and scan_en" : "and of chain and scan_en"}]
    if {$cell ne $gate} {
      set role [expr {$kind in $inverting ? "inverter after the nand" : "buffer after the and"}]
    }
    lassign [centre_um $cell] cx cy
    set pins [lmap iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      list [[$iterm getMTerm] getName] [$net getName]
    }]
    lappend records [list $port [$cell getName] [[$cell getMaster] getName] $role \
      [format %.3f $cx] [format %.3f $cy] [format %.1f $distance] [$enable getName] [format %.1f $enable_distance] $pins]
  }
}

foreach cell $held_cells { $cell setDoNotTouch 1 }
foreach name [dict keys $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name [dict keys $changed] {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/7_1_scan_eco.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

check_placement
save_stage 7_1_scan_eco

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set out [open $build_dir/reports/scan_eco_spares.tsv w]
puts $out [join {port spare cell function x_um y_um route_distance_um scan_en_net scan_en_distance_um pins} \t]
foreach record $records {
  puts $out [join [concat [lrange $record 0 end-1] [list [join [lmap pair [lindex $record end] { join $pair = }] " "]]] \t]
}
close $out
set out [open $build_dir/reports/scan_eco_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
puts "scan_eco: [llength $records] spares used, [dict size $changed] nets changed"
