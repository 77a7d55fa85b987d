# ----------------------------------------------------------------------------
# case_observed.sdc  clock and ports of the small top with observation inputs
# ----------------------------------------------------------------------------
# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 600 [get_ports core_clk]
set_clock_uncertainty -setup 18 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# A case can give block 3 a clock of its own, as a generated clock at a
# block's edge would, so that none of its registers is on core_clk.
if {[info exists ::env(CASE_BLOCK3_CLOCK)]} {
  create_clock -name block3_clk -period 600 [get_pins clock_delay4/Y]
}

# A case can derate the cells and wires, early below and late above 1 by the
# share given.
if {[info exists ::env(CASE_DERATE)]} {
  set_timing_derate -early [expr {1 - $::env(CASE_DERATE)}] -cell_delay
  set_timing_derate -early [expr {1 - $::env(CASE_DERATE)}] -net_delay
  set_timing_derate -late  [expr {1 + $::env(CASE_DERATE)}] -cell_delay
  set_timing_derate -late  [expr {1 + $::env(CASE_DERATE)}] -net_delay
}

# ============================================================================
# Ports
# ============================================================================
set_input_delay  -clock core_clk -max 100 [get_ports data_in]
set_input_delay  -clock core_clk -min 60  [get_ports data_in]
set_output_delay -clock core_clk -max 50  [get_ports data_out]
set_output_delay -clock core_clk -min 0   [get_ports data_out]
set_load 2 [get_ports data_out]

# One reference in block 0 for every observation input, as the top's own
# constraints give it. A case can leave the inputs without a budget, or give
# one of them a second clock.
if {![info exists ::env(CASE_NO_OBSERVATION_DELAY)]} {
  set_input_delay -clock core_clk -reference_pin [get_pins u_slice0/first/CLK] -max 405 [get_ports obs*]
  set_input_delay -clock core_clk -reference_pin [get_pins u_slice0/first/CLK] -min 0   [get_ports obs*]
}
if {[info exists ::env(CASE_SECOND_CLOCK)]} {
  create_clock -name remote_clk -period 600
  set_input_delay -clock remote_clk -max 300 -add_delay [get_ports obs2_valid]
  set_input_delay -clock remote_clk -min 0   -add_delay [get_ports obs2_valid]
}
