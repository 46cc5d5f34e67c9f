# Functional ECO on the released layout
source $::env(SCRIPTS_DIR)/load.tcl
package require json

read_db $::env(ECO_START)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle
set prefix $::env(ECO_PREFIX)

# Take out the fill, which goes back in at the final stage
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco apply: removed $fill fill cells"

# Lock every cell of the released layout
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Nets of the change, named after the synthesis net with the ECO's prefix
set new_nets [dict create]
proc odb_name {name} {
  regsub -all {([][])} $name {\\\1} result
  return $result
}

proc eco_net {ref} {
  global block new_nets prefix
  if {[dict exists $ref old]} {
    set net [$block findNet [odb_name [dict get $ref old]]]
    if {$net eq "NULL"} {
      error "eco apply: no layout net [dict get $ref old]"
    }
    return $net
  }
  if {[dict exists $ref const]} {
    return [eco_tie [dict get $ref const]]
  }
  set name [dict get $ref new]
  if {![dict exists $new_nets $name]} {
    regsub {^(u_\w+)\.} $name "\\1.$prefix" net_name
    if {$net_name eq $name} {
      set net_name $prefix$name
    }
    set net [odb::dbNet_create $block [odb_name $net_name]]
    if {$net eq "NULL"} {
      error "eco apply: net $net_name exists already"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# Tie cells for constant inputs, one per value
set ties [dict create]
proc eco_tie {value} {
  global block db ties prefix
  if {![dict exists $ties $value]} {
    lassign [expr {$value ? $::env(TIEHI_CELL) : $::env(TIELO_CELL)}] master pin
    set inst [odb::dbInst_create $block [$db findMaster $master] u_engine.${prefix}tie$value]
    set net [odb::dbNet_create $block u_engine.${prefix}tie$value]
    [$inst findITerm $pin] connect $net
    dict set ties $value $net
  }
  return [dict get $ties $value]
}

proc eco_name {name} {
  global prefix
  if {[regsub {^(u_\w+)\.} $name "\\1.$prefix" result]} {
    return $result
  }
  return $prefix$name
}

# Add the copied cells
set added {}
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco apply: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [eco_name [dict get $cell name]]]
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  lappend added $inst
}
puts "eco apply: added [llength $added] cells"

# Add the new registers as scan flops of the same drive and Vt
set scan_enable [[$block findBTerm scan_en] getNet]
set registers {}
foreach flop [dict get $plan flops] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $flop master] -> drive vt]} {
    error "eco apply: register [dict get $flop name] is a [dict get $flop master]"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_name [dict get $flop name]]]
  [$inst findITerm D] connect [eco_net [dict get $flop data]]
  [$inst findITerm QN] connect [eco_net [dict create new [dict get $flop output]]]
  [$inst findITerm SE] connect $scan_enable
  lappend added $inst
  lappend registers [list $inst $flop]
}

# Rewire the changed endpoints: register data and clock gate enables
set rewired 0
set touched {}
foreach rewire [dict get $plan rewires] {
  set inst [$block findInst [dict get $rewire inst]]
  if {$inst eq "NULL"} {
    error "eco apply: no layout cell [dict get $rewire inst]"
  }
  set iterm [$inst findITerm [dict get $rewire pin]]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [eco_net [dict get $rewire net]]
  incr rewired
}
puts "eco apply: rewired $rewired pins"

# Every copied net has a driver
set new_net_names [dict create]
dict for {name net} $new_nets {
  dict set new_net_names [$net getName] 1
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco apply: net [$net getName] of the change has $drivers drivers"
  }
}

