# Clock insertion delay and skew

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock_skew: FAIL, $name is not set"
    exit 1
  }
  return $default
}

set odb [setting CHECK_ODB ""]
set sdc [setting CHECK_SDC constraints/func.sdc]
set dsp_limit [setting INSERTION_DSP_PS 350]
set divided_limit [setting INSERTION_DIVIDED_PS 420]
set skew_limit [setting SKEW_PS 80]
set spef [setting CHECK_SPEF none]
foreach file [concat $odb $sdc [lsearch -all -inline -not [list $spef] none]] {
  if {![file readable $file]} {
    puts "clock_skew: FAIL, cannot read $file"
    exit 1
  }
}

# Run every corner in its own session of this script and merge their rows.
# A session reads one corner's Liberty only, so that no corner's cells shadow another's.
if {![info exists ::env(CHECK_CORNER)]} {
  set report [setting CHECK_REPORT build/flow/reports/clock_skew.rpt]
  set work [file rootname $report]_corners
  file mkdir $work [file dirname $report]
  set failed 0
  set rows {}
  foreach corner {SS TT FF} {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_ROWS) $work/$corner.rows
    file delete $::env(CHECK_ROWS)
    puts "clock_skew: corner $corner, log $work/$corner.log"
    set status [catch {exec openroad -no_init -no_splash -exit -threads [setting THREADS 4] \
      -log $work/$corner.log [info script] >@ stdout 2>@ stderr} message]
    if {![file exists $::env(CHECK_ROWS)]} {
      puts "clock_skew: corner $corner wrote no rows ($message)"
      incr failed
      continue
    }
    if {$status} {
      puts "clock_skew: corner $corner did not pass"
      incr failed
    }
    set handle [open $::env(CHECK_ROWS)]
    append rows [read $handle]
    close $handle
  }

  # Write the cross-clock table for chip integration
  set handle [open $report w]
  puts $handle "Cross-clock skew of helvite_dpd at the flops that exchange data"
  puts $handle ""
  puts $handle "Database $odb, constraints $sdc, propagated clocks, [expr {$spef ne "none" ? "parasitics $spef" : "placement parasitics"}]."
  puts $handle "Arrivals are clock latencies in ps from the clk_dsp port (late analysis, rising edge), over the clock pins at"
  puts $handle "both ends of the four worst setup paths to every endpoint between the two clocks, in both directions. Skew is"
  puts $handle "the largest difference between the launching and the capturing clock pin of one path, limit $skew_limit ps."
  puts $handle ""
  puts $handle [format "%-6s %-22s %6s %8s %8s %8s %8s %6s %6s" corner pair paths dsp_min dsp_max div_min div_max skew result]
  foreach line [split [string trim $rows] \n] {
    if {[lindex $line 0] eq "pair"} {
      puts $handle [format "%-6s %-22s %6s %8s %8s %8s %8s %6s %6s" {*}[lrange $line 1 end]]
    }
  }
  close $handle
  puts "clock_skew: wrote $report"
  if {$failed} {
    puts "clock_skew: FAIL in $failed of 3 corners"
    exit 1
  }
  puts "clock_skew: PASS"
  exit 0
}

# One corner
set corner $::env(CHECK_CORNER)
set rows_file [setting CHECK_ROWS ""]
set failures 0
read_db $odb

# Read the corner's Liberty, in the versions that the flow reads, and the SRAMs' own
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt [setting VT_LIST "LVT RVT SLVT"] {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $library/asap7sc7p5t_[format $name $vt $corner]
  }
}
lappend libraries $library/fakeram_256x128.lib $library/fakeregfile_128x64.lib
foreach file $libraries {
  if {![file readable $file]} {
    puts "clock_skew: FAIL, missing $file"
    exit 1
  }
  read_liberty $file
}

# Read the constraints as the flow does after the tree is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Return the late rising-edge clock arrival at a pin, which every clock here has at time 0
proc arrival {name} {
  if {![dict exists $::arrival_of $name]} {
    dict set ::arrival_of $name [get_property [get_pins $name] arrival_max_rise]
  }
  return [dict get $::arrival_of $name]
}

# Collect the clock pins hung on the clk_dsp port net through buffers only.
# The generator's divider and reset flops sit there by design, ahead of the roots,
# so they are reported apart and left out of the clk_dsp domain.
proc port_net_pins {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set found [string map {\\ ""} "[$inst getName]/[[$term getMTerm] getName]"] 1
      }
    }
  }
  return $found
}
set port_pins [port_net_pins clk_dsp]

# The generator's reset copy that holds the gated clk_dac open sits on the clk_dsp
# root beside the gate, ahead of the tree, so that the gate's enable is launched with
# the gate's own clock (specification, clock generator). Registers hung on a root net
# itself, not on a tree buffer below it, are reported apart like the port net's.
foreach root {clk_dsp_root clk_dac_root clk_dac_gated clk_fr_root} {
  set net [[ord::get_db_block] findNet $root]
  if {$net eq "NULL"} {
    puts "  FAIL  no root net $root"
    incr failures
    continue
  }
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {![$term isOutputSignal] && ![regexp {^(BUF|HB|ICG)} $master] && ![[[$term getInst] getMaster] isBlock]} {
      # The database escapes brackets in names, which timing names leave bare
      dict set port_pins [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"] 1
    }
  }
}

