// Correction table replica

module dpd_replica #(
  parameter int CORR_DEPTH = 3
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [26*CORR_DEPTH:0]               update_in,
  output logic [2*CORR_DEPTH-1:0][15:0][7:0]   tables,
  output logic                                 tables_ready
);

  localparam int TABLES = 2 * CORR_DEPTH;

  logic [TABLES-1:0]      update_valid;
  logic [TABLES-1:0][3:0] update_index;
  logic [TABLES-1:0][7:0] update_value;
  logic                   update_last;

  // Register the update message (tick T+3)
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
      update_last  <= 1'b0;
    end else begin
      for (int table_number = 0; table_number < TABLES; table_number++) begin
        update_valid[table_number] <= update_in[13*table_number + 12];
      end
      update_last <= update_in[26*CORR_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      update_index[table_number] <= update_in[13*table_number + 8 +: 4];
      update_value[table_number] <= update_in[13*table_number +: 8];
    end
  end

  // Commit one entry per table (tick T+4)
  // Every entry has its own enable and no reset, so that synthesis can
  // replace its input mux by one clock gate.
  for (genvar table_number = 0; table_number < TABLES; table_number++) begin : g_table
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic [7:0] value;
      logic       write_enable;

      assign write_enable = update_valid[table_number] & (update_index[table_number] == 4'(entry));

      always_ff @(posedge clk) begin
        if (write_enable) begin
          value <= update_value[table_number];
        end
      end

      assign tables[table_number][entry] = value;
    end
  end

  // Switch the correction on after the last clear message
  always_ff @(posedge clk) begin
    if (reset) begin
      tables_ready <= 1'b0;
    end else if (update_last) begin
      tables_ready <= 1'b1;
    end
  end

endmodule
