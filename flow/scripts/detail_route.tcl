# Detailed routing
source $::env(SCRIPTS_DIR)/load.tcl

read_stage 5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Route signals on M2 to M7, with the thread count pinned by the session
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set markers $reports/5_2_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $markers -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1
puts [format "detailed routing took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# Stop on markers left when the router gave up
set count 0
if {[file exists $markers]} {
  set handle [open $markers]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
}
puts "detailed routing left $count DRC markers"
if {$count} {
  write_stage 5_2_route_failed.odb
  error "detailed routing did not converge: $count markers in $markers"
}

check_antennas -report_file $reports/5_2_antennas.rpt

write_stage 5_2_route.odb
