# ----------------------------------------------------------------------------
# case.sdc  one clock and both ports of the small top
# ----------------------------------------------------------------------------
# A case changes these by its settings, which reach this file as environment
# variables.
set period           500
set hold_uncertainty 10
if {[info exists ::env(CASE_PERIOD)]}           { set period $::env(CASE_PERIOD) }
if {[info exists ::env(CASE_HOLD_UNCERTAINTY)]} { set hold_uncertainty $::env(CASE_HOLD_UNCERTAINTY) }

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 15                [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks clk]

# ============================================================================
# Ports
# ============================================================================
set_input_delay  -clock clk -max 100 [get_ports data_in]
set_input_delay  -clock clk -min 60  [get_ports data_in]
if {![info exists ::env(CASE_NO_OUTPUT_DELAY)]} {
  set_output_delay -clock clk -max 50  [get_ports data_out]
  set_output_delay -clock clk -min 0   [get_ports data_out]
}
set_load 2 [get_ports data_out]
