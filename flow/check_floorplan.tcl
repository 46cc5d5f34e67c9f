# Floorplan and scan check
set_thread_count 1
read_db $::env(CHECK_ODB)
puts "check_floorplan: $::env(CHECK_ODB)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)

# Outline and utilization
puts "outline"
set frozen_die [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set frozen_core [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}]
check {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $frozen_die && [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $frozen_core} \
  [format "die %.2f x %.2f um and core as frozen (die %s, core %s)" [um [$die dx]] [um [$die dy]] $::env(DIE_AREA) $::env(CORE_AREA)]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $::env(ASPECT_RATIO)) < 0.01 * $::env(ASPECT_RATIO)} \
  [format "die %.2f x %.2f um is %.3f:1 (%s:1 within 1%%)" [um [$die dx]] [um [$die dy]] $ratio $::env(ASPECT_RATIO)]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(UTIL_TOLERANCE)} \
  [format "utilization %.1f%% (cells, taps and macros over the core; %s%% +- %s)" $utilization \
    $::env(CORE_UTILIZATION) $::env(UTIL_TOLERANCE)]

# Macros: order, orientation, height and halo
puts "macros"
set order {}
set expected {}
lappend expected u_engine.u_record_i.u_macro MY u_engine.u_record_q.u_macro MY
foreach k {0 1 2 3} {
  lappend expected u_slice$k.u_ram0.u_macro MY u_slice$k.u_ram1.u_macro R0
}
set boxes {}
foreach {name orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  check {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
    "$name [$inst getOrient] [$inst getPlacementStatus] (expected $orientation, fixed)"
}
set previous ""
foreach k {0 1 2 3} {
  foreach group {0 1} {
    set name u_slice$k.u_ram$group.u_macro
    if {![dict exists $boxes $name]} {
      continue
    }
    lassign [dict get $boxes $name] lx ly ux uy
    set below [expr {$ly - $core_ly}]
    set above [expr {$core_uy - $uy}]
    check {$below >= $halo_y - 1e-6 && $above >= $halo_y - 1e-6 && abs($below - $above) <= 0.5} \
      [format "%s upright and centred in the core height, %.2f um below and %.2f um above" $name $below $above]
    if {$previous ne ""} {
      set west [lindex [dict get $boxes $previous] 2]
      check {$lx - $west >= 2 * $halo_x - 1e-6} [format "%s lies %.2f um east of %s" $name [expr {$lx - $west}] $previous]
    }
    set previous $name
  }
}
lassign [dict get $boxes u_engine.u_record_i.u_macro] record_lx - record_ux
check {$record_ux < [lindex [dict get $boxes u_slice0.u_ram0.u_macro] 0]} "record SRAMs at the west end"
set central_lx [lindex [dict get $boxes u_slice1.u_ram1.u_macro] 2]
set central_ux [lindex [dict get $boxes u_slice2.u_ram0.u_macro] 0]
puts [format "  central column %.2f to %.2f um" $central_lx $central_ux]

# Keep-outs: no rows or cells in an SRAM's column
puts "keep-outs"
set columns {}
dict for {name box} $boxes {
  lassign $box lx ly ux uy
  lappend columns [list $name [expr {$lx - $halo_x + 1e-3}] [expr {$ux + $halo_x - 1e-3}]]
}
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach column $columns {
    lassign $column name lx ux
    if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux} {
      incr bad_rows
    }
  }
}
check {$bad_rows == 0} "$bad_rows row segments inside an SRAM column or its halo"

# Cells are judged once placement is legal; global placement still overlaps the blockages
if {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)} {
  set bad_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach column $columns {
      lassign $column name lx ux
      if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux} {
        incr bad_cells
        if {$bad_cells <= 5} {
          puts "        [$inst getName] in the column of $name"
        }
      }
    }
  }
  check {$bad_cells == 0} "$bad_cells cells inside an SRAM column or its halo"
} else {
  puts "  skip  cells in SRAM columns, judged after detailed placement"
}

# Channels: every unit's cells in its own channel between the SRAM columns. The
# reset copies, forwarded clock gates, top-level glue and flow buffers go free.
puts "channels"
set order {u_engine u_slice0 u_slice1 central u_slice2 u_slice3 u_ahb}
dict set spans u_engine [list $record_ux [lindex [dict get $boxes u_slice0.u_ram0.u_macro] 0]]
foreach k {0 1 2 3} {
  dict set spans u_slice$k [list [lindex [dict get $boxes u_slice$k.u_ram0.u_macro] 2] [lindex [dict get $boxes u_slice$k.u_ram1.u_macro] 0]]
}
dict set spans central [list $central_lx $central_ux]
dict set spans u_ahb [list [lindex [dict get $boxes u_slice3.u_ram1.u_macro] 2] $core_ux]
proc channel_unit {name} {
  if {[regexp {^u_clkgen\.(g_\w+_reset|u_\w+_clk_gate)} $name]} {
    return ""
  }
  if {[regexp {^(u_engine|u_slice[0-3]|u_ahb)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_(load|ingress|clkgen)\.} $name]} {
    return central
  }
  return ""
}

