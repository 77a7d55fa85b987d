# ----------------------------------------------------------------------------
# scan_enable_free.tcl  scan enable freed for its buffer tree
# ----------------------------------------------------------------------------
# The func constraints hold scan_en at 0, and repair passes over a constant
# net, so the case analysis is lifted for this step to give the net its
# buffer tree.
unset_case_analysis [get_ports scan_en]
