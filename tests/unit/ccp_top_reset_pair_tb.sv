`timescale 1ns / 1ps

module ccp_top_reset_pair_tb;

  import ccp_tb_model::*;
  import ccp_tb_env::*;

  // ports

  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          scan_en;
  logic          test_mode;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          pos_valid;
  logic          pos_ready;
  logic [127:0]  pos_data;
  logic          pos_last;
  logic          idx_valid;
  logic          idx_ready;
  logic [31:0]   idx_data;
  logic          idx_last;
  logic          out_valid;
  logic          out_ready;
  logic [127:0]  out_data;
  logic          out_last;
  logic          hsel;
  logic [11:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

  ccp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pos_valid (pos_valid),
    .pos_ready (pos_ready),
    .pos_data  (pos_data),
    .pos_last  (pos_last),
    .idx_valid (idx_valid),
    .idx_ready (idx_ready),
    .idx_data  (idx_data),
    .idx_last  (idx_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  localparam realtime DRIVE_DELAY = 0.1;
  localparam int      HCLK_PS = 2500;
  localparam int      SHOWN_ERRORS = 12;
  localparam int      START_CYCLES = 12;
  localparam int      NEAR_CYCLES = 6;
  localparam int      NEAR_STEP_PS = 100;
  localparam int      FAR_CASES = 24;
  localparam int      FAR_CYCLES = 30;
  localparam int      RELEASE_EDGES = 5;
  localparam int      PULSE_MIN_PS = 50;
  localparam int      PULSE_MAX_PS = 2000;
  localparam int      IDLE_CYCLES = 8;
  localparam int      HANG_CYCLES = 400;

  // a response must come within RESPONSE_BOUND hclk cycles of the later of its
  // address phase and the last rise of rst_n. at 1.8 ns the release, a
  // synchronizer, the return of an abandoned handshake, one handshake and the
  // ERROR pair add up to 22 cycles.
  localparam int      RESPONSE_BOUND = 24;

  assign hready = hreadyout;

  // clocks

  real    period_ns;
  int     period_ps;
  int     clk_high_ps;
  int     clk_low_ps;
  longint clk_edges;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    clk_edges = 0;
    clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0);
      clk_edges++;
      clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // a stretch lengthens one low phase of hclk once, which moves its phase
  // against clk for the next case
  int     hclk_offset_ps;
  int     hclk_stretch_ps;
  longint hclk_edges;

  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    hclk_offset_ps = (seed_value * 997) % HCLK_PS;
    void'($value$plusargs("hclk_offset_ps=%d", hclk_offset_ps));
    hclk_stretch_ps = 0;
    hclk_edges = 0;
    hclk = 1'b0;
    #(hclk_offset_ps / 1000.0);
    forever begin
      #(HCLK_PS / 2000.0);
      hclk_edges++;
      hclk = 1'b1;
      #(HCLK_PS / 2000.0) hclk = 1'b0;
      if (hclk_stretch_ps > 0) begin
        #(hclk_stretch_ps / 1000.0);
        hclk_stretch_ps = 0;
      end
    end
  end

  // errors

  int    errors;
  int    failing_cases;
  bit    case_failed;
  string case_name;
  string shown_errors[$];

  function automatic void fail(input string message);
    if (errors < SHOWN_ERRORS) shown_errors.push_back($sformatf("%0.3f ns ERROR: %s: %s", $realtime, case_name, message));
    errors++;
    case_failed = 1'b1;
  endfunction

  function automatic void print_errors();
    foreach (shown_errors[number]) $display("%s", shown_errors[number]);
  endfunction

  // bus outputs, sampled half a cycle before the edge that uses them

  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;
  bit          bus_checked;
  longint      bus_samples;

  always @(negedge hclk) begin
    s_hreadyout = hreadyout;
    s_hresp = hresp;
    s_hrdata = hrdata;
    if (bus_checked) bus_samples++;
  end

  always @(hreadyout or hresp) begin
    if (bus_checked && $isunknown({hreadyout, hresp})) fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
  end

  // AHB master

  bit      address_seen;
  bit      response_seen;
  longint  address_edge;
  realtime address_time;
  realtime response_time;
  longint  last_rise_edge;
  realtime last_rise_time;
  int      slowest_response;

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int response);
    int waited;
    int latency;
    bit error_cycle;
    address_seen = 1'b0;
    response_seen = 1'b0;
    response = ABORTED;
    read_data = '0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    hsize = HSIZE_WORD;
    htrans = HTRANS_NONSEQ;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (s_hreadyout === 1'b1) break;
      waited++;
      if (waited > HANG_CYCLES) break;
    end
    address_edge = hclk_edges;
    address_time = $realtime;
    address_seen = 1'b1;
    if (waited > HANG_CYCLES) begin
      fail($sformatf("address phase at %h never accepted", address));
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      response_seen = 1'b1;
      return;
    end

    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = write ? data : 32'd0;
    error_cycle = 1'b0;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (s_hreadyout === 1'b1) begin
        if (s_hresp === 1'b1) begin
          if (!error_cycle) fail($sformatf("ERROR response at %h without its first cycle", address));
          response = ERROR;
        end else begin
          response = OKAY;
          read_data = s_hrdata;
        end
        break;
      end
      error_cycle = s_hresp === 1'b1;
      waited++;
      if (waited > HANG_CYCLES) begin
        fail($sformatf("data phase at %h hangs", address));
        break;
      end
    end
    response_time = $realtime;
    response_seen = 1'b1;

    latency = int'(hclk_edges - (address_edge > last_rise_edge ? address_edge : last_rise_edge));
    if (latency > slowest_response) slowest_response = latency;
    if (latency > RESPONSE_BOUND) begin
      fail($sformatf("response at %h after %0d hclk cycles, bound %0d", address, latency, RESPONSE_BOUND));
    end
  endtask

  function automatic string response_text(input int response);
    return response == OKAY ? "OKAY" : response == ERROR ? "ERROR" : "no response";
  endfunction

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    int          response;
    bus_access(1'b0, address, 32'd0, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %h %s: %s", address, what, response_text(response)));
    end else if ((data & mask) !== expected) begin
      fail($sformatf("read of %h %s: %h, expected %h under mask %h", address, what, data, expected, mask));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    int          response;
    bus_access(1'b1, address, data, unused, response);
    if (response != OKAY) fail($sformatf("write of %h to %h %s: %s", data, address, what, response_text(response)));
  endtask

  // core resets

  int refusal_hclk;

  task automatic pulse(input int low_ps);
    rst_n = 1'b0;
    #(low_ps / 1000.0);
    rst_n = 1'b1;
    last_rise_edge = hclk_edges;
    last_rise_time = $realtime;
  endtask

  // the next transfer's address is sampled at the first hclk edge that lies
  // more than refusal_hclk cycles after the latest release of the core
  task automatic wait_refusal_window();
    #0.001;
    repeat (RELEASE_EDGES) @(posedge clk);
    repeat (refusal_hclk - 1) @(posedge hclk);
  endtask

  // staging registers

  function automatic logic [11:0] register_address(input int view, input int word);
    return 12'(32'h80 * view + 4 * word);
  endfunction

  function automatic logic [31:0] register_mask(input int word);
    if (word == WORD_CULL) return 32'h1F;
    if (word == WORD_GUARD) return 32'hF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] nonzero_value(input int word);
    logic [31:0] value;
    value = bench::random_word() & register_mask(word);
    return value == 0 ? 32'd1 : value;
  endfunction

  // case classes

  int cases;
  int near_cases;
  int far_cases;
  int okay_before;
  int error_before;
  int okay_during;
  int error_during;
  int second_settling;
  int second_settled;
  int started_in_reset;
  int started_in_window;
  int started_after;
  int short_pulses;
  int short_pulses_caught;
  int third_pulses;
  int commits;
  int commits_during;
  int failing_classes[3][2];

  // one case

  task automatic run_case(input int start_cycle, input bit near, input int offset_ps);
    int          first_low;
    int          first_fall_ps;
    int          first_rise_ps;
    int          start_ps;
    int          pulse_ps;
    bit          third;
    int          third_gap_ps;
    int          third_ps;
    bit          commit;
    int          view;
    int          word;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] known;
    logic [31:0] unused;
    int          response;
    realtime     first_rise_time;
    realtime     second_fall_time;
    bit          during;
    bit          edge_free;
    longint      fall_edges;
    int          start_region;
    bit          settled;

    first_low = 8 + bench::random_below(21);
    first_fall_ps = 1 + bench::random_below(period_ps - 1);
    first_rise_ps = 1 + bench::random_below(period_ps - 1);
    start_ps = start_cycle * period_ps + bench::random_below(period_ps);
    pulse_ps = bench::random_range(PULSE_MIN_PS, PULSE_MAX_PS);
    third = bench::random_below(4) == 0;
    third_gap_ps = bench::random_below(8 * period_ps);
    third_ps = bench::random_range(PULSE_MIN_PS, PULSE_MAX_PS);
    commit = bench::random_below(5) == 0;
    view = bench::random_below(VIEWS);
    word = bench::random_below(CONFIG_WORDS);
    address = commit ? ADDR_CTRL : register_address(view, word);
    data = commit ? 32'd1 : nonzero_value(word);
    if (!near) begin
      offset_ps = start_ps + HCLK_PS + NEAR_CYCLES * period_ps + 1;
      if (bench::random_below(2) == 0 && offset_ps < (FAR_CYCLES - 8) * period_ps) offset_ps = (FAR_CYCLES - 8) * period_ps;
      offset_ps = bench::random_range(offset_ps, FAR_CYCLES * period_ps);
      if (bench::random_below(2) == 0) pulse_ps = bench::random_range(PULSE_MIN_PS, period_ps / 2);
    end
    case_failed = 1'b0;
    case_name = $sformatf("case %0d, %s write of %h to %h from %0d ps after the first rise (low %0d cycles), second fall %0d ps after %s, pulse %0d ps%s",
                          cases, commit ? "commit" : "staging", data, address, start_ps, first_low, offset_ps,
                          near ? "its address phase" : "the first rise", pulse_ps,
                          third ? $sformatf(", third pulse %0d ps after it for %0d ps", third_gap_ps, third_ps) : "");

    // new hclk phase
    hclk_stretch_ps = bench::random_below(HCLK_PS);
    repeat (3) @(posedge hclk);

    // first reset, write and later pulses
    @(posedge clk);
    #(first_fall_ps / 1000.0);
    address_seen = 1'b0;
    response_seen = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        repeat (first_low) @(posedge clk);
        #(first_rise_ps / 1000.0);
        rst_n = 1'b1;
        first_rise_time = $realtime;
        last_rise_edge = hclk_edges;
        last_rise_time = $realtime;

        wait (address_seen);
        if (near) begin
          #(offset_ps / 1000.0);
        end else if ($realtime < first_rise_time + offset_ps / 1000.0) begin
          #(first_rise_time + offset_ps / 1000.0 - $realtime);
        end
        second_fall_time = $realtime;
        during = !response_seen;
        fall_edges = clk_edges;
        pulse(pulse_ps);
        edge_free = clk_edges == fall_edges;
        if (third) begin
          #(third_gap_ps / 1000.0);
          pulse(third_ps);
        end
        wait_refusal_window();
      end
      begin
        // address sampled at the first hclk edge after the start
        #((first_low * period_ps + first_rise_ps - first_fall_ps + start_ps - HCLK_PS) / 1000.0);
        bus_access(1'b1, address, data, unused, response);
      end
    join

    // the write and the sweep point
    if (response != OKAY && response != ERROR) fail("the write got no response");
    if (second_fall_time - address_time <= NEAR_CYCLES * period_ns) near_cases++;
    else far_cases++;
    settled = second_fall_time >= first_rise_time + (RELEASE_EDGES * period_ps + refusal_hclk * HCLK_PS) / 1000.0;
    if (settled) second_settled++;
    else second_settling++;
    if (address_time < first_rise_time + (RELEASE_EDGES - 2) * period_ns) start_region = 0;
    else if (address_time <= first_rise_time + (RELEASE_EDGES * period_ps + refusal_hclk * HCLK_PS) / 1000.0) start_region = 1;
    else start_region = 2;
    if (start_region == 0) started_in_reset++;
    if (start_region == 1) started_in_window++;
    if (start_region == 2) started_after++;
    if (during) begin
      if (response == OKAY) okay_during++;
      if (response == ERROR) error_during++;
    end else begin
      if (response == OKAY) okay_before++;
      if (response == ERROR) error_before++;
    end
    if (edge_free) begin
      short_pulses++;
      if (!third && !during && response == OKAY && !commit) short_pulses_caught++;
    end
    if (third) third_pulses++;
    if (commit) begin
      commits++;
      if (during) commits_during++;
    end

    // after the window the write is gone and transfers are performed
    if (commit) begin
      read_expect(ADDR_STATUS, 32'h2, 32'h0, "(COMMIT_PENDING) after the last reset");
      read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "after the last reset");
      address = register_address(view, word);
    end else begin
      read_expect(address, 32'hFFFF_FFFF, 32'h0, "after the last reset");
      read_expect(ADDR_STATUS, 32'h2, 32'h0, "(COMMIT_PENDING) after the last reset");
    end
    known = nonzero_value(word);
    write_expect(address, known, "after the window");
    read_expect(address, 32'hFFFF_FFFF, known, "after the window");

    repeat (IDLE_CYCLES) @(posedge clk);
    cases++;
    if (case_failed) begin
      failing_cases++;
      failing_classes[start_region][settled]++;
    end
  endtask

  // class summary

  task automatic check_classes();
    string missing;
    missing = "";
    if (okay_before == 0) missing = {missing, " write OKAY before the second fall,"};
    if (error_before + error_during == 0) missing = {missing, " write ERROR,"};
    if (okay_during + error_during == 0) missing = {missing, " write in progress at the second fall,"};
    if (second_settling == 0) missing = {missing, " second fall while settling,"};
    if (second_settled == 0) missing = {missing, " second fall after the window,"};
    if (started_in_reset == 0) missing = {missing, " write started in the core reset,"};
    if (short_pulses_caught == 0) missing = {missing, " pulse without a clk edge after an OKAY write,"};
    if (third_pulses == 0) missing = {missing, " third pulse,"};
    if (commits_during == 0) missing = {missing, " commit in progress at the second fall,"};
    if (far_cases == 0) missing = {missing, " second fall far from the write,"};
    if (missing != "") begin
      case_name = "sweep";
      fail($sformatf("classes never reached:%s", missing.substr(0, missing.len() - 2)));
      $display("classes never reached:%s", missing.substr(0, missing.len() - 2));
    end
  endtask

  // main

  initial begin
    int near_steps;

    test_name = "reset_pair";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    refusal_hclk = 1;
    void'($value$plusargs("refusal_hclk=%d", refusal_hclk));
    if (refusal_hclk < 1) refusal_hclk = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    errors = 0;
    failing_cases = 0;
    failing_classes = '{'{0, 0}, '{0, 0}, '{0, 0}};
    case_failed = 1'b0;
    case_name = "start";
    bus_checked = 1'b0;
    bus_samples = 0;
    address_seen = 1'b0;
    response_seen = 1'b0;
    address_edge = 0;
    last_rise_edge = 0;
    slowest_response = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pos_valid = 1'b0;
    pos_data = '0;
    pos_last = 1'b0;
    idx_valid = 1'b0;
    idx_data = '0;
    idx_last = 1'b0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
    s_hreadyout = 1'b0;
    s_hresp = 1'b0;
    s_hrdata = '0;

    // both resets
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (12) @(posedge clk);
    #(clk_low_ps / 2000.0);
    rst_n = 1'b1;
    last_rise_edge = hclk_edges;
    wait_refusal_window();
    bus_checked = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    near_steps = NEAR_CYCLES * period_ps / NEAR_STEP_PS;
    for (int start_cycle = 0; start_cycle <= START_CYCLES; start_cycle++) begin
      for (int step = 0; step <= near_steps; step++) run_case(start_cycle, 1'b1, step * NEAR_STEP_PS);
      for (int far = 0; far < FAR_CASES; far++) run_case(start_cycle, 1'b0, 0);
    end
    check_classes();

    $display("clk %0d ps, hclk %0d ps from %0d ps, seed %0d, transfers performed from %0d hclk cycles after the release",
             period_ps, HCLK_PS, hclk_offset_ps, seed, refusal_hclk);
    $display("write ended before the second fall: OKAY %0d, ERROR %0d", okay_before, error_before);
    $display("write in progress at the second fall: OKAY %0d, ERROR %0d", okay_during, error_during);
    $display("write started in the core reset %0d, in the refusal window %0d, after it %0d", started_in_reset,
             started_in_window, started_after);
    $display("second fall within %0d clk of the address phase %0d, later %0d; within the first refusal window %0d, after it %0d",
             NEAR_CYCLES, near_cases, far_cases, second_settling, second_settled);
    $display("second pulses without a clk edge %0d (%0d after an OKAY staging write), third pulses %0d, commits %0d (%0d in progress)",
             short_pulses, short_pulses_caught, third_pulses, commits, commits_during);
    $display("slowest response %0d hclk cycles after the later of its address phase and the last rise, bound %0d",
             slowest_response, RESPONSE_BOUND);

    if (errors == 0) begin
      $display("UNIT PASS: ccp_top_reset_pair_tb, %0d cases, 0 errors, hreadyout and hresp known over %0d hclk cycles", cases,
               bus_samples);
    end else begin
      $display("failing cases by write start (in reset, in window, after) and second fall (settling, after): %0d %0d, %0d %0d, %0d %0d",
               failing_classes[0][0], failing_classes[0][1], failing_classes[1][0], failing_classes[1][1],
               failing_classes[2][0], failing_classes[2][1]);
      print_errors();
      $display("UNIT FAIL: ccp_top_reset_pair_tb, %0d errors in %0d of %0d cases", errors, failing_cases, cases);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    print_errors();
    $display("UNIT FAIL: ccp_top_reset_pair_tb, watchdog after %0d cases, %0d errors", cases, errors);
    $fatal(1);
  end

endmodule
