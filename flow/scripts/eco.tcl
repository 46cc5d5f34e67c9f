# Engineering change on the routed database
#
# One corner and one mode a session, on parasitics extracted from the routed
# wires and read back into the timer. ECO_KIND slew repairs slew, capacitance and
# fanout at SS; hold repairs hold at ECO_CORNER with the constraints ECO_SDC;
# setup checks setup at SS after the hold sessions. Only new and resized cells
# move. After the change the wires of every net that it touched are taken up and
# an incremental global route gives those nets new guides, while every other net
# keeps the guides of the global-route stage; eco_route.tcl then routes the
# design from those guides. The repair itself runs outside the incremental
# route: inside it, repair_timing re-estimates the nets that it changes with the
# global router and stops (RSZ-0074) on nets that have only detailed wires.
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

# Note every cell's master, place and nets before the change
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set nets_before [$inst getName] [signal_nets $inst]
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

# Count what changed and take up the wires of every net on a new, resized, moved
# or removed cell, before and after the change
set changed 0
set touched [dict create]
set now_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now_names $name 1
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    foreach net_name [signal_nets $inst] {
      dict set touched $net_name 1
    }
    if {[dict exists $nets_before $name]} {
      foreach net_name [dict get $nets_before $name] {
        dict set touched $net_name 1
      }
    }
  }
}
set removed 0
dict for {name nets} $nets_before {
  if {![dict exists $now_names $name]} {
    incr removed
    incr changed
    foreach net_name $nets {
      dict set touched $net_name 1
    }
  }
}
set taken 0
set gone 0
set nudge [dict create]
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    dict set nudge [[$iterm getInst] getName] 1
  }
}

# Give the touched nets new guides: moving a cell one site and back inside the
# incremental global route marks its nets for the router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
global_route -start_incremental
set site [[lindex [$block getRows] 0] getSpacing]
foreach name [dict keys $nudge] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_route -end_incremental -congestion_report_file [file join $reports [file rootname $::env(ECO_OUT)]_congestion.rpt]
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "$title: $added cells added, $removed removed, $changed cells new, resized, moved or removed"
puts "$title: [dict size $touched] nets touched ($gone since removed), wires of $taken taken up, [dict size $nudge] cells marked for the global router"
set handle [open [file join $results [file rootname $::env(ECO_OUT)].changed] w]
puts $handle $changed
close $handle

write_stage $::env(ECO_OUT)
