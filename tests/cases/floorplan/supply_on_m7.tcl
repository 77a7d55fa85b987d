# ----------------------------------------------------------------------------
# supply_on_m7.tcl  case with a supply strap on M7
# ----------------------------------------------------------------------------
# A supply strap is drawn on M7, above the slice's top layer.
# stage: floorplan
# expect: supply_layers
proc mutate { } {
  set block [ord::get_db_block]
  set net   [$block findNet VDD]
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [[[ord::get_db] getTech] findLayer M7]
  odb::dbSBox_create $swire $layer 2000 2000 2400 40000 STRIPE
}
