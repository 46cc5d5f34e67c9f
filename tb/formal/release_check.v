// End of the receivers' resets against the AHB block: stimulus and properties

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
  wire         clk_dac_root;
  wire         load_reset;
  wire         engine_reset;
  wire         slice_reset;
  wire         hclk_rst_n;
  wire [106:0] clkgen_state;

  release_env u_env (
    .clk_dsp     (clk_dsp),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .clk_dsp_root(clk_dsp_root),
    .clk_dac_root(clk_dac_root),
    .load_reset  (load_reset),
    .engine_reset(engine_reset),
    .slice_reset (slice_reset),
    .hclk_rst_n  (hclk_rst_n),
    .clkgen_state(clkgen_state)
  );

  // READY as the replica gives it: cleared by its reset copy, then set at
  // any tick from 32 ticks after the copy is released, which includes the
  // end of the table clear at tick 34. Without the wait, READY could rise
  // between two rst_n pulses that the receivers' resets leave only for a few
  // ticks, which the replica never does.
  reg [5:0] released_ticks = 6'd0;
  reg       tables_ready = 1'b0;

  always @(posedge clk_dsp_root) begin
    if (slice_reset) begin
      released_ticks <= 6'd0;
      tables_ready   <= 1'b0;
    end else begin
      if (released_ticks != 6'd63) begin
        released_ticks <= released_ticks + 6'd1;
      end
      if (ready_rises && released_ticks >= 6'd32) begin
        tables_ready <= 1'b1;
      end
    end
  end

  // The slave's requests are blocked as the ahb task proves it: from the
  // third edge after one that samples hclk_rst_n low, until an edge at which
  // the slave's READY synchronizer takes READY high
  reg [2:0] reset_samples = 3'b000;
  reg       blocked = 1'b1;

  always @(posedge hclk) begin
    reset_samples <= {reset_samples[1:0], hclk_rst_n};
    if (tables_ready && reset_samples[1]) begin
      blocked <= 1'b0;
    end else if (!reset_samples[2]) begin
      blocked <= 1'b1;
    end
  end

  // Still blocked at the first edge after each receiver's reset
  reg load_reset_seen = 1'b1;
  reg engine_reset_seen = 1'b1;
  reg late_release = 1'b0;
  reg late_engine_release = 1'b0;

  always @(posedge clk_dsp_root) begin
    load_reset_seen <= load_reset;
    late_release    <= load_reset_seen && !load_reset && !blocked;
  end

  always @(posedge clk_dac_root) begin
    engine_reset_seen   <= engine_reset;
    late_engine_release <= engine_reset_seen && !engine_reset && !blocked;
  end

  // The receivers' resets and READY as the ahb task assumes them, sampled
  // at hclk edges: a reset rises at an edge that samples hclk_rst_n low,
  // falls only while blocked, and is high with READY only at the first edge
  // that samples it high
  reg [1:0] resets_sampled = 2'b11;
  reg       entry_without_reset = 1'b0;
  reg       exit_unblocked = 1'b0;
  reg       ready_in_reset = 1'b0;

  always @(posedge hclk) begin
    resets_sampled      <= {load_reset, engine_reset};
    entry_without_reset <= ((!resets_sampled[1] && load_reset) || (!resets_sampled[0] && engine_reset))
                           && hclk_rst_n;
    exit_unblocked      <= ((resets_sampled[1] && !load_reset) || (resets_sampled[0] && !engine_reset))
                           && !blocked;
    ready_in_reset      <= tables_ready && ((load_reset && resets_sampled[1]) || (engine_reset && resets_sampled[0]));
  end

  always @* begin
    if (step_count == 8'd0) begin
      assume (!rst_n && clkgen_state == `CLKGEN_STOPPED);
    end
    if (rst_n && !rst_n_past) begin
      assume (low_steps >= 4'd6);
    end
    assert (!late_release);
    assert (!late_engine_release);
`ifndef STOPPING_HCLK
    assert (!entry_without_reset);
    assert (!exit_unblocked);
    assert (!ready_in_reset);
`endif
  end

endmodule
