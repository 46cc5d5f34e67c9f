# Engineering change on the routed database
#
# One corner and one mode a session, on parasitics extracted from the routed
# wires and read back into the timer. ECO_KIND slew repairs slew, capacitance and
# fanout at SS; hold repairs hold at ECO_CORNER with the constraints ECO_SDC;
# setup checks setup at SS after the hold sessions. Only new and
# resized cells move, and eco_route.tcl routes the design again when any did.
source $::env(SCRIPTS_DIR)/load.tcl

set kind $::env(ECO_KIND)
set corner [expr {$kind eq "hold" ? $::env(ECO_CORNER) : "slow"}]
set sdc [expr {$kind eq "hold" ? $::env(ECO_SDC) : $::env(SDC_FUNC)}]
read_db [file join $results $::env(ECO_IN)]
set libs [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYP_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set title "eco $kind at $corner with $sdc"

# Note every cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Extract the routed wires with the kit's rules and read them back into the timer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(OBJECTS_DIR) [file rootname $::env(ECO_OUT)].spef]
write_spef $spef
read_spef $spef
puts "$title, before the change, extracted parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Change
switch $kind {
  slew {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
  }
  hold {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  setup {
    # Checked, not repaired: on a routed database read back, repair_timing -setup
    # stopped the tool with a segmentation fault in each sequence tried (pin swap,
    # rebuffering, sizing), in the global router's callbacks (runs/eco_in_place.rst)
  }
}

# Legalize with the unchanged cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what changed, for the route that follows
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "$title: $added cells added, $changed cells new, resized or moved"
set handle [open [file join $results [file rootname $::env(ECO_OUT)].changed] w]
puts $handle $changed
close $handle

write_stage $::env(ECO_OUT)
