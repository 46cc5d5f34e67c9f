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

# Split located pins into groups of at most size, halving the longer side each time
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

# The input pins of a net with their places
proc located_loads {net} {
  set block [ord::get_db_block]
  set items {}
  foreach term [[$block findNet $net] getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
      lassign [[$term getInst] getLocation] x y
    }
    lappend items [list $term $x $y]
  }
  return $items
}

# Buffer each group of a net's loads at its middle, and return the new buffers' inputs.
# The cells and nets are made in the database directly, since insert_buffer
# retimes the design at every call and took many minutes here.
proc buffer_groups {net groups cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inputs {}
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set name ${prefix}_[incr ::scan_en_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach item $group {
      set term [lindex $item 0]
      $term disconnect
      $term connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# Build the scan-enable tree from its input buffer: leaves of at most 16 loads,
# branches of at most 8 leaves, one root buffer per channel. repair_design would
# otherwise string the 6,000 loads along a chain of buffers across the strip.
set block [ord::get_db_block]
set scan_en_buffers 0
set port_net [[$block findBTerm scan_en] getNet]
set input_buffer [lindex [lmap term [$port_net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}] 0]
set tree_net [[$input_buffer findITerm Y] getNet]
set spans [unit_spans $::env(MACRO_HALO_X)]
set by_channel [dict create]
foreach item [located_loads [$tree_net getName]] {
  set x [lindex $item 1]
  set best ""
  set best_distance inf
  dict for {unit span} $spans {
    lassign $span lx ux
    set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
    if {$distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  dict lappend by_channel $best $item
}
dict for {unit items} $by_channel {
  set leaves [buffer_groups $tree_net [split_groups $items 16] BUFx4_ASAP7_75t_R scan_en_leaf]
  set branches [buffer_groups $tree_net [split_groups $leaves 8] BUFx8_ASAP7_75t_R scan_en_branch]
  buffer_groups $tree_net [list $branches] BUFx12f_ASAP7_75t_R scan_en_$unit
  puts "scan_en tree in $unit: [llength $items] loads, [llength $leaves] leaves, [llength $branches] branches"
}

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
