# ----------------------------------------------------------------------------
# pdn.tcl  slice power grid, M1 to M6
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid: rails on M1 and M2, straps on M5 and M6, pins on M6
# ============================================================================
# The M5 straps stand 2.7 um apart, since the thin rails between straps 5.4
# um apart dropped up to 1% of the supply at the cells.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe  -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# ============================================================================
# Macros: M5 straps of their own over the M4 rails, joined to M6
# ============================================================================
# Only one or two core straps crossed a register file, which then dropped up
# to 2% of the supply, so each gets M5 straps of its own every 0.54 um. With
# straps every 1.08 um the drop was still 0.57%, shared between the M4 rails
# on their way to the nearest strap and the M5 straps on their way up to M6.
# The core grid reaches the macro's edge, without a halo, since the rows'
# rails that ended at a halo dropped the most beside the macros.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe  -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
