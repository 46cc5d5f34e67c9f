# Floorplan
source $::env(SCRIPTS_DIR)/load.tcl

read_physical
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid {offset 0}} {
  return [expr {$offset + $grid * round(($value - $offset) / $grid)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Measure cells by unit, counting each flop at its scan flop's area
set macro_area 0.0
set cell_area 0.0
set unit_area [dict create u_engine 0.0 u_slice0 0.0 u_slice1 0.0 central 0.0 u_slice2 0.0 u_slice3 0.0 u_ahb 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [unit_of $inst]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
puts [format "measured: cells %.1f um2 (flops at scan area), macros %.1f um2" $cell_area $macro_area]
dict for {unit area} $unit_area {
  puts [format "  %-9s %9.1f um2" $unit $area]
}

# Find the macros by name
set pattern_rams {}
foreach k {0 1 2 3} {
  foreach group {0 1} {
    set inst [$block findInst u_slice$k.u_ram$group.u_macro]
    if {$inst eq "NULL"} {
      error "no pattern SRAM u_slice$k.u_ram$group.u_macro in the netlist"
    }
    dict set pattern_rams $k $group $inst
  }
}
set record_rams {}
foreach arm {i q} {
  set inst [$block findInst u_engine.u_record_$arm.u_macro]
  if {$inst eq "NULL"} {
    error "no record SRAM u_engine.u_record_$arm.u_macro in the netlist"
  }
  lappend record_rams $inst
}
set ram_master [[dict get $pattern_rams 0 0] getMaster]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set record_master [[lindex $record_rams 0] getMaster]
set record_width [um [$record_master getWidth]]
set record_height [um [$record_master getHeight]]

set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set row_height 0.27
set site_width 0.054
set x_grid 0.216
set y_grid 0.048

# Build the frozen outline and return the tap area
proc build_floorplan {} {
  global block halo_x halo_y row_height site_width x_grid y_grid unit_area
  global pattern_rams record_rams ram_width ram_height record_width record_height
  global core die central

  set die $::env(DIE_AREA)
  set core $::env(CORE_AREA)
  set width [expr {[lindex $core 2] - [lindex $core 0]}]
  set height [expr {[lindex $core 3] - [lindex $core 1]}]
  if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error [format "core %.3f x %.3f um is off the %.3f um site and %.2f um row grid" $width $height $site_width $row_height]
  }
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  lassign $core core_lx core_ly core_ux core_uy

  # Share the logic width among the units by area
  set slot [expr {$ram_width + 2 * $halo_x}]
  set logic_width [expr {$width - ($record_width + $halo_x) - 8 * $slot}]
  set total [tcl::mathop::+ {*}[dict values $unit_area]]
  set widths {}
  dict for {unit area} $unit_area {
    dict set widths $unit [expr {$logic_width * $area / $total}]
  }
  set shortfall 0.0
  foreach unit {u_engine central u_ahb} {
    set least [expr {$unit eq "central" ? $::env(CENTRAL_WIDTH_MIN) : $::env(REGION_WIDTH_MIN)}]
    if {[dict get $widths $unit] < $least} {
      set shortfall [expr {$shortfall + $least - [dict get $widths $unit]}]
      dict set widths $unit $least
    }
  }
  foreach k {0 1 2 3} {
    dict set widths u_slice$k [expr {[dict get $widths u_slice$k] - $shortfall / 4.0}]
  }

  # Record SRAMs at the west end, pins east, one above the other
  set x $core_lx
  set top_y [snap [expr {$core_uy - $halo_y - $record_height}] $y_grid]
  if {$top_y + $record_height > $core_uy - $halo_y} {
    set top_y [expr {$top_y - $y_grid}]
  }
  set bottom_y [snap [expr {$core_ly + $halo_y}] $y_grid]
  if {$bottom_y < $core_ly + $halo_y} {
    set bottom_y [expr {$bottom_y + $y_grid}]
  }
  lassign $record_rams record_i record_q
  place_macro -macro_name [$record_i getName] -location [list $x $top_y] -orientation MY -exact
  place_macro -macro_name [$record_q getName] -location [list $x $bottom_y] -orientation MY -exact
  set x [expr {$x + $record_width + $halo_x + [dict get $widths u_engine]}]

  # Slices west to east with the central column between slices 1 and 2
  set ram_y [snap [expr {$core_ly + ($core_uy - $core_ly - $ram_height) / 2.0}] $y_grid]
  foreach k {0 1 2 3} {
    if {$k == 2} {
      set central [list $x [expr {$x + [dict get $widths central]}]]
      set x [lindex $central 1]
    }
    set ram0_x [snap [expr {$x + $halo_x}] $x_grid]
    if {$ram0_x < $x + $halo_x} {
      set ram0_x [expr {$ram0_x + $x_grid}]
    }
    place_macro -macro_name [[dict get $pattern_rams $k 0] getName] -location [list $ram0_x $ram_y] -orientation MY -exact
    set x [expr {$ram0_x + $ram_width + $halo_x + [dict get $widths u_slice$k]}]
    set ram1_x [snap [expr {$x + $halo_x}] $x_grid]
    if {$ram1_x < $x + $halo_x} {
      set ram1_x [expr {$ram1_x + $x_grid}]
    }
    place_macro -macro_name [[dict get $pattern_rams $k 1] getName] -location [list $ram1_x $ram_y] -orientation R0 -exact
    set x [expr {$ram1_x + $ram_width + $halo_x}]
  }
  if {$x > $core_ux - 1.0} {
    error [format "macros and channels end at %.2f um, past the core edge at %.2f um" $x $core_ux]
  }

  # Fix the macros and clear the rows beside and above them
  foreach inst [concat $record_rams [dict values [dict get $pattern_rams 0]] [dict values [dict get $pattern_rams 1]] \
                  [dict values [dict get $pattern_rams 2]] [dict values [dict get $pattern_rams 3]]] {
    $inst setPlacementStatus FIRM
  }
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y [expr {$core_uy - $core_ly}]

  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
  return $tap_area
}

# Build the outline and check that the cells fit it
set min_height [expr {$ram_height + 2 * $halo_y + 2 * $y_grid}]
set tap_area [build_floorplan]
lassign $core core_lx core_ly core_ux core_uy
if {$core_uy - $core_ly < $min_height} {
  error [format "core height %.2f um is under the %.2f um that the upright SRAMs need" [expr {$core_uy - $core_ly}] $min_height]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set most [expr {$::env(CORE_UTILIZATION) + $::env(UTIL_TOLERANCE)}]
puts [format "core %.2f x %.2f um, taps %.1f um2, utilization with scan flops %.1f%% (at most %s%%)" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $tap_area $utilization $most]
if {$utilization > $most} {
  error [format "the cells no longer fit the frozen outline: %.1f%% utilization, at most %s%%" $utilization $most]
}

# Block placement over each SRAM column, halo included
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column_lx [expr {max([$box xMin] - round($halo_x * $dbu), [$core_box xMin])}]
  set column_ux [expr {min([$box xMax] + round($halo_x * $dbu), [$core_box xMax])}]
  odb::dbBlockage_create $block $column_lx [$core_box yMin] $column_ux [$core_box yMax]
}


# Place a list of pins evenly along an edge between two coordinates
proc spread_pins {names edge from to} {
  global die
  lassign $die die_lx die_ly die_ux die_uy
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set layer $::env(PIN_VER_LAYER)
      set x [snap $along 0.048 0.012]
      set y [expr {$edge eq "north" ? $die_uy : $die_ly}]
      set size {0.024 0.240}
    } else {
      set layer $::env(PIN_HOR_LAYER)
      set x [expr {$edge eq "east" ? $die_ux : $die_lx}]
      set y [snap $along 0.048 0.012]
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
lassign $central central_lx central_ux

# Framer on the north edge over the central column
set framer [bus fr_data 64]
set framer [concat [lrange $framer 0 31] fr_clk fr_strobe [lrange $framer 32 63]]
spread_pins $framer north $central_lx $central_ux

# Monitor ADC on the west edge
spread_pins [concat [bus mon_data 12] mon_clk] west [expr {$core_ly + 0.3 * ($core_uy - $core_ly)}] [expr {$core_ly + 0.7 * ($core_uy - $core_ly)}]

# DAC data under each slice's channel, the clock at the central column
foreach k {0 1 2 3} {
  set ram0 [[dict get $pattern_rams $k 0] getBBox]
  set ram1 [[dict get $pattern_rams $k 1] getBBox]
  set from [expr {[um [$ram0 xMax]] + $halo_x}]
  set to [expr {[um [$ram1 xMin]] - $halo_x}]
  spread_pins [lrange [bus dac_data 256] [expr {64 * $k}] [expr {64 * $k + 63}]] south $from $to
}

# Clock, reset, DAC clock and scan controls at the middle of the south edge
set middle [expr {($central_lx + $central_ux) / 2.0}]
spread_pins {scan_mode rst_n clk_dsp dac_clk scan_en} south [expr {$middle - 2.4}] [expr {$middle + 2.4}]

# AHB on the east edge
set ahb [port_names ahb_*]
set half [expr {[llength $ahb] / 2}]
spread_pins [concat [lrange $ahb 0 [expr {$half - 1}]] hclk [lrange $ahb $half end]] east $core_ly $core_uy

# Scan chain ports along the north edge outside the framer's span
set scan {}
foreach bit [lsort -integer [lmap name [port_names scan_in*] {regsub {.*\[(\d+)\]} $name {\1}}]] {
  lappend scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set half [expr {[llength $scan] / 2}]
spread_pins [lrange $scan 0 [expr {$half - 1}]] north $core_lx [expr {$central_lx - 2.0}]
spread_pins [lrange $scan $half end] north [expr {$central_ux + 2.0}] $core_ux

# Report unplaced pins
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "ERROR: port [$bterm getName] has no place on the floorplan"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports unplaced"
}

# Save the plan for the later stages and the checks
set handle [open $reports/floorplan.txt w]
puts $handle [format "die %.3f %.3f %.3f %.3f" {*}$die]
puts $handle [format "core %.3f %.3f %.3f %.3f" {*}$core]
puts $handle [format "central %.3f %.3f" {*}$central]
close $handle

write_stage 2_1_floorplan.odb
