# ----------------------------------------------------------------------------
# repair_corners.tcl  hold and setup repair, each under its corner's derates
# ----------------------------------------------------------------------------
# The slow and fast corners share one session, where the grade script would
# take the slow corner's late derate of 1.10 at both. Sign-off derates the
# fast corner by 1.05, so hold repaired under 1.10 pads each port input by a
# buffer more than sign-off needs, which the slow corner's setup cannot pay.
# Hold is therefore repaired with the fast corner's derates and setup with
# the slow corner's, which stay in force afterwards.

# The constraints with the tree built, and the scan enable freed so that the
# shift paths get their hold repair
proc read_constraints { role } {
  set ::env(SIGNOFF_ROLE) $role
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Setup repair keeps hold too, under the slow corner's derates at both
# corners, so it takes a hold margin of CLOCK_SETUP_HOLD_MARGIN (below 0):
# what the fast corner's repair left is not padded again.
proc repair_at_corners { } {
  read_constraints fast
  repair_timing_helper -hold
  read_constraints slow
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(CLOCK_SETUP_HOLD_MARGIN)
  repair_timing_helper -setup
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
}
