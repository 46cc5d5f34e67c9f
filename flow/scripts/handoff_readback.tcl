# Read back the hand-off LEF with one timing model, or the netlist with supplies
set design $::env(DESIGN_NAME)
set lists $::env(HANDOFF_LISTS)
set failed 0
proc fail {message} {
  puts "handoff_readback: FAIL, $message"
  incr ::failed
}
proc write_list {path rows} {
  set handle [open $path w]
  foreach row [lsort -dictionary $rows] {
    puts $handle $row
  }
  close $handle
}

# The netlist with supplies links against the kit's LEFs alone
if {$::env(HANDOFF_CHECK) eq "pg"} {
  suppress_message ORD 2011
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  set block [ord::get_db_block]
  write_list $lists/pg_netlist.txt [lmap bterm [$block getBTerms] {
    format "%s\t%s" [$bterm getName] [string tolower [$bterm getSigType]]
  }]
  puts "handoff_readback: [file tail $::env(HANDOFF_NETLIST)] linked, [llength [$block getInsts]] instances,\
    [llength [$block getBTerms]] ports"
  exit 0
}

# Read the abstract as a macro over the kit's technology
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "handoff_readback: FAIL, [file tail $::env(HANDOFF_LEF)] has no macro $design"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "handoff_readback: LEF macro %s, class %s, %.3f x %.3f um, %d pins" $design [$master getType] \
  $width $height [llength [$master getMTerms]]]
set rows {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lappend rows [format "%s\t%s\t%s\t%s" [$mterm getName] [string tolower [$mterm getIoType]] \
    [string tolower [$mterm getSigType]] [join [lsort -unique $layers] ,]]
}
write_list $lists/lef.txt $rows

# Every routing layer up to M7 must be covered by an obstruction over the whole outline
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set covered $layer 1
  }
}
puts "handoff_readback: obstructions over the whole outline on [join [lsort -dictionary [dict keys $covered]] {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} {
    fail "no obstruction over the outline on $layer"
  }
}
set handle [open $lists/lef_size.txt w]
puts $handle [format "%.3f %.3f" $width $height]
puts $handle [join [lsort -dictionary [dict keys $covered]] " "]
close $handle

# Read the model and list its ports and supplies
set model $::env(HANDOFF_MODEL)
set name [file rootname [file tail $model]]
read_liberty $model
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  puts "handoff_readback: FAIL, [file tail $model] has no cell $design"
  exit 1
}
set rows {}
foreach port [get_lib_pins -quiet [get_full_name $cells]/*] {
  if {[$port is_bus]} {
    continue
  }
  lappend rows "[get_name $port]\t[get_property $port direction]"
}
set handle [open $model]
set text [read $handle]
close $handle
# OpenSTA lists no supply pins, so take them from the text
foreach {whole supply} [regexp -all -inline {pg_pin\("([^"]+)"\)} $text] {
  lappend rows "$supply\tsupply"
}
write_list $lists/$name.txt $rows
puts "handoff_readback: [file tail $model] read, cell $design with [llength $rows] pins and supplies"

# Link a top that holds the model, and time its arcs with ideal ports
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set port [$mterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend signals $bus $bit
    } else {
      dict set signals $port {}
    }
  }
}
set wrapper $lists/${name}_top.v
set handle [open $wrapper w]
puts $handle "module ${design}_top ([join [dict keys $signals] {, }]);"
dict for {port bits} $signals {
  set direction [expr {[[$master findMTerm [expr {[llength $bits] ? "$port\[[lindex $bits 0]\]" : $port}]] getIoType] eq "INPUT" \
    ? "input" : "output"}]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $handle "  $direction $range$port;"
}
puts $handle "  $design u_block ([join [lmap port [dict keys $signals] {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_top
set edges 0
foreach pin [get_pins u_block/*] {
  incr edges [llength [get_timing_edges -from $pin]]
}
puts "handoff_readback: ${design}_top linked, $edges timing arcs on the model"
if {$edges == 0} {
  fail "the model has no timing arcs"
}

# Clock the top at the model's ports, and derive the forwarded clocks from its arcs.
# The slack printed below only shows that the arcs are timed; it is no budget.
set period [expr {[string match *shift* $name] ? 10000 : 1000}]
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
create_clock -name hclk -period [expr {[string match *shift* $name] ? 10000 : 5000}] [get_ports hclk]
set_propagated_clock [all_clocks]
foreach {port divide} {dac_clk 2 fr_clk 4 mon_clk 4} {
  if {[string match *shift* $name]} {
    set divide 1
  }
  create_generated_clock -name $port -source [get_ports clk_dsp] -divide_by $divide [get_pins u_block/$port]
  set late [get_property [get_pins u_block/$port] arrival_max_rise]
  if {$late eq ""} {
    fail "no clock arrival at u_block/$port"
  } else {
    puts [format "handoff_readback: %s at the model pin %.1f ps after clk_dsp" $port $late]
  }
}
set_input_delay 0 -clock hclk [get_ports ahb_* -filter "direction == input"]
set_output_delay 0 -clock hclk [get_ports ahb_* -filter "direction == output"]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -through [get_pins u_block/ahb_*]]
  if {![llength $ends]} {
    fail "no $side path through the model's AHB pins"
  } else {
    set end [lindex $ends 0]
    puts [format "handoff_readback: AHB %s slack %.1f ps with zero port delays, %s to %s" $side [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
exit [expr {$failed ? 1 : 0}]
