# ----------------------------------------------------------------------------
# keep_out_setting.tcl  case with a macro keep-out below 2 um
# ----------------------------------------------------------------------------
# The macro keep-out is set below the least of 2 um.
# stage: floorplan
# expect: keep_out_setting
# settings: MACRO_ROWS_HALO_X=1
