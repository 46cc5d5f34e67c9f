// Flops and latches of a unit, read by hierarchical name

// Clock generator: 107 bits
`define CLKGEN_STATE(u) {u.hold_early, u.hold, u.hold_history, u.run, u.divider_clear, u.closed, \
    u.starting, u.sequence_count, u.dac_phase, u.fr_phase, u.forward_enable, u.dac_divider, \
    u.fr_divider, u.tick_phase, u.dsp_reset, u.dac_reset, u.fr_reset, u.u_dsp_reset_sync.stage1, \
    u.sync_rst_n, u.u_hclk_reset_sync.stage1, u.hclk_rst_n, u.u_dac_gate.u_cell.enable_latched, \
    u.u_fr_clk_gate.u_cell.enable_latched, u.u_mon_clk_gate.u_cell.enable_latched, \
    u.u_dac_clk_gate.u_cell.enable_latched}

// Load unit without primed: 187 bits
`define LOAD_STATE(u) {u.u_request_sync.stage1, u.request, u.armed, u.busy, u.read_pending, \
    u.dsp_hs_ack, u.dsp_hs_rdata, u.dsp_hs_error, u.load_mode, u.access_data, u.pattern_valid, \
    u.access_write, u.access_read, u.pattern_address, u.access_ram, u.access_part}

// Clock generator after the power-up reset: stopped, dividers and phases
// cleared, every reset copy asserted, the engine's clock gate open
`define CLKGEN_STOPPED {1'b1, 1'b1, 64'hffff_ffff_ffff_ffff, 1'b0, 1'b1, 1'b1, 1'b0, 5'd19, 1'b0, \
    1'b0, 1'b0, 1'b0, 1'b0, 2'd3, 9'h1ff, 6'h3f, 2'h3, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0}
