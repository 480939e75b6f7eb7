module ccp_top_ahb_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import ccp_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #556 clk = !clk;
  always #1250 hclk = !hclk;

  // AHB side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // handshake
  logic        request;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        transfer_open;

  // core side
  logic         core_rst_n;
  logic         commit;
  logic         commit_pending;
  logic         batch_open = 1'b1;
  logic         beat_valid;
  logic [4:0]   beat_address;
  logic         beat_taken;
  logic         take_enable = 1'b1;
  logic         beat_next = 1'b0;
  logic [4:0]   beat_next_address = '0;
  logic         check_valid = 1'b0;
  logic [4:0]   check_address = '0;
  logic [127:0] beat_words;

  ccp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .core_rst_n (core_rst_n)
  );

  ccp_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .request       (request),
    .hold_address  (hold_address),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .transfer_open (transfer_open)
  );

  ccp_cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .branch_enable     (1'b1),
    .request           (request),
    .hold_address      (hold_address),
    .hold_write        (hold_write),
    .hold_wdata        (hold_wdata),
    .acknowledge       (acknowledge),
    .access            (),
    .error             (core_error),
    .read_data         (core_rdata),
    .transfer_open     (transfer_open),
    .status_busy       (1'b0),
    .commit_pending    (commit_pending),
    .tag_error         (1'b0),
    .discards          (16'h00a5),
    .commit            (commit),
    .beat_next         (beat_next),
    .beat_next_address (beat_next_address),
    .beat_words        (beat_words)
  );

  ccp_cfg_seq u_cfg_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit         (commit),
    .batch_open     (batch_open),
    .triangles_idle (1'b1),
    .beat_taken     (beat_taken),
    .pending        (commit_pending),
    .beat_valid     (beat_valid),
    .beat_address   (beat_address)
  );

  // broadcast stages as the assembler runs them
  assign beat_taken = beat_valid && take_enable;

  always @(posedge clk) begin
    beat_next <= beat_taken;
    beat_next_address <= beat_address;
    check_valid <= beat_next;
    check_address <= beat_next_address;
  end

  // expected staging values
  logic [31:0] expect_matrix [4][16];
  logic [4:0]  expect_cull [4];
  logic [3:0]  expect_guard [4];
  int          errors = 0;
  int          beats_seen = 0;
  int          beat_order_errors = 0;

  function automatic logic [31:0] expected_word(int view, int word);
    if (word < 16) begin
      return expect_matrix[view][word];
    end else if (word == CFG_ADDR_CULL) begin
      return {27'd0, expect_cull[view]};
    end else if (word == CFG_ADDR_GUARD) begin
      return {28'd0, expect_guard[view]};
    end
    return '0;
  endfunction

  function automatic void clear_expected();
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 16; k++) begin
        expect_matrix[v][k] = '0;
      end
      expect_cull[v] = '0;
      expect_guard[v] = '0;
    end
  endfunction

  // configuration beats carry the staging words in address order
  always @(negedge clk) begin
    if (check_valid) begin
      if (check_address != 5'(beats_seen % CFG_WORDS)) begin
        beat_order_errors++;
      end
      for (int v = 0; v < 4; v++) begin
        if (beat_words[32*v +: 32] !== expected_word(v, int'(check_address))) begin
          $display("beat %0d view %0d: %h, expected %h", check_address, v, beat_words[32*v +: 32],
                   expected_word(v, int'(check_address)));
          errors++;
        end
      end
      beats_seen++;
    end
  end

  task automatic fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // one AHB-Lite transfer, driven and sampled at falling edges
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_value, output logic response);
    int   waits;
    logic error_cycle;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = data;
    waits = 0;
    while (!hreadyout) begin
      error_cycle = hresp;
      @(negedge hclk);
      waits++;
      if (error_cycle && !hreadyout) begin
        fail($sformatf("ERROR response to %h longer than two cycles", address));
      end
      if (waits > 200) begin
        fail($sformatf("transfer to %h hangs", address));
        break;
      end
    end
    read_value = hrdata;
    response = hresp;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        response;
    transfer(1'b1, address, data, 3'b010, unused, response);
    if (response !== expect_error) begin
      fail($sformatf("write %h: response %b, expected %b", address, response, expect_error));
    end
  endtask

  task automatic read_word(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] value;
    logic        response;
    transfer(1'b0, address, 32'd0, 3'b010, value, response);
    if (response !== expect_error) begin
      fail($sformatf("read %h: response %b, expected %b", address, response, expect_error));
    end else if (!expect_error && value !== expected) begin
      fail($sformatf("read %h: %h, expected %h", address, value, expected));
    end
  endtask

  function automatic logic [11:0] matrix_address(int view, int word);
    return 12'(32'h080 * view + 4 * word);
  endfunction

  task automatic wait_core_up();
    repeat (8) @(posedge clk);
  endtask

  initial begin
    logic [31:0] value;
    logic        response;
    logic [31:0] old_value;
    logic [31:0] new_value;

    clear_expected();
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    wait_core_up();

    // staging registers, CULL keeps five bits with CW in views 1 and 3, GUARD four
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 16; k++) begin
        expect_matrix[v][k] = 32'h3f80_0000 + 32'(v * 256 + k);
        write_word(matrix_address(v, k), expect_matrix[v][k], 1'b0);
      end
      expect_cull[v] = {v[0], 4'(v + 9)};
      write_word(matrix_address(v, CFG_ADDR_CULL), 32'hffff_ffe0 | 32'(expect_cull[v]), 1'b0);
      expect_guard[v] = 4'(v + 2);
      write_word(matrix_address(v, CFG_ADDR_GUARD), 32'h1234_5670 | 32'(v + 2), 1'b0);
    end
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 18; k++) begin
        read_word(matrix_address(v, k), expected_word(v, k), 1'b0);
      end
      read_word(matrix_address(v, 20), 32'd0, 1'b0);
    end
    write_word(12'h300, 32'hdead_beef, 1'b0);
    read_word(12'h300, 32'd0, 1'b0);
    read_word(ADDR_CTRL, 32'd0, 1'b0);
    read_word(ADDR_STATUS, 32'h00a5_0000, 1'b0);

    // a transfer that is not a word
    transfer(1'b1, matrix_address(0, 0), 32'h0bad_0bad, 3'b001, value, response);
    if (response !== 1'b1) begin
      fail("halfword write not refused");
    end
    transfer(1'b0, ADDR_STATUS, 32'd0, 3'b000, value, response);
    if (response !== 1'b1) begin
      fail("byte read not refused");
    end
    read_word(matrix_address(0, 0), expect_matrix[0][0], 1'b0);

    // commit while a batch is open: staging writes and CTRL are refused
    write_word(ADDR_CTRL, 32'd1, 1'b0);
    read_word(ADDR_STATUS, 32'h00a5_0002, 1'b0);
    write_word(matrix_address(1, 3), 32'h0bad_0bad, 1'b1);
    write_word(matrix_address(2, CFG_ADDR_CULL), 32'h0000_0010, 1'b1);
    read_word(matrix_address(2, CFG_ADDR_CULL), {27'd0, expect_cull[2]}, 1'b0);
    write_word(ADDR_CTRL, 32'd1, 1'b1);
    write_word(12'h300, 32'd1, 1'b0);
    read_word(matrix_address(1, 3), expect_matrix[1][3], 1'b0);
    if (beats_seen != 0) begin
      fail("beats sent inside an open batch");
    end

    // the batch boundary releases 18 beats, with stalls in between
    fork
      begin
        repeat (30) begin
          @(negedge clk);
          take_enable = $urandom_range(1, 0) == 1;
        end
        take_enable = 1'b1;
      end
      begin
        @(negedge clk);
        batch_open = 1'b0;
        read_word(matrix_address(3, 15), expect_matrix[3][15], 1'b0);
        read_word(matrix_address(0, CFG_ADDR_GUARD), {28'd0, expect_guard[0]}, 1'b0);
      end
    join
    while (commit_pending) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (beats_seen != CFG_WORDS || beat_order_errors != 0) begin
      fail($sformatf("%0d configuration beats, %0d out of order", beats_seen, beat_order_errors));
    end
    read_word(ADDR_STATUS, 32'h00a5_0000, 1'b0);

    // CW flipped in every view, then a commit with no batch open, which goes at once
    for (int v = 0; v < 4; v++) begin
      expect_cull[v][4] = !expect_cull[v][4];
      write_word(matrix_address(v, CFG_ADDR_CULL), 32'h8000_0060 | 32'(expect_cull[v]), 1'b0);
    end
    for (int v = 0; v < 4; v++) begin
      read_word(matrix_address(v, CFG_ADDR_CULL), {27'd0, expect_cull[v]}, 1'b0);
    end
    write_word(ADDR_CTRL, 32'd1, 1'b0);
    while (commit_pending) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (beats_seen != 2 * CFG_WORDS) begin
      fail($sformatf("%0d beats after the second commit", beats_seen));
    end
    batch_open = 1'b1;

    // AHB reset in the middle of writes, at many phases of the two clocks
    for (int trial = 0; trial < 24; trial++) begin
      old_value = expect_matrix[2][5];
      new_value = 32'hc000_0000 + 32'(trial);
      fork
        begin
          logic [31:0] unused;
          logic        ignored;
          transfer(1'b1, matrix_address(2, 5), new_value, 3'b010, unused, ignored);
        end
        begin
          repeat (2 + trial % 6) @(posedge hclk);
          #(trial * 97);
          @(negedge hclk);
          hresetn = 1'b0;
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join_any
      disable fork;
      hresetn = 1'b1;
      hsel = 1'b0;
      htrans = IDLE;

      // the first transfer after the reset starts in its first cycle
      transfer(1'b0, matrix_address(2, 5), 32'd0, 3'b010, value, response);
      if (response !== 1'b0 || (value !== old_value && value !== new_value)) begin
        fail($sformatf("trial %0d: read %h (response %b) after an AHB reset, expected %h or %h", trial, value,
                       response, old_value, new_value));
      end
      expect_matrix[2][5] = value;
      read_word(matrix_address(1, 1), expect_matrix[1][1], 1'b0);
    end

    // core reset alone, in the middle of a transfer: it ends, and never hangs
    for (int trial = 0; trial < 12; trial++) begin
      fork
        begin
          transfer(1'b1, matrix_address(0, 7), 32'h5555_0000 + 32'(trial), 3'b010, value, response);
        end
        begin
          repeat (1 + trial % 5) @(posedge hclk);
          #(trial * 211);
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      clear_expected();
      wait_core_up();
      read_word(matrix_address(0, 7), 32'd0, 1'b0);
    end
    for (int v = 0; v < 4; v++) begin
      read_word(matrix_address(v, CFG_ADDR_CULL), 32'd0, 1'b0);
    end

    // transfers during a core reset are refused
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    write_word(matrix_address(1, 2), 32'h7777_7777, 1'b1);
    read_word(ADDR_STATUS, 32'd0, 1'b1);
    rst_n = 1'b1;
    wait_core_up();
    read_word(matrix_address(1, 2), 32'd0, 1'b0);
    read_word(ADDR_STATUS, 32'h00a5_0000, 1'b0);

    // both resets, then a write in the first cycle after them, which waits
    // out the drain and finds the core running
    @(negedge hclk);
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    write_word(matrix_address(3, 0), 32'h4000_0000, 1'b0);
    read_word(matrix_address(3, 0), 32'h4000_0000, 1'b0);

    if (errors == 0) begin
      $display("UNIT PASS: ccp_top_ahb_tb");
    end else begin
      $fatal(1, "UNIT FAIL: ccp_top_ahb_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "UNIT FAIL: ccp_top_ahb_tb, watchdog");
  end

endmodule
