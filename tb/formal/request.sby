[tasks]
powerup
ahb
ahb_negative
release
release_negative

[options]
powerup: mode bmc
powerup: depth 162
ahb: mode prove
ahb_negative: mode bmc
ahb_negative: depth 20
ahb_negative: expect fail
release: mode prove
release: depth 90
release: multiclock on
release_negative: mode bmc
release_negative: depth 240
release_negative: multiclock on
release_negative: expect fail
powerup: multiclock on

[engines]
powerup: smtbmc yices
ahb: abc pdr
ahb_negative: smtbmc yices
release: smtbmc yices
release_negative: smtbmc yices

[script]
powerup: read_slang --single-unit cells.sv dpd_sync.sv dpd_reset_sync.sv dpd_reset_copy.sv dpd_clock_gate.sv dpd_clock_mux.sv dpd_clock_buffer.sv dpd_clkgen.sv dpd_ahb.sv request_env.sv --top request_env
powerup: read_verilog -formal request_check.v
powerup: prep -top request_check
powerup: zinit -all
ahb: read_slang dpd_sync.sv dpd_ahb.sv --top dpd_ahb
ahb_negative: read_slang dpd_sync.sv dpd_ahb.sv --top dpd_ahb
ahb: read_verilog -formal ahb_check.v
ahb_negative: read_verilog -formal ahb_check.v
ahb: prep -top ahb_check
ahb_negative: prep -top ahb_check
release: read_slang --single-unit cells.sv dpd_reset_sync.sv dpd_reset_copy.sv dpd_clock_gate.sv dpd_clock_mux.sv dpd_clock_buffer.sv dpd_clkgen.sv release_env.sv --top release_env
release_negative: read_slang --single-unit cells.sv dpd_reset_sync.sv dpd_reset_copy.sv dpd_clock_gate.sv dpd_clock_mux.sv dpd_clock_buffer.sv dpd_clkgen.sv release_env.sv --top release_env
release: read_verilog -formal release_check.v
release_negative: read_verilog -formal -DSTOPPING_HCLK release_check.v
release: prep -top release_check
release_negative: prep -top release_check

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
@ROOT@/tb/formal/ahb_check.v
@ROOT@/tb/formal/release_env.sv
@ROOT@/tb/formal/release_check.v
powerup: dpd_ahb.sv @ROOT@/rtl/dpd_ahb.sv
ahb: dpd_ahb.sv @ROOT@/rtl/dpd_ahb.sv
ahb_negative: dpd_ahb.sv ahb_negative.sv
release: dpd_ahb.sv @ROOT@/rtl/dpd_ahb.sv
release_negative: dpd_ahb.sv @ROOT@/rtl/dpd_ahb.sv
