# Root path sizing for the clock tree stage (run cts_sized)
#
# Sourced by cts.tcl after the root cells are stacked over the clk_dsp pin and
# before the trees are built, where it uses cts.tcl's $block, $step and
# place_beside. Run cts_sized judged the sizing at the tree and at global route.

# Size the root path up. As synthesized, the port buffer and root buffers are
# BUFx4, the divider flops SDFHx1 and their output inverters INVx1, which put the
# roots 220 ps (clk_dsp) to 370 ps (clk_dac) after the pin at SS. Swapping in
# larger cells of the same function changes no logic.
proc resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "can't resize $name to $master"
  }
  $inst swapMaster $cell
  puts "resized $name to $master"
}

# The cell that drives an input pin's net
proc driver_of {iterm} {
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driving cell"
}

resize u_clkgen.u_port_buf.u_cell BUFx16f_ASAP7_75t_SL
foreach buffer {u_dsp_buf u_dac_buf u_fr_buf} {
  resize u_clkgen.$buffer.u_cell BUFx16f_ASAP7_75t_SL
}
resize u_clkgen.u_dac_gate.u_cell ICGx4_ASAP7_75t_R

# Each divider's flop and inverter go beside its root mux, west of it. The
# flop is SLVT: its clock-to-output puts every divided root after clk_dsp's
# (72 ps at SS in run signoff_seventh, 62 of it the LVT flop), and the
# engine's clk_dac flops then came up to 78 ps after the slices' clk_dsp flops
# that they feed.
foreach mux {u_dac_mux u_fr_mux} {
  set mux_inst [$block findInst u_clkgen.$mux.u_cell]
  set inverter [driver_of [$mux_inst findITerm A1]]
  set flop [driver_of [$inverter findITerm A]]
  puts "divider of $mux: [$flop getName] through [$inverter getName]"
  resize [$inverter getName] INVx8_ASAP7_75t_SL
  resize [$flop getName] SDFHx4_ASAP7_75t_SL
  lassign [$mux_inst getLocation] mux_x mux_y
  $flop setLocation [expr {$mux_x - 3 * $step - [[$flop getMaster] getWidth]}] $mux_y
  $flop setPlacementStatus PLACED
  place_beside [$inverter getName] $flop
}

# Give each divider's output to its root inverter alone. Its other loads, the
# divider's own feedback and the tick logic, move behind a buffer, which took
# about 40 ps off the clk_dac root at SS.
foreach mux {u_dac_mux u_fr_mux} {
  set mux_inst [$block findInst u_clkgen.$mux.u_cell]
  set inverter [driver_of [$mux_inst findITerm A1]]
  set flop [driver_of [$inverter findITerm A]]
  set others {}
  foreach term [[[$flop findITerm QN] getNet] getITerms] {
    if {![$term isOutputSignal] && [$term getInst] ne $inverter} {
      lappend others [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  lassign [$flop getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $others -buffer_name ${mux}_divider_loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "divider of $mux: [llength $others] other loads behind a buffer"
}
