# ----------------------------------------------------------------------------
# write_def.tcl  a stage's database as DEF
# ----------------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
