# Hold repair on global-route parasitics
#
# One corner and one mode a session, as sign-off reads them: with two corners
# loaded, a divided or forwarded clock's latency mixes them, so the fast corner's
# hold checks on the DAC outputs read about 450 ps short. HOLD_CORNER names the
# corner, HOLD_SDC the mode's constraints, HOLD_KIND hold or setup (the closing
# setup check at SS), HOLD_IN and HOLD_OUT the databases.
source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(HOLD_CORNER)
set kind $::env(HOLD_KIND)
read_db [file join $results $::env(HOLD_IN)]
set libs [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYP_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "$::env(HOLD_IN) holds no global route"
}

# Count the hold buffers
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set title "$kind at $corner with $::env(HOLD_SDC)"
estimate_parasitics -global_routing
puts "$title, before repair, global-route parasitics"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
set cells_before [llength [[ord::get_db_block] getInsts]]
set buffers_before [hold_buffers]

# Repair with the global routes kept, then route the changed nets again
global_route -start_incremental
if {$kind eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports [file rootname $::env(HOLD_OUT)]_congestion.rpt]
check_placement -verbose
estimate_parasitics -global_routing

puts "$title, after repair, global-route parasitics"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
puts [format "%s: %d cells added, %d hold buffers in all" $title \
  [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] [hold_buffers]]

set rpt [file join $reports [file rootname $::env(HOLD_OUT)]_timing.rpt]
set handle [open $rpt w]
puts $handle "$title, global-route parasitics, propagated clocks, one corner loaded"
puts $handle "hold buffers [hold_buffers] (before this session $buffers_before)\n"
close $handle
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
puts "wrote $rpt"

write_stage $::env(HOLD_OUT)
