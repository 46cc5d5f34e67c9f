# Helvite-DPD: the specification's limits for the block helvite_dpd (one flat level).
# Kit ASAP7; corners are the kit's SS (0.63 V, 100 C), TT and FF.
# Every period and port budget names its mode: func (functional) or shift (scan shift, 100 MHz, dividers bypassed).

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned size of about 50,000 cells

[limits]
ir_drop_pct = 2.0              # static IR drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[timing]
max_delay_ns = 2.0             # longest bound on a crossing from hclk or an asynchronous input

[power]
macro_mw.fakeram_256x128 = 5.0      # each 256x128 pattern SRAM
macro_mw.fakeregfile_128x64 = 1.5   # each 128x64 two-port alignment SRAM

# Clocks, functional mode. Uncertainty is [hold, setup].
[[timing.clock]]
name = ["clk_dsp*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_dac*", "dac_clk"]  # divide-by-2 and its copy forwarded to the DAC
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_fr*", "fr_clk", "mon_clk"]  # divide-by-4 and its copies forwarded to the framer and the monitor ADC
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift mode: every clock at 100 MHz.
[[timing.clock]]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Ports, functional mode.
[[timing.port]]
name = ["fr_data*", "fr_strobe"]   # framer, north edge, launched on the forwarded fr_clk
modes = ["func"]
input_ns = [0.0, 1.6]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mon_data*"]               # monitor ADC, west end, launched on the forwarded mon_clk
modes = ["func"]
input_ns = [0.0, 2.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dac_data*"]               # DAC, south edge, captured on the forwarded dac_clk
modes = ["func"]
output_ns = [-0.1, 0.8]
against = "pin"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]                   # AHB-Lite on hclk, east end
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
modes = ["func"]                   # every other port: clocks, resets, scan
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ports, scan shift mode: the tester's budgets at 100 MHz.
[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and adaptation loop latency, printed by the bench as FIGURE lines.
[[goal]]
figure = "bench_arm_samples_per_cycle"   # 'FIGURE arm_samples_per_cycle N': DAC samples per arm per clk_dsp cycle, sustained
min = 8.0

[[goal]]
figure = "bench_loop_latency_ns"         # 'FIGURE loop_latency_ns N': monitor sample at the port to its updated table entry
max = 18.0

# Outline frozen at RTL freeze: at most 42,770 um2. The outline that the neighbours set is the die, so the
# die is 5:1 (within 1%); utilization is 52% at placement.
[[goal]]
figure = "die_area_um2"
max = 42770.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05
