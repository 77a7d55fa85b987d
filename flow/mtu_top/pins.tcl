# ----------------------------------------------------------------------------
# pins.tcl  top pin placement by edge
# ----------------------------------------------------------------------------
source [file dirname [info script]]/geometry.tcl

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set geometry [top_geometry]
set slice    [[ord::get_db] findMaster mtu_slice]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1

# Pins snap to the tracks of their layer, which is expected here.
suppress_message PPL 70

# ============================================================================
# Observation: each port straight across the channel from its slice's pin
# ============================================================================
# Slices 0 and 1 face the south edge, slices 2 and 3 (mirrored in y) the
# north edge. Mirroring in y keeps each pin's x.
foreach position [dict get $geometry slices] index {0 1 2 3} {
  lassign $position slice_x slice_y orientation
  set edge_y [expr { $orientation == "R0" ? $die_y0 : $die_y1 }]
  foreach mterm [$slice getMTerms] {
    set name [$mterm getName]
    if { ![string match obs_* $name] } {
      continue
    }
    set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x     [expr { $slice_x + ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set layer [[$box getTechLayer] getName]
    set port  [string map [list obs_ "obs${index}_"] $name]
    if { [$block findBTerm $port] == "NULL" } {
      error "pin $port is not a port of mtu_top"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $edge_y] -force_to_die_boundary
  }
}

# ============================================================================
# West: trace port, clocks and resets, ring and scan, from south to north
# ============================================================================
proc bus { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set west [concat [bus trace_tdata 0 255] trace_tvalid trace_tlast trace_tready \
  trace_rst_n trace_clk core_clk core_rst_n ring_clk ring_rst_n \
  ring_in_valid [bus ring_in_data 0 63] ring_out_valid [bus ring_out_data 0 63] \
  scan_en [bus scan_in 0 84] [bus scan_out 0 84]]
set span  [expr { $die_y1 - $die_y0 - 8.0 }]
set pitch [expr { $span / [llength $west] }]
set index 0
foreach name $west {
  if { [$block findBTerm $name] == "NULL" } {
    error "pin $name is not a port of mtu_top"
  }
  set layer [lindex {M4 M6} [expr { $index % 2 }]]
  # The clock pins take M6, on which their trunks start.
  if { $name in {core_clk trace_clk ring_clk} } {
    set layer M6
  }
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list $die_x0 [expr { $die_y0 + 4.0 + ($index + 0.5) * $pitch }]]
  incr index
}
unsuppress_message PPL 70

set unplaced {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "[llength $unplaced] pins are not placed, such as [lrange $unplaced 0 4]"
}
