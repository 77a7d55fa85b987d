# ----------------------------------------------------------------------------
# spare_good.tcl  case with the flow's spare islands
# ----------------------------------------------------------------------------
# The flow's spare islands on the case's placed cells.
# stage: placed final
# expect: pass
# settings: SPARE_ISLANDS=4
set case_spares 1
