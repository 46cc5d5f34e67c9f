# Route the changed design anew from the kept guides
#
# Rerouting only the nets that the change touched, around the kept wires of the
# others, broke untouched nets in the detailed router (runs/eco_incremental.rst,
# runs/eco_in_place.rst). Routing the whole design from a new global route moved
# the clock trees' wires and with them the clock arrivals, by up to 21 ps between
# clk_dsp and clk_dac and 20 ps on scan_en's paths (runs/eco_keep_guides.rst).
# Here every signal wire is taken up, and the detailed router routes the design
# from the guides of the global-route stage, which eco.tcl renewed only for the
# nets that the change touched.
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

# The incremental global route of the sessions gave no guides to the nets that
# the change created (its log: "rerouting 0 nets"), and the detailed router
# left each of them open without a marker (42 opens in run eco_keep_guides).
# Each net without guides gets a guide of its own on M1 to M4: the box around
# its pins, widened by ECO_GUIDE_MARGIN_UM.
set tech [[ord::get_db] getTech]
set guide_layers [lmap name {M1 M2 M3 M4} {$tech findLayer $name}]
set margin [expr {round($::env(ECO_GUIDE_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set core [$block getDieArea]
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getGuides]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box [odb::new_Rect [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  for {set index 0} {$index < [llength $guide_layers]} {incr index} {
    set layer [lindex $guide_layers $index]
    set above [lindex $guide_layers [expr {min($index + 1, [llength $guide_layers] - 1)}]]
    odb::dbGuide_create $net $layer $above $box 0
  }
  incr guided
}
puts "eco route: $guided nets without guides given a box guide on M1 to M4"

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
source $::env(FLOW_CHECKS_DIR)/routed_nets.tcl
set open_nets [unrouted_signal_nets]
puts "eco route: [llength $open_nets] signal nets without wires after the route"
if {[llength $open_nets]} {
  write_stage 5_3_eco_failed.odb
  error "eco route left [llength $open_nets] signal nets without wires: [lrange $open_nets 0 9]"
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

write_stage 5_3_eco.odb
