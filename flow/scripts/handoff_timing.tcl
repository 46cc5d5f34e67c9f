# Hand-off timing figures at one corner in one mode
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load one corner only, so that no other corner's cells or latencies mix in
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Time the database with the project's constraints as sign-off does, after the
# tree, or read back the hand-off netlist with the hand-off constraints
if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(DESIGN_NAME)
  set source $::env(HANDOFF_NETLIST)
  set ::helvite_dpd_corner $corner
} else {
  read_db $::env(HANDOFF_ODB)
  set source $::env(HANDOFF_ODB)
  set ::clock_tree_built 1
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "handoff_timing: $mode at $corner on [file tail $source] with [file tail $::env(HANDOFF_SDC)], [llength [all_clocks]] clocks"

set figures {}
proc figure {key value} {
  if {$value eq ""} {
    set value none
  } elseif {[string is double -strict $value]} {
    set value [format %.3f $value]
  }
  lappend ::figures [list $key $value]
}

# Worst slack over all paths, then over the paths of each port group
figure slack.setup [expr {[sta::worst_slack_cmd max] * 1e12}]
figure slack.hold [expr {[sta::worst_slack_cmd min] * 1e12}]
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}
foreach {group direction pattern} {
  framer    in  {fr_data* fr_strobe}
  monitor   in  {mon_data*}
  dac       out {dac_data*}
  ahb_in    in  {ahb_*}
  ahb_out   out {ahb_*}
  scan_in   in  {scan_in*}
  scan_out  out {scan_out*}
  scan_en   in  {scan_en}
  rst_n     in  {rst_n}
} {
  set ports [get_ports $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  set flag [expr {$direction eq "in" ? "-from" : "-to"}]
  figure slack.$group.setup [worst max $flag $ports]
  figure slack.$group.hold [worst min $flag $ports]
}

# Early and late latency over the register and macro clock pins of each clock,
# and their mean as the constraints compute it
foreach clock [all_clocks] {
  set name [get_name $clock]
  set low ""
  set high ""
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
    incr count
  }
  figure latency.$name.pins $count
  if {$count} {
    figure latency.$name.min $low
    figure latency.$name.max $high
    if {[info commands mean_clock_arrival] ne ""} {
      figure latency.$name.mean [mean_clock_arrival $name]
    }
  }
}

# The register that the project's constraints count port budgets from, nearest
# the mean arrival, with its late and early arrival
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} {
      continue
    }
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts "handoff_timing: FAIL, $name has no reference register after the tree: $words"
      exit 1
    }
    set pin [lindex $words [expr {$at + 1}]]
    figure reference.$name.pin [get_full_name $pin]
    figure reference.$name.late [get_property $pin arrival_max_rise]
    figure reference.$name.early [get_property $pin arrival_min_rise]
  }
}

# Each forwarded clock at its port, after the clk_dsp edge
foreach port {dac_clk fr_clk mon_clk} {
  set pin [sta::get_port_pin [get_ports $port]]
  figure forwarded.$port.min [get_property $pin arrival_min_rise]
  figure forwarded.$port.max [get_property $pin arrival_max_rise]
}

set handle [open $::env(HANDOFF_FIGURES) w]
puts $handle "# $mode $corner [file tail $source] [file tail $::env(HANDOFF_SPEF)] [file tail $::env(HANDOFF_SDC)], ps"
foreach row $figures {
  puts $handle [join $row \t]
}
close $handle
puts "handoff_timing: wrote [llength $figures] figures to $::env(HANDOFF_FIGURES)"

# List the ports and the constraints as read, for the comparison of the views
if {[info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) ne ""} {
  set handle [open $::env(HANDOFF_PORTS) w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    puts $handle "[$bterm getName]\t[string tolower [$bterm getSigType]]"
  }
  close $handle
  write_sdc -no_timestamp $::env(HANDOFF_PORTS).sdc
  puts "handoff_timing: wrote the ports and the constraints as read to $::env(HANDOFF_PORTS)"
}

# Name the clock domain of every register, macro, clock gate and clock buffer
if {[info exists ::env(HANDOFF_DOMAINS)] && $::env(HANDOFF_DOMAINS) ne ""} {
  set handle [open $::env(HANDOFF_DOMAINS) w]
  set count 0
  foreach inst [get_cells *] {
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $inst] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks]} {
      puts $handle "[get_full_name $inst]\t[join [lsort -unique $clocks] /]"
      incr count
    }
  }
  close $handle
  puts "handoff_timing: $count instances on a clock, in $::env(HANDOFF_DOMAINS)"
}
