# ----------------------------------------------------------------------------
# mtu_top_flat.tcl  flat timing's observation inputs, per slice
# ----------------------------------------------------------------------------
# Read by the flat timing check after mtu_top.sdc, never by sign-off or the
# layout flow. Each slice's observation inputs count from that slice's mean
# clock arrival, given as a number, because the timer gives an input delay
# with a reference pin no reconvergence credit and so takes the clock path
# that the reference shares with the capturing register late on one side and
# early on the other.

# ============================================================================
# Budgets of mtu_top.sdc
# ============================================================================
set budgets [input_budgets [get_ports obs*] core_clk]

# ============================================================================
# Observation inputs per slice
# ============================================================================
set expected {}
foreach slice {0 1 2 3} {
  set ports [block_inputs u_slice$slice obs${slice}_*]
  set mean  [block_mean_arrival u_slice$slice core_clk]

  set groups {}
  foreach port $ports {
    dict lappend groups [lrange [dict get $budgets [get_full_name $port]] 0 1] $port
  }
  dict for {budget members} $groups {
    lassign $budget max min
    set_input_delay -clock core_clk -max [expr {$mean + $max}] $members
    set_input_delay -clock core_clk -min [expr {$mean + $min}] $members
    foreach port $members {
      dict set expected [get_full_name $port] [list [expr {$mean + $max}] [expr {$mean + $min}]]
    }
  }
}

# ============================================================================
# Delays as applied
# ============================================================================
# Each port must have lost its reference pin and its earlier delays.
set observed [dict size $expected]
set all_observed [dict size $budgets]
if {$observed != $all_observed} {
  error "mtu_top_flat.tcl: $observed of $all_observed observation inputs count from a slice's mean arrival"
}
dict for {name applied} [input_budgets [get_ports obs*] core_clk] {
  lassign $applied max min reference
  lassign [dict get $expected $name] expected_max expected_min
  if {$reference ne "" || abs($max - $expected_max) > 0.001 || abs($min - $expected_min) > 0.001} {
    error [format "mtu_top_flat.tcl: %s has input delays %s/%s%s, expected %.4f/%.4f" \
      $name $max $min [expr {$reference ne "" ? " from $reference" : ""}] $expected_max $expected_min]
  }
}
