# Guides for the nets of a functional ECO
#
# An incremental global route gave none of the touched nets a guide (0 of
# 858), and box guides on 856 nets ended in a detailed-router crash
# (vector::_M_fill_insert) in the fourth iteration, so the touched nets take
# their guides from a full global route of the changed design, in a session
# that is not saved. Every other net keeps the guides of release 1.0.
source $::env(SCRIPTS_DIR)/load.tcl

read_stage 7_1_apply.odb
set block [ord::get_db_block]
set handle [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $handle]] \n]
close $handle
set guide_file $::env(OBJECTS_DIR)/7_2_guides.txt

if {$::env(ECO_GUIDES_STEP) eq "route"} {
  # Route every net and keep the touched nets' guides
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
  global_route -congestion_report_file $reports/7_2_guides_congestion.rpt
  set handle [open $guide_file w]
  set count 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco guides: no net $name"
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
  }
  close $handle
  puts "eco guides: $count guides of [llength $touched] touched nets written"
  exit
}

# Give the touched nets their new guides and take up their wires
set tech [[ord::get_db] getTech]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set handle [open $guide_file]
set count 0
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name layer via x0 y0 x1 y1
  odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect $x0 $y0 $x1 $y1] 0
  incr count
}
close $handle
set guided 0
foreach name $touched {
  if {[llength [[$block findNet $name] getGuides]]} {
    incr guided
  }
}
puts "eco guides: $count guides placed, $guided of [llength $touched] touched nets guided"
write_stage 7_2_guides.odb
