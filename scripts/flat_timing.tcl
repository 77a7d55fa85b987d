# ----------------------------------------------------------------------------
# flat_timing.tcl  top and slices timed flat, one mode and corner
# ----------------------------------------------------------------------------
set started [clock seconds]
set session "flat timing"

proc verdict { passed text } {
  global session
  puts "$session: [expr { $passed ? "PASS" : "FAIL" }] $text"
  exit [expr { $passed ? 0 : 1 }]
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    verdict 0 "$name is not set"
  }
  return $::env($name)
}

# A check that stops on an error fails with the message.
if { [catch {

  set mode     [setting FLAT_MODE]
  set corner   [setting FLAT_CORNER]
  set session  "flat timing $mode $corner"
  set top      [setting FLAT_TOP]
  set block    [setting FLAT_BLOCK]
  set copies   [setting FLAT_BLOCK_COUNT]
  set sdc      [setting FLAT_SDC]
  set report   [setting FLAT_REPORT]
  set clocks   [setting FLAT_CLOCKS]
  set share    [setting FLAT_UNANNOTATED_SHARE]
  set netlists [list [setting FLAT_BLOCK_NETLIST] [setting FLAT_TOP_NETLIST]]
  set spefs    {}
  foreach name {FLAT_BLOCK_SPEF FLAT_TOP_SPEF} {
    lappend spefs [expr { [info exists ::env($name)] ? $::env($name) : "" }]
  }
  lassign $spefs block_spef top_spef
  set given_spefs [lsearch -all -inline -not $spefs {}]
  set own_constraints [expr { [info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "" }]

  if { $mode ni {func shift} } {
    verdict 0 "unknown mode $mode"
  }
  if { $corner ni {slow fast} } {
    verdict 0 "unknown corner $corner"
  }
  if { $clocks ni {propagated ideal} } {
    verdict 0 "FLAT_CLOCKS is $clocks, not propagated or ideal"
  }
  if { ![string is double -strict $share] } {
    verdict 0 "FLAT_UNANNOTATED_SHARE $share is no number"
  }
  set libraries [setting [expr { $corner == "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES" }]]

  # A tool with a physical database wants the cells' LEF before it links.
  set physical [expr { [info commands read_lef] != "" }]
  set lefs {}
  if { $physical } {
    set lefs [list [setting TECH_LEF] {*}[setting SC_LEF]]
    if { [info exists ::env(ADDITIONAL_LEFS)] } {
      lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
  }
  foreach file [concat $lefs $libraries $netlists [list $sdc] $own_constraints $given_spefs] {
    if { ![file readable $file] } {
      verdict 0 "no file $file"
    }
  }
  foreach spef $given_spefs {
    set channel [open $spef r]
    set header [read $channel 4096]
    close $channel
    if { ![regexp -line {^\*DIVIDER\s+(\S)} $header match divider] || $divider != "/" } {
      verdict 0 "$spef has no *DIVIDER / line"
    }
  }

  # ==========================================================================
  # Design
  # ==========================================================================
  if { [info commands suppress_message] != "" } {
    suppress_message STA 1212
  }
  if { [catch {
    foreach lef $lefs {
      read_lef $lef
    }
    foreach library $libraries {
      read_liberty $library
    }
    foreach netlist $netlists {
      read_verilog $netlist
    }
    if { $physical } {
      link_design -hier $top
    } else {
      link_design $top
    }
  } message] } {
    verdict 0 "the design was not linked: $message"
  }

  # The slices are the hierarchical instances of the top. A linker may give
  # each copy a module of its own, named after the block.
  set instances {}
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if { [regexp "^${block}(_.*)?\$" [get_property $cell ref_name]] } {
      lappend instances [get_full_name $cell]
    }
  }
  set instances [lsort -dictionary $instances]
  if { [llength $instances] != $copies } {
    verdict 0 "[llength $instances] instances of $block, expected $copies"
  }

  # ==========================================================================
  # Block clock arrivals and port budgets
  # ==========================================================================
  # The check's own constraints can count the ports that feed one block from
  # that block's mean clock arrival. The registers are those that the
  # sign-off helper at_mean_arrival takes for a whole design, here within the
  # block only: rising-edge registers of the clock other than macros, clock
  # gates and dividers, each taken midway between its early and late arrival.
  set flat_means {}

  proc block_mean_arrival { instance clock } {
    global flat_means
    set clocks [get_clocks -quiet $clock]
    if { [llength $clocks] != 1 } {
      error "no clock $clock for the mean clock arrival of $instance"
    }
    set scenes [sta::scenes]
    if { [llength $scenes] != 1 } {
      error "[llength $scenes] corners are loaded, expected one"
    }
    set scene [[lindex $scenes 0] name]
    set rise [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 0]]
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if { [string first "$instance/" [get_full_name $pin]] != 0 } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] } {
        continue
      }
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if { [sta::is_clock $output] } {
          set gate 1
        }
      }
      if { $gate } {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first $head $text]
      if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] \
                          "%f:%f" early late] == 2 } {
        lappend arrivals [expr { ($early + $late) / 2 - $rise }]
      }
    }
    if { [llength $arrivals] == 0 } {
      error "no rising-edge register of $clock in $instance for its mean clock arrival"
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    lappend flat_means [list $instance $mean [llength $arrivals]]
    return $mean
  }

  # The input delays that the session holds on the ports, read back from the
  # constraints that it writes, as {port {max min reference_pin}}. Each port
  # must have a delay of the clock alone, the same for a rise and a fall.
  set written_delays {}

  proc record_input_delay { args } {
    global written_delays
    set clock     ""
    set reference ""
    set edges     {}
    set sides     {}
    set values    {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      switch -- $word {
        -clock         { set clock [lindex $args [incr index]] }
        -reference_pin { set reference [lindex $args [incr index]] }
        -rise          { lappend edges rise }
        -fall          { lappend edges fall }
        -max           { lappend sides max }
        -min           { lappend sides min }
        -add_delay     {}
        default {
          if { [string index $word 0] == "-" && ![string is double -strict $word] } {
            error "unread option $word of set_input_delay"
          }
          lappend values $word
        }
      }
    }
    if { [llength $values] != 2 } {
      error "unread set_input_delay $args"
    }
    lassign $values delay ports
    foreach port $ports {
      foreach edge [expr { [llength $edges] ? $edges : {rise fall} }] {
        foreach side [expr { [llength $sides] ? $sides : {max min} }] {
          dict set written_delays $port $clock $edge $side $delay
        }
      }
      dict set written_delays $port $clock reference $reference
    }
  }

  proc input_budgets { ports clock } {
    global report written_delays
    set file "[file rootname $report].sdc"
    write_sdc -no_timestamp $file
    set channel [open $file r]
    set constraints [read $channel]
    close $channel

    set written_delays {}
    set reader [interp create -safe]
    $reader eval {
      proc unknown { args } {}
      foreach command { get_ports get_pins get_clocks } {
        proc $command { args } { lindex $args end }
      }
    }
    $reader alias set_input_delay record_input_delay
    set failed [catch { $reader eval $constraints } message]
    interp delete $reader
    if { $failed } {
      error "$file was not read back: $message"
    }

    set budgets {}
    foreach port $ports {
      set name [get_full_name $port]
      if { ![dict exists $written_delays $name] } {
        error "$name has no input delay"
      }
      set clocks [dict keys [dict get $written_delays $name]]
      if { $clocks != [list $clock] } {
        error "$name has input delays of [join $clocks {, }], expected $clock alone"
      }
      set delays [dict get $written_delays $name $clock]
      set budget {}
      foreach side { max min } {
        foreach edge { rise fall } {
          if { ![dict exists $delays $edge $side] } {
            error "$name has no $edge $side input delay"
          }
        }
        if { [dict get $delays rise $side] != [dict get $delays fall $side] } {
          error "$name has $side input delays that differ for a rise and a fall"
        }
        lappend budget [dict get $delays rise $side]
      }
      lappend budget [dict get $delays reference]
      dict set budgets $name $budget
    }
    return $budgets
  }

  # The ports of a pattern, whose timed paths must end in the block and in no
  # other part of the design.
  proc block_inputs { instance pattern } {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      error "no port $pattern for $instance"
    }
    set inside 0
    set outside {}
    set path_ends [find_timing_paths -from $ports -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      set name [get_full_name [get_property $path_end endpoint]]
      if { [string first "$instance/" $name] == 0 } {
        incr inside
      } else {
        lappend outside $name
      }
    }
    if { $inside == 0 || [llength $outside] > 0 } {
      set example [expr { [llength $outside] ? ", such as at [lindex $outside 0]" : "" }]
      error "paths from $pattern end $inside times in $instance and [llength $outside] times elsewhere$example"
    }
    return $ports
  }

  # ==========================================================================
  # Parasitics and constraints
  # ==========================================================================
  # The parasitics are read ahead of the constraints, so that the port budgets
  # count from the mean arrival on the extracted tree. The top's are read again
  # afterwards, since a load that the constraints set on a port is timed wrongly
  # until its net is annotated anew, and the check's own constraints come last.
  set faults {}
  if { [catch {
    if { $block_spef != "" } {
      foreach instance $instances {
        read_spef -path $instance $block_spef
      }
    }
    if { $top_spef != "" } {
      read_spef $top_spef
    }

    set ::SIGNOFF_MODE      $mode
    set ::SIGNOFF_ROLE      $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built  [expr { $clocks == "propagated" }]
    source $sdc
    if { $clocks == "propagated" } {
      set_propagated_clock [all_clocks]
    }

    if { $top_spef != "" } {
      read_spef $top_spef
    }
    if { $own_constraints != "" } {
      source $own_constraints
    }
  } message] } {
    verdict 0 "the constraints or parasitics were not read: $message"
  }
  set without {}
  foreach level [list $block $top] spef [list $block_spef $top_spef] {
    if { $spef == "" } {
      lappend without $level
    }
  }
  if { [llength $without] > 0 } {
    lappend faults "no parasitics for [join $without { and }]"
  }
  if { $clocks == "ideal" } {
    lappend faults "ideal clocks"
  }

  # ==========================================================================
  # Annotation
  # ==========================================================================
  # An unannotated driver counts only where its net has a load.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp -line {^Found \d+ unannotated drivers\.$} $annotation] } {
    verdict 0 "the annotation report was not read"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      verdict 0 "unannotated driver $name was not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      lappend unannotated $name
    }
  }

  # The timer can count a net that crosses a slice's edge as annotated when
  # only the slice's side of it is, so each side is also looked up in its
  # own parasitics: the top's must connect every slice pin that the top
  # wires, and the slice's every port that its cells use. A net missed by
  # both ways is counted twice, which errs towards failing.
  proc spef_terminals { file instances } {
    set names {}
    set ports {}
    set pins  {}
    set in_map 0
    set channel [open $file r]
    while { [gets $channel line] >= 0 } {
      if { [string index $line 0] != "*" } {
        continue
      }
      set words [split [string map {"\\" ""} $line]]
      set key [lindex $words 0]
      if { $key == "*NAME_MAP" } {
        set in_map 1
      } elseif { $in_map && [regexp {^\*[0-9]+$} $key] } {
        dict set names $key [lindex $words 1]
      } elseif { $key == "*P" } {
        set in_map 0
        set port [lindex $words 1]
        dict set ports [expr { [dict exists $names $port] ? [dict get $names $port] : $port }] 1
      } elseif { $key == "*I" } {
        set in_map 0
        set split_at [string last ":" [lindex $words 1]]
        set instance [string range [lindex $words 1] 0 [expr { $split_at - 1 }]]
        set pin [string range [lindex $words 1] [expr { $split_at + 1 }] end]
        if { [dict exists $names $instance] } {
          set instance [dict get $names $instance]
        }
        if { $instance in $instances } {
          dict set pins "$instance:$pin" 1
        }
      } elseif { $key in {*D_NET *PORTS} } {
        set in_map 0
      }
    }
    close $channel
    return [list $ports $pins]
  }

  set boundary {}
  if { $block_spef != "" && $top_spef != "" } {
    set top_pins    [lindex [spef_terminals $top_spef $instances] 1]
    set block_ports [lindex [spef_terminals $block_spef {}] 0]
    foreach instance $instances {
      foreach pin [get_pins -of_objects [get_cells $instance]] {
        set port  [get_property $pin name]
        set outer [get_nets -quiet -of_objects $pin]
        set inner [get_nets -quiet $instance/$port]
        if { $outer != "" && ![dict exists $top_pins "$instance:$port"] } {
          set terminals [concat [get_pins -quiet -of_objects $outer] [get_ports -quiet -of_objects $outer]]
          if { [llength $terminals] > 1 } {
            lappend boundary "$instance:$port in the top"
          }
        }
        if { $inner != "" && ![dict exists $block_ports $port]
             && [llength [get_pins -quiet -of_objects $inner]] > 0 } {
          lappend boundary "$instance:$port in the slice"
        }
      }
    }
  }

  set driven [llength [get_nets -hierarchical *]]
  set missing [expr { [llength $unannotated] + [llength $boundary] }]
  set unannotated_share [expr { double($missing) / max(1, $driven) }]
  if { $unannotated_share > $share } {
    lappend faults [format "%d unannotated drivers and slice pins, %.3f%% of %d nets, limit %.3f%%" \
      $missing [expr { 100 * $unannotated_share }] $driven [expr { 100 * $share }]]
  }

  # ==========================================================================
  # Constraints checked
  # ==========================================================================
  # The spare flops' clock pins are tied, so their pins are unclocked and
  # their inputs unconstrained by design; every other listed pin is a hole.
  with_output_to_variable setup_check { check_setup -verbose }
  set listed [dict create]
  set order {}
  set what ""
  foreach line [split $setup_check "\n"] {
    if { [regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line match count what] } {
      lappend order $what
      dict set listed $what [list $count 0 0]
    } elseif { [string match "Warning*" $line] } {
      verdict 0 "unread line of check_setup: $line"
    } elseif { $what != "" && [regexp {^\s+(\S+)} $line match item] } {
      lassign [dict get $listed $what] count spare_items other_items
      if { [regexp {(^|/)spare_\d+_[A-Za-z0-9]+_\d+/} $item] } {
        incr spare_items
      } else {
        incr other_items
      }
      dict set listed $what [list $count $spare_items $other_items]
    }
  }
  set holes {}
  set spare_pins 0
  foreach what $order {
    lassign [dict get $listed $what] count spare_items other_items
    if { $spare_items + $other_items != $count } {
      verdict 0 "check_setup listed [expr { $spare_items + $other_items }] of $count $what"
    }
    if { $other_items > 0 || $spare_items == 0 } {
      lappend holes "$count $what"
    } else {
      incr spare_pins $spare_items
    }
  }
  if { [llength $holes] > 0 } {
    lappend faults "check_setup: [join $holes {, }]"
  }

  # ==========================================================================
  # Slack
  # ==========================================================================
  # Worst slack of the paths that end inside each slice, and of those that
  # cross its pins, beside the worst of all.
  proc worst_path { side args } {
    set worst {}
    set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if { $worst == {} || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    return $worst
  }

  set regions [list all {}]
  foreach instance $instances {
    lappend regions "$instance inside" [list -from [get_cells $instance/*] -to [get_cells $instance/*]]
    lappend regions "$instance pins"   [list -through [get_pins -of_objects [get_cells $instance]]]
  }

  set setup_worst {}
  set hold_worst  {}
  set rows {}
  foreach { region options } $regions {
    set setup [worst_path max {*}$options]
    set hold  [worst_path min {*}$options]
    if { $region == "all" } {
      set setup_worst $setup
      set hold_worst  $hold
    }
    lappend rows [list $region $setup $hold]
  }
  if { $setup_worst == {} || $hold_worst == {} } {
    verdict 0 "no timed path was found"
  }
  set tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]

  puts ""
  puts "Flat $top with [llength $instances] $block netlists, mode $mode, corner $corner, $clocks clocks"
  puts [format "  %-22s %s" "netlists" [join $netlists ", "]]
  puts [format "  %-22s %s" "parasitics" [expr { [llength $given_spefs] ? [join $given_spefs ", "] : "none" }]]
  puts [format "  %-22s %d for %d nets (%d drivers with loads, %d slice pins), %.3f%%, limit %.3f%%" "unannotated" \
    $missing $driven [llength $unannotated] [llength $boundary] [expr { 100 * $unannotated_share }] [expr { 100 * $share }]]
  puts [format "  %-22s %s" "own constraints" [expr { $own_constraints != "" ? $own_constraints : "none" }]]
  foreach entry $flat_means {
    lassign $entry instance mean count
    puts [format "  %-22s %.2f ps over %d registers" "mean arrival $instance" $mean $count]
  }
  puts [format "  %-22s %s" "check_setup" [expr { [llength $holes] ? [join $holes ", "] : "clean" }]]
  puts [format "  %-22s %d" "spare pins left out" $spare_pins]
  puts [format "  %-22s %.1f ps setup, %.1f ps hold" "total negative slack" $tns $hold_tns]
  puts ""
  puts [format "  %-18s %10s %10s  %s" region "setup ps" "hold ps" "worst setup endpoint, worst hold endpoint"]
  foreach row $rows {
    lassign $row region setup hold
    puts [format "  %-18s %10s %10s  %s, %s" $region \
      [expr { $setup == {} ? "none" : [format %.1f [lindex $setup 0]] }] \
      [expr { $hold  == {} ? "none" : [format %.1f [lindex $hold 0]] }] \
      [expr { $setup == {} ? "none" : [lindex $setup 2] }] \
      [expr { $hold  == {} ? "none" : [lindex $hold 2] }]]
  }
  foreach name [lrange [concat $unannotated $boundary] 0 9] {
    puts "  unannotated $name"
  }

  # worst paths, by group and in full
  set channel [open $report w]
  puts $channel "Flat $top, mode $mode, corner $corner, $clocks clocks"
  puts $channel "netlists:   [join $netlists {, }]"
  puts $channel "parasitics: [join $given_spefs {, }]"
  foreach entry $flat_means {
    puts $channel [format "mean clock: %s %.2f ps" {*}[lrange $entry 0 1]]
  }
  puts $channel ""
  close $channel
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  foreach instance $instances {
    report_checks -path_delay max -from [get_cells $instance/*] -to [get_cells $instance/*] \
      -format full_clock_expanded -digits 1 >> $report
  }
  puts "  report $report, [expr { [clock seconds] - $started }] s"
  puts ""

  # ==========================================================================
  # Verdict
  # ==========================================================================
  set setup_slack [lindex $setup_worst 0]
  set setup_end   [lindex $setup_worst 2]
  set hold_slack  [lindex $hold_worst 0]
  set hold_end    [lindex $hold_worst 2]
  if { $setup_slack < 0 } {
    lappend faults [format "setup %.1f ps at %s" $setup_slack $setup_end]
  }
  if { $hold_slack < 0 } {
    lappend faults [format "hold %.1f ps at %s" $hold_slack $hold_end]
  }
  set figures [format "setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  if { [llength $faults] > 0 } {
    verdict 0 "$figures; [join $faults {; }]"
  }
  verdict 1 $figures

} message] } {
  verdict 0 "the check stopped: $message"
}
