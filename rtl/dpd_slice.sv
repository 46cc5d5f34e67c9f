// Datapath slice

module dpd_slice #(
  parameter int SLICE      = 0,
  parameter int CORR_DEPTH = 3
) (
  input  logic                        clk_dsp_root,
  input  logic                        clk_dac_root,
  input  logic                        dsp_reset,
  input  logic                        dac_reset,
  input  logic [1:0]                  tick_phase,

  // Pattern broadcast and load access
  input  logic                        load_mode,
  input  logic [15:0]                 pattern_address,
  input  logic                        pattern_valid,
  input  logic                        access_write,
  input  logic                        access_read,
  input  logic [2:0]                  access_ram,
  input  logic [1:0]                  access_part,
  input  logic [119:0]                access_data,
  output logic [31:0]                 readback,

  // Correction
  input  logic [63:0]                 index_bus,
  output logic [15:0]                 index_lanes,
  input  logic [26*CORR_DEPTH:0]      update_in,
  output logic                        tables_ready,

  // Drive window
  input  logic [4:0]                  capture_pos,
  output logic [29+8*CORR_DEPTH:0]    window_out,

  // DAC
  output logic [63:0]                 dac_data
);

  localparam logic [2:0] RAM0 = {1'b0, 2'(SLICE)};
  localparam logic [2:0] RAM1 = {1'b1, 2'(SLICE)};

  logic         stream;
  logic [7:0]   address0;
  logic [7:0]   address1;
  logic         enable0;
  logic         enable1;
  logic         write0;
  logic         write1;
  logic [1:0]   read_select;
  logic [1:0]   read_select_delayed;
  logic [1:0]   read_part;
  logic [1:0]   read_part_delayed;
  logic [4:0]   valid_pipe;
  logic [9:0]   load_pipe;

  logic [127:0] read_data0;
  logic [127:0] read_data1;
  logic [127:0] read_word;

  logic [4:0][23:0] word0;
  logic [4:0][23:0] word1;
  logic [6:0][23:0] lag1;
  logic [2:0][23:0] lag2;

  logic [1:0][4:0][23:0]              terms;
  logic [1:0][1:0][11:0]              fields;
  logic [1:0][1:0][7:0]               codes;
  logic [1:0][1:0][7:0]               corrected;
  logic [2*CORR_DEPTH-1:0][15:0][7:0] tables;
  logic [1:0][8*CORR_DEPTH-1:0]       window_index;

  // Stage c+7: pattern address, or the load access to this slice
  assign stream = pattern_valid & ~load_mode;

  always_ff @(posedge clk_dsp_root) begin
    address0 <= pattern_address[7:0];
    address1 <= pattern_address[15:8];
  end

  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      enable0     <= 1'b0;
      enable1     <= 1'b0;
      write0      <= 1'b0;
      write1      <= 1'b0;
      read_select <= '0;
    end else begin
      enable0     <= stream | ((access_write | access_read) & (access_ram == RAM0));
      enable1     <= stream | ((access_write | access_read) & (access_ram == RAM1));
      write0      <= access_write & (access_ram == RAM0);
      write1      <= access_write & (access_ram == RAM1);
      read_select <= {access_read & (access_ram == RAM1), access_read & (access_ram == RAM0)};
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    read_part         <= access_part;
    read_part_delayed <= read_part;
  end

  // Carry the cycle's valid and load flags
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      valid_pipe          <= '0;
      load_pipe           <= '0;
      read_select_delayed <= '0;
    end else begin
      valid_pipe          <= {valid_pipe[3:0], stream};
      load_pipe           <= {load_pipe[8:0], load_mode};
      read_select_delayed <= read_select;
    end
  end

  // Stage c+8: SRAM read
  dpd_pattern_ram u_ram0 (
    .clk         (clk_dsp_root),
    .chip_enable (enable0),
    .write_enable(write0),
    .address     (address0),
    .write_data  ({8'b0, access_data}),
    .read_data   (read_data0)
  );

  dpd_pattern_ram u_ram1 (
    .clk         (clk_dsp_root),
    .chip_enable (enable1),
    .write_enable(write1),
    .address     (address1),
    .write_data  ({8'b0, access_data}),
    .read_data   (read_data1)
  );

  // Stage c+9: SRAM output registers, zero for an invalid cycle
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset || !valid_pipe[1]) begin
      word0 <= '0;
      word1 <= '0;
    end else begin
      word0 <= read_data0[119:0];
      word1 <= read_data1[119:0];
    end
  end

  // Delay the entries that later cycles add
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      lag1 <= '0;
      lag2 <= '0;
    end else begin
      lag1 <= {word1[4], word1[3], word1[1], word1[0], word0[4], word0[2], word0[1]};
      lag2 <= {lag1[6], lag1[4], lag1[1]};
    end
  end

  // Read back the addressed part for a load access (tick c+9)
  // Bits 127 to 120 are never read and return zero.
  assign read_word = read_select_delayed[1] ? {8'b0, read_data1[119:0]} : {8'b0, read_data0[119:0]};

  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset || read_select_delayed == 2'b00) begin
      readback <= '0;
    end else begin
      readback <= read_word[32*read_part_delayed +: 32];
    end
  end

  // Sort the terms by lane
  // lag1 holds entries 1, 2, 4 of (0, k) and 0, 1, 3, 4 of (1, k) from the
  // cycle before, lag2 holds entries 2 of (0, k) and 1, 4 of (1, k) from two
  // cycles before.
  assign terms[0] = {lag2[1], lag1[3], lag2[0], lag1[0], word0[0]};
  assign terms[1] = {lag2[2], lag1[5], word1[2], lag1[2], word0[3]};

  // Stages c+10 and c+11: overlap-add
  dpd_overlap_add u_overlap_add (
    .clk   (clk_dsp_root),
    .reset (dsp_reset),
    .terms (terms),
    .fields(fields)
  );

  // Stages c+12 to c+14: inverse sine
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar arm = 0; arm < 2; arm++) begin : g_arm
      dpd_inverse_sine u_inverse_sine (
        .clk  (clk_dsp_root),
        .reset(dsp_reset),
        .field(fields[lane][arm]),
        .code (codes[lane][arm])
      );
    end
  end

  assign index_lanes = {codes[1][1][7:4], codes[1][0][7:4], codes[0][1][7:4], codes[0][0][7:4]};

  // Correction tables
  dpd_replica #(
    .CORR_DEPTH(CORR_DEPTH)
  ) u_replica (
    .clk         (clk_dsp_root),
    .reset       (dsp_reset),
    .update_in   (update_in),
    .tables      (tables),
    .tables_ready(tables_ready)
  );

  // Stages c+15 to c+17: correction
  dpd_correction #(
    .SLICE     (SLICE),
    .CORR_DEPTH(CORR_DEPTH)
  ) u_correction (
    .clk         (clk_dsp_root),
    .reset       (dsp_reset),
    .index_bus   (index_bus),
    .codes       (codes),
    .load_cycle  (load_pipe[9]),
    .tables_ready(tables_ready),
    .tables      (tables),
    .window_index(window_index),
    .corrected   (corrected)
  );

  // Drive window
  dpd_window #(
    .SLICE     (SLICE),
    .CORR_DEPTH(CORR_DEPTH)
  ) u_window (
    .clk         (clk_dsp_root),
    .reset       (dsp_reset),
    .tick_phase  (tick_phase),
    .capture_pos (capture_pos),
    .fields      (fields),
    .field_valid (valid_pipe[4]),
    .window_index(window_index),
    .window_out  (window_out)
  );

  // DAC gearbox
  dpd_gearbox u_gearbox (
    .clk_dsp_root(clk_dsp_root),
    .clk_dac_root(clk_dac_root),
    .dsp_reset   (dsp_reset),
    .dac_reset   (dac_reset),
    .tick_phase  (tick_phase),
    .codes       (corrected),
    .dac_data    (dac_data)
  );

endmodule
