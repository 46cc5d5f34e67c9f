// Record SRAM wrapper

module dpd_record_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Write whole words only
  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (read_enable),
    .rclk     (read_clk),
    .waddr_in (write_address),
    .wen_in   (write_enable),
    .wclk     (write_clk),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
