// Adaptation engine

module dpd_engine #(
  parameter int CORR_DEPTH = 3
) (
  input  logic                      clk_dsp_root,
  input  logic                      clk_dac_root,
  input  logic                      clk_dac_gated,
  input  logic                      clk_fr_root,
  input  logic                      dsp_reset,
  input  logic                      dac_reset,
  input  logic                      fr_reset,
  input  logic [1:0]                tick_phase,
  input  logic [11:0]               mon_data,
  input  logic [29+8*CORR_DEPTH:0]  window_in,
  input  logic                      eng_hs_req,
  input  logic                      eng_hs_write,
  input  logic [15:0]               eng_hs_addr,
  input  logic [31:0]               eng_hs_wdata,
  output logic                      eng_hs_ack,
  output logic [31:0]               eng_hs_rdata,
  output logic                      eng_hs_error,
  output logic                      adapt_enable,
  output logic [4:0]                capture_pos,
  output logic [26*CORR_DEPTH:0]    update_dsp
);

  localparam int TABLES        = 2 * CORR_DEPTH;
  localparam int INDEX_BITS    = 4 * CORR_DEPTH;
  localparam int WINDOW_WIDTH  = 30 + 8 * CORR_DEPTH;
  localparam int MESSAGE_WIDTH = 26 * CORR_DEPTH + 1;
  localparam int RECORD_PAD    = 31 - INDEX_BITS;

  // Slot phase, high before the AHB slot edges (ticks 4i + 2)
  logic ahb_slot;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      ahb_slot <= 1'b0;
    end else begin
      ahb_slot <= ~ahb_slot;
    end
  end

  // Monitor capture
  logic [11:0] monitor_sample;

  always_ff @(posedge clk_fr_root) begin
    if (fr_reset) begin
      monitor_sample <= '0;
    end else begin
      monitor_sample <= mon_data;
    end
  end

  // Window hand-off at ticks 4j + 20
  logic [WINDOW_WIDTH-1:0] window;

  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      window <= '0;
    end else if (tick_phase == 2'd3) begin
      window <= window_in;
    end
  end

  // Record words
  logic [11:0]           window_field_i;
  logic [11:0]           window_field_q;
  logic [INDEX_BITS-1:0] window_index_i;
  logic [INDEX_BITS-1:0] window_index_q;
  logic [4:0]            window_pos;
  logic                  window_valid;
  logic [63:0]           record_word_i;
  logic [63:0]           record_word_q;

  assign window_field_i = window[11:0];
  assign window_field_q = window[23:12];
  assign window_index_i = window[24 +: INDEX_BITS];
  assign window_index_q = window[24+INDEX_BITS +: INDEX_BITS];
  assign window_pos     = window[24+8*CORR_DEPTH +: 5];
  assign window_valid   = window[29+8*CORR_DEPTH];

  assign record_word_i = {window_valid, 15'd0, window_pos, {RECORD_PAD{1'b0}}, window_index_i, window_field_i};
  assign record_word_q = {window_valid, 15'd0, window_pos, {RECORD_PAD{1'b0}}, window_index_q, window_field_q};

  // Register access from the AHB side
  logic        hs_act;
  logic        hs_ready;
  logic [31:0] hs_response;
  logic        hs_response_error;
  logic        select_adapt;
  logic        select_delay;
  logic        select_gain;
  logic        select_table;
  logic        delay_legal;
  logic        register_write;
  logic        table_write;
  logic        restart;
  logic        clearing;
  logic        adapt_read;

  assign select_adapt = (eng_hs_addr == 16'h0020);
  assign select_delay = (eng_hs_addr == 16'h0024);
  assign select_gain  = (eng_hs_addr == 16'h0028);
  assign select_table = (eng_hs_addr[15:10] == 6'b000001) && (eng_hs_addr[1:0] == 2'b00) &&
                        (int'(eng_hs_addr[8:6]) < CORR_DEPTH);
  assign delay_legal  = (eng_hs_wdata[6:1] != 6'd0);

  // Hold table writes for the AHB slot, and off the clear walk
  assign hs_ready = !(eng_hs_write && select_table) || (ahb_slot && !clearing);

  dpd_handshake_rx u_handshake (
    .clk           (clk_dac_root),
    .reset         (dac_reset),
    .request       (eng_hs_req),
    .ready         (hs_ready),
    .response_data (hs_response),
    .response_error(hs_response_error),
    .act           (hs_act),
    .ack           (eng_hs_ack),
    .read_data     (eng_hs_rdata),
    .error         (eng_hs_error)
  );

  assign register_write = hs_act && eng_hs_write;
  assign table_write    = register_write && select_table;
  assign restart        = register_write && (select_adapt || (select_delay && delay_legal));
  assign adapt_read     = hs_act && !eng_hs_write && select_adapt;

  // Engine registers
  logic        adapt_clip;
  logic [1:0]  adapt_mu;
  logic [6:0]  delay;
  logic [15:0] gain;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      adapt_enable <= 1'b0;
      adapt_clip   <= 1'b0;
      adapt_mu     <= '0;
      capture_pos  <= '0;
      delay        <= 7'd2;
      gain         <= '0;
    end else if (register_write) begin
      if (select_adapt) begin
        adapt_enable <= eng_hs_wdata[0];
        adapt_clip   <= eng_hs_wdata[16];
        adapt_mu     <= eng_hs_wdata[5:4];
        capture_pos  <= eng_hs_wdata[12:8];
      end
      if (select_delay && delay_legal) begin
        delay <= eng_hs_wdata[6:0];
      end
      if (select_gain) begin
        gain <= eng_hs_wdata[15:0];
      end
    end
  end

  // Master tables
  logic [TABLES*16-1:0]   master_write_enable;
  logic [TABLES*8-1:0]    master_write_value;
  logic [TABLES*16*8-1:0] master_entries;

  dpd_master_tables #(
    .CORR_DEPTH(CORR_DEPTH)
  ) u_master (
    .clk         (clk_dac_root),
    .write_enable(master_write_enable),
    .write_value (master_write_value),
    .entries     (master_entries)
  );

  // Read response
  logic       clipped;
  logic [3:0] access_table;
  logic [7:0] access_entry;

  assign access_table = eng_hs_addr[9] ? 4'(CORR_DEPTH) + 4'(eng_hs_addr[8:6]) : 4'(eng_hs_addr[8:6]);
  assign access_entry = master_entries[8*(16*access_table+eng_hs_addr[5:2]) +: 8];

  always_comb begin
    hs_response       = '0;
    hs_response_error = 1'b0;
    if (select_adapt) begin
      hs_response[0]    = adapt_enable;
      hs_response[5:4]  = adapt_mu;
      hs_response[12:8] = capture_pos;
      hs_response[16]   = adapt_clip;
      hs_response[24]   = clipped;
    end else if (select_delay) begin
      hs_response[6:0]  = delay;
      hs_response_error = eng_hs_write && !delay_legal;
    end else if (select_gain) begin
      hs_response[15:0] = gain;
    end else if (select_table) begin
      hs_response = {{24{access_entry[7]}}, access_entry};
    end else begin
      hs_response_error = 1'b1;
    end
  end

  // Record write at ticks 4w + 2
  logic       record_write;
  logic [6:0] write_pointer;

  assign record_write = ahb_slot;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      write_pointer <= '0;
    end else if (record_write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Fill count
  logic [6:0] fill_count;
  logic [6:0] fill_base;
  logic       record_counts;

  // A record written with a restart counts after it, against the position
  // that stood before the write.
  assign record_counts = window_valid && (window_pos == capture_pos);
  assign fill_base     = restart ? 7'd0 : fill_count;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      fill_count <= '0;
    end else if (record_write) begin
      if (!record_counts) begin
        fill_count <= '0;
      end else if (fill_base != 7'd127) begin
        fill_count <= fill_base + 7'd1;
      end else begin
        fill_count <= fill_base;
      end
    end else begin
      fill_count <= fill_base;
    end
  end

  // Record SRAMs, read at ticks 4i - 4 for pair i - d
  logic [6:0]  read_pointer;
  logic [63:0] record_i;
  logic [63:0] record_q;

  assign read_pointer = write_pointer + 7'd1 - delay;

  dpd_record_ram u_record_i (
    .write_clk    (clk_dac_root),
    .write_enable (record_write),
    .write_address(write_pointer),
    .write_data   (record_word_i),
    .read_clk     (clk_dac_gated),
    .read_enable  (!ahb_slot),
    .read_address (read_pointer),
    .read_data    (record_i)
  );

  dpd_record_ram u_record_q (
    .write_clk    (clk_dac_root),
    .write_enable (record_write),
    .write_address(write_pointer),
    .write_data   (record_word_q),
    .read_clk     (clk_dac_gated),
    .read_enable  (!ahb_slot),
    .read_address (read_pointer),
    .read_data    (record_q)
  );

  // Update qualification, one stage per clk_dac edge from 4i - 4 to 4i + 2
  logic [3:0] lms_stage;
  logic       lms_start;
  logic       lms_update;
  logic       lms_skip;
  logic       lms_due;

  assign lms_start  = !ahb_slot && adapt_enable && (fill_count >= delay - 7'd1) && !clearing;
  assign lms_due    = lms_stage[3] && !ahb_slot && !clearing;
  assign lms_update = lms_due && !lms_skip;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset || restart) begin
      lms_stage <= '0;
    end else begin
      lms_stage <= {lms_stage[2:0], lms_start};
    end
  end

  // Power at tick 4i - 2
  logic signed [11:0] field_i;
  logic signed [11:0] field_q;
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;
  logic        [22:0] power;

  assign field_i  = record_i[11:0];
  assign field_q  = record_q[11:0];
  assign square_i = field_i * field_i;
  assign square_q = field_q * field_q;

  always_ff @(posedge clk_dac_gated) begin
    power <= square_i[22:0] + square_q[22:0];
  end

  // Target at tick 4i
  logic [38:0] target_product;
  logic [14:0] target;

  assign target_product = gain * power;

  always_ff @(posedge clk_dac_gated) begin
    target <= target_product[38:24];
  end

  // Error sign at tick 4i + 2. The sign is unknown when the monitor sample
  // is clipped at 4095 and the target lies above 4095.
  logic error_positive;
  logic error_negative;
  logic error_unknown;

  always_ff @(posedge clk_dac_gated) begin
    error_positive <= {3'd0, monitor_sample} > target;
    error_negative <= {3'd0, monitor_sample} < target;
    error_unknown  <= (monitor_sample == 12'hfff) && (target[14:12] != 3'd0);
  end

  // Clip guard: with ADAPT.CLIP set, an update whose error sign is unknown is
  // skipped, and CLIPPED records the skip until a read of ADAPT lands. A skip
  // at the tick of that read leaves it set.
  assign lms_skip = adapt_clip && error_unknown;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      clipped <= 1'b0;
    end else if (lms_due && lms_skip) begin
      clipped <= 1'b1;
    end else if (adapt_read) begin
      clipped <= 1'b0;
    end
  end

  // Record copy for the update, taken at tick 4i
  logic                  sign_i_positive;
  logic                  sign_i_negative;
  logic                  sign_q_positive;
  logic                  sign_q_negative;
  logic [INDEX_BITS-1:0] update_index_i;
  logic [INDEX_BITS-1:0] update_index_q;

  always_ff @(posedge clk_dac_gated) begin
    if (!ahb_slot) begin
      sign_i_positive <= !field_i[11] && (field_i != '0);
      sign_i_negative <= field_i[11];
      sign_q_positive <= !field_q[11] && (field_q != '0);
      sign_q_negative <= field_q[11];
      update_index_i  <= record_i[12 +: INDEX_BITS];
      update_index_q  <= record_q[12 +: INDEX_BITS];
    end
  end

  // Step for each arm, -mu * sign(e) * sign(fA)
  logic signed [4:0] step_i;
  logic signed [4:0] step_q;
  logic signed [4:0] mu;
  logic              raise_i;
  logic              lower_i;
  logic              raise_q;
  logic              lower_q;

  assign mu      = 5'sd1 <<< adapt_mu;
  assign raise_i = (error_positive && sign_i_negative) || (error_negative && sign_i_positive);
  assign lower_i = (error_positive && sign_i_positive) || (error_negative && sign_i_negative);
  assign raise_q = (error_positive && sign_q_negative) || (error_negative && sign_q_positive);
  assign lower_q = (error_positive && sign_q_positive) || (error_negative && sign_q_negative);

  always_comb begin
    step_i = '0;
    if (raise_i) begin
      step_i = mu;
    end else if (lower_i) begin
      step_i = -mu;
    end
    step_q = '0;
    if (raise_q) begin
      step_q = mu;
    end else if (lower_q) begin
      step_q = -mu;
    end
  end

  // Table clear walk, message i at tick 2i
  logic [3:0] clear_index;

  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 4'd1;
      if (clear_index == 4'd15) begin
        clearing <= 1'b0;
      end
    end
  end

  // Master writes and message fields, one per table
  logic [MESSAGE_WIDTH-1:0] message_next;
  logic [MESSAGE_WIDTH-1:0] update_message;

  for (genvar t = 0; t < TABLES; t++) begin : g_update
    localparam int ARM = t / CORR_DEPTH;
    localparam int TAP = t % CORR_DEPTH;

    logic [3:0]        lms_index;
    logic signed [7:0] current;
    logic signed [4:0] step;
    logic signed [8:0] sum;
    logic [7:0]        lms_value;
    logic              valid;
    logic [3:0]        index;
    logic [7:0]        value;

    assign lms_index = (ARM == 0) ? update_index_i[4*TAP +: 4] : update_index_q[4*TAP +: 4];
    assign current   = master_entries[8*(16*t+lms_index) +: 8];
    assign step      = (ARM == 0) ? step_i : step_q;
    assign sum       = 9'(current) + 9'(step);

    // Saturate to the 8-bit entry range
    always_comb begin
      if (sum > 9'sd127) begin
        lms_value = 8'h7f;
      end else if (sum < -9'sd128) begin
        lms_value = 8'h80;
      end else begin
        lms_value = sum[7:0];
      end
    end

    // Choose the write of this edge
    always_comb begin
      valid = 1'b0;
      index = '0;
      value = '0;
      if (clearing) begin
        valid = 1'b1;
        index = clear_index;
      end else if (lms_update) begin
        valid = 1'b1;
        index = lms_index;
        value = lms_value;
      end else if (table_write && (access_table == 4'(t))) begin
        valid = 1'b1;
        index = eng_hs_addr[5:2];
        value = eng_hs_wdata[7:0];
      end
    end

    for (genvar x = 0; x < 16; x++) begin : g_entry
      assign master_write_enable[16*t+x] = valid && (index == 4'(x));
    end

    assign master_write_value[8*t +: 8] = value;
    assign message_next[13*t +: 13]     = {valid, index, value};
  end

  assign message_next[MESSAGE_WIDTH-1] = clearing && (clear_index == 4'd15);

  // Update message, registered with the master write
  always_ff @(posedge clk_dac_root) begin
    if (dac_reset) begin
      update_message <= '0;
    end else begin
      update_message <= message_next;
    end
  end

  // Message crossing at the odd tick after it, cleared at the even tick so
  // that every message is delivered once.
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset || tick_phase[0]) begin
      update_dsp <= '0;
    end else begin
      update_dsp <= update_message;
    end
  end

endmodule
