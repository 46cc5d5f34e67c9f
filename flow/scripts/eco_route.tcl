# Route the changed design again
#
# The incremental global router on a database read back left nets without
# guides over their moved pins and crashed the detailed router. Here the wires
# of the nets that the change touched are taken up, the global router routes
# every net afresh for guides, and the detailed router routes the nets without
# wires around the kept ones. A full route of the design took about 90 minutes
# at 8 threads in run signoff_fourth.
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

# Take up the wires of the nets that the sessions touched and route them again
# around the kept wires. If that route fails or leaves markers, every signal wire
# is taken up and the design routed anew, as the stage did before.
set touched [dict create]
foreach name $::env(ECO_SESSIONS) {
  set handle [open [file join $results $name.nets]]
  foreach net_name [split [string trim [read $handle]] \n] {
    if {$net_name ne ""} {
      dict set touched $net_name 1
    }
  }
  close $handle
}
proc take_up {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set nets {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco route: no net $net_name, which a session touched"
  }
  lappend nets $net
}
puts "eco route: took up the wires of [take_up $nets] of [llength $nets] touched nets"

proc route_all {tag} {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_congestion_$tag.rpt -verbose

  set markers $reports/5_3_eco_drc_$tag.rpt
  file delete $markers
  set start [clock seconds]
  detailed_route -output_drc $markers -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1
  puts [format "eco route ($tag): detailed routing took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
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
  puts "eco route ($tag): detailed routing left $count DRC markers"
  return $count
}

set status [catch {route_all touched} count]
if {$status || $count} {
  puts "eco route: the route of the touched nets failed ([expr {$status ? $count : "$count markers"}]), routing every net anew"
  write_stage 5_3_eco_touched_failed.odb
  puts "eco route: took up the wires of [take_up [$block getNets]] nets"
  set count [route_all all]
  if {$count} {
    write_stage 5_3_eco_failed.odb
    error "eco detailed routing did not converge: $count markers"
  }
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

write_stage 5_3_eco.odb
