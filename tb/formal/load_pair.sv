// Load unit and its mutant on the same inputs

module load_pair (
  input  logic         clk_dsp_root,
  input  logic         dsp_reset,
  input  logic         dsp_hs_req,
  input  logic         dsp_hs_write,
  input  logic [15:0]  dsp_hs_addr,
  input  logic [31:0]  dsp_hs_wdata,
  input  logic [15:0]  symbols,
  input  logic         symbols_valid,
  input  logic [127:0] readback,
  output logic         mismatch
);

  logic         gold_ack, gold_error, gold_load_mode, gold_pattern_valid, gold_access_write, gold_access_read;
  logic [31:0]  gold_rdata;
  logic [15:0]  gold_pattern_address;
  logic [2:0]   gold_access_ram;
  logic [1:0]   gold_access_part;
  logic [119:0] gold_access_data;

  dpd_load u_gold (
    .clk_dsp_root   (clk_dsp_root),
    .dsp_reset      (dsp_reset),
    .symbols        (symbols),
    .symbols_valid  (symbols_valid),
    .dsp_hs_req     (dsp_hs_req),
    .dsp_hs_write   (dsp_hs_write),
    .dsp_hs_addr    (dsp_hs_addr),
    .dsp_hs_wdata   (dsp_hs_wdata),
    .dsp_hs_ack     (gold_ack),
    .dsp_hs_rdata   (gold_rdata),
    .dsp_hs_error   (gold_error),
    .load_mode      (gold_load_mode),
    .pattern_address(gold_pattern_address),
    .pattern_valid  (gold_pattern_valid),
    .access_write   (gold_access_write),
    .access_read    (gold_access_read),
    .access_ram     (gold_access_ram),
    .access_part    (gold_access_part),
    .access_data    (gold_access_data),
    .readback       (readback)
  );

  logic         mutant_ack, mutant_error, mutant_load_mode, mutant_pattern_valid, mutant_access_write;
  logic         mutant_access_read;
  logic [31:0]  mutant_rdata;
  logic [15:0]  mutant_pattern_address;
  logic [2:0]   mutant_access_ram;
  logic [1:0]   mutant_access_part;
  logic [119:0] mutant_access_data;

  dpd_load_mutant u_mutant (
    .clk_dsp_root   (clk_dsp_root),
    .dsp_reset      (dsp_reset),
    .symbols        (symbols),
    .symbols_valid  (symbols_valid),
    .dsp_hs_req     (dsp_hs_req),
    .dsp_hs_write   (dsp_hs_write),
    .dsp_hs_addr    (dsp_hs_addr),
    .dsp_hs_wdata   (dsp_hs_wdata),
    .dsp_hs_ack     (mutant_ack),
    .dsp_hs_rdata   (mutant_rdata),
    .dsp_hs_error   (mutant_error),
    .load_mode      (mutant_load_mode),
    .pattern_address(mutant_pattern_address),
    .pattern_valid  (mutant_pattern_valid),
    .access_write   (mutant_access_write),
    .access_read    (mutant_access_read),
    .access_ram     (mutant_access_ram),
    .access_part    (mutant_access_part),
    .access_data    (mutant_access_data),
    .readback       (readback)
  );

  // Every output equal
  assign mismatch = {gold_ack, gold_rdata, gold_error, gold_load_mode, gold_pattern_address, gold_pattern_valid,
                     gold_access_write, gold_access_read, gold_access_ram, gold_access_part, gold_access_data}
                    != {mutant_ack, mutant_rdata, mutant_error, mutant_load_mode, mutant_pattern_address,
                        mutant_pattern_valid, mutant_access_write, mutant_access_read, mutant_access_ram,
                        mutant_access_part, mutant_access_data};

endmodule
