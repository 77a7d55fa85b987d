# ----------------------------------------------------------------------------
# resize_pre.tcl  spare cells and scan enable ahead of repair
# ----------------------------------------------------------------------------
source $::env(LAYOUT_SCRIPTS)/spare_cells.tcl
source $::env(LAYOUT_SCRIPTS)/scan_enable_free.tcl
