`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_LOW = 0.556;
  localparam real CLK_HIGH = 0.555;
  localparam real HCLK_HALF = 1.25;

  // reset lengths and watch window
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 256;

  // The core leaves reset by the fifth clk edge after rst_n rises. The
  // slave samples hresetn like any AHB input, so its outputs are defined
  // from the first hclk edge after the release.
  localparam int CORE_LATENCY = 5;
  localparam int BUS_LATENCY = 1;

  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic [19:0]   scan_out;
  logic          pos_ready;
  logic          idx_ready;
  logic          out_valid;
  logic [127:0]  out_data;
  logic          out_last;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

  ccp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out),
    .pos_valid (1'b0),
    .pos_ready (pos_ready),
    .pos_data  (128'd0),
    .pos_last  (1'b0),
    .idx_valid (1'b0),
    .idx_ready (idx_ready),
    .idx_data  (32'd0),
    .idx_last  (1'b0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (out_data),
    .out_last  (out_last),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // watched signals
  localparam int CORE_SIGNALS = 24;
  localparam int BUS_SIGNALS = 2;

  wire [CORE_SIGNALS-1:0] core_signals = {
    pos_ready, idx_ready, out_valid, out_last,
    dut.u_view0.busy, dut.u_view0.bc_credit, dut.u_view0.res_valid, dut.u_view0.bc_valid, dut.u_view0.res_stop,
    dut.u_view1.busy, dut.u_view1.bc_credit, dut.u_view1.res_valid, dut.u_view1.bc_valid, dut.u_view1.res_stop,
    dut.u_view2.busy, dut.u_view2.bc_credit, dut.u_view2.res_valid, dut.u_view2.bc_valid, dut.u_view2.res_stop,
    dut.u_view3.busy, dut.u_view3.bc_credit, dut.u_view3.res_valid, dut.u_view3.bc_valid, dut.u_view3.res_stop
  };

  string core_names [CORE_SIGNALS] = '{
    "pos_ready", "idx_ready", "out_valid", "out_last",
    "u_view0.busy", "u_view0.bc_credit", "u_view0.res_valid", "u_view0.bc_valid", "u_view0.res_stop",
    "u_view1.busy", "u_view1.bc_credit", "u_view1.res_valid", "u_view1.bc_valid", "u_view1.res_stop",
    "u_view2.busy", "u_view2.bc_credit", "u_view2.res_valid", "u_view2.bc_valid", "u_view2.res_stop",
    "u_view3.busy", "u_view3.bc_credit", "u_view3.res_valid", "u_view3.bc_valid", "u_view3.res_stop"
  };

  wire [BUS_SIGNALS-1:0] bus_signals = {hreadyout, hresp};
  string bus_names [BUS_SIGNALS] = '{"hreadyout", "hresp"};

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Each signal is sampled at the falling edge of its clock, and the count of
  // rising edges before its last unknown sample is kept.
  int clk_edges;
  int hclk_edges;
  int clk_sampled;
  int hclk_sampled;
  int core_last_unknown [CORE_SIGNALS];
  int bus_last_unknown [BUS_SIGNALS];

  initial begin
    foreach (core_last_unknown[i]) core_last_unknown[i] = -1;
    foreach (bus_last_unknown[i]) bus_last_unknown[i] = -1;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  always @(negedge clk) begin
    for (int i = 0; i < CORE_SIGNALS; i++) begin
      if ($isunknown(core_signals[CORE_SIGNALS - 1 - i])) core_last_unknown[i] = clk_edges;
    end
    clk_sampled = clk_edges;
  end

  always @(negedge hclk) begin
    for (int i = 0; i < BUS_SIGNALS; i++) begin
      if ($isunknown(bus_signals[BUS_SIGNALS - 1 - i])) bus_last_unknown[i] = hclk_edges;
    end
    hclk_sampled = hclk_edges;
  end

  // resets
  // rst_n rises 0.3 ns after a clk edge, not on one, and hresetn just after
  // an hclk edge, as an AHB fabric drives it.
  int core_release;
  int bus_release;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #0.1 hresetn = 1'b1;
        bus_release = hclk_edges;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.3 rst_n = 1'b1;
        core_release = clk_edges;
      end
    join
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    @(negedge hclk);
    report();
    $finish;
  end

  task automatic report();
    int passed = 0;
    int failed = 0;
    int core_all = 0;
    int bus_all = 0;
    int edge_known;
    bit good;

    $display("reset_x: %0d signals checked, rst_n rose after clk edge %0d, hresetn after hclk edge %0d",
             CORE_SIGNALS + BUS_SIGNALS, core_release, bus_release);
    for (int i = 0; i < CORE_SIGNALS; i++) begin
      edge_known = core_last_unknown[i] + 1;
      if (edge_known > core_all) core_all = edge_known;
      good = edge_known <= core_release + CORE_LATENCY;
      if (edge_known > clk_sampled) begin
        $display("FAIL %s: unknown to the end of the run at clk edge %0d, allowed up to %0d",
                 core_names[i], clk_sampled, core_release + CORE_LATENCY);
      end else begin
        $display("%s %s: known from clk edge %0d, allowed up to %0d",
                 good ? "PASS" : "FAIL", core_names[i], edge_known, core_release + CORE_LATENCY);
      end
      if (good) passed++;
      else failed++;
    end
    for (int i = 0; i < BUS_SIGNALS; i++) begin
      edge_known = bus_last_unknown[i] + 1;
      if (edge_known > bus_all) bus_all = edge_known;
      good = edge_known <= bus_release + BUS_LATENCY;
      if (edge_known > hclk_sampled) begin
        $display("FAIL %s: unknown to the end of the run at hclk edge %0d, allowed up to %0d",
                 bus_names[i], hclk_sampled, bus_release + BUS_LATENCY);
      end else begin
        $display("%s %s: known from hclk edge %0d, allowed up to %0d",
                 good ? "PASS" : "FAIL", bus_names[i], edge_known, bus_release + BUS_LATENCY);
      end
      if (good) passed++;
      else failed++;
    end
    if (core_all > clk_sampled) begin
      $display("reset_x: clk signals not all known at the end of the run");
    end else begin
      $display("reset_x: clk signals all known from edge %0d, %0d after the release",
               core_all, core_all > core_release ? core_all - core_release : 0);
    end
    if (bus_all > hclk_sampled) begin
      $display("reset_x: hclk signals not all known at the end of the run");
    end else begin
      $display("reset_x: hclk signals all known from edge %0d, %0d after the release",
               bus_all, bus_all > bus_release ? bus_all - bus_release : 0);
    end
    $display("reset_x: watched for %0d clk cycles after the release", WATCH_CYCLES);
    if (failed > 0) $error("reset_x: %0d signals unknown after the reset latency", failed);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
