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

# Keep the forwarded clocks' nets out of the tree builder. Its latency balancing
# otherwise delays the forwarded clock gates by whole chains of buffers, to match
# the register trees beside them.
set skipped {}
foreach gate {u_dac_clk_gate u_fr_clk_gate u_mon_clk_gate} {
  lappend skipped [[[[$block findInst u_clkgen.$gate.u_cell] findITerm GCLK] getNet] getName]
}
set_cts_config -skip_nets $skipped

# Build a tree from each root at the generator, and one for hclk. The clk_dsp port
# net stays out, since balancing it against the trees below would delay the dividers.
set roots {clk_dsp_root clk_dac_root clk_dac_gated clk_fr_root hclk}

# With a list of nets, the tree builder builds below a clock gate only where the
# gate's output is listed: list every gate that synthesis inferred
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [$net getName] in $skipped || [$net getName] in $roots} {
    continue
  }
  lappend gated [$net getName]
}
puts "[llength $gated] gated clock nets get trees of their own"
lappend roots {*}$gated
# Build in SLVT buffers only, and balance the levels through the clock gates,
# which the builder otherwise treats as macros on a tree of their own
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis -clk_nets $roots -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts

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

# The driving cell of a net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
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
  $term connect $parent
  set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pin] \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name sram_clock_[incr sram_buffers]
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
