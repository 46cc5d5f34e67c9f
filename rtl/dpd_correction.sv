// Cross-arm correction

module dpd_correction #(
  parameter int SLICE      = 0,
  parameter int CORR_DEPTH = 3
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [63:0]                          index_bus,
  input  logic [1:0][1:0][7:0]                 codes,
  input  logic                                 load_cycle,
  input  logic                                 tables_ready,
  input  logic [2*CORR_DEPTH-1:0][15:0][7:0]   tables,
  output logic [1:0][8*CORR_DEPTH-1:0]         window_index,
  output logic [1:0][1:0][7:0]                 corrected
);

  localparam int SUM_WIDTH = 8 + $clog2(CORR_DEPTH);

  logic [7:0] index_current  [8];
  logic [7:0] index_previous [8];

  // Tell whether a tap of this slice reaches lane (extended - 8) of the cycle
  function automatic bit reaches(int extended);
    bit found;
    found = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int tap = 0; tap < CORR_DEPTH; tap++) begin
        if (SLICE + 4*lane - tap + 8 == extended) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Stage c+15: index bus of this cycle and of the one before
  for (genvar lane = 0; lane < 8; lane++) begin : g_index
    always_ff @(posedge clk) begin
      if (reset) begin
        index_current[lane] <= 8'h88;
      end else begin
        index_current[lane] <= index_bus[8*lane +: 8];
      end
    end

    if (reaches(lane)) begin : g_previous
      always_ff @(posedge clk) begin
        if (reset) begin
          index_previous[lane] <= 8'h88;
        end else begin
          index_previous[lane] <= index_current[lane];
        end
      end
    end else begin : g_no_previous
      assign index_previous[lane] = 8'h88;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0][7:0] code_delayed;
    logic [1:0][7:0] code_aligned;

    // Delay the codes to the correction stage
    always_ff @(posedge clk) begin
      if (reset) begin
        code_delayed <= {2{8'd128}};
        code_aligned <= {2{8'd128}};
      end else begin
        code_delayed <= codes[lane];
        code_aligned <= code_delayed;
      end
    end

    for (genvar arm = 0; arm < 2; arm++) begin : g_arm
      logic [CORR_DEPTH-1:0][3:0]   index;
      logic [CORR_DEPTH-1:0][7:0]   entry;
      logic signed [SUM_WIDTH-1:0]  sum;
      logic signed [SUM_WIDTH-1:0]  saved_sum;
      logic signed [11:0]           scaled;
      logic signed [9:0]            adjusted;

      // Pick the other arm's index of each tap
      // Samples before the first lane of the cycle come from the last
      // lanes of the cycle before.
      for (genvar tap = 0; tap < CORR_DEPTH; tap++) begin : g_tap
        localparam int EXTENDED = SLICE + 4*lane - tap + 8;

        if (EXTENDED >= 8) begin : g_current
          assign index[tap] = index_current[EXTENDED - 8][4*(1-arm) +: 4];
        end else begin : g_previous
          assign index[tap] = index_previous[EXTENDED][4*(1-arm) +: 4];
        end

        assign entry[tap] = tables[arm*CORR_DEPTH + tap][index[tap]];
      end

      assign window_index[lane][4*CORR_DEPTH*arm +: 4*CORR_DEPTH] = index;

      // Add the taps
      always_comb begin
        sum = '0;
        for (int tap = 0; tap < CORR_DEPTH; tap++) begin
          sum = sum + SUM_WIDTH'($signed(entry[tap]));
        end
      end

      // Stage c+16: correction sum, zero until the tables are cleared
      always_ff @(posedge clk) begin
        if (reset) begin
          saved_sum <= '0;
        end else if (tables_ready) begin
          saved_sum <= sum;
        end else begin
          saved_sum <= '0;
        end
      end

      // Round the quarter codes and add
      assign scaled   = $signed({2'b00, code_aligned[arm], 2'b10}) + 12'(saved_sum);
      assign adjusted = scaled[11:2];

      // Stage c+17: corrected code, 128 for a load-mode cycle
      always_ff @(posedge clk) begin
        if (reset) begin
          corrected[lane][arm] <= 8'd128;
        end else if (load_cycle) begin
          corrected[lane][arm] <= 8'd128;
        end else if (adjusted < 0) begin
          corrected[lane][arm] <= 8'd0;
        end else if (adjusted > 10'sd255) begin
          corrected[lane][arm] <= 8'd255;
        end else begin
          corrected[lane][arm] <= adjusted[7:0];
        end
      end
    end
  end

endmodule
