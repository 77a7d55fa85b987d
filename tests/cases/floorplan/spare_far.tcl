# ----------------------------------------------------------------------------
# spare_far.tcl  case with every island moved to one corner
# ----------------------------------------------------------------------------
# Every spare is moved to the core's north-east corner, far from the flops
# in the south rows.
# stage: final
# expect: spare_reach
# settings: SPARE_ISLANDS=4
set case_spares 1
proc mutate { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setLocation [expr { [$core xMax] - 2000 }] [expr { [$core yMax] - 2000 }]
    }
  }
}
