# ----------------------------------------------------------------------------
# pins.tcl  slice pin placement by edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc bus { name first last } {
  set names {}
  if { $first <= $last } {
    for { set bit $first } { $bit <= $last } { incr bit } {
      lappend names "$name\[$bit\]"
    }
  } else {
    for { set bit $first } { $bit >= $last } { incr bit -1 } {
      lappend names "$name\[$bit\]"
    }
  }
  return $names
}

# Pins go in the order given, from start to end along the edge, one pitch
# apart and taking the layers in turn.
proc place_edge_pins { names edge layers start pitch } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set index 0
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      error "pin $name is not a port of [$block getName]"
    }
    set layer    [lindex $layers [expr { $index % [llength $layers] }]]
    set position [expr { $start + $index * $pitch }]
    switch $edge {
      south { set location [list $position [um [$die yMin]]] }
      north { set location [list $position [um [$die yMax]]] }
      west  { set location [list [um [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Pins snap to the tracks of their layer, which is expected here.
suppress_message PPL 70

# ============================================================================
# South: observation in lane order
# ============================================================================
set lanes {}
for { set lane 0 } { $lane < 32 } { incr lane } {
  if { $lane == 16 } {
    lappend lanes obs_valid {*}[bus obs_warp 0 8] {*}[bus obs_op 0 3]
  }
  lappend lanes "obs_mask\[$lane\]" {*}[bus obs_addr [expr { 48 * $lane }] [expr { 48 * $lane + 47 }]]
}
set south_pitch [expr { ([um [$core xMax]] - [um [$core xMin]]) / [llength $lanes] }]
if { $south_pitch < $::env(PIN_EDGE_PITCH) } {
  error "south edge gives [format %.3f $south_pitch] um a pin, under $::env(PIN_EDGE_PITCH)"
}
place_edge_pins $lanes south {M3 M5} [expr { [um [$core xMin]] + $south_pitch / 2 }] $south_pitch

# ============================================================================
# North: chunk link around core_clk at the middle
# ============================================================================
set link [concat [bus chunk_data 0 127] [bus chunk_bits 0 8] chunk_valid core_clk \
  chunk_ready chunk_restart [bus chunk_data 128 255]]
set north_pitch 0.144
set middle [expr { ([um [$die xMin]] + [um [$die xMax]]) / 2 }]
set clock_index [lsearch $link core_clk]
place_edge_pins $link north {M3 M5} [expr { $middle - $clock_index * $north_pitch }] $north_pitch

# The clock pin is moved to M5, the layer on which its trunk starts.
place_pin -pin_name core_clk -layer M5 -location [list $middle [um [$die yMax]]] -force_to_die_boundary

# ============================================================================
# West: scan, resets and ring, from the north end down
# ============================================================================
# The ring and reset pins end nearest the north corner, so that at the top
# they lie next to the spine in both the R0 and MX rows. They are all on M4,
# whose tracks the mirrored slices keep at the top.
set control [concat [bus ring_out_data 63 0] ring_out_valid [bus ring_in_data 63 0] \
  ring_in_valid ring_clk ring_rst_n core_rst_n scan_en [bus scan_out 19 0] [bus scan_in 19 0]]
set west_span  [expr { 0.8 * ([um [$core yMax]] - [um [$core yMin]]) }]
set west_pitch [expr { min(0.384, $west_span / [llength $control]) }]
place_edge_pins $control west {M4} [expr { [um [$core yMax]] - 2.0 }] [expr { -$west_pitch }]

unsuppress_message PPL 70

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      puts "Pin [$bterm getName] has no place"
      incr unplaced
    }
  }
}
if { $unplaced > 0 } {
  error "$unplaced pins are not placed"
}