# Remove the logic that no longer drives anything, the hold buffers on it included
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        return 1
      }
    }
  }
  return 0
}
set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $released [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[has_loads $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets $net
      } elseif {$net ne "NULL"} {
        lappend touched [$net getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set again 1
  }
}
puts "eco apply: removed [llength $removed] cells that drive nothing"
set handle [open $::env(ECO_REMOVED) w]
puts $handle [join $removed \n]
close $handle

# Place each new cell near its pins, in its unit's channel
proc pin_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set spans [unit_spans $::env(MACRO_HALO_X)]
set core [$block getCoreArea]
set unplaced $added
foreach pass {1 2 3} {
  set left {}
  foreach inst $unplaced {
    set center [pin_center $inst]
    if {![llength $center]} {
      lappend left $inst
      continue
    }
    lassign $center x y
    set unit [unit_of $inst]
    lassign [dict get $spans $unit] west east
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, $west), $east - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco apply: [llength $unplaced] new cells have no placed neighbour"
}
detailed_placement
check_placement -verbose

# Give each new load the branch of its signal's buffer tree whose driver lies
# nearest, since the tree's root alone can't drive the loads of the change
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}
proc nearest_branch {inst alternatives} {
  global block
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach name $alternatives {
    set net [$block findNet [odb_name $name]]
    if {$net eq "NULL"} {
      continue
    }
    set place [driver_place $net]
    if {![llength $place]} {
      continue
    }
    lassign $place dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}
set branched 0
foreach cell [dict get $plan cells] {
  set inst [$block findInst [eco_name [dict get $cell name]]]
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref alternatives]} {
      set net [nearest_branch $inst [dict get $ref alternatives]]
      set iterm [$inst findITerm $pin]
      if {$net ne "" && $net ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $net
        incr branched
      }
    }
  }
}
foreach flop [dict get $plan flops] {
  set ref [dict get $flop data]
  if {[dict exists $ref alternatives]} {
    set inst [$block findInst [eco_name [dict get $flop name]]]
    set net [nearest_branch $inst [dict get $ref alternatives]]
    if {$net ne ""} {
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect $net
      incr branched
    }
  }
}
foreach rewire [dict get $plan rewires] {
  set ref [dict get $rewire net]
  if {[dict exists $ref alternatives]} {
    set inst [$block findInst [dict get $rewire inst]]
    set net [nearest_branch $inst [dict get $ref alternatives]]
    if {$net ne ""} {
      set iterm [$inst findITerm [dict get $rewire pin]]
      $iterm disconnect
      $iterm connect $net
      incr branched
    }
  }
}
puts "eco apply: $branched pins moved to the nearest branch of their buffer tree"

# Hold every new cell to its unit's channel
set strays 0
foreach inst $added {
  lassign [dict get $spans [unit_of $inst]] west east
  set box [$inst getBBox]
  if {[$box xMin] < $west || [$box xMax] > $east} {
    puts "eco apply: [$inst getName] lies outside the channel of [unit_of $inst]"
    incr strays
  }
}
if {$strays} {
  error "eco apply: $strays new cells outside their channels"
}

# Hang each new register on the nearest leaf of its clock tree, and put it on
# the scan chain in front of the nearest register of the same clock
set sinks {}
set linked {}
foreach entry $registers {
  lassign $entry inst flop
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e18
  set best_peer {}
  set peer_distance 1e18
  foreach peer_name [dict get $flop peers] {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL"} {
      continue
    }
    set leaf [[$peer findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $peer_distance && $peer_name ni $linked} {
      set peer_distance $distance
      set best_peer $peer
    }
  }
  if {$best eq "" || $best_peer eq ""} {
    error "eco apply: no clock leaf or scan neighbour for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend sinks "[$inst getName]/CLK [$best getName]"
  set scan_in [$best_peer findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in connect [[$inst findITerm QN] getNet]
  lappend linked [$best_peer getName]
  puts "eco apply: [$inst getName] on leaf [$best getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um), scan chain before [$best_peer getName]"
}
set handle [open $::env(ECO_SINKS) w]
puts $handle [join $sinks \n]
close $handle

global_connect

# Note every net that the change touched, for the route and the repairs
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set live {}
foreach name [lsort -unique $touched] {
  if {[$block findNet [odb_name $name]] ne "NULL" || [$block findNet $name] ne "NULL"} {
    lappend live $name
  }
}
set handle [open $::env(ECO_TOUCHED) w]
puts $handle [join $live \n]
close $handle
puts "eco apply: [llength $live] nets touched"

# The released nets that the change left alone, which the repairs keep
set kept {}
set touched_set [dict create]
foreach name $live {
  dict set touched_set $name 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched_set $name]
      && ![dict exists $new_net_names $name]} {
    lappend kept $name
  }
}
set handle [open $::env(ECO_KEPT) w]
puts $handle [join $kept \n]
close $handle

foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $released [$inst getName]]
  }
}
puts "eco apply: [llength $added] cells added ([llength [dict get $plan flops]] registers), [llength $removed] removed, $rewired pins rewired"
write_db $::env(ECO_OUT)
puts "wrote $::env(ECO_OUT)"
