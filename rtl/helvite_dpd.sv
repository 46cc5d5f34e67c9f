// Helvite-DPD transmit predistorter

module helvite_dpd #(
  parameter int CORR_DEPTH = 3
) (
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic [63:0]  fr_data,
  input  logic         fr_strobe,
  output logic         fr_clk,
  input  logic [11:0]  mon_data,
  output logic         mon_clk,
  output logic [255:0] dac_data,
  output logic         dac_clk,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WINDOW_WIDTH  = 30 + 8 * CORR_DEPTH;
  localparam int MESSAGE_WIDTH = 26 * CORR_DEPTH + 1;

  // Clocks and resets
  logic       clk_dsp_root;
  logic       clk_dac_root;
  logic       clk_dac_gated;
  logic       clk_fr_root;
  // Domain reset copies, one per unit: dsp_reset[0] and dac_reset[0] stay in
  // the generator, dsp_reset[1] is the update broadcast's, then ingress, load,
  // slices 0 to 3 and the engine.
  localparam int DSP_RESETS = 9;
  localparam int DAC_RESETS = 6;
  localparam int FR_RESETS  = 2;

  logic [DSP_RESETS-1:0] dsp_reset;
  logic [DAC_RESETS-1:0] dac_reset;
  logic [FR_RESETS-1:0]  fr_reset;
  logic [1:0] tick_phase;
  logic       hclk_rst_n;
  logic       adapt_enable;

  dpd_clkgen #(
    .DSP_RESETS(DSP_RESETS),
    .DAC_RESETS(DAC_RESETS),
    .FR_RESETS (FR_RESETS)
  ) u_clkgen (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .adapt_enable (adapt_enable),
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

  // Ingress
  logic [15:0] symbols;
  logic        symbols_valid;

  dpd_ingress u_ingress (
    .clk_fr_root  (clk_fr_root),
    .fr_reset     (fr_reset[0]),
    .clk_dsp_root (clk_dsp_root),
    .dsp_reset    (dsp_reset[2]),
    .tick_phase   (tick_phase),
    .fr_data      (fr_data),
    .fr_strobe    (fr_strobe),
    .symbols      (symbols),
    .symbols_valid(symbols_valid)
  );

  // Pattern address and load access
  logic         dsp_hs_req;
  logic         dsp_hs_write;
  logic [15:0]  dsp_hs_addr;
  logic [31:0]  dsp_hs_wdata;
  logic         dsp_hs_ack;
  logic [31:0]  dsp_hs_rdata;
  logic         dsp_hs_error;
  logic         load_mode;
  logic [15:0]  pattern_address;
  logic         pattern_valid;
  logic         access_write;
  logic         access_read;
  logic [2:0]   access_ram;
  logic [1:0]   access_part;
  logic [119:0] access_data;
  logic [127:0] readback;

  dpd_load u_load (
    .clk_dsp_root   (clk_dsp_root),
    .dsp_reset      (dsp_reset[3]),
    .symbols        (symbols),
    .symbols_valid  (symbols_valid),
    .dsp_hs_req     (dsp_hs_req),
    .dsp_hs_write   (dsp_hs_write),
    .dsp_hs_addr    (dsp_hs_addr),
    .dsp_hs_wdata   (dsp_hs_wdata),
    .dsp_hs_ack     (dsp_hs_ack),
    .dsp_hs_rdata   (dsp_hs_rdata),
    .dsp_hs_error   (dsp_hs_error),
    .load_mode      (load_mode),
    .pattern_address(pattern_address),
    .pattern_valid  (pattern_valid),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_ram     (access_ram),
    .access_part    (access_part),
    .access_data    (access_data),
    .readback       (readback)
  );

  // Update broadcast
  logic [MESSAGE_WIDTH-1:0] update_dsp;
  logic [MESSAGE_WIDTH-1:0] update_bcast;

  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset[1]) begin
      update_bcast <= '0;
    end else begin
      update_bcast <= update_dsp;
    end
  end

  // Slices
  logic [63:0]             index_bus;
  logic [15:0]             index_lanes [4];
  logic [WINDOW_WIDTH-1:0] window_out [4];
  logic [WINDOW_WIDTH-1:0] window_in;
  logic [3:0]              tables_ready;
  logic [4:0]              capture_pos;

  dpd_slice #(
    .SLICE     (0),
    .CORR_DEPTH(CORR_DEPTH)
  ) u_slice0 (
    .clk_dsp_root   (clk_dsp_root),
    .clk_dac_root   (clk_dac_root),
    .dsp_reset      (dsp_reset[4]),
    .dac_reset      (dac_reset[1]),
    .tick_phase     (tick_phase),
    .load_mode      (load_mode),
    .pattern_address(pattern_address),
    .pattern_valid  (pattern_valid),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_ram     (access_ram),
    .access_part    (access_part),
    .access_data    (access_data),
    .readback       (readback[31:0]),
    .index_bus      (index_bus),
    .index_lanes    (index_lanes[0]),
    .update_in      (update_bcast),
    .tables_ready   (tables_ready[0]),
    .capture_pos    (capture_pos),
    .window_out     (window_out[0]),
    .dac_data       (dac_data[63:0])
  );

  dpd_slice #(
    .SLICE     (1),
    .CORR_DEPTH(CORR_DEPTH)
  ) u_slice1 (
    .clk_dsp_root   (clk_dsp_root),
    .clk_dac_root   (clk_dac_root),
    .dsp_reset      (dsp_reset[5]),
    .dac_reset      (dac_reset[2]),
    .tick_phase     (tick_phase),
    .load_mode      (load_mode),
    .pattern_address(pattern_address),
    .pattern_valid  (pattern_valid),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_ram     (access_ram),
    .access_part    (access_part),
    .access_data    (access_data),
    .readback       (readback[63:32]),
    .index_bus      (index_bus),
    .index_lanes    (index_lanes[1]),
    .update_in      (update_bcast),
    .tables_ready   (tables_ready[1]),
    .capture_pos    (capture_pos),
    .window_out     (window_out[1]),
    .dac_data       (dac_data[127:64])
  );

  dpd_slice #(
    .SLICE     (2),
    .CORR_DEPTH(CORR_DEPTH)
  ) u_slice2 (
    .clk_dsp_root   (clk_dsp_root),
    .clk_dac_root   (clk_dac_root),
    .dsp_reset      (dsp_reset[6]),
    .dac_reset      (dac_reset[3]),
    .tick_phase     (tick_phase),
    .load_mode      (load_mode),
    .pattern_address(pattern_address),
    .pattern_valid  (pattern_valid),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_ram     (access_ram),
    .access_part    (access_part),
    .access_data    (access_data),
    .readback       (readback[95:64]),
    .index_bus      (index_bus),
    .index_lanes    (index_lanes[2]),
    .update_in      (update_bcast),
    .tables_ready   (tables_ready[2]),
    .capture_pos    (capture_pos),
    .window_out     (window_out[2]),
    .dac_data       (dac_data[191:128])
  );

  dpd_slice #(
    .SLICE     (3),
    .CORR_DEPTH(CORR_DEPTH)
  ) u_slice3 (
    .clk_dsp_root   (clk_dsp_root),
    .clk_dac_root   (clk_dac_root),
    .dsp_reset      (dsp_reset[7]),
    .dac_reset      (dac_reset[4]),
    .tick_phase     (tick_phase),
    .load_mode      (load_mode),
    .pattern_address(pattern_address),
    .pattern_valid  (pattern_valid),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_ram     (access_ram),
    .access_part    (access_part),
    .access_data    (access_data),
    .readback       (readback[127:96]),
    .index_bus      (index_bus),
    .index_lanes    (index_lanes[3]),
    .update_in      (update_bcast),
    .tables_ready   (tables_ready[3]),
    .capture_pos    (capture_pos),
    .window_out     (window_out[3]),
    .dac_data       (dac_data[255:192])
  );

  // Index bus, lanes k and k + 4 from slice k
  for (genvar k = 0; k < 4; k++) begin : g_index
    assign index_bus[8*k +: 8]     = index_lanes[k][7:0];
    assign index_bus[8*(k+4) +: 8] = index_lanes[k][15:8];
  end

  // Only the owning slice drives a window
  assign window_in = window_out[0] | window_out[1] | window_out[2] | window_out[3];

  // Adaptation engine
  logic        eng_hs_req;
  logic        eng_hs_write;
  logic [15:0] eng_hs_addr;
  logic [31:0] eng_hs_wdata;
  logic        eng_hs_ack;
  logic [31:0] eng_hs_rdata;
  logic        eng_hs_error;

  dpd_engine #(
    .CORR_DEPTH(CORR_DEPTH)
  ) u_engine (
    .clk_dsp_root (clk_dsp_root),
    .clk_dac_root (clk_dac_root),
    .clk_dac_gated(clk_dac_gated),
    .clk_fr_root  (clk_fr_root),
    .dsp_reset    (dsp_reset[8]),
    .dac_reset    (dac_reset[5]),
    .fr_reset     (fr_reset[1]),
    .tick_phase   (tick_phase),
    .mon_data     (mon_data),
    .window_in    (window_in),
    .eng_hs_req   (eng_hs_req),
    .eng_hs_write (eng_hs_write),
    .eng_hs_addr  (eng_hs_addr),
    .eng_hs_wdata (eng_hs_wdata),
    .eng_hs_ack   (eng_hs_ack),
    .eng_hs_rdata (eng_hs_rdata),
    .eng_hs_error (eng_hs_error),
    .adapt_enable (adapt_enable),
    .capture_pos  (capture_pos),
    .update_dsp   (update_dsp)
  );

  // AHB slave
  dpd_ahb #(
    .CORR_DEPTH(CORR_DEPTH)
  ) u_ahb (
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
    .tables_ready (tables_ready[0]),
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

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
