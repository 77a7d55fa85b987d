# ----------------------------------------------------------------------------
# spare_one_flop.tcl  case with a plan of one spare flop an island
# ----------------------------------------------------------------------------
# The islands follow a plan of a single flop each, below the floor of two.
# stage: final
# expect: spare_mix
# settings: SPARE_ISLANDS=4 SPARE_MIX=SDFHx1_ASAP7_75t_R:1
set case_spares 1
