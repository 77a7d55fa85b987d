# ----------------------------------------------------------------------------
# spare_spread.tcl  case with half an island moved away
# ----------------------------------------------------------------------------
# The flops and gates of island 1 whose names end in 0 move 20 um north.
# stage: final
# expect: spare_spread
# settings: SPARE_ISLANDS=4
set case_spares 1
proc mutate { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_1_[A-Za-z0-9]+_0$} [$inst getName]] } {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr { $y + 20000 }]
    }
  }
}
