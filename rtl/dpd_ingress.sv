// Framer ingress

module dpd_ingress (
  input  logic        clk_fr_root,
  input  logic        fr_reset,
  input  logic        clk_dsp_root,
  input  logic        dsp_reset,
  input  logic [1:0]  tick_phase,
  input  logic [63:0] fr_data,
  input  logic        fr_strobe,
  output logic [15:0] symbols,
  output logic        symbols_valid
);

  logic [63:0] word;
  logic        word_valid;
  logic        started;

  // Capture the framer word
  always_ff @(posedge clk_fr_root) begin
    word <= fr_data;
  end

  // Mark the word valid
  // The first clk_fr edge after reset comes before the framer has launched
  // anything, so the word taken there is invalid whatever fr_strobe shows.
  always_ff @(posedge clk_fr_root) begin
    if (fr_reset) begin
      started    <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      started    <= 1'b1;
      word_valid <= fr_strobe & started;
    end
  end

  // Select the 16 bits of this tick's cycle
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      symbols       <= '0;
      symbols_valid <= 1'b0;
    end else begin
      symbols       <= word[16*tick_phase +: 16];
      symbols_valid <= word_valid;
    end
  end

endmodule
