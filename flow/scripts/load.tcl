# Session setup
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message PPL 70

# Read the kit's physical views
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read a stage's database with the slow corner
proc read_stage {name} {
  read_db [file join $::env(RESULTS_DIR) $name]
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Read the functional constraints and the kit's wire models
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
}

proc write_stage {name} {
  write_db [file join $::env(RESULTS_DIR) $name]
  puts "wrote $name"
}

# The x span of each unit's channel between the SRAM columns, in database units
proc unit_spans {halo} {
  set block [ord::get_db_block]
  set halo [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach name {u_engine.u_record_i.u_macro u_slice0.u_ram0.u_macro u_slice0.u_ram1.u_macro u_slice1.u_ram0.u_macro
                u_slice1.u_ram1.u_macro u_slice2.u_ram0.u_macro u_slice2.u_ram1.u_macro u_slice3.u_ram0.u_macro
                u_slice3.u_ram1.u_macro} {
    set box [[$block findInst $name] getBBox]
    set west($name) [expr {[$box xMin] - $halo}]
    set east($name) [expr {[$box xMax] + $halo}]
  }
  dict set spans u_engine [list $east(u_engine.u_record_i.u_macro) $west(u_slice0.u_ram0.u_macro)]
  foreach k {0 1 2 3} {
    dict set spans u_slice$k [list $east(u_slice$k.u_ram0.u_macro) $west(u_slice$k.u_ram1.u_macro)]
  }
  dict set spans central [list $east(u_slice1.u_ram1.u_macro) $west(u_slice2.u_ram0.u_macro)]
  dict set spans u_ahb [list $east(u_slice3.u_ram1.u_macro) [[$block getCoreArea] xMax]]
  return $spans
}

proc unit_of {inst} {
  if {[regexp {^(u_engine|u_slice[0-3]|u_ahb)\.} [$inst getName] -> unit]} {
    return $unit
  }
  return central
}

# The channel that holds a cell, or nothing for cells that go where they serve:
# the reset copies and forwarded clock gates, top-level glue and flow buffers
proc fence_of {inst} {
  set name [$inst getName]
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