# A negative run moves one cell of the unit CHECK_STRAY into the channel to its west
if {[info exists ::env(CHECK_STRAY)] && $::env(CHECK_STRAY) ne ""} {
  set west [lindex $order [expr {[lsearch $order $::env(CHECK_STRAY)] - 1}]]
  foreach inst [$block getInsts] {
    if {[channel_unit [$inst getName]] eq $::env(CHECK_STRAY) && ![$inst isFixed]} {
      lassign [dict get $spans $west] lx ux
      $inst setLocation [expr {round(($lx + $ux) / 2.0 * $dbu)}] [lindex [$inst getLocation] 1]
      puts "  note  moved [$inst getName] into the channel of $west"
      break
    }
  }
}
set strays [dict create]
set fenced 0
foreach inst [$block getInsts] {
  set unit [channel_unit [$inst getName]]
  if {$unit eq "" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr fenced
  set box [$inst getBBox]
  lassign [dict get $spans $unit] lx ux
  if {[um [$box xMin]] < $lx - 1e-3 || [um [$box xMax]] > $ux + 1e-3} {
    dict incr strays $unit
    if {[tcl::mathop::+ {*}[dict values $strays]] <= 5} {
      puts [format "        %s at x %.2f um, outside its channel %.2f to %.2f um" [$inst getName] [um [$box xMin]] $lx $ux]
    }
  }
}
set stray_count [tcl::mathop::+ 0 {*}[dict values $strays]]
check {$stray_count == 0} "$stray_count of $fenced unit cells outside their own channel $strays"

# Pins by interface
puts "pins"
set max_layer $::env(MAX_ROUTING_LAYER)
set max_level [[[$block getDataBase] getTech] findLayer $max_layer]
set max_level [$max_level getRoutingLevel]
proc pin_place {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge $x $y]
}
set channels {}
foreach k {0 1 2 3} {
  dict set channels $k [list [lindex [dict get $boxes u_slice$k.u_ram0.u_macro] 2] [lindex [dict get $boxes u_slice$k.u_ram1.u_macro] 0]]
}
set misplaced 0
set high 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  lassign [pin_place $bterm] edge x y
  set span {}
  if {[string match fr_* $name]} {
    set want north
    set span [list $central_lx $central_ux]
  } elseif {[string match mon_* $name]} {
    set want west
  } elseif {[regexp {^dac_data\[(\d+)\]$} $name -> bit]} {
    set want south
    set span [dict get $channels [expr {$bit / 64}]]
  } elseif {$name in {dac_clk clk_dsp rst_n}} {
    set want south
    set span [list $central_lx $central_ux]
  } elseif {[string match ahb_* $name] || $name eq "hclk"} {
    set want east
  } else {
    set want any
  }
  set ok [expr {$want eq "any" ? $edge ne "inside" : $edge eq $want}]
  if {$ok && [llength $span]} {
    set ok [expr {$x >= [lindex $span 0] && $x <= [lindex $span 1]}]
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      puts [format "        %s on the %s edge at (%.2f, %.2f), expected %s %s" $name $edge $x $y $want $span]
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high
      }
    }
  }
}
check {$misplaced == 0} "$misplaced of $counted ports off their interface's edge or span"
check {$high == 0} "$high port shapes above $max_layer"

# Routing layer against the specification's limit
set limits [open $::env(LIMITS_FILE)]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
check {$max_layer eq $top_layer} "MAX_ROUTING_LAYER $max_layer, limit $top_layer"

# Scan: every flop a scan flop with its enable on scan_en, through buffers
puts "scan"
proc driven_by_port {net port} {
  if {[info exists ::traced($net)]} {
    return $::traced($net)
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set found 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      set found [expr {$input ne "NULL" && [driven_by_port $input $port]}]
    }
  }
  set ::traced($net) $found
  return $found
}
set plain {}
set asynchronous {}
set scan 0
set unhooked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![driven_by_port $net scan_en]} {
      incr unhooked
    }
  } elseif {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"} {
    lappend asynchronous [$inst getName]
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
check {[llength $plain] == 0 && $scan > 0} "$scan scan flops, [llength $plain] plain flops"
foreach name [lrange $plain 0 4] {
  puts "        $name"
}
check {$unhooked == 0} "$unhooked scan flops with SE off scan_en"
puts "  note  [llength $asynchronous] asynchronous-reset flops stay unscanned: [lrange $asynchronous 0 7]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
