module ccp_top_merge_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import ccp_pkg::*;

  localparam int PRIMS = 600;
  localparam int BURST_FIRST = 400;
  localparam int BURST_PRIMS = 24;
  localparam int STOP_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #556 clk = !clk;

  logic [3:0]        res_valid = '0;
  logic [3:0][127:0] res_data = '0;
  logic [3:0]        res_stop;
  logic              out_valid;
  logic              out_ready = 1'b0;
  logic [127:0]      out_data;
  logic              out_last;
  logic [3:0][7:0]   done_prims;
  logic              tag_error;
  logic              receiving;
  logic              busy;

  ccp_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_stop   (res_stop),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .done_prims (done_prims),
    .tag_error  (tag_error),
    .receiving  (receiving),
    .busy       (busy)
  );

  // result streams of the four views, and the output they must give
  logic [127:0] stream [4][$];
  logic [128:0] expected [$];
  int           burst_limit [4] = '{0, 0, 0, 0};
  int           beats_before_burst = 0;
  int           burst_beats = 0;
  int           errors = 0;
  int           received = 0;
  int           gaps_in_burst = 0;
  int           stop_cycles = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
    errors++;
  endtask

  // Masks mix all four views, none and any subset. The burst holds no run
  // of culled primitives longer than two.
  function automatic void build();
    for (int p = 0; p < PRIMS; p++) begin
      logic [3:0]      mask;
      logic [3:0][2:0] flags;
      logic [127:0]    vertex [4][3];
      int              pattern = $urandom_range(9, 0);
      if (p >= BURST_FIRST && p < BURST_FIRST + BURST_PRIMS) begin
        mask = p % 3 == 0 ? 4'd0 : 4'($urandom_range(15, 1));
      end else if (pattern == 0) begin
        mask = 4'hf;
      end else if (pattern < 3) begin
        mask = 4'd0;
      end else begin
        mask = 4'($urandom_range(15, 0));
      end
      if (p == BURST_FIRST + BURST_PRIMS) begin
        for (int v = 0; v < 4; v++) begin
          burst_limit[v] = stream[v].size();
        end
      end
      for (int v = 0; v < 4; v++) begin
        flags[v] = 3'($urandom_range(7, 0));
        stream[v].push_back({116'd0, flags[v], mask[v], 8'(p)});
        if (mask[v]) begin
          for (int k = 0; k < 3; k++) begin
            vertex[v][k] = {$urandom, $urandom, $urandom, $urandom};
            stream[v].push_back(vertex[v][k]);
          end
        end
      end
      for (int v = 0; v < 4; v++) begin
        if (mask[v]) begin
          expected.push_back({1'b0, 87'd0, flags[v], mask, 2'(v), 32'(p)});
          expected.push_back({1'b0, vertex[v][0]});
          expected.push_back({1'b0, vertex[v][1]});
          expected.push_back({1'b1, vertex[v][2]});
          if (p < BURST_FIRST) begin
            beats_before_burst += 4;
          end else if (p < BURST_FIRST + BURST_PRIMS) begin
            burst_beats += 4;
          end
        end
      end
    end
  endfunction

  // views: each sends at its own pace and stops a few cycles after res_stop
  logic [STOP_DELAY-1:0] stop_line [4];
  int                    sent [4] = '{0, 0, 0, 0};
  logic                  hold_views = 1'b1;

  always @(negedge clk) begin
    for (int v = 0; v < 4; v++) begin
      bit go;
      stop_line[v] = {stop_line[v][STOP_DELAY-2:0], res_stop[v]};
      stop_cycles += int'(res_stop[v]);
      go = rst_n && stream[v].size() > 0 && !stop_line[v][STOP_DELAY-1] && $urandom_range(3, 0) <= v
           && !(hold_views && sent[v] >= burst_limit[v]);
      res_valid[v] = go;
      if (go) begin
        res_data[v] = stream[v].pop_front();
        sent[v]++;
      end
    end
  end

  // output checks
  logic in_burst = 1'b0;

  always @(negedge clk) begin
    if (out_valid && out_ready) begin
      logic [128:0] beat;
      if (expected.size() == 0) begin
        fail("beat beyond the expected stream");
      end else begin
        beat = expected.pop_front();
        if ({out_last, out_data} !== beat) begin
          fail($sformatf("beat %0d: last %b data %h, expected last %b data %h", received, out_last, out_data,
                         beat[128], beat[127:0]));
        end
      end
      received++;
    end else if (in_burst && out_ready) begin
      gaps_in_burst++;
    end
  end

  // the bench changes out_ready between edges, so that the checks at the
  // falling edge see the value of the whole cycle
  task automatic step();
    @(posedge clk);
    #200;
  endtask

  initial begin
    build();
    for (int v = 0; v < 4; v++) begin
      stop_line[v] = '0;
    end
    repeat (5) step();
    rst_n = 1'b1;

    // random stalls, one of 200 cycles, up to the burst
    for (int n = 0; received < beats_before_burst; n++) begin
      out_ready = (n < 1000 || n >= 1200) && $urandom_range(3, 0) != 0;
      if (received == beats_before_burst - 1 && out_valid && out_ready) begin
        step();
        break;
      end
      step();
      if (n > 100000) begin
        fail("stalled before the burst");
        break;
      end
    end
    out_ready = 1'b0;

    // with the burst in the FIFOs, it must leave without a gap
    repeat (400) step();
    out_ready = 1'b1;
    in_burst = 1'b1;
    while (received < beats_before_burst + burst_beats) begin
      step();
    end
    in_burst = 1'b0;
    hold_views = 1'b0;

    // the rest, with stalls
    while (expected.size() > 0) begin
      out_ready = $urandom_range(4, 0) != 0;
      step();
      if (received > 40000) begin
        break;
      end
    end
    repeat (50) step();

    if (expected.size() != 0) begin
      fail($sformatf("%0d beats missing", expected.size()));
    end
    if (gaps_in_burst != 0) begin
      fail($sformatf("%0d gaps in the output while out_ready stayed high", gaps_in_burst));
    end
    for (int v = 0; v < 4; v++) begin
      if (done_prims[v] != 8'(PRIMS)) begin
        fail($sformatf("view %0d finished %0d primitives", v, done_prims[v]));
      end
    end
    if (tag_error || busy || receiving) begin
      fail("tag error or busy at the end");
    end
    $display("%0d beats, %0d primitives, burst of %0d beats, res_stop high for %0d view cycles", received,
             PRIMS, burst_beats, stop_cycles);
    if (errors == 0) begin
      $display("UNIT PASS: ccp_top_merge_tb");
    end else begin
      $fatal(1, "UNIT FAIL: ccp_top_merge_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "UNIT FAIL: ccp_top_merge_tb, watchdog");
  end

endmodule
