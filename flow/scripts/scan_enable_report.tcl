# ----------------------------------------------------------------------------
# scan_enable_report.tcl  scan enable tree after repair
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set frontier   [list [[$block findBTerm scan_en] getNet]]
set buffers    0
set depth      0
set widest     0
set sinks      0
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        set inst [$iterm getInst]
        if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  set frontier $next
  incr depth
}

puts "Scan enable tree"
puts [format "  %-28s %8d" "levels" $depth]
puts [format "  %-28s %8d" "buffers" $buffers]
puts [format "  %-28s %8d" "scan enable pins" $sinks]
puts [format "  %-28s %8d" "largest fanout of a net" $widest]
