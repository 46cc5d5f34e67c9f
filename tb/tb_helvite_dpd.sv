// Helvite-DPD top-level testbench

`timescale 1ps/1ps

module tb_helvite_dpd;

  localparam int MAX_DAC = 1 << 16;
  localparam int MAX_FRAMER = 1 << 16;
  localparam int MAX_MONITOR = 1 << 16;
  localparam int MAX_OPS = 1 << 14;
  localparam int MAX_SEGMENTS = 128;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_LABELS = 256;
  localparam longint NONE = -1;
  // cell models may add a few ps on the forwarded clocks
  localparam longint SKEW_PS = 50;
  // Forwarded clocks are judged only once the power-up rst_n has acted. A
  // random start state may pulse them until the sequencer forces its stop, 64
  // ticks after hold, so the last such edge can come at 68 ns.
  localparam longint SETTLE_PS = 70000;
  localparam longint HCLK_PS = 5000;
  // The netlist's outputs are taken as settled 1 ns after an hclk edge, and
  // probed 50 ps after an rst_n fall and 50 ps before the next edge.
  localparam longint OUTPUT_SETTLE_PS = 1000;
  localparam longint PROBE_PS = 50;
  // No transfer of the cases waits this long, so a longer one is a hang.
  localparam int MAX_WAITS = 12;

  // ports
  logic         clk_dsp;
  logic         rst_n;
  logic [63:0]  fr_data;
  logic         fr_strobe;
  logic         fr_clk;
  logic [11:0]  mon_data;
  logic         mon_clk;
  logic [255:0] dac_data;
  logic         dac_clk;
  logic         hclk;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  helvite_dpd dut (
    .clk_dsp       (clk_dsp),
    .rst_n         (rst_n),
    .fr_data       (fr_data),
    .fr_strobe     (fr_strobe),
    .fr_clk        (fr_clk),
    .mon_data      (mon_data),
    .mon_clk       (mon_clk),
    .dac_data      (dac_data),
    .dac_clk       (dac_clk),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // case data
  logic [63:0]  config_data [0:31];
  logic [191:0] segment_data [0:MAX_SEGMENTS-1];
  logic [287:0] dac_runs [0:MAX_DAC-1];
  logic [99:0]  framer_runs [0:MAX_FRAMER-1];
  logic [47:0]  monitor_runs [0:MAX_MONITOR-1];
  logic [127:0] ops [0:MAX_OPS-1];
  logic [63:0]  events [0:MAX_EVENTS-1];
  logic [255:0] labels [0:MAX_LABELS-1];

  string  test_name;
  string  next_name;
  string  case_dir;
  real    period_ns;
  longint base_ps;
  int     case_number;
  longint end_ps;
  int     segment_count;
  int     op_count;
  int     event_count;
  int     label_count;
  int     errors;
  int     reported;
  int     max_reports = 40;
  bit     done;

  // time within the case, which starts at base_ps
  function automatic longint now_ps();
    return longint'($time) - base_ps;
  endfunction

  function automatic longint segment_t0(int segment);
    return longint'(segment_data[segment][191:128]);
  endfunction

  function automatic longint segment_dac_edges(int segment);
    return longint'(segment_data[segment][127:64]);
  endfunction

  function automatic longint segment_fr_edges(int segment);
    return longint'(segment_data[segment][63:0]);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (reported < max_reports) begin
      $display("ERROR %0.3f ns: %s", now_ps() / 1000.0, text);
      reported++;
    end
  endtask

  // load a case
  task automatic load_case(input string name);
    test_name = name;
    case_dir = {"tests/cases/", test_name, "/"};
    $readmemh({case_dir, "config.hex"}, config_data);
    $readmemh({case_dir, "segments.hex"}, segment_data);
    $readmemh({case_dir, "dac.hex"}, dac_runs);
    $readmemh({case_dir, "framer.hex"}, framer_runs);
    $readmemh({case_dir, "monitor.hex"}, monitor_runs);
    $readmemh({case_dir, "ahb.hex"}, ops);
    $readmemh({case_dir, "resets.hex"}, events);
    $readmemh({case_dir, "labels.hex"}, labels);
    end_ps = longint'(config_data[0]);
    segment_count = int'(config_data[1]);
    op_count = int'(config_data[5]);
    event_count = int'(config_data[6]);
    label_count = int'(config_data[7]);
    $display("test %s: %0d segments, %0d transfers, %0d reset events, %0.1f us", test_name, segment_count,
             op_count, event_count, end_ps / 1.0e6);
    if (end_ps <= 0 || segment_count <= 0) begin
      $display("BENCH FAIL: no case data in %s", case_dir);
      $finish;
    end
  endtask

  // clocks: clk_dsp rises at m * 1.0 ns, hclk at 5.0 ns * k + 2.3 ns
  initial begin
    clk_dsp = 1'b0;
    #500;
    forever begin
      #500 clk_dsp = 1'b1;
      #500 clk_dsp = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #2300 hclk = 1'b1;
    forever begin
      #2500 hclk = 1'b0;
      #2500 hclk = 1'b1;
    end
  end

  // resets, with both low from the start of the case
  task automatic run_resets();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #1;
    for (int n = 0; n < event_count; n++) begin
      longint at;
      at = longint'(events[n][63:16]);
      #(at - now_ps());
      case (events[n][1:0])
        2'd0: rst_n = 1'b0;
        2'd1: rst_n = 1'b1;
        2'd2: ahb_hresetn = 1'b0;
        default: ahb_hresetn = 1'b1;
      endcase
    end
  endtask

  // progress labels
  task automatic run_labels();
    #2;
    for (int n = 0; n < label_count; n++) begin
      longint at;
      string text;
      at = longint'(labels[n][255:192]);
      text = "";
      for (int c = 23; c >= 0; c--) begin
        text = {text, $sformatf("%c", labels[n][8*c +: 8])};
      end
      if (at > now_ps()) begin
        #(at - now_ps());
      end
      $display("phase %0.3f us: %s", now_ps() / 1.0e6, text);
    end
  endtask

  // forwarded clock edges against the model's tick 0 of each segment
  task automatic step_edge(input string name, inout int segment, inout longint index, input int step_ticks,
                           input bit dac);
    longint limit;
    limit = dac ? segment_dac_edges(segment) : segment_fr_edges(segment);
    if (index >= limit) begin
      segment++;
      index = 0;
    end
    if (segment >= segment_count) begin
      fail($sformatf("%s edge after the last expected one", name));
      segment = segment_count - 1;
    end
    else if (now_ps() > segment_t0(segment) + index * step_ticks * 1000 + SKEW_PS
             || now_ps() < segment_t0(segment) + index * step_ticks * 1000 - SKEW_PS) begin
      fail($sformatf("%s edge %0d of segment %0d at %0d ps, expected %0d ps", name, index, segment, now_ps(),
                     segment_t0(segment) + index * step_ticks * 1000));
    end
  endtask

  // framer
  int     fr_segment;
  longint fr_index;
  int     fr_run;
  longint fr_left;

  task automatic start_framer();
    fr_segment = 0;
    fr_index = -1;
    fr_run = 0;
    fr_data = config_data[8];
    fr_strobe = config_data[9][0];
    fr_left = longint'(framer_runs[0][99:68]);
  endtask

  initial begin
    #3;
    forever begin
      @(posedge fr_clk);
      if (now_ps() < SETTLE_PS) continue;
      fr_index++;
      step_edge("fr_clk", fr_segment, fr_index, 4, 1'b0);
      #1500;
      if (fr_left == 0) begin
        fr_run++;
        fr_left = longint'(framer_runs[fr_run][99:68]);
      end
      fr_left--;
      fr_strobe = framer_runs[fr_run][64];
      fr_data = framer_runs[fr_run][63:0];
    end
  end

  // monitor ADC
  int     mon_segment;
  longint mon_index;
  int     mon_run;
  longint mon_left;
  longint latency_mon_ps;

  task automatic start_monitor();
    mon_segment = 0;
    mon_index = -1;
    mon_run = 0;
    latency_mon_ps = NONE;
    mon_data = config_data[10][11:0];
    mon_left = longint'(monitor_runs[0][47:16]);
  endtask

  initial begin
    #3;
    forever begin
      @(posedge mon_clk);
      if (now_ps() < SETTLE_PS) continue;
      mon_index++;
      step_edge("mon_clk", mon_segment, mon_index, 4, 1'b0);
      if (longint'(mon_segment) == longint'(config_data[13]) && mon_index == longint'(config_data[14])) begin
        latency_mon_ps = now_ps();
      end
      #1900;
      if (mon_left == 0) begin
        mon_run++;
        mon_left = longint'(monitor_runs[mon_run][47:16]);
      end
      mon_left--;
      mon_data = monitor_runs[mon_run][11:0];
    end
  end

  // DAC capture at the falling edge of dac_clk
  int     dac_segment;
  longint dac_index;
  longint dac_global;
  int     dac_run;
  longint dac_left;
  longint dac_checked;
  longint dac_mismatches;
  longint last_dac_rise_ps;
  longint stream_first_ps;
  longint stream_last_ps;
  logic [255:0] previous_words [0:1];
  bit     latency_found;
  real    latency_ns;
  longint dac_edges_seen;

  task automatic start_dac();
    dac_segment = 0;
    dac_index = -1;
    dac_global = -1;
    dac_run = 0;
    dac_checked = 0;
    dac_mismatches = 0;
    last_dac_rise_ps = NONE;
    stream_first_ps = NONE;
    stream_last_ps = NONE;
    latency_found = 0;
    dac_left = longint'(dac_runs[0][287:256]);
  endtask

  initial begin
    dac_edges_seen = 0;
    #3;
    forever begin
      logic [255:0] expected;
      int edge_case;
      @(posedge dac_clk);
      dac_edges_seen++;
      last_dac_rise_ps = now_ps();
      if (now_ps() < SETTLE_PS) continue;
      edge_case = case_number;
      dac_index++;
      dac_global++;
      step_edge("dac_clk", dac_segment, dac_index, 2, 1'b1);
      if (dac_global == longint'(config_data[11])) stream_first_ps = now_ps();
      if (dac_global == longint'(config_data[12])) stream_last_ps = now_ps();
      @(negedge dac_clk);
      // an edge that a case switch overtook belongs to neither case
      if (edge_case != case_number) continue;
      if (dac_left == 0) begin
        dac_run++;
        dac_left = longint'(dac_runs[dac_run][287:256]);
      end
      dac_left--;
      expected = dac_runs[dac_run][255:0];
      dac_checked++;
      if (dac_data !== expected) begin
        dac_mismatches++;
        fail($sformatf("dac_data edge %0d of segment %0d: got %064x expected %064x", dac_index, dac_segment,
                       dac_data, expected));
      end
      // loop latency: first word that differs from the word one pattern period earlier
      if (!latency_found && longint'(dac_segment) == longint'(config_data[13])
          && dac_index >= longint'(config_data[15]) && latency_mon_ps != NONE) begin
        logic [255:0] moved;
        moved = dac_data ^ previous_words[1];
        if (moved != '0) begin
          bit first_half;
          first_half = 0;
          for (int lane = 0; lane < 4; lane++) begin
            if (moved[64*lane +: 32] != '0) first_half = 1;
          end
          latency_found = 1;
          latency_ns = (last_dac_rise_ps - (first_half ? 5000 : 4000) - (latency_mon_ps + 2000)) / 1000.0;
        end
      end
      previous_words[1] = previous_words[0];
      previous_words[0] = dac_data;
    end
  end

  // DR-5: fr_clk and mon_clk rise only with dac_clk
  always @(posedge fr_clk) if (now_ps() >= SETTLE_PS) begin
    longint at;
    at = now_ps();
    #10;
    assert (last_dac_rise_ps >= at - SKEW_PS && last_dac_rise_ps <= at + 10 && dac_clk === 1'b1)
    else fail("fr_clk rose without a dac_clk rising edge");
  end

  always @(posedge mon_clk) if (now_ps() >= SETTLE_PS) begin
    longint at;
    at = now_ps();
    #10;
    assert (last_dac_rise_ps >= at - SKEW_PS && last_dac_rise_ps <= at + 10 && dac_clk === 1'b1)
    else fail("mon_clk rose without a dac_clk rising edge");
  end

  // DR-12: no forwarded pulse or gap shorter than nominal
  task automatic check_width(input string name, input longint since, input longint nominal);
    if (since != NONE && since >= SETTLE_PS) begin
      assert (now_ps() - since >= nominal - SKEW_PS)
      else fail($sformatf("%s phase of %0d ps, shorter than %0d ps", name, now_ps() - since, nominal));
    end
  endtask

  longint dac_rise_ps = NONE, dac_fall_ps = NONE;
  longint fr_rise_ps = NONE, fr_fall_ps = NONE;
  longint mon_rise_ps = NONE, mon_fall_ps = NONE;

  task automatic start_widths();
    dac_rise_ps = NONE;
    dac_fall_ps = NONE;
    fr_rise_ps = NONE;
    fr_fall_ps = NONE;
    mon_rise_ps = NONE;
    mon_fall_ps = NONE;
  endtask

  always @(posedge dac_clk) begin
    check_width("dac_clk low", dac_fall_ps, 1000);
    dac_rise_ps = now_ps();
  end
  always @(negedge dac_clk) begin
    check_width("dac_clk high", dac_rise_ps, 1000);
    dac_fall_ps = now_ps();
  end
  always @(posedge fr_clk) begin
    check_width("fr_clk low", fr_fall_ps, 2000);
    fr_rise_ps = now_ps();
  end
  always @(negedge fr_clk) begin
    check_width("fr_clk high", fr_rise_ps, 2000);
    fr_fall_ps = now_ps();
  end
  always @(posedge mon_clk) begin
    check_width("mon_clk low", mon_fall_ps, 2000);
    mon_rise_ps = now_ps();
  end
  always @(negedge mon_clk) begin
    check_width("mon_clk high", mon_rise_ps, 2000);
    mon_fall_ps = now_ps();
  end

  // AHB master: one transfer in the address phase, one in the data phase
  int  next_op;
  int  address_op;
  int  data_op;
  int  ops_done;
  int  ops_error;
  int  longest_waits;
  int  hung_op;
  int  cut_okay [0:1];
  int  cut_error [0:1];
  bit  previous_ready;
  bit  previous_resp;
  longint edge_index;
  longint data_edge;

  function automatic longint op_cycle(int n);
    return longint'(ops[n][127:96]);
  endfunction

  function automatic string op_kind(int n);
    return ops[n][64] ? "write" : "read";
  endfunction

  task automatic drive_address(int n);
    logic [15:0] control;
    control = ops[n][79:64];
    ahb_hsel = ~control[10];
    ahb_htrans = control[9:8];
    ahb_haddr = ops[n][95:80];
    ahb_hwrite = control[0];
    ahb_hsize = control[3:1];
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_haddr = 16'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic complete(int n, bit resp, logic [31:0] rdata, longint waits);
    logic [15:0] control;
    logic [1:0] expected_resp;
    control = ops[n][79:64];
    expected_resp = control[5:4];
    ops_done++;
    if (resp) ops_error++;
    if (waits > longint'(longest_waits)) longest_waits = int'(waits);
    if (control[11] && waits != longint'(control[15:12])) begin
      fail($sformatf("transfer %0d (%s %04x at hclk %0d): %0d wait states, expected %0d", n,
                     op_kind(n), ops[n][95:80], op_cycle(n), waits, control[15:12]));
    end
    if (expected_resp != 2'd2 && resp != expected_resp[0]) begin
      fail($sformatf("transfer %0d (%s %04x at hclk %0d): response %0d, expected %0d", n,
                     op_kind(n), ops[n][95:80], op_cycle(n), resp, expected_resp));
    end
    if (resp && !(previous_resp && !previous_ready)) begin
      fail($sformatf("transfer %0d: ERROR without its first cycle", n));
    end
    if (control[6] && !resp && rdata !== ops[n][31:0]) begin
      fail($sformatf("transfer %0d (read %04x at hclk %0d): hrdata %08x, expected %08x", n, ops[n][95:80],
                     op_cycle(n), rdata, ops[n][31:0]));
    end

    // Count the reads that rst_n may cut, by outcome and by whether rst_n
    // fell after the receiver's acknowledge
    if (expected_resp == 2'd2 && control[6]) begin
      if (resp) cut_error[control[7]]++;
      else cut_okay[control[7]]++;
    end
  endtask

  task automatic drop(int n);
    if (ops[n][69:68] != 2'd2) begin
      fail($sformatf("transfer %0d dropped by ahb_hresetn", n));
    end
    ops_done++;
  endtask

  // Call with the bus idle and between the master's hwdata step and the
  // next hclk sample, so that the first sample after it is edge 0.
  task automatic start_master();
    next_op = 0;
    address_op = -1;
    data_op = -1;
    ops_done = 0;
    ops_error = 0;
    longest_waits = 0;
    hung_op = -1;
    cut_okay = '{0, 0};
    cut_error = '{0, 0};
    previous_ready = 1;
    previous_resp = 0;
    edge_index = 0;
    data_edge = 0;
    drive_idle();
    ahb_hwdata = '0;
  endtask

  initial begin
    bit ready;
    bit resp;
    logic [31:0] rdata;
    bit entered;
    #2200;
    forever begin
      // sample what hclk edge edge_index will see
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      entered = 0;
      if (!ahb_hresetn) begin
        if (data_op >= 0) drop(data_op);
        if (address_op >= 0) drop(address_op);
        data_op = -1;
        address_op = -1;
      end
      else begin
        if (data_op >= 0 && ready) begin
          complete(data_op, resp, rdata, edge_index - data_edge - 1);
          data_op = -1;
        end
        if (data_op >= 0 && data_op != hung_op && edge_index - data_edge > longint'(MAX_WAITS)) begin
          fail($sformatf("transfer %0d (%s %04x at hclk %0d): no response after %0d wait states", data_op,
                         op_kind(data_op), ops[data_op][95:80], op_cycle(data_op), MAX_WAITS));
          hung_op = data_op;
        end
        if (address_op >= 0 && ready) begin
          if (op_cycle(address_op) != edge_index) begin
            fail($sformatf("transfer %0d issued at hclk %0d, scheduled for %0d: bus busy", address_op,
                           edge_index, op_cycle(address_op)));
          end
          data_op = address_op;
          data_edge = edge_index;
          address_op = -1;
          entered = 1;
        end
      end
      previous_ready = ready;
      previous_resp = resp;
      #1100;
      if (entered) begin
        ahb_hwdata = ops[data_op][63:32];
      end
      if (address_op < 0 && next_op < op_count && op_cycle(next_op) <= edge_index + 1) begin
        address_op = next_op;
        next_op++;
        drive_address(address_op);
      end
      else if (address_op < 0) begin
        drive_idle();
      end
      edge_index++;
      #3900;
    end
  end

  // HREADYOUT and HRESP held between hclk edges when rst_n falls
  logic   settled_ready;
  logic   settled_resp;
  longint hclk_edge_ps = NONE;
  longint settled_ps = NONE;
  int     falls_judged;
  int     falls_near_edge;

  task automatic start_probes();
    falls_judged = 0;
    falls_near_edge = 0;
  endtask

  task automatic probe_outputs(input longint fall_ps, input logic ready, input logic resp, input string when);
    if (ahb_hreadyout !== ready || ahb_hresp !== resp) begin
      fail($sformatf("rst_n fell %0d ps after an hclk edge: HREADYOUT %b HRESP %b %s, %b %b after the edge",
                     fall_ps - hclk_edge_ps, ahb_hreadyout, ahb_hresp, when, ready, resp));
    end
  endtask

  always @(posedge hclk) begin
    hclk_edge_ps = longint'($time);
    settled_ps = NONE;
    #(OUTPUT_SETTLE_PS);
    settled_ready = ahb_hreadyout;
    settled_resp = ahb_hresp;
    settled_ps = longint'($time);
  end

  always @(negedge rst_n) begin
    longint fall_ps;
    longint next_edge_ps;
    logic ready;
    logic resp;
    fall_ps = longint'($time);
    if (now_ps() >= SETTLE_PS) begin
      if (settled_ps == NONE || fall_ps <= settled_ps) begin
        falls_near_edge++;
      end
      else begin
        ready = settled_ready;
        resp = settled_resp;
        next_edge_ps = hclk_edge_ps + HCLK_PS;
        if (fall_ps + PROBE_PS < next_edge_ps - PROBE_PS) begin
          #(PROBE_PS);
          probe_outputs(fall_ps, ready, resp, "just after the fall");
        end
        #(next_edge_ps - PROBE_PS - longint'($time));
        probe_outputs(fall_ps, ready, resp, "just before the next edge");
        falls_judged++;
      end
    end
  end

  // run one case from base_ps to its end
  task automatic run_case(input string name);
    load_case(name);
    base_ps = longint'($time);
    case_number++;
    start_framer();
    start_monitor();
    start_dac();
    start_widths();
    start_master();
    start_probes();
    fork
      run_resets();
      run_labels();
    join_none
    #(end_ps - now_ps());
    if (next_op != op_count || address_op >= 0 || data_op >= 0) begin
      fail($sformatf("only %0d of %0d transfers issued, %0d completed", next_op, op_count, ops_done));
    end
    if (dac_segment != segment_count - 1 || dac_index + 1 != segment_dac_edges(segment_count - 1)) begin
      fail($sformatf("saw %0d dac_clk edges in segment %0d, expected %0d in segment %0d", dac_index + 1,
                     dac_segment, segment_dac_edges(segment_count - 1), segment_count - 1));
    end
    if (dac_global + 1 != longint'(config_data[17])) begin
      fail($sformatf("saw %0d dac_clk edges, expected %0d", dac_global + 1, config_data[17]));
    end
    $display("checked %0d dac words (%0d mismatches), %0d transfers (%0d ERROR responses)", dac_checked,
             dac_mismatches, ops_done, ops_error);
    $display("longest transfer %0d wait states; rst_n falls: %0d judged between hclk edges, %0d within %0d ps after one",
             longest_waits, falls_judged, falls_near_edge, OUTPUT_SETTLE_PS);
    $display("reads that rst_n may cut: %0d OKAY, %0d ERROR; of them with rst_n after the acknowledge: %0d OKAY, %0d ERROR",
             cut_okay[0] + cut_okay[1], cut_error[0] + cut_error[1], cut_okay[1], cut_error[1]);
    if (config_data[11] != NONE && stream_first_ps != NONE && stream_last_ps != NONE) begin
      real samples;
      samples = 16.0 * real'(config_data[12] - config_data[11]) / ((stream_last_ps - stream_first_ps) / 1000.0);
      $display("FIGURE arm_samples_per_cycle %0.2f", samples);
    end
    if (config_data[13] != NONE) begin
      if (latency_found) begin
        $display("FIGURE loop_latency_ns %0.1f", latency_ns);
      end
      else begin
        fail("no dac_data sample moved by the first update");
      end
    end
  endtask

  // Stop the clocks with rst_n before the next case loads, and start it at a
  // multiple of 10 ns so that clk_dsp and hclk keep the phases of its tick 0.
  // Checks skip the gap, where now_ps() is negative.
  task automatic close_case();
    longint next_base;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    next_base = (longint'($time) / 10000 + 11) * 10000;
    base_ps = next_base;
    case_number++;
    start_widths();
    #(next_base - longint'($time));
  endtask

  // run the case, and the one that +then names after it
  initial begin
    errors = 0;
    reported = 0;
    done = 0;
    base_ps = 0;
    case_number = 0;
    void'($value$plusargs("reports=%d", max_reports));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns != 1.0) begin
      $display("BENCH FAIL: cases are generated for a 1.0 ns clk_dsp, got %0.3f ns", period_ns);
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    run_case(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      close_case();
      run_case(next_name);
    end
    done = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // progress and watchdog
  initial begin
    longint seen;
    #5;
    seen = -1;
    forever begin
      #5000000;
      if (done) break;
      $display("progress %0.1f us: %0d dac words checked, %0d transfers done, %0d errors", now_ps() / 1.0e6,
               dac_checked, ops_done, errors);
      if (dac_edges_seen == seen) begin
        $display("watchdog: no dac_clk edge for 5 us");
        $display("BENCH FAIL");
        $finish;
      end
      seen = dac_edges_seen;
    end
  end

endmodule
