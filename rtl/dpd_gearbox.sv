// DAC gearbox

module dpd_gearbox (
  input  logic        clk_dsp_root,
  input  logic        clk_dac_root,
  input  logic        dsp_reset,
  input  logic        dac_reset,
  input  logic [1:0]  tick_phase,
  input  logic [31:0] codes,
  output logic [63:0] dac_data
);

  logic [31:0] even_codes;
  logic [63:0] pair;

  // Hold the even cycle (even ticks)
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      even_codes <= {4{8'h80}};
    end else if (tick_phase[0]) begin
      even_codes <= codes;
    end
  end

  // Pair it with the odd cycle (odd ticks)
  // The pair only changes at odd ticks, where clk_dac does not sample it.
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      pair <= {8{8'h80}};
    end else if (!tick_phase[0]) begin
      pair <= {codes, even_codes};
    end
  end

  // Launch the word on clk_dac
  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      dac_data <= {8{8'h80}};
    end else begin
      dac_data <= pair;
    end
  end

endmodule
