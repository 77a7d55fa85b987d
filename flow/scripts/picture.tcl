# ----------------------------------------------------------------------------
# picture.tcl  picture of a placed or routed DEF
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply grid would hide the cells. Signal wires and filler cells are
# left out of a routed picture too, so that it shows the clock trees and
# stays small.
set width 2400
if { [info exists ::env(LAYOUT_PICTURE_WIDTH)] } {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Signal false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
