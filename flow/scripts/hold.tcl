# Hold repair at one corner in one mode
#
# With two corners in one session, a divided or forwarded clock's latency mixes
# them, so the fast corner's hold checks on the DAC outputs read about 450 ps
# short. Here only the fast corner is loaded, as sign-off loads it, and the
# constraints of one mode are read: HOLD_SDC names them, HOLD_IN and HOLD_OUT
# the databases.
source $::env(SCRIPTS_DIR)/load.tcl

read_db [file join $results $::env(HOLD_IN)]
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "hold at FF with $::env(HOLD_SDC), before repair"
report_worst_slack -min -digits 1
report_tns -digits 1

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

puts "hold at FF with $::env(HOLD_SDC), after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set rpt [file join $reports [file rootname $::env(HOLD_OUT)]_timing.rpt]
set handle [open $rpt w]
puts $handle "Hold at FF alone with $::env(HOLD_SDC), placement parasitics, propagated clocks\n"
close $handle
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $rpt
report_checks -path_delay max -format slack_only >> $rpt
puts "wrote $rpt"

write_stage $::env(HOLD_OUT)
