# ----------------------------------------------------------------------------
# mtu_top.sdc  top-level constraints, func and shift modes
# ----------------------------------------------------------------------------
# Sign-off names the mode. The layout flow and synthesis run func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]}      { set mode $::SIGNOFF_MODE }

# ============================================================================
# Clocks
# ============================================================================
#                      clock      period
if {$mode eq "func"} {
  set periods [list    core_clk   740.7 \
                       trace_clk  1000 \
                       ring_clk   5000]
} elseif {$mode eq "shift"} {
  set periods [list    core_clk   10000 \
                       trace_clk  10000 \
                       ring_clk   10000]
} else {
  error "mtu_top.sdc: unknown mode $mode"
}

foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold  10                      [get_clocks $clock]
}

# ============================================================================
# Mode
# ============================================================================
if {$mode eq "func"} {
  # Scan data does not move in func, so the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The chains shift on every clock edge, so the scan enable is held high.
  set_case_analysis 1 [get_ports scan_en]
  # All three resets stay released while the chains shift.
  set_case_analysis 1 [get_ports {core_rst_n trace_rst_n ring_rst_n}]
}

# ============================================================================
# Drivers and loads
# ============================================================================
# Timing views are written without the driver, which would otherwise be
# counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)] && ![info exists ::TIMING_VIEW]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Derates and transition limits
# ============================================================================
# The grade script lies next to the constraints folder. A copy of this file
# read from elsewhere finds it from the project root or from the layout
# flow's design folder.
set grade_places [list [file dirname [info script]]/.. flow]
if {[info exists ::env(DESIGN_DIR)]} { lappend grade_places $::env(DESIGN_DIR)/.. }
set grade_script ""
foreach place $grade_places {
  if {$grade_script eq "" && [file exists $place/grade.tcl]} { set grade_script $place/grade.tcl }
}
if {$grade_script eq ""} { error "mtu_top.sdc: grade.tcl not found in $grade_places" }
source $grade_script

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_at  [at_mean_arrival core_clk]
set trace_at [at_mean_arrival trace_clk]
set ring_at  [at_mean_arrival ring_clk]

# Chain 20k+19 of slice k is clocked by ring_clk and the rest of its chains
# by core_clk. The top's own chains 80 to 82 are core, 83 trace and 84 ring.
set core_scan_in   {}
set core_scan_out  {}
set trace_scan_in  {scan_in[83]}
set trace_scan_out {scan_out[83]}
set ring_scan_in   {scan_in[84]}
set ring_scan_out  {scan_out[84]}
for {set chain 0} {$chain < 83} {incr chain} {
  if {$chain < 80 && $chain % 20 == 19} {
    lappend ring_scan_in  scan_in\[$chain\]
    lappend ring_scan_out scan_out\[$chain\]
  } else {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
  }
}

