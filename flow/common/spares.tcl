# ============================================================================
# spares.tcl : spare cell clusters for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [plain_name $inst]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc spare_flop {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# Placed standard cells that carry logic, spares left out
proc logic_cell {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![string match $::spare_prefix* [plain_name $inst]]}
}

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A pattern names a module's cells, or with port: the cells on the nets of
# the ports it matches and one stage further in
proc region_members {patterns} {
  set block [ord::get_db_block]
  set members {}
  foreach pattern $patterns {
    if {[string match port:* $pattern]} {
      set ports [string range $pattern 5 end]
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![string match $ports [plain_name $bterm]] || $net eq "NULL"} continue
        foreach term [$net getITerms] {
          set inst [$term getInst]
          if {![logic_cell $inst]} continue
          dict set members [$inst getName] $inst
          foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || $next eq $net || [$next isSpecial]} continue
            foreach far [$next getITerms] {
              if {[logic_cell [$far getInst]]} {
                dict set members [[$far getInst] getName] [$far getInst]
              }
            }
          }
        }
      }
    } else {
      foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {([string match $pattern $name] || [string match $pattern.* $name]) && [logic_cell $inst]} {
          dict set members [$inst getName] $inst
        }
      }
    }
  }
  dict values $members
}

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# Grid points at the pitch over the points' box, centred on it, each kept
# only where a point lies within half a pitch of it in x and in y
proc grid_points {points pitch} {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set x_low [lindex $xs 0]
  set y_low [lindex $ys 0]
  set width  [expr {[lindex $xs end] - $x_low}]
  set height [expr {[lindex $ys end] - $y_low}]
  set columns [expr {max(1, int(ceil($width / $pitch)))}]
  set rows    [expr {max(1, int(ceil($height / $pitch)))}]
  set x_first [expr {$x_low + ($width - ($columns - 1) * $pitch) / 2.0}]
  set y_first [expr {$y_low + ($height - ($rows - 1) * $pitch) / 2.0}]
  set half [expr {$pitch / 2.0}]
  set grid {}
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {$x_first + $column * $pitch}]
    for {set row 0} {$row < $rows} {incr row} {
      set gy [expr {$y_first + $row * $pitch}]
      foreach point $points {
        lassign $point px py
        if {abs($px - $gx) <= $half && abs($py - $gy) <= $half} {
          lappend grid [list $gx $gy]
          break
        }
      }
    }
  }
  return $grid
}

proc near_grid {point grid half} {
  lassign $point px py
  foreach node $grid {
    lassign $node gx gy
    if {abs($px - $gx) <= $half && abs($py - $gy) <= $half} { return 1 }
  }
  return 0
}

# Macros, placement blockages and power domain regions, in um
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  lmap box $boxes {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
  }
}

# A grid point inside an obstacle moves just past that obstacle's nearest
# edge, and then into the core
proc free_point {x y obstacles core} {
  set step 0.6
  for {set pass 0} {$pass < 8} {incr pass} {
    set inside ""
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} break
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    lassign $core cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0 + $step), $cx1 - $step)}]
    set y [expr {min(max($y, $cy0 + $step), $cy1 - $step)}]
  }
  list $x $y
}

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# Every input is tied, the set and reset pins high and the rest low, the
# clock pin too, and every output stays open
proc add_cluster {name x y} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set cells {}
  set nets  {}
  foreach {level master} [list low $::spare_tie_low high $::spare_tie_high] {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie[string range $level 0 1]]
    set net [odb::dbNet_create $block ${name}_$level]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} { $term connect $net }
    }
    dict set tie_net $level $net
    lappend cells $tie
    lappend nets $net
  }
  foreach {type master count} $::spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] ${name}_$type$n]
      foreach term [[lindex $cells end] getITerms] {
        if {![$term isInputSignal]} continue
        set level [expr {[[$term getMTerm] getName] in $::spare_high_pins ? "high" : "low"}]
        $term connect [dict get $tie_net $level]
      }
    }
  }
  foreach cell $cells {
    set master [$cell getMaster]
    $cell setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
  list $cells $nets
}

