// Power-up reset of the clock generator and AHB slave: stimulus and property

`include "state.svh"

module request_check (
  input         rst_n,
  input         hclk,
  input         ahb_hresetn,
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  input         ready_rises,
  input         dsp_hs_ack,
  input  [31:0] dsp_hs_rdata,
  input         dsp_hs_error,
  input         eng_hs_ack,
  input  [31:0] eng_hs_rdata,
  input         eng_hs_error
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

  // hclk at any phase, each level held 2 to 3 ns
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
    end else begin
      assume (hclk_steps <= 3'd5);
    end
  end

  // READY as the replica gives it: cleared by its reset copy, then set at
  // any later tick, which includes the end of the table clear
  wire clk_dsp_root;
  wire slice_reset;
  reg  tables_ready = 1'b0;

  always @(posedge clk_dsp_root) begin
    if (slice_reset) begin
      tables_ready <= 1'b0;
    end else if (ready_rises) begin
      tables_ready <= 1'b1;
    end
  end

  wire         load_reset;
  wire         load_request;
  wire [106:0] clkgen_state;
  wire [1:0]   requests;

  request_env u_env (
    .clk_dsp     (clk_dsp),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .ahb_hresetn (ahb_hresetn),
    .ahb_hsel    (ahb_hsel),
    .ahb_haddr   (ahb_haddr),
    .ahb_htrans  (ahb_htrans),
    .ahb_hwrite  (ahb_hwrite),
    .ahb_hsize   (ahb_hsize),
    .ahb_hwdata  (ahb_hwdata),
    .ahb_hready  (ahb_hready),
    .tables_ready(tables_ready),
    .dsp_hs_ack  (dsp_hs_ack),
    .dsp_hs_rdata(dsp_hs_rdata),
    .dsp_hs_error(dsp_hs_error),
    .eng_hs_ack  (eng_hs_ack),
    .eng_hs_rdata(eng_hs_rdata),
    .eng_hs_error(eng_hs_error),
    .clk_dsp_root(clk_dsp_root),
    .load_reset  (load_reset),
    .slice_reset (slice_reset),
    .load_request(load_request),
    .clkgen_state(clkgen_state),
    .requests    (requests)
  );

  // Stopped generator, no request, READY low
  wire start_state = clkgen_state == `CLKGEN_STOPPED && requests == 2'b00 && !tables_ready;

  // From all zeros, 80 ticks of rst_n low with any AHB traffic reach the
  // state that the release and ahb tasks start from, with no request over
  // the last 32 ns of it (at least five hclk edges)
  always @* begin
    assume (!rst_n);
    if (step_count >= 8'd96 && step_count <= 8'd160) begin
      assert (requests == 2'b00);
    end
    if (step_count == 8'd160) begin
      assert (start_state);
    end
  end

endmodule
