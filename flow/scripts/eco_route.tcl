# Route the changed design anew
#
# Rerouting only the nets that the change touched, with the incremental global
# router on a database read back, left nets without guides over their moved pins
# and crashed the detailed router (checkConnectivity, then a segmentation fault).
# Every signal wire is taken up here and the design is routed as in
# global_route.tcl and detail_route.tcl, without their repairs.
source $::env(SCRIPTS_DIR)/load.tcl

read_stage $::env(ECO_IN)
set block [ord::get_db_block]

# Keep the route when no session changed a cell
set changed 0
foreach name $::env(ECO_SESSIONS) {
  set handle [open [file join $results $name.changed]]
  incr changed [string trim [read $handle]]
  close $handle
}
puts "eco route: $changed cells new, resized or moved in the change"
if {$changed == 0} {
  write_stage 5_3_eco.odb
  exit
}

set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "eco route: took up the wires of $count nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose

set markers $reports/5_3_eco_drc.rpt
set start [clock seconds]
detailed_route -output_drc $markers -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1
puts [format "eco route: detailed routing took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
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
puts "eco route: detailed routing left $count DRC markers"
if {$count} {
  write_stage 5_3_eco_failed.odb
  error "eco detailed routing did not converge: $count markers in $markers"
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

write_stage 5_3_eco.odb
