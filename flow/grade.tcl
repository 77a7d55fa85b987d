# ----------------------------------------------------------------------------
# grade.tcl  service-grade derates and transition limits
# ----------------------------------------------------------------------------
# Sign-off names the corner's role, and so does a layout session of one
# corner, such as the writing of a timing view. The layout flow's repair loads
# the slow and fast corners into one session under one SDC, where no role is
# set, and takes the slow corner's derates at both. That is the pessimistic
# side for setup and for hold, since the capture clock of a hold check is
# derated late.
set grade_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set grade_role $::env(SIGNOFF_ROLE) }
if {[info exists ::SIGNOFF_ROLE]}      { set grade_role $::SIGNOFF_ROLE }
if {$grade_role ni {slow typical fast}} {
  error "grade.tcl: unknown corner role $grade_role"
}

# ============================================================================
# On-chip variation and aging
# ============================================================================
# The slow corner adds 5% late for aging over the seven-year grade.
if {$grade_role eq "slow"} {
  set cell_late  1.10
  set macro_late 1.15
} else {
  set cell_late  1.05
  set macro_late 1.10
}

set_timing_derate -early 0.95        -cell_delay
set_timing_derate -early 0.95        -net_delay
set_timing_derate -late  $cell_late  -cell_delay
set_timing_derate -late  $cell_late  -net_delay

# The register files have a typical view only, so their delays take twice
# the variation.
set_timing_derate -early 0.90        -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  $macro_late -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Transition limits
# ============================================================================
set_max_transition 160               [current_design]
set_max_transition -clock_path 70    [all_clocks]
