# ----------------------------------------------------------------------------
# good.tcl  case that meets every target
# ----------------------------------------------------------------------------
# A layout that meets every target.
# stage: floorplan placed
# expect: pass
