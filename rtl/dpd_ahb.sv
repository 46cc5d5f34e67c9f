// AHB-Lite register slave

module dpd_ahb #(
  parameter int CORR_DEPTH = 3
) (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        hclk_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        tables_ready,
  output logic        dsp_hs_req,
  output logic        dsp_hs_write,
  output logic [15:0] dsp_hs_addr,
  output logic [31:0] dsp_hs_wdata,
  input  logic        dsp_hs_ack,
  input  logic [31:0] dsp_hs_rdata,
  input  logic        dsp_hs_error,
  output logic        eng_hs_req,
  output logic        eng_hs_write,
  output logic [15:0] eng_hs_addr,
  output logic [31:0] eng_hs_wdata,
  input  logic        eng_hs_ack,
  input  logic [31:0] eng_hs_rdata,
  input  logic        eng_hs_error
);

  localparam logic [31:0] ID_VALUE = 32'h4844_0001;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    HS_DATA,
    HS_PENDING,
    HS_WAIT
  } state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_ID,
    READ_STATUS,
    READ_SCRATCH
  } read_select_t;

  logic reset;

  assign reset = ~ahb_hresetn;

  // The slave's view of the lane reset. hclk_rst_n is asserted at once by
  // rst_n and released at an hclk edge; this synchronizer makes its assertion
  // change only at hclk edges too. Its first flop is the only reader of
  // hclk_rst_n, and every other flop and output of the slave reads its last
  // flop, lane_rst_n.
  logic lane_rst_n;

  dpd_sync u_lane_reset_sync (
    .clk     (hclk),
    .reset   (1'b0),
    .data_in (hclk_rst_n),
    .data_out(lane_rst_n)
  );

  // Synchronizers
  logic ready_sync;
  logic dsp_ack_sync;
  logic eng_ack_sync;

  dpd_sync u_ready_sync (
    .clk     (hclk),
    .reset   (~lane_rst_n),
    .data_in (tables_ready),
    .data_out(ready_sync)
  );

  dpd_sync u_dsp_ack_sync (
    .clk     (hclk),
    .reset   (reset),
    .data_in (dsp_hs_ack),
    .data_out(dsp_ack_sync)
  );

  dpd_sync u_eng_ack_sync (
    .clk     (hclk),
    .reset   (reset),
    .data_in (eng_hs_ack),
    .data_out(eng_ack_sync)
  );

  // Address decode
  logic accept;
  logic select_id;
  logic select_status;
  logic select_scratch;
  logic select_ctrl;
  logic select_engine_register;
  logic select_delay;
  logic select_table;
  logic select_pattern;
  logic select_dsp;
  logic select_engine;
  logic address_error;

  assign select_id              = (ahb_haddr == 16'h0000);
  assign select_status          = (ahb_haddr == 16'h0004);
  assign select_scratch         = (ahb_haddr == 16'h0008);
  assign select_ctrl            = (ahb_haddr == 16'h0010);
  assign select_delay           = (ahb_haddr == 16'h0024);
  assign select_engine_register = (ahb_haddr == 16'h0020) || select_delay || (ahb_haddr == 16'h0028);
  assign select_table           = (ahb_haddr[15:10] == 6'b000001) && (int'(ahb_haddr[8:6]) < CORR_DEPTH);
  assign select_pattern         = ahb_haddr[15];
  assign select_dsp             = select_ctrl || select_pattern;
  assign select_engine          = select_engine_register || select_table;

  // Table addresses with a tap of CORR_DEPTH or more fall through as unmapped
  assign address_error = (ahb_hsize != 3'd2) ||
                         (ahb_haddr[1:0] != 2'b00) ||
                         !(select_id || select_status || select_scratch || select_dsp || select_engine) ||
                         (ahb_hwrite && (select_id || select_status)) ||
                         ((select_dsp || select_engine) && (!ready_sync || !lane_rst_n));

  // Transfer state
  state_t       state;
  read_select_t read_select;
  logic         scratch_write;
  logic         status_ready;
  logic         to_engine;
  logic         check_delay;
  logic         channel_ack;
  logic [31:0]  scratch;
  logic [31:0]  response_data;
  logic         response_error;
  logic         hs_write;
  logic [15:0]  hs_addr;
  logic [31:0]  hs_wdata;

  assign accept      = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign channel_ack = to_engine ? eng_ack_sync : dsp_ack_sync;

  // Responses
  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp     = 1'b0;
    case (state)
      ERROR_FIRST: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp     = 1'b1;
      end
      ERROR_LAST: begin
        ahb_hresp = 1'b1;
      end
      HS_DATA,
      HS_PENDING: begin
        ahb_hreadyout = 1'b0;
      end
      HS_WAIT: begin
        ahb_hreadyout = channel_ack && !response_error && lane_rst_n;
        ahb_hresp     = channel_ack && (response_error || !lane_rst_n);
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (read_select)
      READ_ID: begin
        ahb_hrdata = ID_VALUE;
      end
      READ_STATUS: begin
        ahb_hrdata = {31'd0, status_ready};
      end
      READ_SCRATCH: begin
        ahb_hrdata = scratch;
      end
      default: begin
        ahb_hrdata = (state == HS_WAIT) ? response_data : 32'd0;
      end
    endcase
  end

  // Sequence transfers
  always_ff @(posedge hclk) begin
    if (reset) begin
      state         <= IDLE;
      read_select   <= READ_NONE;
      scratch_write <= 1'b0;
      status_ready  <= 1'b0;
      to_engine     <= 1'b0;
      check_delay   <= 1'b0;
      dsp_hs_req    <= 1'b0;
      eng_hs_req    <= 1'b0;
    end else if (accept) begin
      read_select   <= READ_NONE;
      scratch_write <= 1'b0;
      status_ready  <= ready_sync && lane_rst_n;
      to_engine     <= select_engine;
      check_delay   <= ahb_hwrite && select_delay;
      if (address_error) begin
        state <= ERROR_FIRST;
      end else if (select_dsp || select_engine) begin
        state <= HS_DATA;
      end else begin
        state <= IDLE;
        if (ahb_hwrite) begin
          scratch_write <= 1'b1;
        end else if (select_id) begin
          read_select <= READ_ID;
        end else if (select_status) begin
          read_select <= READ_STATUS;
        end else begin
          read_select <= READ_SCRATCH;
        end
      end
    end else if (ahb_hreadyout) begin
      state         <= IDLE;
      read_select   <= READ_NONE;
      scratch_write <= 1'b0;
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        HS_DATA: begin
          if (!lane_rst_n || (check_delay && ahb_hwdata[6:1] == 6'd0)) begin
            state <= ERROR_FIRST;
          end else if (channel_ack) begin
            state <= HS_PENDING;
          end else begin
            state      <= HS_WAIT;
            dsp_hs_req <= !to_engine;
            eng_hs_req <= to_engine;
          end
        end
        HS_PENDING: begin
          if (!lane_rst_n) begin
            state <= ERROR_FIRST;
          end else if (!channel_ack) begin
            state      <= HS_WAIT;
            dsp_hs_req <= !to_engine;
            eng_hs_req <= to_engine;
          end
        end
        HS_WAIT: begin
          if (channel_ack) begin
            state <= ERROR_LAST;
          end else if (!lane_rst_n) begin
            state <= ERROR_FIRST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end

    // Drop the request when the transfer ends, and at every edge at which
    // the slave sees the lane reset, whatever the state
    if (!reset && ((state == HS_WAIT && channel_ack) || !lane_rst_n)) begin
      dsp_hs_req <= 1'b0;
      eng_hs_req <= 1'b0;
    end
  end

  // Handshake address and data
  always_ff @(posedge hclk) begin
    if (accept && (select_dsp || select_engine)) begin
      hs_write <= ahb_hwrite;
      hs_addr  <= ahb_haddr;
    end
    if (state == HS_DATA) begin
      hs_wdata <= ahb_hwdata;
    end
  end

  assign dsp_hs_write = hs_write;
  assign dsp_hs_addr  = hs_addr;
  assign dsp_hs_wdata = hs_wdata;
  assign eng_hs_write = hs_write;
  assign eng_hs_addr  = hs_addr;
  assign eng_hs_wdata = hs_wdata;

  // Capture the response while waiting
  always_ff @(posedge hclk) begin
    if (reset) begin
      response_data  <= '0;
      response_error <= 1'b0;
    end else if (state == HS_WAIT) begin
      response_data  <= to_engine ? eng_hs_rdata : dsp_hs_rdata;
      response_error <= to_engine ? eng_hs_error : dsp_hs_error;
    end
  end

  // Scratch register
  always_ff @(posedge hclk) begin
    if (reset) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= ahb_hwdata;
    end
  end

endmodule
