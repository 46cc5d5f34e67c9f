// Inverse sine code map

module dpd_inverse_sine (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] field,
  output logic [7:0]  code
);

  logic [10:0] magnitude;
  logic [3:0]  segment;
  logic [8:0]  offset;
  logic [8:0]  slope;

  logic        lookup_negative;
  logic [3:0]  lookup_segment;
  logic [8:0]  lookup_offset;
  logic [8:0]  lookup_slope;

  logic [17:0] product;
  logic        scaled_negative;
  logic [3:0]  scaled_segment;
  logic [8:0]  scaled_rise;

  logic [10:0] start;
  logic [10:0] level;
  logic [6:0]  step;

  // Take the magnitude
  // A field of -2048 cannot follow the saturation and is not handled.
  assign magnitude = field[11] ? 11'(-field) : field[10:0];

  // Find the segment from the leading ones
  always_comb begin
    casez (magnitude[10:3])
      8'b00??????: segment = 4'd0;
      8'b01??????: segment = 4'd1;
      8'b10??????: segment = 4'd2;
      8'b110?????: segment = 4'd3;
      8'b1110????: segment = 4'd4;
      8'b11110???: segment = 4'd5;
      8'b111110??: segment = 4'd6;
      8'b1111110?: segment = 4'd7;
      8'b11111110: segment = 4'd8;
      default:     segment = 4'd9;
    endcase
  end

  // Align the offset to a 9-bit fraction of the segment width
  always_comb begin
    case (segment)
      4'd3:    offset = {magnitude[7:0], 1'b0};
      4'd4:    offset = {magnitude[6:0], 2'b0};
      4'd5:    offset = {magnitude[5:0], 3'b0};
      4'd6:    offset = {magnitude[4:0], 4'b0};
      4'd7:    offset = {magnitude[3:0], 5'b0};
      4'd8:    offset = {magnitude[2:0], 6'b0};
      4'd9:    offset = {magnitude[2:0], 6'b0};
      default: offset = magnitude[8:0];
    endcase
  end

  // Look up the rise over the segment, in 1/16 code
  always_comb begin
    case (segment)
      4'd0:    slope = 9'd327;
      4'd1:    slope = 9'd351;
      4'd2:    slope = 9'd420;
      4'd3:    slope = 9'd281;
      4'd4:    slope = 9'd195;
      4'd5:    slope = 9'd136;
      4'd6:    slope = 9'd97;
      4'd7:    slope = 9'd68;
      4'd8:    slope = 9'd50;
      default: slope = 9'd107;
    endcase
  end

  // Stage c+12: segment
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_negative <= 1'b0;
      lookup_segment  <= '0;
      lookup_offset   <= '0;
      lookup_slope    <= '0;
    end else begin
      lookup_negative <= field[11];
      lookup_segment  <= segment;
      lookup_offset   <= offset;
      lookup_slope    <= slope;
    end
  end

  // Stage c+13: product
  assign product = lookup_offset * lookup_slope;

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_negative <= 1'b0;
      scaled_segment  <= '0;
      scaled_rise     <= '0;
    end else begin
      scaled_negative <= lookup_negative;
      scaled_segment  <= lookup_segment;
      scaled_rise     <= product[17:9];
    end
  end

  // Look up the segment start plus the rounding half code
  always_comb begin
    case (scaled_segment)
      4'd0:    start = 11'd8;
      4'd1:    start = 11'd335;
      4'd2:    start = 11'd686;
      4'd3:    start = 11'd1106;
      4'd4:    start = 11'd1387;
      4'd5:    start = 11'd1582;
      4'd6:    start = 11'd1718;
      4'd7:    start = 11'd1815;
      4'd8:    start = 11'd1883;
      default: start = 11'd1933;
    endcase
  end

  assign level = start + 11'(scaled_rise);
  assign step  = level[10:4];

  // Stage c+14: code
  always_ff @(posedge clk) begin
    if (reset) begin
      code <= 8'd128;
    end else if (scaled_negative) begin
      code <= 8'd128 - 8'(step);
    end else begin
      code <= 8'd128 + 8'(step);
    end
  end

endmodule
