# ============================================================================
# sync_stages.tcl : synchronizer stages found, held and placed together
# ============================================================================

namespace eval sync {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A variable of the same name in the global namespace overrides the default
proc sync::setting {name} {
  if {[info exists ::$name]} { return [set ::$name] }
  switch -- $name {
    sync_wrappers     { return {cfe_sync cfe_reset_sync} }
    sync_rtl_files    { return [lsort [glob -nocomplain -directory $::sync::root rtl/*/*.sv]] }
    sync_data_pin     { return D }
    sync_link_depth   { return 6 }
    sync_search_sites { return 40 }
    sync_search_rows  { return 2 }
    default           { error "sync: no setting $name" }
  }
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# Module bodies by name, comments stripped
proc sync::rtl_modules {files} {
  set modules {}
  foreach file $files {
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text { } text
    foreach {- name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
      dict set modules $name $body
    }
  }
  return $modules
}

# Registers of a module: the targets of its nonblocking assignments
proc sync::registers {body} {
  set names {}
  foreach {- name} [regexp -all -inline -line {^\s*(\w+)\s*(?:\[[^\]]*\]\s*)?<=} $body] {
    lappend names $name
  }
  lsort -dictionary -unique $names
}

# Instances of the wrappers under a module, as {path wrapper} pairs. A
# module that the linked design knows as a library cell is a hardened block
# with a level of its own, so the walk does not enter it.
proc sync::wrapper_instances {modules module {prefix ""}} {
  set found {}
  set pattern {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}
  foreach {- master name} [regexp -all -inline $pattern [dict get $modules $module]] {
    if {![dict exists $modules $master]} continue
    set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
    if {$master in [sync::setting sync_wrappers]} {
      lappend found [list $path $master]
    } elseif {[llength [get_lib_cells -quiet */$master]] == 0} {
      lappend found {*}[sync::wrapper_instances $modules $master $path]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# One flop of a register, named after it by synthesis (stage1$_DFF_P_,
# stage1_reg), not a longer name such as stage10
proc sync::register_cells {path register registers} {
  set cells {}
  set prefix "$path.$register"
  foreach cell [get_cells -quiet "$prefix*"] {
    set name [get_full_name $cell]
    set rest [string range $name [string length $prefix] end]
    if {$rest ne "" && ![regexp {^([^A-Za-z0-9_]|_reg)} $rest]} continue
    if {[dict exists $registers $name]} { lappend cells $cell }
  }
  return $cells
}

# Nets and cells from a stage's output back from the next stage's data pin,
# both listed from the first stage onwards
proc sync::trace_back {pin from depth} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  if {[get_full_name $cell] eq $from} { return [list [list $net] {}] }
  if {$depth == 0} { return "" }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set found [sync::trace_back $input $from [expr {$depth - 1}]]
    if {$found ne ""} {
      lassign $found nets cells
      return [list [concat $nets [list $net]] [concat $cells [list $cell]]]
    }
  }
  return ""
}

# Every synchronizer of the linked design, as a list of dicts with name,
# wrapper, stages (cells) and links (one {nets cells} pair between each two
# stages). A wrapper instance without exactly one flop for each of the
# wrapper's registers, or with a stage that does not reach the next, is an
# error.
proc sync::find {top} {
  set modules [sync::rtl_modules [sync::setting sync_rtl_files]]
  if {![dict exists $modules $top]} {
    error "sync: no module $top in the RTL files"
  }
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

  set syncs {}
  foreach item [sync::wrapper_instances $modules $top] {
    lassign $item path wrapper
    set names [sync::registers [dict get $modules $wrapper]]
    if {[llength $names] < 2} {
      error "sync: $wrapper has [llength $names] registers, a synchronizer needs two or more"
    }
    set stages {}
    foreach register $names {
      set cells [sync::register_cells $path $register $registers]
      if {[llength $cells] != 1} {
        error "sync: $path ($wrapper) has [llength $cells] flops for $register, not one"
      }
      lappend stages [lindex $cells 0]
    }
    set links {}
    for {set index 1} {$index < [llength $stages]} {incr index} {
      set from [get_full_name [lindex $stages [expr {$index - 1}]]]
      set to   [lindex $stages $index]
      set data [get_pins -quiet -of_objects $to -filter "name == [sync::setting sync_data_pin]"]
      if {[llength $data] != 1} {
        error "sync: [get_full_name $to] has no data pin [sync::setting sync_data_pin]"
      }
      set link [sync::trace_back $data $from [sync::setting sync_link_depth]]
      if {$link eq ""} {
        error "sync: $from does not reach [get_full_name $to] within [sync::setting sync_link_depth] cells"
      }
      lappend links $link
    }
    lappend syncs [dict create name $path wrapper $wrapper stages $stages links $links]
    puts "sync: $path ($wrapper), stages [join [lmap cell $stages { get_full_name $cell }] {, }]"
  }
  puts "sync: [llength $syncs] synchronizers under $top"
  return $syncs
}

# Flops named as a wrapper's register that no synchronizer found holds: a
# wrapper that the RTL walk missed, in a generate loop for instance
proc sync::strays {syncs} {
  set held {}
  foreach sync $syncs {
    foreach cell [dict get $sync stages] { dict set held [get_full_name $cell] 1 }
  }
  # A level without synchronizers may not list the wrappers' files
  set files [concat [sync::setting sync_rtl_files] [glob -nocomplain -directory $::sync::root rtl/*/*.sv]]
  set modules [sync::rtl_modules [lsort -unique $files]]
  set names {}
  foreach wrapper [sync::setting sync_wrappers] {
    if {![dict exists $modules $wrapper]} {
      error "sync: no RTL for the wrapper $wrapper"
    }
    lappend names {*}[sync::registers [dict get $modules $wrapper]]
  }
  set alternatives [join [lsort -unique $names] |]
  set strays {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $held $name]} continue
    if {[regexp "\\.($alternatives)(\[^A-Za-z0-9_\]|_reg|\$)" $name]} {
      lappend strays $name
    }
  }
  return $strays
}

# Link nets of each synchronizer by name, one list for each link
proc sync::link_nets {syncs} {
  set result {}
  foreach sync $syncs {
    set links {}
    foreach link [dict get $sync links] {
      lappend links [lmap net [lindex $link 0] { get_full_name $net }]
    }
    dict set result [dict get $sync name] $links
  }
  return $result
}

# One line for each link: its nets and the cells on it with their masters
proc sync::report_links {syncs} {
  foreach sync $syncs {
    set index 0
    foreach link [dict get $sync links] {
      lassign $link nets cells
      set cell_text [lmap cell $cells { format "%s (%s)" [get_full_name $cell] [get_property $cell ref_name] }]
      puts [format "sync: %s link %d, nets %s, cells %s" [dict get $sync name] [incr index] \
        [join [lmap net $nets { get_full_name $net }] { }] [expr {[llength $cells] ? [join $cell_text {, }] : "none"}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Link nets, stages and the gates on the links are kept from repair, so no
# buffer lands on a link and each gate stays as synthesized
proc sync::hold_links {syncs} {
  set nets 0
  set cells 0
  foreach sync $syncs {
    foreach cell [dict get $sync stages] {
      set_dont_touch $cell
      incr cells
    }
    foreach link [dict get $sync links] {
      lassign $link link_nets link_cells
      foreach net $link_nets {
        set_dont_touch $net
        incr nets
      }
      foreach cell $link_cells {
        set_dont_touch $cell
        incr cells
      }
    }
  }
  puts "sync: $nets link nets and $cells cells held out of repair"
}

# Cells of a synchronizer in link order: each stage, then the gates on its
# link to the next
proc sync::members {sync} {
  set members {}
  set links [dict get $sync links]
  set index 0
  foreach stage [dict get $sync stages] {
    lappend members [sta::sta_to_db_inst $stage]
    foreach cell [lindex $links $index 1] {
      lappend members [sta::sta_to_db_inst $cell]
    }
    incr index
  }
  return $members
}

proc sync::overlap {a0 a1 b0 b1} {
  expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

# Best spot of a given width near a point: {row x y orient covered}, or
# nothing where every row span in the window is blocked
proc sync::search {rows spans blocked row_height base width anchor_x anchor_y} {
  set best ""
  set best_score ""
  set search_sites [sync::setting sync_search_sites]
  set search_rows  [sync::setting sync_search_rows]
  set anchor_key [expr {int(round(double($anchor_y - $base) / $row_height))}]
  for {set offset -$search_rows} {$offset <= $search_rows} {incr offset} {
    set key [expr {$anchor_key + $offset}]
    if {![dict exists $rows $key]} continue
    foreach segment [dict get $rows $key] {
      lassign $segment x0 x1 y spacing orient
      set start [expr {$x0 + int(round(double($anchor_x - $x0) / $spacing)) * $spacing}]
      for {set step -$search_sites} {$step <= $search_sites} {incr step} {
        set x [expr {$start + $step * $spacing}]
        if {$x < $x0 || $x + $width > $x1} continue
        set clear 1
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {[sync::overlap $x [expr {$x + $width}] $bx0 $bx1] > 0 &&
              [sync::overlap $y [expr {$y + $row_height}] $by0 $by1] > 0} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set covered 0
        if {[dict exists $spans $key]} {
          foreach span [dict get $spans $key] {
            incr covered [sync::overlap $x [expr {$x + $width}] {*}$span]
          }
        }
        set score [expr {10 * $covered + abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best_score eq "" || $score < $best_score} {
          set best_score $score
          set best [list $key $x $y $orient $covered]
        }
      }
    }
  }
  return $best
}

# After global placement, each synchronizer's cells are put abutting in
# one row at the first stage, on the site grid and clear of macros, halos,
# blockages, fixed cells and regions that the first stage is not in. The
# spot within the search window that overlaps the fewest movable cells is
# taken, so detailed placement has little to move. The cells are left
# PLACED for detailed placement to legalize.
proc sync::place_together {syncs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Rows by their index from the lowest
  set row_height ""
  set base ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set height [[$row getSite] getHeight]
    if {$row_height eq "" || $height < $row_height} { set row_height $height }
    if {$base eq "" || $y < $base} { set base $y }
  }
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set key [expr {int(round(double($y - $base) / $row_height))}]
    dict lappend rows $key [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] $y \
      [$row getSpacing] [$row getOrient]]
  }

  # Obstacles and occupied spans
  set members {}
  foreach sync $syncs {
    foreach inst [sync::members $sync] { dict set members $inst 1 }
  }
  set obstacles {}
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lassign $edges x0 y0 x1 y1
        set edges [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
      }
      lappend obstacles $edges
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles $edges
    } elseif {![dict exists $members $inst] && [$inst isPlaced]} {
      set key [expr {int(round(double([$box yMin] - $base) / $row_height))}]
      dict lappend spans $key [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach sync $syncs {
    set cells [sync::members $sync]
    set first [lindex $cells 0]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set anchor_x [[$first getBBox] xMin]
    set anchor_y [[$first getBBox] yMin]

    # Regions that the first stage lies outside of are obstacles too
    set blocked $obstacles
    foreach box $regions {
      lassign $box x0 y0 x1 y1
      if {!($anchor_x >= $x0 && $anchor_x < $x1 && $anchor_y >= $y0 && $anchor_y < $y1)} {
        lappend blocked $box
      }
    }

    # Global placement can leave a cell over a macro, where no row runs.
    # The search then starts again from the nearest row span that the
    # cells fit in.
    set best [sync::search $rows $spans $blocked $row_height $base $width $anchor_x $anchor_y]
    if {$best eq ""} {
      set nearest ""
      dict for {key segments} $rows {
        foreach segment $segments {
          lassign $segment x0 x1 y
          if {$x1 - $x0 < $width} continue
          set x [expr {min(max($anchor_x, $x0), $x1 - $width)}]
          set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
          }
        }
      }
      if {$nearest ne ""} {
        lassign $nearest - x y
        set best [sync::search $rows $spans $blocked $row_height $base $width $x $y]
      }
    }
    if {$best eq ""} {
      error "sync: no free row span of [expr {double($width) / $dbu}] um near [$first getName]"
    }

    lassign $best key x y orient covered
    set moved [expr {double(abs($x - $anchor_x) + abs($y - $anchor_y)) / $dbu}]
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    dict lappend spans $key [list [lindex $best 1] $x]
    puts [format "sync: %s, %d cells side by side at (%.3f, %.3f) um, first stage moved %.3f um, %.3f um over other cells" \
      [dict get $sync name] [llength $cells] [expr {double([lindex $best 1]) / $dbu}] [expr {double($y) / $dbu}] \
      $moved [expr {double($covered) / $dbu}]]
  }
}

# Distance between each two consecutive stages, Manhattan between the lower
# left corners of the cells in um, as {name link distance} triples
proc sync::distances {syncs} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  foreach sync $syncs {
    set stages [lmap cell [dict get $sync stages] { sta::sta_to_db_inst $cell }]
    for {set index 1} {$index < [llength $stages]} {incr index} {
      set a [[lindex $stages [expr {$index - 1}]] getBBox]
      set b [[lindex $stages $index] getBBox]
      set distance [expr {double(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / $dbu}]
      lappend result [list [dict get $sync name] $index $distance]
    }
  }
  return $result
}
