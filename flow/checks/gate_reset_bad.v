// Gate check negative case

// The second register takes its reset only while enabled, so clockgate puts it
// behind a gate with its reset, which the gate check must refuse
module gate_reset_bad (
  input        clk,
  input        rst,
  input        en,
  input  [7:0] d,
  output reg [7:0] q,
  output reg [7:0] r
);

  always @(posedge clk)
    if (rst) q <= 8'd0;
    else if (en) q <= d;

  always @(posedge clk)
    if (en) begin
      if (rst) r <= 8'd0;
      else r <= d;
    end

endmodule
