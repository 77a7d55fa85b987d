# ----------------------------------------------------------------------------
# final_rc.tcl  M8 and M9 resistance for the final report
# ----------------------------------------------------------------------------
# The platform's RC table stops at M7. The values are those of the kit's
# extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
