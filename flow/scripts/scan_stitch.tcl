# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set chain_limit 1000

# Root cells of the domains in the clock generator
set roots [dict create \
  u_clkgen.u_dsp_buf.u_cell clk_dsp \
  u_clkgen.u_dac_buf.u_cell clk_dac \
  u_clkgen.u_dac_gate.u_cell clk_dac \
  u_clkgen.u_fr_buf.u_cell clk_fr]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to its root
proc clock_domain {iterm roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getName] {
        clk_dsp {return clk_dsp}
        hclk {return hclk}
      }
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [dict get $roots [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK] $roots]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has a clock from no known root"
  }
  dict lappend domains $domain $inst
}
set total 0
dict for {domain flops} $domains {
  puts "scan: $domain [llength $flops] flops"
  incr total [llength $flops]
}

# Give each domain a chain, then the rest to whichever has the longest chains
set chains_of [dict create]
dict for {domain flops} $domains {
  dict set chains_of $domain [expr {max(1, ([llength $flops] + $chain_limit - 1) / $chain_limit)}]
}
while {[tcl::mathop::+ {*}[dict values $chains_of]] < $chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $chain_count} {
  error "[dict size $domains] domains need more than $chain_count chains of $chain_limit flops"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut each domain into bands of equal count by x, and order each band in
# vertical stripes, down one and up the next, so that it starts and ends at
# the north edge where the scan ports are
set bands {}
dict for {domain flops} $domains {
  set located [lsort -integer -index 1 [lmap inst $flops {concat [list $inst] [center $inst]}]]
  set count [dict get $chains_of $domain]
  set size [llength $located]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $located [expr {$band * $size / $count}] [expr {($band + 1) * $size / $count - 1}]]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set lx [tcl::mathfunc::min {*}$xs]
    set ux [tcl::mathfunc::max {*}$xs]
    set ly [tcl::mathfunc::min {*}$ys]
    set uy [tcl::mathfunc::max {*}$ys]
    set pitch [expr {sqrt(2.0 * max(1, $ux - $lx) * max(1, $uy - $ly) / [llength $members])}]
    set stripes [expr {max(2, 2 * round(($ux - $lx) / (2.0 * $pitch)))}]
    set width [expr {max(1.0, double($ux - $lx + 1) / $stripes)}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set in_stripe {}
      foreach member $members {
        if {min($stripes - 1, int(([lindex $member 1] - $lx) / $width)) == $stripe} {
          lappend in_stripe $member
        }
      }
      set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -integer $direction -index 2 $in_stripe]
    }
    lappend bands [list [expr {($lx + $ux) / 2}] $domain [lmap member $order {lindex $member 0}]]
  }
}

# Follow a data input back through combinational cells to the flops that feed it
proc source_flops {iterm levels} {
  set sources {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $levels == 0} {
    return $sources
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return $sources
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|DFF)} [$master getName]]} {
    return [list $inst]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend sources {*}[source_flops $input [expr {$levels - 1}]]
    }
  }
  return $sources
}

# A flop fed from across the hclk boundary is a synchronizer's first stage
proc first_stage {inst domain_of} {
  set family [expr {[dict get $domain_of [$inst getName]] eq "hclk"}]
  foreach source [source_flops [$inst findITerm D] 4] {
    set name [$source getName]
    if {[dict exists $domain_of $name] && ([dict get $domain_of $name] eq "hclk") != $family} {
      return 1
    }
  }
  return 0
}
set domain_of [dict create]
dict for {domain flops} $domains {
  foreach inst $flops {
    dict set domain_of [$inst getName] $domain
  }
}

# Match bands to port pairs from west to east. The hclk chain takes the
# easternmost pair, next to the AHB slave, because the constraints time that
# pair against hclk.
set hclk_bit [expr {$chain_count - 1}]
set ports {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$bit\]"] eq "NULL"} {
    error "scan port pair $bit is missing"
  }
  lassign [$bterm getFirstPinLocation] status x y
  if {$bit != $hclk_bit} {
    lappend ports [list $bit $x]
  }
}
set ports [lsort -integer -index 1 $ports]
set bands [lsort -integer -index 0 $bands]
set hclk_band [lsearch -index 1 -all $bands hclk]
if {[llength $hclk_band] != 1} {
  error "hclk needs exactly one chain, not [llength $hclk_band]"
}
lappend ports [list $hclk_bit 0]
lappend bands [lindex $bands $hclk_band]
set bands [lreplace $bands $hclk_band $hclk_band]

# Remove the constant drivers that the RTL puts on scan_out
set removed 0
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      error "scan_out\[$bit\] is driven by [$inst getName] ($master), not a constant"
    }
    if {[string match TIE* $master] && [llength [$net getITerms]] > 1} {
      $driver disconnect
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set tie_net [$input getNet]
        $input disconnect
        set tie [net_driver $tie_net]
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [$tie getInst]
          odb::dbNet_destroy $tie_net
          incr removed
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: removed $removed constant drivers from scan_out"

# Stitch each chain: scan_in to the first SI, each QN to the next SI,
# and the last QN to scan_out through a buffer placed at the last flop
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report [format "%-5s  %-7s  %6s  %9s  %-40s  %s" chain domain length wire_um first last]
foreach band $bands port $ports {
  lassign $band x domain order
  set bit [lindex $port 0]

  # Move a synchronizer's first stage away from the end of the chain
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end] $domain_of]} {
    incr end -1
  }
  if {$end == 0} {
    error "chain $bit has only synchronizer first stages"
  }
  if {$end < [llength $order] - 1} {
    set moved [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $moved]]
    puts "scan: chain $bit ends on [$moved getName] in place of a synchronizer first stage"
  }

  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set wire 0
  set last_point {}
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $si connect $previous
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous $net
    set point [center $inst]
    if {$last_point ne ""} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$bit\]"] getNet]
  $buffer setLocation {*}$last_point
  $buffer setPlacementStatus PLACED

  puts $report [format "%-5d  %-7s  %6d  %9.1f  %-40s  %s" $bit $domain [llength $order] [expr {double($wire) / $dbu}] \
    [[lindex $order 0] getName] [$last getName]]
}
close $report
global_connect
puts "scan: stitched $total flops into $chain_count chains, see scan_chains.rpt"
