# Repair and detailed placement
source $::env(SCRIPTS_DIR)/load.tcl

read_stage 3_1_global_place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Free scan_en, which the functional constraints hold low, so that the resizer
# builds a tree for its scan flops and clock gates
unset_case_analysis [get_ports scan_en]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Buffer scan_mode, which buffer_ports skips under case analysis
set net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name scan_mode_input_buffer

# Repair slew, capacitance, fanout and long wires
repair_design
estimate_parasitics -placement

# Repair setup at the slow corner
if {$::env(REPAIR_TIMING_PLACE)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_2_place.odb
