// Load unit equivalence: stimulus and property

module load_check (
  input          dsp_reset,
  input          dsp_hs_req,
  input          dsp_hs_write,
  input  [15:0]  dsp_hs_addr,
  input  [31:0]  dsp_hs_wdata,
  input  [15:0]  symbols,
  input          symbols_valid,
  input  [127:0] readback
);

  // clk_dsp_root toggles at every step; inputs are sampled at its rise
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // The request is low at the first edge after the reset ends, which the
  // request run proves for the real clock generator and AHB slave
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= dsp_reset;
  end

`ifndef FREE_REQUEST
  always @* begin
    if (!clk && reset_seen && !dsp_reset) begin
      assume (!dsp_hs_req);
    end
  end
`endif

  wire mismatch;

  load_pair u_pair (
    .clk_dsp_root (clk),
    .dsp_reset    (dsp_reset),
    .dsp_hs_req   (dsp_hs_req),
    .dsp_hs_write (dsp_hs_write),
    .dsp_hs_addr  (dsp_hs_addr),
    .dsp_hs_wdata (dsp_hs_wdata),
    .symbols      (symbols),
    .symbols_valid(symbols_valid),
    .readback     (readback),
    .mismatch     (mismatch)
  );

  always @* begin
    assert (!mismatch);
  end

endmodule
