# ----------------------------------------------------------------------------
# pdn.tcl  top power grid, M1 to M6 and an M8 and M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9
# ============================================================================
# M7 is left to the signals that cross the slices and to the clock trunk.
# The M6 straps of the two rails stand 2.7 um apart, as in the slice, so that
# a via stack with its M9 landing fits on every strap. The stacks from M6 up
# to the mesh, to the slices' pins and over the register files are drawn by
# supply.tcl after this script, since pdngen's stacks widen M7 beyond the
# kit's limit and set their V6 cuts too close. Without those joins pdngen
# would end the mesh at its last crossing, short of the edge channels, so
# the mesh reaches the core's edges.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe  -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core_grid -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe  -grid core_grid -layer M8 -width $::env(TOP_MESH_WIDTH_UM) \
  -spacing [expr { $::env(TOP_MESH_PITCH_UM) / 2 - $::env(TOP_MESH_WIDTH_UM) }] \
  -pitch $::env(TOP_MESH_PITCH_UM) -offset $::env(TOP_MESH_OFFSET_UM) -extend_to_boundary
add_pdn_stripe  -grid core_grid -layer M9 -width $::env(TOP_MESH_WIDTH_UM) \
  -spacing [expr { $::env(TOP_MESH_PITCH_UM) / 2 - $::env(TOP_MESH_WIDTH_UM) }] \
  -pitch $::env(TOP_MESH_PITCH_UM) -offset $::env(TOP_MESH_OFFSET_UM) -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $::env(TOP_MESH_CUT_PITCH_UM)

# ============================================================================
# Drain-buffer macros: M5 straps of their own over the M4 rails, joined to M6
# ============================================================================
# With only the core straps crossing them, the drain buffer's register files
# dropped 5.1% of the supply. As in the slice, each gets M5 straps every
# 0.54 um, and the core grid reaches the macro's edge.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0 0 0 0}
add_pdn_stripe  -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
