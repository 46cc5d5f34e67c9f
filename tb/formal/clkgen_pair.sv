// Clock generator and its mutant side by side

`include "state.svh"

module clkgen_pair (
  input  logic clk_dsp,
  input  logic rst_n,
  input  logic hclk,
  input  logic adapt_enable,
  output logic mismatch,
  output logic [106:0] gold_state,
  output logic [106:0] mutant_state
);

  localparam int DSP_RESETS = 9;
  localparam int DAC_RESETS = 6;
  localparam int FR_RESETS  = 2;

  logic                  gold_dsp_root, gold_dac_root, gold_dac_gated, gold_fr_root;
  logic [DSP_RESETS-1:0] gold_dsp_reset;
  logic [DAC_RESETS-1:0] gold_dac_reset;
  logic [FR_RESETS-1:0]  gold_fr_reset;
  logic [1:0]            gold_tick_phase;
  logic                  gold_hclk_rst_n, gold_fr_clk, gold_mon_clk, gold_dac_clk;

  logic                  mutant_dsp_root, mutant_dac_root, mutant_dac_gated, mutant_fr_root;
  logic [DSP_RESETS-1:0] mutant_dsp_reset;
  logic [DAC_RESETS-1:0] mutant_dac_reset;
  logic [FR_RESETS-1:0]  mutant_fr_reset;
  logic [1:0]            mutant_tick_phase;
  logic                  mutant_hclk_rst_n, mutant_fr_clk, mutant_mon_clk, mutant_dac_clk;

  dpd_clkgen #(
    .DSP_RESETS(DSP_RESETS),
    .DAC_RESETS(DAC_RESETS),
    .FR_RESETS (FR_RESETS)
  ) u_gold (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .adapt_enable (adapt_enable),
    .clk_dsp_root (gold_dsp_root),
    .clk_dac_root (gold_dac_root),
    .clk_dac_gated(gold_dac_gated),
    .clk_fr_root  (gold_fr_root),
    .dsp_reset    (gold_dsp_reset),
    .dac_reset    (gold_dac_reset),
    .fr_reset     (gold_fr_reset),
    .tick_phase   (gold_tick_phase),
    .hclk_rst_n   (gold_hclk_rst_n),
    .fr_clk       (gold_fr_clk),
    .mon_clk      (gold_mon_clk),
    .dac_clk      (gold_dac_clk)
  );

  dpd_clkgen_mutant #(
    .DSP_RESETS(DSP_RESETS),
    .DAC_RESETS(DAC_RESETS),
    .FR_RESETS (FR_RESETS)
  ) u_mutant (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .adapt_enable (adapt_enable),
    .clk_dsp_root (mutant_dsp_root),
    .clk_dac_root (mutant_dac_root),
    .clk_dac_gated(mutant_dac_gated),
    .clk_fr_root  (mutant_fr_root),
    .dsp_reset    (mutant_dsp_reset),
    .dac_reset    (mutant_dac_reset),
    .fr_reset     (mutant_fr_reset),
    .tick_phase   (mutant_tick_phase),
    .hclk_rst_n   (mutant_hclk_rst_n),
    .fr_clk       (mutant_fr_clk),
    .mon_clk      (mutant_mon_clk),
    .dac_clk      (mutant_dac_clk)
  );

  assign mismatch = {gold_dsp_root, gold_dac_root, gold_dac_gated, gold_fr_root, gold_dsp_reset, gold_dac_reset,
                     gold_fr_reset, gold_tick_phase, gold_hclk_rst_n, gold_fr_clk, gold_mon_clk, gold_dac_clk}
                    != {mutant_dsp_root, mutant_dac_root, mutant_dac_gated, mutant_fr_root, mutant_dsp_reset,
                        mutant_dac_reset, mutant_fr_reset, mutant_tick_phase, mutant_hclk_rst_n, mutant_fr_clk,
                        mutant_mon_clk, mutant_dac_clk};

  // Every flop and latch of each copy, to start the proof from the stopped
  // state and to check that the power-up reset reaches it
  assign gold_state   = `CLKGEN_STATE(u_gold);
  assign mutant_state = `CLKGEN_STATE(u_mutant);

endmodule
