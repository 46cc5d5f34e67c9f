// Load control and pattern broadcast

module dpd_load (
  input  logic         clk_dsp_root,
  input  logic         dsp_reset,

  // Ingress
  input  logic [15:0]  symbols,
  input  logic         symbols_valid,

  // Handshake from the AHB slave
  input  logic         dsp_hs_req,
  input  logic         dsp_hs_write,
  input  logic [15:0]  dsp_hs_addr,
  input  logic [31:0]  dsp_hs_wdata,
  output logic         dsp_hs_ack,
  output logic [31:0]  dsp_hs_rdata,
  output logic         dsp_hs_error,

  // Broadcast to the slices
  output logic         load_mode,
  output logic [15:0]  pattern_address,
  output logic         pattern_valid,
  output logic         access_write,
  output logic         access_read,
  output logic [2:0]   access_ram,
  output logic [1:0]   access_part,
  output logic [119:0] access_data,
  input  logic [127:0] readback
);

  logic       request;
  logic [1:0] primed;
  logic       armed;
  logic       busy;
  logic       act;
  logic       pattern_access;
  logic       pattern_write;
  logic       pattern_read;
  logic       ctrl_write;
  logic [1:0] part;
  logic [3:0] read_pending;
  logic [31:0] readback_word;

  // Synchronize the request
  dpd_sync u_request_sync (
    .clk     (clk_dsp_root),
    .reset   (dsp_reset),
    .data_in (dsp_hs_req),
    .data_out(request)
  );

  // Arm once the request has been seen low
  // The synchronizer shows its reset value for two edges, so a low request
  // only counts after it has filled with the real level.
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      primed <= '0;
      armed  <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      if (primed[1] && !request) begin
        armed <= 1'b1;
      end
    end
  end

  // Decode the access
  assign act            = request & armed & ~busy;
  assign part           = dsp_hs_addr[3:2];
  assign pattern_access = act & dsp_hs_addr[15] & load_mode;
  assign pattern_write  = pattern_access & dsp_hs_write;
  assign pattern_read   = pattern_access & ~dsp_hs_write;
  assign ctrl_write     = act & ~dsp_hs_addr[15] & dsp_hs_write;

  // Merge the slices' read data
  assign readback_word = readback[31:0] | readback[63:32] | readback[95:64] | readback[127:96];

  // Answer the handshake
  // A pattern read acknowledges four ticks after it acts, when the SRAM
  // data has come back through the slice.
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      busy         <= 1'b0;
      read_pending <= '0;
      dsp_hs_ack   <= 1'b0;
    end else begin
      read_pending <= {read_pending[2:0], pattern_read};
      if (!request) begin
        busy       <= 1'b0;
        dsp_hs_ack <= 1'b0;
      end else if (act) begin
        busy       <= 1'b1;
        dsp_hs_ack <= ~pattern_read;
      end else if (read_pending[3]) begin
        dsp_hs_ack <= 1'b1;
      end
    end
  end

  // Hold the response from the act, or from the SRAM data of a pattern read,
  // until the next act. The reset leaves it alone: the slave may still
  // complete the transfer on an acknowledge that it synchronized before this
  // reset, and then reads the response.
  always_ff @(posedge clk_dsp_root) begin
    if (!dsp_reset && act) begin
      dsp_hs_error <= dsp_hs_addr[15] & ~load_mode;
      dsp_hs_rdata <= {31'b0, load_mode & ~dsp_hs_addr[15] & ~dsp_hs_write};
    end else if (!dsp_reset && request && read_pending[3]) begin
      dsp_hs_rdata <= readback_word;
    end
  end

  // CTRL
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      load_mode <= 1'b0;
    end else if (ctrl_write) begin
      load_mode <= dsp_hs_wdata[0];
    end
  end

  // Stage the pattern word
  // The top part fills the staging register too, so that it holds the
  // whole SRAM word while the slices write it.
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      access_data <= '0;
    end else if (pattern_write) begin
      case (part)
        2'd0:    access_data[31:0]   <= dsp_hs_wdata;
        2'd1:    access_data[63:32]  <= dsp_hs_wdata;
        2'd2:    access_data[95:64]  <= dsp_hs_wdata;
        default: access_data[119:96] <= dsp_hs_wdata[23:0];
      endcase
    end
  end

  // Broadcast pattern addresses and SRAM accesses
  always_ff @(posedge clk_dsp_root) begin
    if (dsp_reset) begin
      pattern_valid <= 1'b0;
      access_write  <= 1'b0;
      access_read   <= 1'b0;
    end else begin
      pattern_valid <= symbols_valid;
      access_write  <= pattern_write & (part == 2'd3);
      access_read   <= pattern_read;
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    if (pattern_access) begin
      pattern_address <= {2{dsp_hs_addr[11:4]}};
    end else begin
      pattern_address <= symbols;
    end
  end

  always_ff @(posedge clk_dsp_root) begin
    if (pattern_access) begin
      access_ram  <= dsp_hs_addr[14:12];
      access_part <= part;
    end
  end

endmodule
