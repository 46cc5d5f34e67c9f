// End of the load unit's reset against the AHB block: stimulus and property

`include "state.svh"

module release_check (
  input rst_n,
  input hclk,
  input ready_rises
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

  // hclk at any phase, each level held 2 to 3 ns; the negative task lets
  // it stop
  reg       hclk_past = 1'b0;
  reg [2:0] hclk_steps = 3'd4;

  always @($global_clock) begin
    hclk_past <= hclk;
    if (hclk != hclk_past) begin
      hclk_steps <= 3'd1;
    end else if (hclk_steps != 3'd7) begin
      hclk_steps <= hclk_steps + 3'd1;
    end
  end

  always @* begin
    if (hclk != hclk_past) begin
      assume (hclk_steps >= 3'd4);
    end
`ifndef STOPPING_HCLK
    if (hclk == hclk_past) begin
      assume (hclk_steps <= 3'd5);
    end
`endif
  end

  // rst_n pulses of at least 3 ns from the stopped state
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

  wire         clk_dsp_root;
  wire         load_reset;
  wire         slice_reset;
  wire         hclk_rst_n;
  wire [106:0] clkgen_state;

  release_env u_env (
    .clk_dsp     (clk_dsp),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .clk_dsp_root(clk_dsp_root),
    .load_reset  (load_reset),
    .slice_reset (slice_reset),
    .hclk_rst_n  (hclk_rst_n),
    .clkgen_state(clkgen_state)
  );

  // READY as the replica gives it: cleared by its reset copy, then set at
  // any later tick, which includes the end of the table clear
  reg tables_ready = 1'b0;

  always @(posedge clk_dsp_root) begin
    if (slice_reset) begin
      tables_ready <= 1'b0;
    end else if (ready_rises) begin
      tables_ready <= 1'b1;
    end
  end

  // The slave's request is blocked as the ahb task proves it
  reg blocked = 1'b1;

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      blocked <= 1'b1;
    end else if (tables_ready) begin
      blocked <= 1'b0;
    end
  end

  // Still blocked at the first edge after the load unit's reset
  reg load_reset_seen = 1'b1;
  reg late_release = 1'b0;

  always @(posedge clk_dsp_root) begin
    load_reset_seen <= load_reset;
    late_release    <= load_reset_seen && !load_reset && !blocked;
  end

  always @* begin
    if (step_count == 8'd0) begin
      assume (!rst_n && clkgen_state == `CLKGEN_STOPPED);
    end
    if (rst_n && !rst_n_past) begin
      assume (low_steps >= 4'd6);
    end
    assert (!late_release);
  end

endmodule
