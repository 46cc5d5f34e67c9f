# Global placement
source $::env(SCRIPTS_DIR)/load.tcl

read_stage 2_3_scan.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Seed each unit's cells across its own channel, since the initial placement
# otherwise pulls the engine and the AHB slave into the slices' channels
set block [ord::get_db_block]
set core [$block getCoreArea]
set spans [unit_spans $::env(MACRO_HALO_X)]
set seed 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [dict get $spans [unit_of $inst]] lx ux
  set seed [expr {(1103515245 * $seed + 12345) % 2147483648}]
  set x [expr {$lx + ($seed % 1000) * ($ux - $lx - [$master getWidth]) / 1000}]
  set seed [expr {(1103515245 * $seed + 12345) % 2147483648}]
  set y [expr {[$core yMin] + ($seed % 1000) * ([$core dy] - [$master getHeight]) / 1000}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hold the AHB slave at the east end, where the wires of its handshakes would otherwise
# pull it to the central column; the placer's fences fail here (GPL-0304) with the fixed SRAMs
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unit_of $inst] eq "u_ahb"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Place with timing weights, pins and macros fixed
global_placement -skip_initial_place -skip_io -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Spread each unit's cells evenly over its own channel, in the order in x that the
# global placer gave them. The placer pulls slices 2 and 3 west, toward the central
# column and the engine; moving only the strays back, at a random depth, lost their
# order and piled them against the channels' west edges (run place_density: 1,980
# overflows after two global-route iterations at a reserve of 0.25, against 119
# with the order kept, and 742,216 um of wire against 626,592).
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set unit [fence_of $inst]
  if {$unit eq ""} {
    continue
  }
  set width [$master getWidth]
  dict lappend cells $unit [list [expr {[lindex [$inst getLocation] 0] + $width / 2.0}] $inst $width \
    [expr {double($width) * [$master getHeight]}]]
}
dict for {unit list} $cells {
  lassign [dict get $spans $unit] lx ux
  set total 0.0
  foreach cell $list {
    set total [expr {$total + [lindex $cell 3]}]
  }
  set sum 0.0
  foreach cell [lsort -real -index 0 $list] {
    lassign $cell center inst width area
    set center [expr {$lx + ($sum + $area / 2.0) / $total * ($ux - $lx)}]
    set sum [expr {$sum + $area}]
    $inst setLocation [expr {max($lx, min($ux - $width, round($center - $width / 2.0)))}] [lindex [$inst getLocation] 1]
  }
  puts "spread [llength $list] cells of $unit over [expr {($ux - $lx) / double([$block getDbUnitsPerMicron])}] um"
}

# Spread each unit's cells evenly over the core height too, in upright stripes of
# its channel, in the order in y that the global placer gave them. Spread in x
# alone, slice 3 filled 87% of the 10 um in front of SRAM (0,3)'s upper pins and
# 2% in front of its lower ones (run signoff_fifth's flow at placement), and its
# detailed router left 674 of 721 markers there after ten iterations.
set stripe_width [expr {round($::env(PLACE_STRIPE_UM) * [$block getDbUnitsPerMicron])}]
set core_ly [$core yMin]
set core_height [$core dy]
dict for {unit list} $cells {
  lassign [dict get $spans $unit] lx ux
  set count [expr {max(1, round(double($ux - $lx) / $stripe_width))}]
  set stripes [dict create]
  foreach cell $list {
    lassign $cell center inst width area
    set x [expr {[lindex [$inst getLocation] 0] + $width / 2.0}]
    set index [expr {min($count - 1, max(0, int(($x - $lx) * $count / double($ux - $lx))))}]
    set height [[$inst getMaster] getHeight]
    dict lappend stripes $index [list [expr {[lindex [$inst getLocation] 1] + $height / 2.0}] $inst $height $area]
  }
  dict for {index stripe} $stripes {
    set total 0.0
    foreach cell $stripe {
      set total [expr {$total + [lindex $cell 3]}]
    }
    set sum 0.0
    foreach cell [lsort -real -index 0 $stripe] {
      lassign $cell center inst height area
      set center [expr {$core_ly + ($sum + $area / 2.0) / $total * $core_height}]
      set sum [expr {$sum + $area}]
      set y [expr {max($core_ly, min($core_ly + $core_height - $height, round($center - $height / 2.0)))}]
      $inst setLocation [lindex [$inst getLocation] 0] $y
    }
  }
  puts "spread the cells of $unit over the core height in $count stripes"
}

# Legalize every unit inside its own channel. The global placer's fences fail here
# (GPL-0304), but the detailed placer honours regions and groups.
set fences [dict create]
dict for {unit span} $spans {
  lassign $span lx ux
  set region [odb::dbRegion_create $block fence_$unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx [$core yMin] $ux [$core yMax]
  dict set fences $unit [odb::dbGroup_create $region fence_$unit]
}
# The detailed placer keeps every cell outside a group out of the regions, so
# the free cells join the group of the channel that they lie in
set fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set unit [fence_of $inst]
  if {$unit ne ""} {
    incr fenced
  } else {
    set x [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
    set best_distance inf
    dict for {name span} $spans {
      lassign $span lx ux
      set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
      if {$distance < $best_distance} {
        set unit $name
        set best_distance $distance
      }
    }
  }
  [dict get $fences $unit] addInst $inst
}
puts "fenced $fenced unit cells into [dict size $fences] channels"
detailed_placement

# Drop the fences, which would also keep the flow's later buffers out of every channel
dict for {unit group} $fences {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Stop on a floating supply pin
set problems 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr problems
    }
  }
}

# Stop on a macro outside the core or over another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: macro [$macro getName] lies outside the core"
    incr problems
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "ERROR: macro [$macro getName] overlaps [$other getName]"
      incr problems
    }
  }
}

# Stop on an unconstrained endpoint. The forwarded clock ports, which carry
# generated clocks, are left out. check_setup also lists the first SI of each
# scan chain, whose only path starts at a scan_in port bounded by set_max_delay,
# so a listed pin passes when it has a finite slack.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || $name in {dac_clk fr_clk mon_clk}} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      continue
    }
  }
  puts "ERROR: unconstrained endpoint $name"
  incr unconstrained
}
incr problems $unconstrained
if {$problems > 0} {
  error "$problems placement or constraint problems"
}
puts "checked: supplies connected, [llength $macros] macros legal, no unconstrained endpoint"

write_stage 3_1_global_place.odb
