# Clock tree synthesis
source $::env(SCRIPTS_DIR)/load.tcl

# Read the placement with the slow and fast corners
read_db $results/3_2_place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Place a cell beside another, for legalization to settle
proc place_beside {name anchor} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lassign [$anchor getLocation] x y
  $inst setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  puts "placed $name beside [$anchor getName]"
}

# The cell that drives a port's net
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "port $port has no driving cell"
}

# Place a cell at a point, for legalization to settle
proc place_at {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Stack the port clock buffer and each root's mux and gate cell in the rows over
# the clk_dsp pin, at the central column, so that every root leaves from there
# and no root pays for a long wire between its mux and its gate cell
set pin_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_ly [[$block getCoreArea] yMin]
set step [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
place_at u_clkgen.u_port_buf.u_cell [expr {$pin_x - 2 * $step}] [expr {$core_ly + $row_height}]
set row 2
foreach {mux gate} {u_dsp_mux u_dsp_buf u_dac_mux u_dac_buf u_dac_gated_mux u_dac_gate u_fr_mux u_fr_buf} {
  place_at u_clkgen.$mux.u_cell [expr {$pin_x - 3 * $step}] [expr {$core_ly + $row * $row_height}]
  place_beside u_clkgen.$gate.u_cell [$block findInst u_clkgen.$mux.u_cell]
  incr row
}

# Put each forwarded clock gate beside its port buffer, so that it is a leaf at the port
place_beside u_clkgen.u_dac_clk_gate.u_cell [port_driver dac_clk]
place_beside u_clkgen.u_fr_clk_gate.u_cell [port_driver fr_clk]
place_beside u_clkgen.u_mon_clk_gate.u_cell [port_driver mon_clk]

# Size the root paths up and put each divider beside its root mux
source $::env(SCRIPTS_DIR)/cts_size_roots.tcl

# Move each inferred clock gate to the middle of the flops that it clocks, so
# that its gated net is a short leaf
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkgen.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "moved $moved clock gates to their flops"

# Size each inferred clock gate for its load, in SLVT like the tree's buffers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkgen.* [$inst getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set size [expr {$loads >= 12 ? 4 : ($loads >= 6 ? 3 : 2)}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
}
detailed_placement

# Take the SRAM clock pins off the roots. The tree builder would otherwise give
# the SRAMs a macro tree of their own, clocked well apart from their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$term getNet]
    lappend sram_clocks [list $term [$net getName]]
    $term disconnect
  }
}
puts "disconnected [llength $sram_clocks] SRAM clock pins"

# Split located terms into groups of at most size, halving the longer side each time
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set parts [expr {int(ceil([llength $sorted] / double($size)))}]
  set half [expr {int(ceil($parts / 2.0)) * [llength $sorted] / $parts}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

# Make a clock buffer at x y on net that drives terms, and return its input with its place
proc make_buffer {cell net terms x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach term $terms {
    $term disconnect
    $term connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] [expr {round($x)}] [expr {round($y)}]]
}

# The driving cell of a net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# Buffer each group at its middle
proc buffer_groups {cell net groups prefix} {
  set inputs {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
    lappend inputs [make_buffer $cell $net [lmap item $group {lindex $item 0}] $x $y ${prefix}_[incr ::clock_buffers]]
  }
  return $inputs
}

