# Gate check negative run
yosys -import
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}
read_verilog [file join $::env(CHECKS_DIR) gate_reset_bad.v]
synth -top gate_reset_bad -noabc
lassign [split $::env(CLOCK_GATE_CELL)] gate_cell
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
source [file join $::env(SCRIPTS_DIR) gate_check.tcl]
check_gated_resets