proc logic_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set half  [expr {$::spare_pitch / 2.0}]
  if {[llength [spare_insts]]} {
    error "spares: the design already holds cells named $::spare_prefix*"
  }
  set cells_before [llength [lsearch -all -inline -not -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] TAPCELL*]]
  set area_before  [logic_area]

  # Grid points, region by region, where earlier clusters do not yet reach
  set clusters {}
  set taken {}
  set members {}
  foreach region $::spare_regions {
    set cells [region_members [set ::spare_$region]]
    if {![llength $cells]} {
      error "spares: region $region matches no cells"
    }
    set points [lmap inst $cells { centre_um $inst }]
    dict set members $region $points
    set open [lmap point $points { expr {[near_grid $point $taken $half] ? [continue] : $point} }]
    set grid {}
    if {[llength $open]} {
      set grid [grid_points $open $::spare_pitch]
    }
    foreach node $grid {
      lappend clusters [list $region {*}$node]
    }
    lappend taken {*}$grid
    puts [format "spares: %-10s %6d cells, %d new grid points" $region [llength $cells] [llength $grid]]
  }

  # Clusters at their free points, other cells locked for legalization
  set core [$block getCoreArea]
  set core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
  set obstacles [spare_obstacles]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  set spare_cells {}
  set spare_nets  {}
  foreach cluster $clusters {
    lassign $cluster region gx gy
    lassign [free_point $gx $gy $obstacles $core] x y
    lassign [add_cluster $::spare_prefix${region}_$index $x $y] cells nets
    foreach cell $cells {
      lappend spare_cells [list $cell $region $gx $gy]
    }
    lappend spare_nets {*}$nets
    incr index
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Spares are placed FIRM, so that later legalization leaves them where a
  # metal-only fix will find them
  foreach entry $spare_cells {
    [lindex $entry 0] setPlacementStatus FIRM
  }

  # Kept from repair. Flops stay free until the clock tree is built.
  set held [lmap entry $spare_cells { expr {[spare_flop [lindex $entry 0]] ? [continue] : [plain_name [lindex $entry 0]]} }]
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets [lmap net $spare_nets { plain_name $net }]]

  # Supplies
  foreach entry $spare_cells {
    set cell [lindex $entry 0]
    foreach {pin supply} {VDD VDD VSS VSS} {
      set net [[$cell findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        error "spares: [plain_name $cell] $pin is not on $supply"
      }
    }
  }

  spare_report $spare_cells $members [llength $clusters] $cells_before $area_before
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc spare_report {spare_cells members clusters cells_before area_before} {
  set types [concat tielo tiehi [lmap {type master count} $::spare_mix { set type }]]
  set masters [concat [list $::spare_tie_low $::spare_tie_high] [lmap {type master count} $::spare_mix { set master }]]
  set counts {}
  set places {}
  set worst_move 0.0
  set moves {}
  foreach entry $spare_cells {
    lassign $entry cell region gx gy
    regexp {^(.*)_([a-z]+)\d*$} [plain_name $cell] -> cluster type
    dict incr counts "$region $type"
    dict lappend places $type [centre_um $cell]
    lassign [centre_um $cell] x y
    set move [expr {abs($x - $gx) + abs($y - $gy)}]
    set worst_move [expr {max($worst_move, $move)}]
    if {![dict exists $moves $cluster] || [lindex [dict get $moves $cluster] 2] < $move} {
      dict set moves $cluster [list $gx $gy $move]
    }
  }

  set file [open $::build_dir/reports/3_4_spares.rpt w]
  set added [llength $spare_cells]
  puts $file [format "%-26s %s" "Spare prefix" $::spare_prefix]
  puts $file [format "%-26s %.1f um" "Grid pitch" $::spare_pitch]
  puts $file [format "%-26s %.1f um, x plus y" "Distance limit" $::spare_distance]
  puts $file [format "%-26s %d" "Clusters" $clusters]
  puts $file [format "%-26s %d of %d cells, %.2f%%" "Spare cells" $added [expr {$cells_before + $added}] \
    [expr {100.0 * $added / ($cells_before + $added)}]]
  puts $file [format "%-26s %.1f um2 before, %.1f um2 after (+%.2f%%)" "Standard cell area" $area_before [logic_area] \
    [expr {100.0 * ([logic_area] - $area_before) / $area_before}]]
  puts $file [format "%-26s %.2f um" "Worst move from grid" $worst_move]
  puts $file ""

  set header [format "%-8s %-26s" type master]
  foreach region $::spare_regions { append header [format " %9s" $region] }
  puts $file "$header [format %9s total]"
  foreach type $types master $masters {
    set line [format "%-8s %-26s" $type $master]
    set total 0
    foreach region $::spare_regions {
      set count [expr {[dict exists $counts "$region $type"] ? [dict get $counts "$region $type"] : 0}]
      append line [format " %9d" $count]
      incr total $count
    }
    puts $file "$line [format %9d $total]"
  }
  puts $file ""

  # Worst distance from a region's cells to the nearest spare of each type
  set header [format "%-8s" "worst um"]
  foreach region $::spare_regions { append header [format " %9s" $region] }
  puts $file $header
  set failures 0
  foreach type [lrange $types 2 end] {
    set line [format "%-8s" $type]
    foreach region $::spare_regions {
      set worst 0.0
      foreach point [dict get $members $region] {
        lassign $point px py
        set best 1e30
        foreach place [dict get $places $type] {
          lassign $place sx sy
          set best [expr {min($best, abs($px - $sx) + abs($py - $sy))}]
        }
        set worst [expr {max($worst, $best)}]
      }
      append line [format " %9.1f" $worst]
      if {$worst > $::spare_distance} { incr failures }
    }
    puts $file $line
  }
  puts $file ""

  puts $file [format "%-22s %9s %9s %9s" cluster "grid x" "grid y" "worst um"]
  dict for {cluster move} $moves {
    puts $file [format "%-22s %9.2f %9.2f %9.2f" $cluster {*}$move]
  }
  close $file
  puts [exec cat $::build_dir/reports/3_4_spares.rpt]
  if {$failures} {
    error "spares: $failures region and type pairs beyond $::spare_distance um"
  }
}

# Spare flops are held once the clock tree is built, because a held flop
# stops the tree builder
proc hold_spare_flops {} {
  set flops [lmap inst [spare_insts] { expr {[spare_flop $inst] ? [plain_name $inst] : [continue]} }]
  if {[llength $flops]} {
    set_dont_touch [get_cells $flops]
  }
  puts "spares: [llength $flops] spare flops held"
}
