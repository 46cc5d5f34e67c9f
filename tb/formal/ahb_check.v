// AHB slave request after the hclk side of rst_n: stimulus and property

module ahb_check (
  input         hclk,
  input         ahb_hresetn,
  input         hclk_rst_n,
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  input         tables_ready,
  input         dsp_hs_ack,
  input  [31:0] dsp_hs_rdata,
  input         dsp_hs_error,
  input         eng_hs_ack,
  input  [31:0] eng_hs_rdata,
  input         eng_hs_error
);

  // Blocked from an edge that sees the hclk side of rst_n asserted until an
  // edge that sees it released with READY high
  reg blocked = 1'b1;

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      blocked <= 1'b1;
    end else if (tables_ready) begin
      blocked <= 1'b0;
    end
  end

  wire        dsp_hs_req;
  wire        eng_hs_req;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        dsp_hs_write, eng_hs_write;
  wire [15:0] dsp_hs_addr, eng_hs_addr;
  wire [31:0] dsp_hs_wdata, eng_hs_wdata;

  dpd_ahb u_ahb (
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .hclk_rst_n   (hclk_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .tables_ready (tables_ready),
    .dsp_hs_req   (dsp_hs_req),
    .dsp_hs_write (dsp_hs_write),
    .dsp_hs_addr  (dsp_hs_addr),
    .dsp_hs_wdata (dsp_hs_wdata),
    .dsp_hs_ack   (dsp_hs_ack),
    .dsp_hs_rdata (dsp_hs_rdata),
    .dsp_hs_error (dsp_hs_error),
    .eng_hs_req   (eng_hs_req),
    .eng_hs_write (eng_hs_write),
    .eng_hs_addr  (eng_hs_addr),
    .eng_hs_wdata (eng_hs_wdata),
    .eng_hs_ack   (eng_hs_ack),
    .eng_hs_rdata (eng_hs_rdata),
    .eng_hs_error (eng_hs_error)
  );

  // Start as the power-up reset leaves it: no request, the hclk side of
  // rst_n asserted, any other state
  reg started = 1'b0;

  always @(posedge hclk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!dsp_hs_req && !eng_hs_req && !hclk_rst_n);
    end
    if (blocked) begin
      assert (!dsp_hs_req);
    end
  end

endmodule
