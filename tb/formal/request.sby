[tasks]
powerup
proof
negative

[options]
powerup: mode bmc
powerup: depth 162
proof: mode prove
negative: mode prove
negative: expect fail
multiclock on

[engines]
powerup: smtbmc yices
proof: abc pdr
negative: abc pdr

[script]
read_slang --single-unit cells.sv dpd_sync.sv dpd_reset_sync.sv dpd_reset_copy.sv dpd_clock_gate.sv dpd_clock_mux.sv dpd_clock_buffer.sv dpd_clkgen.sv dpd_ahb.sv request_env.sv --top request_env
powerup: read_verilog -formal -DPOWERUP request_check.v
proof: read_verilog -formal request_check.v
negative: read_verilog -formal request_check.v
prep -top request_check
powerup: zinit -all

[files]
@ROOT@/tb/formal/cells.sv
@ROOT@/tb/formal/state.svh
@ROOT@/rtl/dpd_sync.sv
@ROOT@/rtl/dpd_reset_sync.sv
@ROOT@/rtl/dpd_reset_copy.sv
@ROOT@/rtl/dpd_clock_gate.sv
@ROOT@/rtl/dpd_clock_mux.sv
@ROOT@/rtl/dpd_clock_buffer.sv
@ROOT@/rtl/dpd_clkgen.sv
@ROOT@/tb/formal/request_env.sv
@ROOT@/tb/formal/request_check.v
powerup: dpd_ahb.sv @ROOT@/rtl/dpd_ahb.sv
proof: dpd_ahb.sv @ROOT@/rtl/dpd_ahb.sv
negative: dpd_ahb.sv ahb_negative.sv