if {$mode eq "func"} {

  # observation ports of the four slices
  set_input_delay  {*}$core_at  -max 405  [get_ports obs*]
  set_input_delay  {*}$core_at  -min 0    [get_ports obs*]

  # AXI4-Stream trace port, with ARESETn sampled like trace_tready
  set_input_delay  {*}$trace_at -max 450  [get_ports {trace_tready trace_rst_n}]
  set_input_delay  {*}$trace_at -min 0    [get_ports {trace_tready trace_rst_n}]
  set_output_delay {*}$trace_at -max 400  [get_ports {trace_tdata* trace_tvalid trace_tlast}]
  set_output_delay {*}$trace_at -min 0    [get_ports {trace_tdata* trace_tvalid trace_tlast}]

  # outer ring
  set_input_delay  {*}$ring_at  -max 2500 [get_ports ring_in_*]
  set_input_delay  {*}$ring_at  -min 0    [get_ports ring_in_*]
  set_output_delay {*}$ring_at  -max 2500 [get_ports ring_out_*]
  set_output_delay {*}$ring_at  -min 0    [get_ports ring_out_*]

  # Scan ports carry no data in func, where scan_en is 0, so they get 100 ps
  # outside the top and the rest of the cycle inside. Their real budget is the
  # shift mode's. The chains reach slices up to 450 um from the west edge,
  # which no data-port budget allows.
  set_input_delay  {*}$core_at  -max 100  [get_ports $core_scan_in]
  set_input_delay  {*}$core_at  -min 0    [get_ports $core_scan_in]
  set_output_delay {*}$core_at  -max 100  [get_ports $core_scan_out]
  set_output_delay {*}$core_at  -min 0    [get_ports $core_scan_out]
  set_input_delay  {*}$trace_at -max 100  [get_ports $trace_scan_in]
  set_input_delay  {*}$trace_at -min 0    [get_ports $trace_scan_in]
  set_output_delay {*}$trace_at -max 100  [get_ports $trace_scan_out]
  set_output_delay {*}$trace_at -min 0    [get_ports $trace_scan_out]
  set_input_delay  {*}$ring_at  -max 2500 [get_ports $ring_scan_in]
  set_input_delay  {*}$ring_at  -min 0    [get_ports $ring_scan_in]
  set_output_delay {*}$ring_at  -max 2500 [get_ports $ring_scan_out]
  set_output_delay {*}$ring_at  -min 0    [get_ports $ring_scan_out]

} else {

  # core domain
  set core_inputs   [concat obs* scan_en core_rst_n $core_scan_in]
  set core_outputs  $core_scan_out
  set_input_delay  {*}$core_at  -max 4000 [get_ports $core_inputs]
  set_input_delay  {*}$core_at  -min 0    [get_ports $core_inputs]
  set_output_delay {*}$core_at  -max 4000 [get_ports $core_outputs]
  set_output_delay {*}$core_at  -min 0    [get_ports $core_outputs]

  # trace domain
  set trace_inputs  [concat trace_tready trace_rst_n $trace_scan_in]
  set trace_outputs [concat trace_tdata* trace_tvalid trace_tlast $trace_scan_out]
  set_input_delay  {*}$trace_at -max 4000 [get_ports $trace_inputs]
  set_input_delay  {*}$trace_at -min 0    [get_ports $trace_inputs]
  set_output_delay {*}$trace_at -max 4000 [get_ports $trace_outputs]
  set_output_delay {*}$trace_at -min 0    [get_ports $trace_outputs]

  # ring domain
  set ring_inputs   [concat ring_in_* ring_rst_n $ring_scan_in]
  set ring_outputs  [concat ring_out_* $ring_scan_out]
  set_input_delay  {*}$ring_at  -max 4000 [get_ports $ring_inputs]
  set_input_delay  {*}$ring_at  -min 0    [get_ports $ring_inputs]
  set_output_delay {*}$ring_at  -max 4000 [get_ports $ring_outputs]
  set_output_delay {*}$ring_at  -min 0    [get_ports $ring_outputs]

}

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================
foreach {launch capture} {core_clk  trace_clk   trace_clk core_clk
                          core_clk  ring_clk    ring_clk  core_clk
                          trace_clk ring_clk    ring_clk  trace_clk} {
  # Every crossing goes through a synchronizer, the drain buffer or data that
  # a handshake holds stable, so it is bounded below one core cycle.
  set_max_delay 740 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # The clocks are asynchronous, so a crossing has no hold relation.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

if {$mode eq "func"} {
  foreach {reset clock} {core_rst_n core_clk  ring_rst_n ring_clk} {
    set_input_delay 0 -clock $clock [get_ports $reset]
    # The raw reset is asserted asynchronously and feeds only the reset
    # synchronizers of the top and the slices, so it is bounded like a
    # crossing.
    set_max_delay 740 -ignore_clock_latency -from [get_ports $reset]
    # An asynchronous input has no hold relation to the clock.
    set_false_path -hold -from [get_ports $reset]
  }

  # Raw resets into the slices
  set slices [get_cells -quiet -filter "ref_name == mtu_slice && is_hierarchical == 0" *]
  #                     reset       insertion
  foreach {reset insertion} {core_rst_n  320
                             ring_rst_n  180} {
    if {[llength $slices] > 0} {
      # A slice's timing view checks the reset pin against the slice's clock
      # pin, so it credits the slice's insertion delay, which a bound that
      # ignores clock latency must not count. The bound at a hardened slice's
      # pin is 740 ps less the largest rising insertion delay of that clock
      # in the slice's slow view, with room for the late derate on the
      # slice's own path. Flat timing holds the whole path to 740 ps.
      set_max_delay [expr {740 - $insertion}] -ignore_clock_latency \
        -from [get_ports $reset] -to [get_pins -of_objects $slices -filter "name == $reset"]
    }
  }
}
