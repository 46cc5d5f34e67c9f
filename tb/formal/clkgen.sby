[tasks]
powerup
survivor
negative

[options]
powerup: mode bmc
powerup: depth 162
survivor: mode prove
negative: mode prove
negative: expect fail
multiclock on

[engines]
powerup: smtbmc yices
survivor: abc pdr
negative: abc pdr

[script]
read_slang --single-unit cells.sv dpd_reset_sync.sv dpd_reset_copy.sv dpd_clock_gate.sv dpd_clock_mux.sv dpd_clock_buffer.sv dpd_clkgen.sv clkgen_mutant.sv clkgen_pair.sv --top clkgen_pair
powerup: read_verilog -formal -DPOWERUP clkgen_check.v
survivor: read_verilog -formal clkgen_check.v
negative: read_verilog -formal clkgen_check.v
prep -top clkgen_check
powerup: zinit -all

[files]
@ROOT@/tb/formal/cells.sv
@ROOT@/tb/formal/state.svh
@ROOT@/rtl/dpd_reset_sync.sv
@ROOT@/rtl/dpd_reset_copy.sv
@ROOT@/rtl/dpd_clock_gate.sv
@ROOT@/rtl/dpd_clock_mux.sv
@ROOT@/rtl/dpd_clock_buffer.sv
@ROOT@/rtl/dpd_clkgen.sv
@ROOT@/tb/formal/clkgen_pair.sv
@ROOT@/tb/formal/clkgen_check.v
powerup: clkgen_mutant.sv clkgen_survivor.sv
survivor: clkgen_mutant.sv clkgen_survivor.sv
negative: clkgen_mutant.sv clkgen_negative.sv
