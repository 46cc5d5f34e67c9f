// Clock generator as the top wires it, for the end of the receivers' resets

`include "state.svh"

module release_env (
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic         hclk,
  output logic         clk_dsp_root,
  output logic         clk_dac_root,
  output logic         load_reset,
  output logic         engine_reset,
  output logic         slice_reset,
  output logic         hclk_rst_n,
  output logic [106:0] clkgen_state
);

  localparam int DSP_RESETS = 9;
  localparam int DAC_RESETS = 6;
  localparam int FR_RESETS  = 2;

  logic                  clk_dac_gated, clk_fr_root;
  logic [DSP_RESETS-1:0] dsp_reset;
  logic [DAC_RESETS-1:0] dac_reset;
  logic [FR_RESETS-1:0]  fr_reset;
  logic [1:0]            tick_phase;
  logic                  fr_clk, mon_clk, dac_clk;

  dpd_clkgen #(
    .DSP_RESETS(DSP_RESETS),
    .DAC_RESETS(DAC_RESETS),
    .FR_RESETS (FR_RESETS)
  ) u_clkgen (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .adapt_enable (1'b0),
    .clk_dsp_root (clk_dsp_root),
    .clk_dac_root (clk_dac_root),
    .clk_dac_gated(clk_dac_gated),
    .clk_fr_root  (clk_fr_root),
    .dsp_reset    (dsp_reset),
    .dac_reset    (dac_reset),
    .fr_reset     (fr_reset),
    .tick_phase   (tick_phase),
    .hclk_rst_n   (hclk_rst_n),
    .fr_clk       (fr_clk),
    .mon_clk      (mon_clk),
    .dac_clk      (dac_clk)
  );

  // The load unit's copy, the engine's, and slice 0's, whose replica gives
  // READY
  assign load_reset   = dsp_reset[3];
  assign engine_reset = dac_reset[5];
  assign slice_reset  = dsp_reset[4];
  assign clkgen_state = `CLKGEN_STATE(u_clkgen);

endmodule
