# Helvite-DPD scan shift constraints

# Tester clocks
create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks {clk_dsp hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp hclk}]

# scan_mode selects clk_dsp at every root mux and holds the synchronizers out of reset
set_case_analysis 1 [get_ports scan_mode]

# Forwarded clocks, which carry clk_dsp through the bypass muxes
create_generated_clock -name dac_clk -source [get_ports clk_dsp] -master_clock clk_dsp -divide_by 1 [get_ports dac_clk]
create_generated_clock -name fr_clk -source [get_ports clk_dsp] -master_clock clk_dsp -divide_by 1 [get_ports fr_clk]
create_generated_clock -name mon_clk -source [get_ports clk_dsp] -master_clock clk_dsp -divide_by 1 [get_ports mon_clk]
set_clock_uncertainty -setup 150 [get_clocks {dac_clk fr_clk mon_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dac_clk fr_clk mon_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budgets against the mean clock arrival; scan_en stays free, so shift and capture are both timed
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set hclk_outside [at_mean_arrival hclk]
set dsp_in [get_ports {rst_n fr_data[*] fr_strobe mon_data[*]}]
set dsp_out [get_ports {dac_data[*]}]
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]

# Scan chain 15 holds the hclk flops and the other chains shift on clk_dsp
set dsp_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
lappend dsp_in {*}[get_ports [lmap bit $dsp_chains {format {scan_in[%d]} $bit}]]
lappend dsp_out {*}[get_ports [lmap bit $dsp_chains {format {scan_out[%d]} $bit}]]
lappend ahb_in {*}[get_ports {scan_in[15]}]
lappend ahb_out {*}[get_ports {scan_out[15]}]
set_input_delay {*}$dsp_outside -max 3000 $dsp_in
set_input_delay {*}$dsp_outside -min 0 $dsp_in
set_output_delay {*}$dsp_outside -max 3000 $dsp_out
set_output_delay {*}$dsp_outside -min 0 $dsp_out
set_input_delay {*}$hclk_outside -max 3000 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 3000 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# Capture crosses between hclk and clk_dsp registers through synchronizers and
# handshakes, so these crossings are bounded for setup and free for hold as in
# functional mode. The bound starts at the registers, not at the clock, so that
# the tester's inputs (scan_en among them) keep the tester budget below.
set hclk_regs [all_registers -clock hclk]
set dsp_regs [all_registers -clock clk_dsp]
set_max_delay 2000 -ignore_clock_latency -from $hclk_regs -to [get_clocks clk_dsp]
set_false_path -hold -from $hclk_regs -to [get_clocks clk_dsp]
set_max_delay 2000 -ignore_clock_latency -from $dsp_regs -to [get_clocks hclk]
set_false_path -hold -from $dsp_regs -to [get_clocks hclk]

# scan_en fans out to the scan flops of both tester clocks, so it meets the
# tester budget against each of them
set_input_delay {*}$dsp_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
