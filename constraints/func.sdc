# Helvite-DPD functional constraints

# clk_dsp
create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# clk_dac, divided by 2, defined on the bypass mux outputs after the divider flop
create_generated_clock -name clk_dac -source [get_ports clk_dsp] -divide_by 2 \
  [get_pins {u_clkgen.u_dac_mux.u_cell/Y}]
# Second copy for the engine's gated root, which has its own bypass mux
create_generated_clock -name clk_dac_gated -source [get_ports clk_dsp] -divide_by 2 \
  [get_pins {u_clkgen.u_dac_gated_mux.u_cell/Y}]
set_clock_uncertainty -setup 60 [get_clocks {clk_dac clk_dac_gated}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dac clk_dac_gated}]

# clk_fr, divided by 4 and rising with clk_dac, defined on its bypass mux output
create_generated_clock -name clk_fr -source [get_ports clk_dsp] -divide_by 4 \
  [get_pins {u_clkgen.u_fr_mux.u_cell/Y}]
set_clock_uncertainty -setup 120 [get_clocks clk_fr]
set_clock_uncertainty -hold 8 [get_clocks clk_fr]

# Forwarded clocks
create_generated_clock -name dac_clk -source [get_pins {u_clkgen.u_dac_mux.u_cell/Y}] -master_clock clk_dac \
  -divide_by 1 [get_ports dac_clk]
create_generated_clock -name fr_clk -source [get_pins {u_clkgen.u_fr_mux.u_cell/Y}] -master_clock clk_fr \
  -divide_by 1 [get_ports fr_clk]
create_generated_clock -name mon_clk -source [get_pins {u_clkgen.u_fr_mux.u_cell/Y}] -master_clock clk_fr \
  -divide_by 1 [get_ports mon_clk]
set_clock_uncertainty -setup 60 [get_clocks dac_clk]
set_clock_uncertainty -setup 120 [get_clocks {fr_clk mon_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dac_clk fr_clk mon_clk}]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls are tied low in functional operation, so the roots select the dividers
set_case_analysis 0 [get_ports scan_mode]
# scan_en is tied low in functional operation, which holds every scan flop on D and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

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

# Framer, launched on fr_clk at the pin
set framer [get_ports {fr_data[*] fr_strobe}]
set_input_delay -clock fr_clk -max 1600 $framer
set_input_delay -clock fr_clk -min 0 $framer

# Monitor ADC, launched on mon_clk at the pin
set monitor [get_ports {mon_data[*]}]
set_input_delay -clock mon_clk -max 2000 $monitor
set_input_delay -clock mon_clk -min 0 $monitor

# DAC, captured on the next dac_clk edge at the pin
set dac [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -max 800 $dac
set_output_delay -clock dac_clk -min -100 $dac

# AHB-Lite, against the mean arrival of hclk at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival hclk]
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$outside -max 2500 $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set_output_delay {*}$outside -max 2500 $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# Scan ports have no functional budget. With scan_en held low, scan_in reaches
# only the deselected SI pins and scan_out is read only in shift mode, so both are
# bounded like an asynchronous input and left free for hold.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings between hclk and the clk_dsp family go through two-flop synchronizers
# and four-phase handshakes, so they are bounded for setup and free for hold
set related [get_clocks {clk_dsp clk_dac clk_dac_gated clk_fr}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks hclk] -to $related
set_false_path -hold -from [get_clocks hclk] -to $related
# The acknowledge, read data and READY cross back the same way
set_max_delay 2000 -ignore_clock_latency -from $related -to [get_clocks hclk]
set_false_path -hold -from $related -to [get_clocks hclk]

# rst_n is asynchronous and reaches only the reset synchronizers, so it is bounded for setup and free for hold
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
