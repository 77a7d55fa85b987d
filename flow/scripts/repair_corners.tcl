# ----------------------------------------------------------------------------
# repair_corners.tcl  hold and setup repair, each under its corner's derates
# ----------------------------------------------------------------------------
# The slow and fast corners share one session, where the grade script would
# take the slow corner's late derate of 1.10 at both. Sign-off derates the
# fast corner by 1.05, so hold repaired under 1.10 pads each port input by a
# buffer more than sign-off needs, which the slow corner's setup cannot pay.
# Hold is therefore repaired with the fast corner's derates and setup with
# the slow corner's, which stay in force afterwards.

# Buffers at the ports
# Placement took out the buffers between some of the top's scan inputs and
# the gates behind them, and setup repair took out more, where sign-off wants
# a buffer. With KEEP_PORT_BUFFERS each port whose net meets more than
# buffers gets one of PORT_BUFFER_CELL, and the buffers on the ports' nets are
# kept from repair.
if { $::env(KEEP_PORT_BUFFERS) } {
  set added 0
  set kept  0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set input [expr { [$bterm getIoType] == "INPUT" }]
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ($input || [$iterm isOutputSignal]) \
             && ![regexp {^BUF} [$master getName]] && ![$master isBlock] } {
        set bare 1
      }
    }
    if { $bare } {
      insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer
      incr added
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "Port buffers added: $added, kept from repair: $kept"
}

# The constraints with the tree built, and the scan enable freed so that the
# shift paths get their hold repair
proc read_constraints { role } {
  set ::env(SIGNOFF_ROLE) $role
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# Hold repair sees the slow corner's setup under the fast corner's derates,
# some 25 ps too hopeful on a port's input path, so it keeps a setup margin
# of CLOCK_HOLD_SETUP_MARGIN. Setup repair keeps hold too, under the slow
# corner's derates at both corners, so it takes a hold margin of
# CLOCK_SETUP_HOLD_MARGIN (below 0): what the fast corner's repair left is
# not padded again. Ends that still miss hold under the slow corner's
# derates are padded last, as far as a setup margin of
# CLOCK_LATE_HOLD_SETUP_MARGIN allows.
proc repair_at_corners { } {
  read_constraints fast
  set setup_margin [expr { [info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
  set ::env(SETUP_SLACK_MARGIN) $::env(CLOCK_HOLD_SETUP_MARGIN)
  repair_timing_helper -hold
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  read_constraints slow
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(CLOCK_SETUP_HOLD_MARGIN)
  repair_timing_helper -setup

  # Ends that then miss hold under the slow corner's derates
  set ::env(HOLD_SLACK_MARGIN) 0
  set ::env(SETUP_SLACK_MARGIN) $::env(CLOCK_LATE_HOLD_SETUP_MARGIN)
  repair_timing_helper -hold -hold_missed_only
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
}