# The channel nearest to x
proc channel_of {x} {
  set best ""
  set best_distance inf
  dict for {unit span} $::spans {
    lassign $span lx ux
    set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
    if {$distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  return $best
}

# The half perimeter of a list of located terms, in database units
proc load_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set spread_gates 0

# The input pins of a net with their places
proc located_loads {net} {
  set items {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lassign [$term getAvgXY] ok x y
      lappend items [list $term $x $y]
    }
  }
  return $items
}

# Build the trees by hand. The stock builder gave each of the 484 inferred gates
# a tree of its own below a separate tree for the gates, and 8 levels of buffers
# to the flops (595 ps at SS). Here every root gets, in each channel, leaves of
# CTS_LEAF_SINKS flops, branches of CTS_BRANCH_FANOUT leaves with the clock gates
# among the leaves, and a channel root, and a trunk of equal stage count runs
# from the generator to every channel root.
set spans [unit_spans $::env(MACRO_HALO_X)]
set clock_buffers 0

# Keep the reset copy that forces the gated clk_dac open on its root, beside the
# gate, so that the enable is launched with the gate's clock and not a tree later
set on_root {}
set gate [$block findInst u_clkgen.u_dac_gate.u_cell]
foreach inst [$block getInsts] {
  if {[regexp {^u_clkgen\.g_dac_reset\\?\[0\\?\]\.} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend on_root [$inst findITerm CLK]
    place_beside [$inst getName] $gate
  }
}
if {[llength $on_root] != 1} {
  error "found [llength $on_root] clocked cells in the copy of dac_reset\[0\], expected 1"
}
set leaf_cell BUFx12f_ASAP7_75t_SL
set branch_cell BUFx16f_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
set channel_roots [dict create]
foreach root {clk_dsp_root clk_dac_root clk_dac_gated clk_fr_root hclk} {
  set net [$block findNet $root]

  # Sort the sinks by channel, gates apart, with a leaf level below the large gates
  set flops [dict create]
  set gates [dict create]
  foreach item [located_loads $net] {
    if {[lindex $item 0] in $on_root} {
      continue
    }
    set inst [[lindex $item 0] getInst]
    set unit [channel_of [lindex $item 1]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set loads [located_loads $gated]
      if {[llength $loads] > $::env(CTS_LEAF_SINKS)} {
        buffer_groups $leaf_cell $gated [split_groups $loads $::env(CTS_LEAF_SINKS)] ${root}_gated_leaf
      } elseif {[llength $loads] > $::env(CTS_LEAF_SINKS) / 2 && [load_span $loads] > $::env(CTS_GATE_SPAN_UM) * $dbu} {
        # A gate whose flops lie far apart gets two leaves, one for each half:
        # u_ahb's 17 flops on one gate over 88 um of a narrow channel had
        # 65 ps of clock-pin slew at TT against 60 (run signoff_sixth)
        buffer_groups $leaf_cell $gated [split_groups $loads [expr {([llength $loads] + 1) / 2}]] ${root}_gated_leaf
        incr ::spread_gates
      }
      dict lappend gates $unit $item
    } else {
      dict lappend flops $unit $item
    }
  }

  # Build each channel's tree
  foreach unit [lsort -unique [concat [dict keys $flops] [dict keys $gates]]] {
    set leaves {}
    if {[dict exists $flops $unit]} {
      set leaves [buffer_groups $leaf_cell $net [split_groups [dict get $flops $unit] $::env(CTS_LEAF_SINKS)] ${root}_leaf]
    }
    if {[dict exists $gates $unit]} {
      lappend leaves {*}[dict get $gates $unit]
    }
    set tops [buffer_groups $branch_cell $net [split_groups $leaves $::env(CTS_BRANCH_FANOUT)] ${root}_branch]
    while {[llength $tops] > 1} {
      set tops [buffer_groups $branch_cell $net [split_groups $tops $::env(CTS_TOP_FANOUT)] ${root}_top]
    }
    dict set channel_roots $root $unit [lindex $tops 0]
    puts [format "%s in %s: %d flops, %d gates, %d leaves" $root $unit \
      [expr {[dict exists $flops $unit] ? [llength [dict get $flops $unit]] : 0}] \
      [expr {[dict exists $gates $unit] ? [llength [dict get $gates $unit]] : 0}] [llength $leaves]]
  }

  # Run a trunk of equal stage count from the root's driver, or its port, to every channel root
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    set box [[$block findBTerm $root] getBBox]
    set from [list [$box xMin] [$box yMin]]
  } else {
    set from [$driver getLocation]
  }
  lassign $from root_x root_y
  set far 0
  dict for {unit item} [dict get $channel_roots $root] {
    set far [expr {max($far, abs([lindex $item 1] - $root_x))}]
  }
  set stages [expr {max(1, int(ceil($far / ($::env(CTS_TRUNK_STAGE_UM) * $dbu))))}]
  dict for {unit item} [dict get $channel_roots $root] {
    lassign $item term x y
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set fraction [expr {($stage - 0.5) / $stages}]
      set term [lindex [make_buffer $branch_cell $net [list $term] [expr {$root_x + ($x - $root_x) * $fraction}] \
        [expr {$root_y + ($y - $root_y) * $fraction}] ${root}_trunk_[incr clock_buffers]] 0]
    }
  }
  puts "$root: [dict size [dict get $channel_roots $root]] channel roots, trunk of $stages stages"
}

