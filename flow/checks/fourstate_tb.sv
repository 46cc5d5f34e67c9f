// Four-state power-up testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam int POWER_UP_CYCLES = 80;
  localparam int AHB_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 60;
  localparam int DAC_SKIP_WORDS = 4;
  localparam int DAC_WORDS = 32;

  logic         clk_dsp = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [63:0]  fr_data = '0;
  logic         fr_strobe = 1'b0;
  logic [11:0]  mon_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         fr_clk;
  logic         mon_clk;
  logic         dac_clk;
  logic [255:0] dac_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  int errors = 0;
  bit watch = 1'b0;

  always #0.5 clk_dsp = ~clk_dsp;
  always #2.5 hclk = ~hclk;

  helvite_dpd dut (.*);

  // Watch the control outputs at every clk_dsp edge once reset has settled
  always @(posedge clk_dsp) begin
    if (watch && (^{fr_clk, mon_clk, dac_clk, ahb_hreadyout, ahb_hresp} === 1'bx)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %0t: unknown control output fr_clk %b mon_clk %b dac_clk %b hreadyout %b hresp %b",
                 $time, fr_clk, mon_clk, dac_clk, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  task automatic ahb_read(input logic [15:0] address, input string name);
    int wait_cycles;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;

    // Sample the data phase between edges, where it ends with hreadyout high
    @(negedge hclk);
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 200) begin
      @(negedge hclk);
      wait_cycles++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("FAIL %0t: read of %s did not complete", $time, name);
    end else if (^ahb_hrdata === 1'bx || ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
      errors++;
      $display("FAIL %0t: read of %s returned %h", $time, name, ahb_hrdata);
    end else begin
      $display("read %s: hrdata %h hresp %b", name, ahb_hrdata, ahb_hresp);
    end
  endtask

  initial begin
    int words;
    int rises;
    logic previous;
    $display("power-up: every register unknown, rst_n low for %0d clk_dsp cycles", POWER_UP_CYCLES);

    // Release the AHB reset while rst_n is still low
    fork
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        ahb_hresetn <= 1'b1;
        $display("%0t: ahb_hresetn released", $time);
      end
      begin
        repeat (POWER_UP_CYCLES) @(posedge clk_dsp);
        @(negedge clk_dsp);
      end
    join
    rst_n = 1'b1;
    $display("%0t: rst_n released", $time);

    // Check the outputs from tick 0 on
    repeat (SETTLE_CYCLES) @(posedge clk_dsp);
    watch = 1'b1;
    $display("%0t: watching fr_clk, mon_clk, dac_clk, ahb_hreadyout, ahb_hresp", $time);

    // Skip the first DAC words, then every word must be known
    words = 0;
    rises = 0;
    previous = dac_clk;
    repeat (2 * (DAC_SKIP_WORDS + DAC_WORDS) + 8) begin
      @(negedge clk_dsp);
      if (previous === 1'b0 && dac_clk === 1'b1) begin
        rises++;
        if (rises > DAC_SKIP_WORDS && rises <= DAC_SKIP_WORDS + DAC_WORDS) begin
          if (^dac_data === 1'bx) begin
            errors++;
            if (errors <= 10) begin
              $display("FAIL %0t: dac_data has unknown bits (%h)", $time, dac_data);
            end
          end else begin
            words++;
          end
        end
      end
      previous = dac_clk;
    end
    if (words < DAC_WORDS) begin
      errors++;
      $display("FAIL %0d of %0d DAC words known after the first %0d (%0d dac_clk rises)", words, DAC_WORDS,
               DAC_SKIP_WORDS, rises);
    end else begin
      $display("%0d of %0d DAC words known after the first %0d", words, DAC_WORDS, DAC_SKIP_WORDS);
    end

    // Read an hclk register and a clk_dsp register from idle
    repeat (100) @(posedge clk_dsp);
    ahb_read(16'h0004, "STATUS");
    ahb_read(16'h0010, "CTRL");
    repeat (20) @(posedge clk_dsp);

    if (errors == 0) begin
      $display("PASS four-state power-up");
    end else begin
      $display("FAIL four-state power-up, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
