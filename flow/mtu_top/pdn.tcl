# ----------------------------------------------------------------------------
# pdn.tcl  top power grid, M1 to M7, joining the slices' M6 pins
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid: rails on M1 and M2, straps on M5, M6 and M7, pins on M7
# ============================================================================
# The V6 cuts between M6 and M7 are spread to 340 x 80 nm, since pdngen's
# default array sets them closer than the kit's via spacing.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe  -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core_grid -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.000
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Slices: the core grid's M7 straps cross each slice and join its M6 pins
# ============================================================================
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells mtu_slice \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Drain-buffer macros: their M4 rails join the M5 straps that cross them
# ============================================================================
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macro_grid -layers {M4 M5}
