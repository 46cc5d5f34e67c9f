// Overlap-add

module dpd_overlap_add (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0][4:0][23:0] terms,
  output logic [1:0][1:0][11:0] fields
);

  localparam int WIDTH = 15;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar arm = 0; arm < 2; arm++) begin : g_arm
      logic [4:0][WIDTH-1:0] operand;
      logic [WIDTH-1:0]      sum_first;
      logic [WIDTH-1:0]      carry_first;
      logic [WIDTH-1:0]      sum_second;
      logic [WIDTH-1:0]      carry_second;
      logic [WIDTH-1:0]      sum_third;
      logic [WIDTH-1:0]      carry_third;
      logic [WIDTH-1:0]      saved_sum;
      logic [WIDTH-1:0]      saved_carry;
      logic [WIDTH-1:0]      total;

      // Sign-extend the five terms
      for (genvar term = 0; term < 5; term++) begin : g_term
        assign operand[term] = WIDTH'($signed(terms[lane][term][12*arm +: 12]));
      end

      // Compress five terms to two
      assign sum_first    = operand[0] ^ operand[1] ^ operand[2];
      assign carry_first  = ((operand[0] & operand[1]) | (operand[2] & (operand[0] | operand[1]))) << 1;
      assign sum_second   = sum_first ^ carry_first ^ operand[3];
      assign carry_second = ((sum_first & carry_first) | (operand[3] & (sum_first | carry_first))) << 1;
      assign sum_third    = sum_second ^ carry_second ^ operand[4];
      assign carry_third  = ((sum_second & carry_second) | (operand[4] & (sum_second | carry_second))) << 1;

      // Stage c+10: carry-save
      always_ff @(posedge clk) begin
        if (reset) begin
          saved_sum   <= '0;
          saved_carry <= '0;
        end else begin
          saved_sum   <= sum_third;
          saved_carry <= carry_third;
        end
      end

      // Stage c+11: add and saturate
      assign total = saved_sum + saved_carry;

      always_ff @(posedge clk) begin
        if (reset) begin
          fields[lane][arm] <= '0;
        end else if ($signed(total) > 15'sd2047) begin
          fields[lane][arm] <= 12'sd2047;
        end else if ($signed(total) < -15'sd2047) begin
          fields[lane][arm] <= -12'sd2047;
        end else begin
          fields[lane][arm] <= total[11:0];
        end
      end
    end
  end

endmodule
