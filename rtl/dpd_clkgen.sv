// Clock and reset generator

module dpd_clkgen #(
  parameter int DSP_RESETS = 1,
  parameter int DAC_RESETS = 1,
  parameter int FR_RESETS  = 1
) (
  input  logic       clk_dsp,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       adapt_enable,
  output logic       clk_dsp_root,
  output logic       clk_dac_root,
  output logic       clk_dac_gated,
  output logic       clk_fr_root,
  output logic [DSP_RESETS-1:0] dsp_reset,
  output logic [DAC_RESETS-1:0] dac_reset,
  output logic [FR_RESETS-1:0]  fr_reset,
  output logic [1:0] tick_phase,
  output logic       hclk_rst_n,
  output logic       fr_clk,
  output logic       mon_clk,
  output logic       dac_clk
);

  // Port clock buffer: the dividers, the sequencer and the root muxes take
  // clk_dsp behind this one cell, so that no register hangs on the port.
  logic clk_dsp_port;

  dpd_clock_buffer u_port_buf (
    .clk_in (clk_dsp),
    .clk_out(clk_dsp_port)
  );

  logic reset_in_n;

  assign reset_in_n = rst_n | scan_mode;

  // Reset synchronizers
  logic sync_rst_n;

  dpd_reset_sync u_dsp_reset_sync (
    .clk        (clk_dsp_port),
    .reset_in_n (reset_in_n),
    .reset_out_n(sync_rst_n)
  );

  dpd_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .reset_in_n (reset_in_n),
    .reset_out_n(hclk_rst_n)
  );

  // Hold, two flops after the synchronizer
  // hold is the only port-clock flop read on the root, and it is a
  // synchronized level, so its capture edge needs only a hold fix.
  logic hold_early;
  logic hold;

  always_ff @(posedge clk_dsp_port) begin
    hold_early <= ~sync_rst_n;
    hold       <= hold_early;
  end

  // Sequencer state
  logic       run;
  logic       divider_clear;
  logic       closed;
  logic       starting;
  logic [4:0] sequence_count;
  logic       dac_phase;
  logic       fr_phase;
  logic       dac_rises;
  logic       closed_next;

  // The sequencer tracks the dividers in its own phase flops on the root, so
  // that no path runs from the early port-clocked dividers into the root.
  // A held divider clear means no rise, so a random power-up state with the
  // clear set and the sequencer open still closes at the first hold.
  assign dac_rises = ~dac_phase & (run | fr_phase) & ~divider_clear;

  always_ff @(posedge clk_dsp_root) begin
    if (divider_clear) begin
      dac_phase <= 1'b0;
      fr_phase  <= 1'b0;
    end else begin
      if (run | dac_phase | fr_phase) begin
        dac_phase <= ~dac_phase;
      end
      if (~dac_phase & (run | fr_phase)) begin
        fr_phase <= ~fr_phase;
      end
    end
  end

  // Stop and start in whole pulses
  always_comb begin
    closed_next = closed;
    if (!closed) begin
      closed_next = hold & ~dac_rises;
    end else if (starting && sequence_count == 5'd7) begin
      closed_next = 1'b0;
    end
  end

  // Detect a long hold
  // A stop finishes within about 50 ticks of hold, even from a random
  // power-up state, so after 64 ticks of hold the sequencer is stopped and
  // forcing its stopped state changes nothing. The force gives a four-state
  // simulation known values. A shift register is used because a counter
  // would itself start unknown.
  logic [63:0] hold_history;
  logic        settled_stop;

  always_ff @(posedge clk_dsp_root) begin
    hold_history <= {hold_history[62:0], hold};
  end

  assign settled_stop = hold & (&hold_history);

  // A start after a stop waits as long as a start after rst_n rises, so
  // tick 0 comes 14 edges after the stop has finished at the earliest.
  always_ff @(posedge clk_dsp_root) begin
    closed <= closed_next;
    if (settled_stop) begin
      closed         <= 1'b1;
      starting       <= 1'b0;
      sequence_count <= 5'd19;
      run            <= 1'b0;
      divider_clear  <= 1'b1;
    end else if (!closed) begin
      starting       <= 1'b0;
      sequence_count <= '0;
    end else if (sequence_count > 5'd19) begin
      // Only a power-up state counts past 19: restart the count at once
      sequence_count <= '0;
    end else if (starting) begin
      sequence_count <= sequence_count + 5'd1;
      if (sequence_count == 5'd7) begin
        starting <= 1'b0;
      end
    end else begin
      if (sequence_count != 5'd19) begin
        sequence_count <= sequence_count + 5'd1;
      end
      if (sequence_count == 5'd11) begin
        run <= 1'b0;
      end
      if (sequence_count == 5'd14) begin
        divider_clear <= 1'b1;
      end
      if (sequence_count == 5'd19 && !hold) begin
        starting       <= 1'b1;
        sequence_count <= '0;
        run            <= 1'b1;
        divider_clear  <= 1'b0;
      end
    end
  end

  // Domain resets and forwarded clock enable
  logic forward_enable;

  always_ff @(posedge clk_dsp_root) begin
    forward_enable <= ~closed_next;
  end

  // One register per copy of each domain reset, so that each unit has its own
  // copy, placed near it. dpd_reset_copy keeps its hierarchy through
  // synthesis, which stops the copies from being merged into one register.
  for (genvar i = 0; i < DSP_RESETS; i++) begin : g_dsp_reset
    dpd_reset_copy u_copy (
      .clk(clk_dsp_root),
      .d  (closed_next),
      .q  (dsp_reset[i])
    );
  end

  for (genvar i = 0; i < DAC_RESETS; i++) begin : g_dac_reset
    dpd_reset_copy u_copy (
      .clk(clk_dsp_root),
      .d  (closed_next),
      .q  (dac_reset[i])
    );
  end

  for (genvar i = 0; i < FR_RESETS; i++) begin : g_fr_reset
    dpd_reset_copy u_copy (
      .clk(clk_dsp_root),
      .d  (closed_next),
      .q  (fr_reset[i])
    );
  end

  // Tick phase
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset[0]) begin
      tick_phase <= 2'd3;
    end else begin
      tick_phase <= tick_phase + 2'd1;
    end
  end

  // Dividers on the port clock
  logic dac_divider;
  logic fr_divider;

  always_ff @(posedge clk_dsp_port) begin
    if (divider_clear) begin
      dac_divider <= 1'b0;
    end else if (run | dac_divider | fr_divider) begin
      dac_divider <= ~dac_divider;
    end
  end

  always_ff @(posedge clk_dsp_port) begin
    if (divider_clear) begin
      fr_divider <= 1'b0;
    end else if (~dac_divider & (run | fr_divider)) begin
      fr_divider <= ~fr_divider;
    end
  end

  // Roots
  logic dsp_muxed;
  logic dac_muxed;
  logic dac_gated_muxed;
  logic fr_muxed;
  logic dac_gate_enable;

  dpd_clock_mux u_dsp_mux (
    .clk_func   (clk_dsp_port),
    .clk_test   (clk_dsp_port),
    .select_test(scan_mode),
    .clk_out    (dsp_muxed)
  );

  dpd_clock_buffer u_dsp_buf (
    .clk_in (dsp_muxed),
    .clk_out(clk_dsp_root)
  );

  dpd_clock_mux u_dac_mux (
    .clk_func   (dac_divider),
    .clk_test   (clk_dsp_port),
    .select_test(scan_mode),
    .clk_out    (dac_muxed)
  );

  dpd_clock_buffer u_dac_buf (
    .clk_in (dac_muxed),
    .clk_out(clk_dac_root)
  );

  dpd_clock_mux u_dac_gated_mux (
    .clk_func   (dac_divider),
    .clk_test   (clk_dsp_port),
    .select_test(scan_mode),
    .clk_out    (dac_gated_muxed)
  );

  assign dac_gate_enable = adapt_enable | dac_reset[0];

  dpd_clock_gate u_dac_gate (
    .clk_in     (dac_gated_muxed),
    .enable     (dac_gate_enable),
    .test_enable(scan_en),
    .clk_out    (clk_dac_gated)
  );

  dpd_clock_mux u_fr_mux (
    .clk_func   (fr_divider),
    .clk_test   (clk_dsp_port),
    .select_test(scan_mode),
    .clk_out    (fr_muxed)
  );

  dpd_clock_buffer u_fr_buf (
    .clk_in (fr_muxed),
    .clk_out(clk_fr_root)
  );

  // Forwarded clocks
  dpd_clock_gate u_fr_clk_gate (
    .clk_in     (clk_fr_root),
    .enable     (forward_enable),
    .test_enable(scan_en),
    .clk_out    (fr_clk)
  );

  dpd_clock_gate u_mon_clk_gate (
    .clk_in     (clk_fr_root),
    .enable     (forward_enable),
    .test_enable(scan_en),
    .clk_out    (mon_clk)
  );

  dpd_clock_gate u_dac_clk_gate (
    .clk_in     (clk_dac_root),
    .enable     (forward_enable),
    .test_enable(scan_en),
    .clk_out    (dac_clk)
  );

endmodule
