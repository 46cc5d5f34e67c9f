// Clock generator and AHB slave that feed the load unit's handshake

`include "state.svh"

module request_env (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        tables_ready,
  input  logic        dsp_hs_ack,
  input  logic [31:0] dsp_hs_rdata,
  input  logic        dsp_hs_error,
  input  logic        eng_hs_ack,
  input  logic [31:0] eng_hs_rdata,
  input  logic        eng_hs_error,
  output logic        clk_dsp_root,
  output logic        load_reset,
  output logic        slice_reset,
  output logic        load_request,
  output logic [106:0] clkgen_state,
  output logic [1:0]  requests
);

  localparam int DSP_RESETS = 9;
  localparam int DAC_RESETS = 6;
  localparam int FR_RESETS  = 2;

  // Clocks and resets as the top wires them
  logic                  clk_dac_root, clk_dac_gated, clk_fr_root;
  logic [DSP_RESETS-1:0] dsp_reset;
  logic [DAC_RESETS-1:0] dac_reset;
  logic [FR_RESETS-1:0]  fr_reset;
  logic [1:0]            tick_phase;
  logic                  hclk_rst_n;
  logic                  fr_clk, mon_clk, dac_clk;

  dpd_clkgen #(
    .DSP_RESETS(DSP_RESETS),
    .DAC_RESETS(DAC_RESETS),
    .FR_RESETS (FR_RESETS)
  ) u_clkgen (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .adapt_enable (1'b0),
    .clk_dsp_root (clk_dsp_root),
    .clk_dac_root (clk_dac_root),
    .clk_dac_gated(clk_dac_gated),
    .clk_fr_root  (clk_fr_root),
    .dsp_reset    (dsp_reset),
    .dac_reset    (dac_reset),
    .fr_reset     (fr_reset),
    .tick_phase   (tick_phase),
    .hclk_rst_n   (hclk_rst_n),
    .fr_clk       (fr_clk),
    .mon_clk      (mon_clk),
    .dac_clk      (dac_clk)
  );

  // READY comes from slice 0's replica
  assign slice_reset = dsp_reset[4];

  // AHB slave, with the load unit's answers free
  logic        dsp_hs_req, dsp_hs_write;
  logic [15:0] dsp_hs_addr;
  logic [31:0] dsp_hs_wdata;
  logic        eng_hs_req, eng_hs_write;
  logic [15:0] eng_hs_addr;
  logic [31:0] eng_hs_wdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout, ahb_hresp;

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

  assign load_reset   = dsp_reset[3];
  assign load_request = dsp_hs_req;

  // State for the start of the proof and the power-up check
  assign clkgen_state = `CLKGEN_STATE(u_clkgen);
  assign requests     = {dsp_hs_req, eng_hs_req};

endmodule
