`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int CHAINS = TOP_LEVEL ? 20 : 4;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORTED = 4;

  // 100 MHz scan clock on both clock ports
  localparam real PERIOD = 10.0;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : level
    ccp_top dut (
      .clk       (clock),
      .rst_n     (1'b1),
      .hclk      (clock),
      .hresetn   (1'b1),
      .scan_en   (1'b1),
      .test_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .pos_valid (1'b0),
      .pos_ready (),
      .pos_data  (128'd0),
      .pos_last  (1'b0),
      .idx_valid (1'b0),
      .idx_ready (),
      .idx_data  (32'd0),
      .idx_last  (1'b0),
      .out_valid (),
      .out_ready (1'b1),
      .out_data  (),
      .out_last  (),
      .hsel      (1'b0),
      .haddr     (12'd0),
      .htrans    (2'd0),
      .hwrite    (1'b0),
      .hsize     (3'd2),
      .hburst    (3'd0),
      .hprot     (4'd0),
      .hwdata    (32'd0),
      .hready    (1'b1),
      .hreadyout (),
      .hrdata    (),
      .hresp     ()
    );
  end else begin : level
    ccp_view dut (
      .clk         (clock),
      .rst_n       (1'b1),
      .bc_valid    (1'b0),
      .bc_position (128'd0),
      .bc_index    (8'd0),
      .bc_prim     (8'd0),
      .bc_kind     (2'd0),
      .bc_credit   (),
      .res_valid   (),
      .res_data    (),
      .res_stop    (1'b0),
      .busy        (),
      .scan_en     (1'b1),
      .test_mode   (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // patterns
  logic [CHAINS-1:0] driven   [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  logic [CHAINS-1:0] compare  [MAX_CYCLES];

  int    cycles;
  string folder;
  int    compared   [CHAINS];
  int    mismatches [CHAINS];
  int    unknown    [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan: +cycles missing or out of range");
    end
    if (!$value$plusargs("patterns=%s", folder)) begin
      $fatal(1, "scan: +patterns missing");
    end
    $readmemh({folder, "/scan_in.hex"}, driven, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);
    $readmemh({folder, "/compare.hex"}, compare, 0, cycles - 1);
    if ($isunknown(driven[cycles - 1]) || $isunknown(compare[cycles - 1])) begin
      $fatal(1, "scan: pattern files in %s are shorter than %0d cycles", folder, cycles);
    end

    $display("scan: %s, %0d chains, %0d cycles", TOP_LEVEL ? "ccp_top" : "ccp_view", CHAINS, cycles);
    clock = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compare[cycle][chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end else begin
              mismatches[chain]++;
            end
            if (mismatches[chain] + unknown[chain] <= REPORTED) begin
              $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected[cycle][chain]);
            end
          end
        end
      end
      scan_in = driven[cycle];
      #(PERIOD / 4);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d bits compared, %0d mismatches, %0d unknown",
               chain, compared[chain], mismatches[chain], unknown[chain]);
    end
    $display("scan: shift finished");
    $finish;
  end

endmodule
