# Placement reports
source $::env(SCRIPTS_DIR)/load.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_2_place"}]
read_stage $stage.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $reports/${stage}_timing.rpt w]
puts $handle "Setup at SS (0.63 V, 100 C), placement parasitics, ideal clocks, derates and uncertainty of $::env(SDC_FUNC)\n"

# Slack by clock
puts $handle [format "%-16s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay}}] {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {![llength $worst]} {
    continue
  }
  set worst [get_property [lindex $worst 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $handle [format "%-16s %10.1f %12.1f %10d" $group $worst $total $failing]
}
puts $handle ""

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $handle [format "core %.2f x %.2f um, %d cells of %.1f um2, macros %.1f um2, utilization %.1f%%\n" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

# Worst paths by clock
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 >> $reports/${stage}_timing.rpt
}
report_checks -path_delay max -path_group [list {path delay}] -group_path_count 3 -digits 1 >> $reports/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.rpt

# Picture for the run record, instances coloured by unit
set boxes [open $::env(OBJECTS_DIR)/$stage.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMin]"
puts $boxes "die [$die xMin] [$die yMax] [$die xMax] [$die yMax]"
puts $boxes "die [$die xMin] [$die yMin] [$die xMin] [$die yMax]"
puts $boxes "die [$die xMax] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } else {
    set kind [unit_of $inst]
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/picture.py $::env(OBJECTS_DIR)/$stage.boxes $reports/$stage.png
puts "wrote $reports/${stage}_timing.rpt and $reports/$stage.png"