puts "$spread_gates clock gates with flops over more than $::env(CTS_GATE_SPAN_UM) um given two leaves"
detailed_placement

# Time the trees at SS on placement parasitics, with clock wires as M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The latest flop below a net, through buffers and gates
proc latest_below {net} {
  set latest -1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set latest [expr {max($latest, [latest_below [[$inst findITerm Y] getNet]])}]
    } elseif {[string match ICG* $master]} {
      set latest [expr {max($latest, [latest_below [[$inst findITerm GCLK] getNet]])}]
    } else {
      set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
      if {[llength $pin]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  return $latest
}

# Balance the channels of each root: delay each channel root whose latest flop is
# early by delay buffers in front of it, CTS_BALANCE_STEP_PS each at SS. The
# divided roots (CTS_RELATED_ROOTS) aim at the clk_dsp target, with which their
# flops exchange data, or at CTS_DOMAIN_SPREAD_PS below their own latest channel,
# whichever is later. Aiming at their own latest channel put the slices' clk_dac
# flops 70 ps after their clk_dsp flops, to follow the engine's deeper tree.
set latest_of [dict create]
dict for {root units} $channel_roots {
  dict for {unit item} $units {
    dict set latest_of $root $unit [latest_below [[[[lindex $item 0] getInst] findITerm Y] getNet]]
  }
}
set dsp_target [tcl::mathfunc::max {*}[dict values [dict get $latest_of clk_dsp_root]]]
dict for {root units} $channel_roots {
  set latest [dict get $latest_of $root]
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  if {$root in $::env(CTS_RELATED_ROOTS)} {
    set target [expr {max($dsp_target, $target - $::env(CTS_DOMAIN_SPREAD_PS))}]
  }
  dict for {unit item} $units {
    if {[dict get $latest $unit] < 0} {
      continue
    }
    set count [expr {max(0, int(($target - [dict get $latest $unit]) / $::env(CTS_BALANCE_STEP_PS)))}]
    set term [lindex $item 0]
    lassign [[$term getInst] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set term [lindex [make_buffer BUFx4_ASAP7_75t_SL [$term getNet] [list $term] $x $y ${root}_balance_[incr clock_buffers]] 0]
    }
    puts [format "balance %s in %s: latest flop at %.1f ps, target %.1f ps, %d delay buffers" $root $unit \
      [dict get $latest $unit] $target $count]
  }
}
detailed_placement
puts "$clock_buffers clock buffers in the trees"

# Hang the flop that launches the forwarded clock gates' enable on the net of its
# clock path whose arrival lies best between the gates and the clk_dsp target.
# The gates are leaves at their ports, early by design; on its own leaf, behind
# the generator channel's delay buffers, the flop was clocked 85.7 ps after the
# dac_clk gate at SS, over the 80 ps limit between clk_dsp and clk_dac (run
# signoff_seventh: flop 321.8 ps, gate 236.0 ps, clk_dsp flops 299.8 to 339.1 ps).
# Each net from its leaf up to the root is scored by the larger of its distance
# to the farthest gate and to the clk_dsp target, which bounds both the
# cross-clock pair and the flop's place in the clk_dsp domain.
proc enable_flop {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no instance $gate_name"
  }
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "the enable of $gate_name has no driver"
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} {
      error "the enable of $gate_name comes from [$driver getName], not a register through inverters"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register within four cells ahead of the enable of $gate_name"
}
estimate_parasitics -placement
set enable [enable_flop u_clkgen.u_dac_clk_gate.u_cell]
set gate_arrivals {}
foreach gate {u_clkgen.u_dac_clk_gate.u_cell u_clkgen.u_fr_clk_gate.u_cell u_clkgen.u_mon_clk_gate.u_cell} {
  if {[enable_flop $gate] ne $enable} {
    error "$gate has an enable flop other than [$enable getName]"
  }
  lappend gate_arrivals [get_property [get_pins $gate/CLK] arrival_max_rise]
}
set clock_term [$enable findITerm CLK]
set net [$clock_term getNet]
set best ""
set best_score inf
while {$net ne "NULL"} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  set score [expr {max($dsp_target - $arrival, [tcl::mathfunc::max {*}[lmap gate $gate_arrivals {expr {abs($arrival - $gate)}}]])}]
  puts [format "enable flop candidate %s: %.1f ps, score %.1f ps" [$net getName] $arrival $score]
  if {$score < $best_score} {
    set best $net
    set best_score $score
  }
  set net [[$driver findITerm A] getNet]
}
if {$best eq ""} {
  error "no clock buffer ahead of the enable flop [$enable getName]"
}
puts [format "enable flop %s moved from %s to %s (gates at %s ps, clk_dsp target %.1f ps)" [$enable getName] \
  [[$clock_term getNet] getName] [$best getName] [join [lmap gate $gate_arrivals {format %.1f $gate}] {, }] $dsp_target]
