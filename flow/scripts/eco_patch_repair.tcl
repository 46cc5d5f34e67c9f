# Repairs of a functional ECO, on the nets it touched
#
# The post-route change's sessions run as they are. Slew is repaired only on
# the touched nets and the nets added since: every released net that the ECO
# left alone is marked dont_touch first. Hold is repaired on any net, since the
# route from the kept guides rerouted every net and moved hold at FF by up to
# 12 ps on released paths (u_ahb._1136_/SI went to -9.0 ps), which a repair
# held to the touched nets could not reach. Released cells stay in place in
# either case, as the sessions lock them.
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
  eco_repair_timing {*}$args
}
proc repair_design {args} {
  eco_keep_released
  eco_repair_design {*}$args
}

source $::env(SCRIPTS_DIR)/eco.tcl
