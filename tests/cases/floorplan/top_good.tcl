# ----------------------------------------------------------------------------
# top_good.tcl  top case that meets every target
# ----------------------------------------------------------------------------
# A top layout that meets every target.
# level: mtu_top
# stage: floorplan placed
# expect: pass
