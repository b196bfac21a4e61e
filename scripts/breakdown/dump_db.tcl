# ============================================================================
# dump_db.tcl : instances and nets of one layout database
# ============================================================================
# Make passes BREAKDOWN_DB and BREAKDOWN_INSTANCES, and BREAKDOWN_NETS when
# the nets are wanted too. The router loads one database a session.

read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BREAKDOWN_INSTANCES).tmp w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[expr {double($x) / $dbu}]\t[expr {double($y) / $dbu}]"
}
close $out
file rename -force $::env(BREAKDOWN_INSTANCES).tmp $::env(BREAKDOWN_INSTANCES)

if {[info exists ::env(BREAKDOWN_NETS)] && $::env(BREAKDOWN_NETS) ne ""} {
  set out [open $::env(BREAKDOWN_NETS).tmp w]
  foreach net [$block getNets] {
    set name [$net getName]
    set type [$net getSigType]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      puts $out "$name\t$type\t[[$iterm getInst] getName]\t[$mterm getName]\t[$mterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      puts $out "$name\t$type\tPORT\t[$bterm getName]\t[$bterm getIoType]"
    }
  }
  close $out
  file rename -force $::env(BREAKDOWN_NETS).tmp $::env(BREAKDOWN_NETS)
}
