# ----------------------------------------------------------------------------
# macro_edges.tcl  M5 blocked along the register files' pin edges
# ----------------------------------------------------------------------------
# Where an M5 track falls inside the narrow M4 strip along a register file's
# pin edge, the router reaches the pins by vias there, which break the corner
# spacing to the ends of the macro's M4 supply rails. M5 is blocked along
# each pin edge, so that the pins are reached on M4 from outside.
proc block_pin_edge { inst } {
  set block [ord::get_db_block]
  set box   [$inst getBBox]
  set x 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isSpecial] || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr { $x + ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    incr count
  }
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set edge [expr { $x / $count < $middle ? [$box xMin] : [$box xMax] }]
  set units [$block getDbUnitsPerMicron]
  set inside  [expr { round($::env(MACRO_EDGE_BLOCK_UM) * $units) }]
  set outside [expr { round(0.1 * $units) }]
  set layer [[[ord::get_db] getTech] findLayer M5]
  if { $edge == [$box xMin] } {
    odb::dbObstruction_create $block $layer [expr { $edge - $outside }] [$box yMin] \
      [expr { $edge + $inside }] [$box yMax]
  } else {
    odb::dbObstruction_create $block $layer [expr { $edge - $inside }] [$box yMin] \
      [expr { $edge + $outside }] [$box yMax]
  }
}
