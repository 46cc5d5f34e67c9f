# Liberty timing model at one corner in one mode
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load one corner only: with several, every arc gets the slow corner's delays
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Remove the forwarded clocks first. The tool would write each of them as an arc
# from its own output pin, which no top level can use.
set forwarded [get_clocks -quiet {dac_clk fr_clk mon_clk}]
if {[llength $forwarded] != 3} {
  puts "handoff_model: FAIL, the constraints do not define dac_clk, fr_clk and mon_clk"
  exit 1
}
delete_generated_clock $forwarded
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(HANDOFF_LIB)
puts "handoff_model: wrote $::env(HANDOFF_LIB)"

# Time the dividers as data from clk_dsp, so that the forwarded clocks come out
# as clock-to-output arcs from clk_dsp. Only those arcs are taken from this model,
# because the registers of the divided clocks are unclocked in it.
if {[info exists ::env(HANDOFF_DIVIDER_LIB)] && $::env(HANDOFF_DIVIDER_LIB) ne ""} {
  set divided {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend divided $clock
    }
  }
  puts "handoff_model: removing [join [lmap clock $divided {get_name $clock}] {, }]"
  delete_generated_clock $divided
  write_timing_model -library_name ${design}_${mode}_${corner}_dividers -cell_name $design $::env(HANDOFF_DIVIDER_LIB)
  puts "handoff_model: wrote $::env(HANDOFF_DIVIDER_LIB)"
}
