// Correction table master copy

module dpd_master_tables #(
  parameter int CORR_DEPTH = 3
) (
  input  logic                          clk,
  input  logic [2*CORR_DEPTH*16-1:0]    write_enable,
  input  logic [2*CORR_DEPTH*8-1:0]     write_value,
  output logic [2*CORR_DEPTH*16*8-1:0]  entries
);

  localparam int TABLES = 2 * CORR_DEPTH;

  // Write each entry from its own table's value
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    for (genvar x = 0; x < 16; x++) begin : g_entry
      always_ff @(posedge clk) begin
        if (write_enable[16*t+x]) begin
          entries[8*(16*t+x) +: 8] <= write_value[8*t +: 8];
        end
      end
    end
  end

endmodule