$clock_term disconnect
$clock_term connect $best

# The register nets of a tree: nets below the root, through buffers, that clock flops
proc register_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$term getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend found $net
    }
  }
  return $found
}

# Hang each SRAM clock pin, through a buffer of its own, on the net one level above
# the nearest register leaf of its own root, so that the pin arrives with the
# flops and no leaf carries an SRAM pin's load
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry term root
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach net [register_nets [$block findNet $root]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register net on $root for [[$term getInst] getName]"
  }
  set leaf_driver [net_driver $best]
  set parent [[$leaf_driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    set parent $best
  }
  set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
  make_buffer BUFx12f_ASAP7_75t_SL $parent [list $term] $x $y sram_clock_[incr sram_buffers]
  puts [format "%s on %s through sram_clock_%d, %.1f um from its leaf" $pin [$parent getName] $sram_buffers \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# Time the port budgets against the built tree: the SDC measures the mean arrival once this is set
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Free scan_en as placement did, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners. Hold is repaired after global routing, one corner
# a session: with two corners in one session a divided or forwarded clock gets
# the slow corner's latency up to its divider in fast-corner checks too: here that
# read 6,182 hold misses of up to -539 ps, the record SRAM's write data among them.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report slack and the trees
set handle [open $reports/4_cts_timing.rpt w]
puts $handle "Clock tree at SS (slow) and FF (fast), placement parasitics, clock wires as M5, propagated clocks\n"
close $handle
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only >> $reports/4_cts_timing.rpt
  report_checks -path_delay min -scenes $corner -format slack_only >> $reports/4_cts_timing.rpt
}
report_tns -digits 1 >> $reports/4_cts_timing.rpt
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    report_clock_latency -clocks $clock -scenes $corner -digits 1 >> $reports/4_cts_timing.rpt
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "wrote $reports/4_cts_timing.rpt"

write_stage 4_cts.odb
