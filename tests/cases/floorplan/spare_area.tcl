# ----------------------------------------------------------------------------
# spare_area.tcl  case with a spare area limit below the islands' share
# ----------------------------------------------------------------------------
# The islands are held to a share of 0.1% of the other cells' area.
# stage: final
# expect: spare_area
# settings: SPARE_ISLANDS=4 SPARE_AREA_SHARE=0.001
set case_spares 1
