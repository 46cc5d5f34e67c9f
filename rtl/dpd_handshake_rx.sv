// Handshake receiver

module dpd_handshake_rx #(
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  request,
  input  logic                  ready,
  input  logic [DATA_WIDTH-1:0] response_data,
  input  logic                  response_error,
  output logic                  act,
  output logic                  ack,
  output logic [DATA_WIDTH-1:0] read_data,
  output logic                  error
);

  logic request_sync;
  logic armed;

  // The synchronizer is not reset, so a request left high across a reset
  // still shows as high and is never mistaken for a new one.
  dpd_sync u_request_sync (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (request),
    .data_out(request_sync)
  );

  assign act = request_sync & armed & ~ack & ready;

  // Arm on a low request, acknowledge at the act
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (act) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Hold the response from the act until the next act. The reset leaves it
  // alone: the slave may still complete the transfer on an acknowledge that it
  // synchronized before this reset, and then reads the response.
  always_ff @(posedge clk) begin
    if (!reset && act) begin
      read_data <= response_data;
      error     <= response_error;
    end
  end

endmodule
