// Drive window capture

module dpd_window #(
  parameter int SLICE      = 0,
  parameter int CORR_DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [1:0]                    tick_phase,
  input  logic [4:0]                    capture_pos,
  input  logic [1:0][1:0][11:0]         fields,
  input  logic                          field_valid,
  input  logic [1:0][8*CORR_DEPTH-1:0]  window_index,
  output logic [29+8*CORR_DEPTH:0]      window_out
);

  localparam logic [1:0] LANE = 2'(SLICE);

  logic [4:0]  position_word;
  logic [4:0]  position_window;
  logic        capture_tick;
  logic        window_tick;
  logic [24:0] captured;
  logic [24:0] held;
  logic [24:0] chosen;

  // Take the position at ticks 3 mod 4
  // The position of word j is taken at tick 4j+11 and passed on at 4j+15,
  // so that each copy covers the ticks at which it is used.
  always_ff @(posedge clk) begin
    if (reset) begin
      position_word   <= '0;
      position_window <= '0;
    end else if (tick_phase == 2'd2) begin
      position_word   <= capture_pos;
      position_window <= position_word;
    end
  end

  // Capture the fields of the owned lane (tick c+12)
  assign capture_tick = (tick_phase == position_word[4:3] - 2'd1) && (position_word[1:0] == LANE);

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= '0;
    end else if (capture_tick) begin
      captured <= {field_valid, fields[position_word[2]]};
    end
  end

  // Hold them at ticks 0 mod 4
  // The next word can capture before this word's window is registered,
  // so a second copy carries the fields to the window tick.
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else if (tick_phase == 2'd3) begin
      held <= captured;
    end
  end

  assign chosen = (position_window[4:3] == 2'd0) ? captured : held;

  // Register the window (tick c+16)
  assign window_tick = tick_phase == position_window[4:3] - 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_out <= '0;
    end else if (window_tick) begin
      if (position_window[1:0] == LANE) begin
        window_out <= {chosen[24], position_window, window_index[position_window[2]], chosen[23:0]};
      end else begin
        window_out <= '0;
      end
    end
  end

endmodule
