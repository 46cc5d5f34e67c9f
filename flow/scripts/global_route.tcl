# Global routing
source $::env(SCRIPTS_DIR)/load.tcl

# Read the clock tree with the slow and fast corners
read_db $results/4_cts.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Signals on M2 to M7, clocks from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router, and more of M2, which carries most pin access
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)

# Route
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and setup on global-route parasitics and reroute what moved. Hold
# follows in sessions of one corner each (hold.tcl): in this two-corner session
# hold repair pads the record SRAMs' write data into setup misses at SS, because
# the divided clock's latency mixes the corners.
# Slew is repaired to 80% of each limit: the first sign-off run found 116 pins up to
# 0.47 ns at SS against 0.32 after detailed routing, where the repair had aimed at the limit
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

# Check antennas. The kit's technology LEF has no antenna rules and no diode cell,
# so there is nothing for repair_antennas to act on.
check_antennas -report_file $reports/5_1_antennas.rpt

# Report
estimate_parasitics -global_routing
set handle [open $reports/5_1_grt_timing.rpt w]
puts $handle "Global route at SS (slow) and FF (fast), global-route parasitics, propagated clocks\n"
close $handle
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only >> $reports/5_1_grt_timing.rpt
  report_checks -path_delay min -scenes $corner -format slack_only >> $reports/5_1_grt_timing.rpt
}
report_tns -digits 1 >> $reports/5_1_grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/5_1_grt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_grt_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "wrote $reports/5_1_grt_timing.rpt"

write_stage 5_1_grt_setup.odb
