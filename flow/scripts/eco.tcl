# Engineering change on the routed database, one corner at a time
#
# ECO_KIND slew: at SS, give each SRAM clock pin a clock buffer of its own (the
#   record SRAMs' pins loaded one leaf of the clk_dac tree to 157 ps of clock
#   slew at TT in the first routed sign-off run), then repair slew with a margin.
# ECO_KIND hold: at the corner ECO_CORNER alone, as sign-off reads it, with the
#   constraints ECO_SDC, repair hold with the margin ECO_HOLD_MARGIN.
# Both legalize only new and resized cells and keep the old wires, which serve the
# next session's extraction; eco_route.tcl then routes the changed design anew.
# ECO_IN and ECO_OUT name the databases.
source $::env(SCRIPTS_DIR)/load.tcl

set kind $::env(ECO_KIND)
read_db [file join $results $::env(ECO_IN)]
set corner [expr {$kind eq "hold" ? $::env(ECO_CORNER) : "slow"}]
set sdc [expr {$kind eq "hold" ? $::env(ECO_SDC) : $::env(SDC_FUNC)}]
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
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Every cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Parasitics extracted from the routed wires with the kit's rules. (Estimates
# from the guides of a database read back crashed here, on nets whose guides
# miss a pin.) Known fault, found after run eco_first: the extracted values are
# not read back into the timer (no write_spef and read_spef), so this session
# times with pin capacitances alone and no wire delay.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco $kind at $corner with $sdc: before the change, extracted parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

if {$kind eq "slew"} {
  # A clock buffer beside each SRAM clock pin, driven from the pin's leaf net
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name eco_sram_clk_$count
      incr count
    }
  }
  puts "eco slew: $count SRAM clock pins have a buffer of their own"
  # The repair judges slew on placement estimates, so the margin covers the
  # routes' detours
  estimate_parasitics -placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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

# Count what changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco $kind: $added cells added, $changed cells new, resized or moved"

estimate_parasitics -placement
puts "eco $kind: after the change, placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_stage $::env(ECO_OUT)
