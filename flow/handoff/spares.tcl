# ============================================================================
# spares.tcl : spare cells of one finished level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(HANDOFF_DB)

if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
if {![info exists spare_regions]} {
  set spare_regions {}
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Name, cell, origin, supplies and region of each spare instance, the
# region being the word after the prefix where the settings list it. A
# spare whose output reaches another pin or a port has been used by a fix
# and is no longer free. Tie cells are listed as ties.
set file [open $::env(HANDOFF_SPARES) w]
puts $file "instance,cell,x_um,y_um,orientation,power,ground,region,use"
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $spare_prefix* $name]} continue
  set power ""
  set ground ""
  set use free
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    switch [[$term getMTerm] getSigType] {
      POWER  { set power [$net getName] }
      GROUND { set ground [$net getName] }
    }
    if {[$term isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set use used
    }
  }
  set cell [[$inst getMaster] getName]
  if {[string match TIE* $cell]} {
    set use tie
  }
  set region ""
  set word [lindex [split [string range $name [string length $spare_prefix] end] _] 0]
  if {$word in $spare_regions} {
    set region $word
  }
  lassign [$inst getLocation] x y
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" $name $cell \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}] [$inst getOrient] $power $ground $region $use]
  incr count
}
close $file
puts "spares: $count instances named $spare_prefix* in $design"
