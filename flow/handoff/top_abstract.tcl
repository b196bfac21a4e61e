# ============================================================================
# top_abstract.tcl : top abstract, supply straps and power netlist
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set work $::env(HANDOFF_WORK)
file mkdir $work

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The abstract leaves the keep-out open below M8, so the database must hold
# nothing there: no instance and no wire of any net on M1 to M7.
set size    [expr {round($keepout_size * $dbu)}]
set keep_x0 [expr {[$die xMax] - $size}]
set keep_y0 [$die yMin]
set keep_x1 [$die xMax]
set keep_y1 [expr {[$die yMin] + $size}]
set open_layers {M1 M2 M3 M4 M5 M6 M7}

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $keep_x0 && [$box yMin] == $keep_y0 && [$box xMax] == $keep_x1 && [$box yMax] == $keep_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
if {[lsort $blocked] ne [lsort $open_layers]} {
  error "top_abstract: keep-out blocked on {$blocked}, expected {$open_layers}"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend intruders [$inst getName]
  }
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $open_layers && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders "[$net getName] on $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[overlaps $shape $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      lappend intruders [$net getName]
    }
  }
}
if {[llength $intruders]} {
  error "top_abstract: [llength [lsort -unique $intruders]] objects in the keep-out: [lrange [lsort -unique $intruders] 0 9]"
}
puts "top_abstract: keep-out clear below M8"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef

# ----------------------------------------------------------------------------
# Supply straps on M8 and M9
# ----------------------------------------------------------------------------
set straps [open $work/$design.straps.csv w]
puts $straps "net,layer,x0,y0,x1,y1"
foreach net {VDD VDD_P23 VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $straps [join [list $net $layer [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]] ,]
    }
  }
}
close $straps

set outline [open $work/$design.outline.csv w]
puts $outline "name,x0,y0,x1,y1"
puts $outline [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] ,]
puts $outline [join [list keepout [microns $keep_x0] [microns $keep_y0] [microns $keep_x1] [microns $keep_y1]] ,]
close $outline

# ----------------------------------------------------------------------------
# Port supplies
# ----------------------------------------------------------------------------
# A port takes the supply of the cells on its net. A port wired straight to
# a slice on VDD_P23 would relate to that supply, so none is assumed.
proc supply_of {inst type} {
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq $type && [$term getNet] ne "NULL"} {
      return [[$term getNet] getName]
    }
  }
  return ""
}

set ports [open $work/$design.ports.csv w]
puts $ports "port,direction,power,ground,cells"
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set powers {}
  set grounds {}
  set cells 0
  set net [$term getNet]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend powers [supply_of $inst POWER]
      lappend grounds [supply_of $inst GROUND]
      incr cells
    }
  }
  puts $ports [join [list [$term getName] [string tolower [$term getIoType]] \
    [join [lsort -unique $powers] " "] [join [lsort -unique $grounds] " "] $cells] ,]
}
close $ports

# ----------------------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------------------
write_verilog -include_pwr_gnd -remove_cells [concat $tap_master $fill_cells] $work/${design}_pg.v
