// Clock generator equivalence: stimulus and property

`include "state.svh"

module clkgen_check (
  input rst_n,
  input hclk,
  input adapt_enable
);

  // clk_dsp toggles at every step, so one tick is two steps
  reg clk_dsp = 1'b0;

  always @($global_clock) begin
    clk_dsp <= ~clk_dsp;
  end

  reg [7:0] step_count = 8'd0;

  always @($global_clock) begin
    if (step_count != 8'd255) begin
      step_count <= step_count + 8'd1;
    end
  end

  wire         mismatch;
  wire [106:0] gold_state;
  wire [106:0] mutant_state;

  clkgen_pair u_pair (
    .clk_dsp     (clk_dsp),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .adapt_enable(adapt_enable),
    .mismatch    (mismatch),
    .gold_state  (gold_state),
    .mutant_state(mutant_state)
  );

`ifdef POWERUP
  // From all zeros, 80 ticks of rst_n low reach the stopped state in both
  always @* begin
    assume (!rst_n);
    if (step_count == 8'd160) begin
      assert (gold_state == `CLKGEN_STOPPED && mutant_state == `CLKGEN_STOPPED);
    end
  end
`else
  // From the stopped state, rst_n pulses of at least 3 ns
  reg [3:0] low_steps = 4'd15;
  reg       rst_n_past = 1'b0;

  always @($global_clock) begin
    rst_n_past <= rst_n;
    if (rst_n) begin
      low_steps <= 4'd0;
    end else if (low_steps != 4'd15) begin
      low_steps <= low_steps + 4'd1;
    end
  end

  always @* begin
    if (step_count == 8'd0) begin
      assume (!rst_n && gold_state == `CLKGEN_STOPPED && mutant_state == `CLKGEN_STOPPED);
    end
    if (rst_n && !rst_n_past) begin
      assume (low_steps >= 4'd6);
    end
    assert (!mismatch);
  end
`endif

endmodule
