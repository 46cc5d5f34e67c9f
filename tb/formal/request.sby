[tasks]
powerup
ahb
ahb_cover
ahb_negative
ahb_old
ahb_old_completion
ahb_old_control
release
release_negative

[options]
powerup: mode bmc
powerup: depth 162
ahb: mode prove
ahb_cover: mode cover
ahb_cover: depth 40
ahb_negative: mode bmc
ahb_negative: depth 20
ahb_negative: expect fail
ahb_old: mode bmc
ahb_old: depth 20
ahb_old: expect fail
ahb_old_completion: mode bmc
ahb_old_completion: depth 48
ahb_old_completion: expect fail
ahb_old_control: mode prove
release: mode prove
release: depth 140
release: multiclock on
release_negative: mode bmc
release_negative: depth 240
release_negative: multiclock on
release_negative: expect fail
powerup: multiclock on

[engines]
powerup: smtbmc yices
ahb: abc pdr
ahb_cover: smtbmc yices
ahb_negative: smtbmc yices
ahb_old: smtbmc yices
ahb_old_completion: smtbmc yices
ahb_old_control: abc pdr
release: smtbmc yices
release_negative: smtbmc yices

[script]
powerup: read_slang --single-unit cells.sv dpd_sync.sv dpd_reset_sync.sv dpd_reset_copy.sv dpd_clock_gate.sv dpd_clock_mux.sv dpd_clock_buffer.sv dpd_clkgen.sv dpd_ahb.sv request_env.sv --top request_env
powerup: read_verilog -formal request_check.v
powerup: prep -top request_check
powerup: zinit -all
ahb: read_json ahb_split.json
ahb_cover: read_json ahb_split.json
ahb_negative: read_json ahb_negative_split.json
ahb_old: read_json ahb_old_split.json
ahb_old_completion: read_json ahb_old_split.json
ahb_old_control: read_json ahb_old.json
ahb: read_verilog -formal ahb_check.v
ahb_cover: read_verilog -formal ahb_check.v
ahb_negative: read_verilog -formal -DREQUESTS_ONLY ahb_check.v
ahb_old: read_verilog -formal -DOLD_SLAVE -DREQUESTS_ONLY ahb_check.v
ahb_old_completion: read_verilog -formal -DOLD_SLAVE -DCOMPLETION_ONLY ahb_check.v
ahb_old_control: read_verilog -formal -DOLD_SLAVE ahb_check.v
ahb: prep -top ahb_check
ahb_cover: prep -top ahb_check
ahb_negative: prep -top ahb_check
ahb_old: prep -top ahb_check
ahb_old_completion: prep -top ahb_check
ahb_old_control: prep -top ahb_check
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
ahb: ahb_split.json
ahb_cover: ahb_split.json
ahb_negative: ahb_negative_split.json
ahb_old: ahb_old_split.json
ahb_old_completion: ahb_old_split.json
ahb_old_control: ahb_old.json
