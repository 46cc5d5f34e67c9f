# Repairs of a functional ECO, on the nets it touched
#
# The post-route change's sessions run as they are, with every released net
# that the ECO left alone marked dont_touch before each repair, so that slew
# and hold are repaired only on the touched nets and the nets added since.
set handle [open $::env(ECO_KEPT)]
set ::eco_kept [split [string trim [read $handle]] \n]
close $handle

proc eco_keep_released {} {
  set nets [get_nets -quiet $::eco_kept]
  set_dont_touch $nets
  puts "eco repair: [llength $nets] released nets held dont_touch"
}

rename repair_timing eco_repair_timing
rename repair_design eco_repair_design
proc repair_timing {args} {
  eco_keep_released
  eco_repair_timing {*}$args
}
proc repair_design {args} {
  eco_keep_released
  eco_repair_design {*}$args
}

source $::env(SCRIPTS_DIR)/eco.tcl
