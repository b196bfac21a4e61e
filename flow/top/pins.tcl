# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_physical
read_db $::build_dir/2_3_grid.odb

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc ports_like {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc span {range} {
  return [format "%.3f-%.3f" {*}$range]
}

proc inst_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
}

# ----------------------------------------------------------------------------
# Events, south under each slice
# ----------------------------------------------------------------------------
set index 0
foreach name $slice_instances {
  lassign [inst_box $name] x0 y0 x1 y1
  set_io_pin_constraint -pin_names [ports_like [list ev${index}_*]] -region bottom:[span [list $x0 $x1]]
  incr index
}
set slice_top $y1

# ----------------------------------------------------------------------------
# Notifications, east above the keep-out
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_like {m_axis_*}] \
  -region right:[span [list [expr {$keepout_size + 2.0}] [expr {$die_h - 2.0}]]]

# ----------------------------------------------------------------------------
# AHB, power controller and scan, west beside the band
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_like {h* pmc_* scan_*}] \
  -region left:[span [list [expr {$slice_top + 0.5}] [expr {$die_h - 0.5}]]]

# ----------------------------------------------------------------------------
# Core clock and reset, north centre
# ----------------------------------------------------------------------------
set centre [expr {$die_w / 2}]
set_io_pin_constraint -pin_names [ports_like {clk rst_n}] \
  -region top:[span [list [expr {$centre - $pin_clock_span / 2}] [expr {$centre + $pin_clock_span / 2}]]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude right:0-[expr {$keepout_size + 1.0}] \
  -exclude bottom:[expr {$die_w - $keepout_size - 1.0}]-$die_w

save_stage 2_4_pins