# Take the late rising-edge latency of every register and macro clock pin
set rows {}
set arrival_of {}
foreach clock {clk_dsp clk_dac clk_dac_gated clk_fr hclk} {
  set pins {}
  set early {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    if {[dict exists $port_pins [get_full_name $pin]]} {
      lappend early [format "%s %.1f" [get_full_name $pin] [arrival [get_full_name $pin]]]
    } else {
      lappend pins $pin
    }
  }
  if {[llength $early]} {
    puts "  note  $clock, [llength $early] flops on the port or a root net left out: [join $early {, }]"
  }
  if {[llength $pins] == 0} {
    puts "  FAIL  $clock reaches no register"
    incr failures
    continue
  }
  set low inf
  set high -inf
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [arrival $name]
    if {$arrival < $low} {
      set low $arrival
      set low_pin $name
    }
    if {$arrival > $high} {
      set high $arrival
      set high_pin $name
    }
  }
  set skew [expr {$high - $low}]
  switch $clock {
    clk_dsp {
      set limit $dsp_limit
    }
    hclk {
      set limit ""
    }
    default {
      set limit $divided_limit
    }
  }
  puts [format "  %-13s %5d pins  latency %6.1f to %6.1f ps  (%s, %s)" $clock [llength $pins] $low $high $low_pin $high_pin]
  if {$limit ne ""} {
    set ok [expr {$high <= $limit}]
    puts [format "  %-4s  %s insertion delay %.1f ps, limit %s ps" [expr {$ok ? "ok" : "FAIL"}] $clock $high $limit]
    incr failures [expr {!$ok}]
  } else {
    puts [format "  note  %s insertion delay %.1f ps, no budget" $clock $high]
  }
  set ok [expr {$skew <= $skew_limit}]
  puts [format "  %-4s  %s skew %.1f ps, limit %s ps" [expr {$ok ? "ok" : "FAIL"}] $clock $skew $skew_limit]
  incr failures [expr {!$ok}]
  lappend rows [list domain $corner $clock [llength $pins] {*}[lmap value [list $low $high $skew] {format %.1f $value}] [expr {$ok ? "ok" : "FAIL"}]]
}

# Find the flops at both ends of paths between clk_dsp and each divided clock
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
foreach divided {clk_dac clk_dac_gated clk_fr} {
  set dsp_pins {}
  set divided_pins {}
  set pairs {}
  foreach {from to} [list clk_dsp $divided $divided clk_dsp] {
    set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 50000 -endpoint_path_count 4]

    # Collect names only here, because an arrival query can free the path ends
    foreach end $ends {
      set capture [get_full_name [[$end target_clk_path] pin]]
      set launch ""
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[dict exists $register_clock_pins $name]} {
          set launch $name
          break
        }
      }
      if {$launch eq ""} {
        puts "  FAIL  path to $capture starts at no register clock pin"
        incr failures
        continue
      }
      lappend pairs [list $launch $capture]
      if {$from eq "clk_dsp"} {
        lappend dsp_pins $launch
        lappend divided_pins $capture
      } else {
        lappend divided_pins $launch
        lappend dsp_pins $capture
      }
    }
  }
  set count [llength $pairs]
  set worst 0.0
  set worst_pair ""
  foreach pair $pairs {
    lassign $pair launch capture
    set difference [expr {abs([arrival $launch] - [arrival $capture])}]
    if {$difference > $worst} {
      set worst $difference
      set worst_pair "$launch -> $capture"
    }
  }
  if {$count == 0} {
    puts "  FAIL  no timing path between clk_dsp and $divided"
    incr failures
    continue
  }
  set dsp_arrivals [lmap pin [lsort -unique $dsp_pins] {arrival $pin}]
  set divided_arrivals [lmap pin [lsort -unique $divided_pins] {arrival $pin}]
  set dsp_range [list [tcl::mathfunc::min {*}$dsp_arrivals] [tcl::mathfunc::max {*}$dsp_arrivals]]
  set divided_range [list [tcl::mathfunc::min {*}$divided_arrivals] [tcl::mathfunc::max {*}$divided_arrivals]]
  set ok [expr {$worst <= $skew_limit}]
  puts [format "  %-4s  clk_dsp/%s skew %.1f ps over %d paths, %d and %d flops, limit %s ps (%s)" \
    [expr {$ok ? "ok" : "FAIL"}] $divided $worst $count [llength $dsp_arrivals] [llength $divided_arrivals] \
    $skew_limit $worst_pair]
  incr failures [expr {!$ok}]
  lappend rows [list pair $corner clk_dsp/$divided $count {*}[lmap value [concat $dsp_range $divided_range $worst] \
    {format %.1f $value}] [expr {$ok ? "ok" : "FAIL"}]]
}

# Hand the rows to the merging session
set handle [open $rows_file w]
foreach row $rows {
  puts $handle $row
}
close $handle
if {$failures} {
  puts "clock_skew: $corner, $failures failed"
  exit 1
}
puts "clock_skew: $corner passed"
