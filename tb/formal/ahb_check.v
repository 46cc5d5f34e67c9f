// AHB slave around the lane reset: stimulus and properties

// Handshake receiver as the slave sees it at hclk edges
module ahb_receiver (
  input      hclk,
  input      reset,
  input      request,
  input      follow,
  input      act,
  output reg ack
);

  // The request as the receiver's synchronizer shows it, one or two edges
  // late, whichever follow picks
  reg request_past;
  reg seen;
  reg armed;
  reg [1:0] pending;

  always @(posedge hclk) begin
    request_past <= request;
    seen         <= follow ? request : request_past;
  end

  // Arm on a low request, acknowledge at the act
  always @(posedge hclk) begin
    if (reset) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!seen) begin
        armed <= 1'b1;
      end
      if (seen && armed && !ack && act) begin
        ack <= 1'b1;
      end else if (!seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Act within two edges once able to
  always @(posedge hclk) begin
    if (!reset && seen && armed && !ack && !act) begin
      pending <= (pending == 2'd3) ? pending : pending + 2'd1;
    end else begin
      pending <= 2'd0;
    end
  end

  always @* begin
    if (!reset && seen && armed && !ack && pending >= 2'd2) begin
      assume (act);
    end
  end

endmodule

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
  input         dsp_reset,
  input         dsp_follow,
  input         dsp_act,
  input  [31:0] dsp_hs_rdata,
  input         dsp_hs_error,
  input         eng_reset,
  input         eng_follow,
  input         eng_act,
  input  [31:0] eng_hs_rdata,
  input         eng_hs_error
);

  localparam [4:0] MAX_LOW = 5'd16;

  // hclk_rst_n as sampled at the last three edges
  reg [2:0] reset_samples = 3'b000;

  always @(posedge hclk) begin
    reset_samples <= {reset_samples[1:0], hclk_rst_n};
  end

  // Blocked from the first edge by which every flop of the slave has seen
  // the reset, until one at which its READY synchronizer takes READY high.
  // The slave sees hclk_rst_n two edges late (three after a fall in the
  // setup window), and the slave before its lane reset synchronizer at once
  // (one edge late after such a fall).
`ifdef OLD_SLAVE
  wire reset_seen  = !reset_samples[0];
  wire ready_taken = tables_ready && hclk_rst_n;
`else
  wire reset_seen  = !reset_samples[2];
  wire ready_taken = tables_ready && reset_samples[1];
`endif
  reg blocked = 1'b1;

  always @(posedge hclk) begin
    if (ready_taken) begin
      blocked <= 1'b0;
    end else if (reset_seen) begin
      blocked <= 1'b1;
    end
  end

  wire        dsp_hs_req;
  wire        eng_hs_req;
  wire        dsp_hs_ack;
  wire        eng_hs_ack;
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

  ahb_receiver u_dsp_receiver (
    .hclk   (hclk),
    .reset  (dsp_reset),
    .request(dsp_hs_req),
    .follow (dsp_follow),
    .act    (dsp_act),
    .ack    (dsp_hs_ack)
  );

  ahb_receiver u_eng_receiver (
    .hclk   (hclk),
    .reset  (eng_reset),
    .request(eng_hs_req),
    .follow (eng_follow),
    .act    (eng_act),
    .ack    (eng_hs_ack)
  );

  // Edges counted from the start, and edges with HREADYOUT low in a row
  reg [2:0] start_edges = 3'd0;
  reg [4:0] low_edges = 5'd0;
  reg       dsp_reset_past = 1'b1;
  reg       eng_reset_past = 1'b1;

  always @(posedge hclk) begin
    if (start_edges != 3'd5) begin
      start_edges <= start_edges + 3'd1;
    end
    low_edges      <= ahb_hreadyout ? 5'd0 : (low_edges == 5'd31) ? low_edges : low_edges + 5'd1;
    dsp_reset_past <= dsp_reset;
    eng_reset_past <= eng_reset;
  end

  // Start as the power-up reset leaves it: hclk_rst_n and the receivers'
  // resets asserted for five edges with no request, any other state
  always @* begin
    if (start_edges != 3'd5) begin
      assume (!hclk_rst_n && dsp_reset && eng_reset && !dsp_hs_req && !eng_hs_req);
    end
  end

  // hclk_rst_n falls at any time and rises at an hclk edge, and an edge that
  // samples it low after high is followed by another that samples it low
  always @* begin
    if (reset_samples[1] && !reset_samples[0]) begin
      assume (!hclk_rst_n);
    end
  end

  // The receivers' side, as the release task proves it: a receiver enters
  // reset at an edge that samples hclk_rst_n low and leaves it only while
  // blocked, and READY is high with a receiver in reset only at the first
  // edge that samples that reset high
  always @* begin
    if (!dsp_reset_past && dsp_reset) begin
      assume (!hclk_rst_n);
    end
    if (!eng_reset_past && eng_reset) begin
      assume (!hclk_rst_n);
    end
    if (dsp_reset_past && !dsp_reset) begin
      assume (blocked);
    end
    if (eng_reset_past && !eng_reset) begin
      assume (blocked);
    end
    if (tables_ready && dsp_reset) begin
      assume (!dsp_reset_past);
    end
    if (tables_ready && eng_reset) begin
      assume (!eng_reset_past);
    end
  end

  // Transfers to each side that end with OKAY after a lane reset that
  // followed a running block: the request is still high in the completing
  // cycle
  reg blocked_past = 1'b1;
  reg after_reset = 1'b0;

  always @(posedge hclk) begin
    blocked_past <= blocked;
    if (!blocked_past && blocked) begin
      after_reset <= 1'b1;
    end
  end

  always @* begin
    cover (after_reset && !blocked && dsp_hs_req && ahb_hreadyout && !ahb_hresp);
    cover (after_reset && !blocked && eng_hs_req && ahb_hreadyout && !ahb_hresp);
  end

  // Both requests low while blocked, and every transfer complete within
  // MAX_LOW edges of HREADYOUT low
  always @* begin
`ifndef COMPLETION_ONLY
    if (blocked) begin
      assert (!dsp_hs_req && !eng_hs_req);
    end
`endif
`ifndef REQUESTS_ONLY
    assert (low_edges <= MAX_LOW);
`endif
  end

endmodule
