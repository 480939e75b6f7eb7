module ccp_fma_tb;

  localparam int TAG_WIDTH    = 8;
  localparam int LATENCY      = 4;
  localparam int RESET_CYCLES = 3;

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic [31:0]          in_a;
  logic [31:0]          in_b;
  logic [31:0]          in_c;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [31:0]          out_result;
  logic [TAG_WIDTH-1:0] out_tag;

  ccp_fma #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_result (out_result),
    .out_tag    (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors
  logic [31:0] vector_a[$];
  logic [31:0] vector_b[$];
  logic [31:0] vector_c[$];
  logic [31:0] vector_result[$];
  int          vector_count;

  initial begin
    string       path;
    string       header;
    int          file;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "UNIT FAIL: cannot open %s", path);
    end
    if ($fgets(header, file) == 0 || header.substr(0, 1) != "//") begin
      $fatal(1, "UNIT FAIL: %s does not start with its generator line", path);
    end
    while ($fscanf(file, "%h %h %h %h", a, b, c, result) == 4) begin
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_c.push_back(c);
      vector_result.push_back(result);
    end
    $fclose(file);
    vector_count = vector_result.size();
    if (vector_count == 0) begin
      $fatal(1, "UNIT FAIL: no vectors in %s", path);
    end
  end

  // Expected contents of the four stages. Entry LATENCY-1 is what the lane
  // shows on its outputs in the current cycle.
  logic                 expected_valid[LATENCY];
  int                   expected_index[LATENCY];
  logic [TAG_WIDTH-1:0] expected_tag[LATENCY];

  int issue_index;
  int next_vector;
  int retry[$];
  int cycle;
  int passed;
  int failed;
  int resets_done;
  int reset_left;
  int idle_percent;
  logic checking;
  logic released;

  initial begin
    rst_n       = 1'b0;
    in_valid    = 1'b0;
    in_a        = '0;
    in_b        = '0;
    in_c        = '0;
    in_tag      = '0;
    issue_index = -1;
    next_vector = 0;
    cycle       = 0;
    passed      = 0;
    failed      = 0;
    resets_done = 0;
    reset_left  = RESET_CYCLES;
    checking    = 1'b0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end
  end

  task automatic report_mismatch(input string what);
    int index;
    index = expected_index[LATENCY-1];
    failed++;
    if (failed > 10) begin
      return;
    end
    if (expected_valid[LATENCY-1]) begin
      $display("mismatch at cycle %0d, %s: vector %0d a=%08h b=%08h c=%08h expected %08h tag %02h, got valid %b result %08h tag %02h",
               cycle, what, index, vector_a[index], vector_b[index], vector_c[index], vector_result[index],
               expected_tag[LATENCY-1], out_valid, out_result, out_tag);
    end else begin
      $display("mismatch at cycle %0d, %s: expected no result, got valid %b", cycle, what, out_valid);
    end
  endtask

  task automatic finish_run();
    $display("ccp_fma: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == vector_count && resets_done == 2) begin
      $display("UNIT PASS: %0d vectors, %0d cycles", vector_count, cycle);
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL: %0d of %0d vectors checked, %0d failed", passed, vector_count, failed);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // outputs against the expected last stage
    if (checking) begin
      if ($isunknown(out_valid)) begin
        report_mismatch("out_valid unknown");
      end else if (out_valid != expected_valid[LATENCY-1]) begin
        report_mismatch("out_valid");
      end else if (out_valid) begin
        if ($isunknown({out_result, out_tag})) begin
          report_mismatch("unknown result or tag");
        end else if (out_result != vector_result[expected_index[LATENCY-1]]) begin
          report_mismatch("result");
        end else if (out_tag != expected_tag[LATENCY-1]) begin
          report_mismatch("tag");
        end else begin
          passed++;
        end
      end
    end

    // A reset drops every operation in the first three stages and the one
    // being captured. They are issued again later.
    if (!rst_n) begin
      checking = 1'b1;
      for (int stage = 0; stage < LATENCY - 1; stage++) begin
        if (expected_valid[stage]) begin
          retry.push_back(expected_index[stage]);
        end
      end
      if (in_valid && issue_index >= 0) begin
        retry.push_back(issue_index);
      end
      for (int stage = 0; stage < LATENCY; stage++) begin
        expected_valid[stage] = 1'b0;
      end
    end else begin
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        expected_valid[stage] = expected_valid[stage-1];
        expected_index[stage] = expected_index[stage-1];
        expected_tag[stage]   = expected_tag[stage-1];
      end
      expected_valid[0] = in_valid;
      expected_index[0] = issue_index;
      expected_tag[0]   = in_tag;
    end

    // long reset at the start, one cycle of reset in mid-traffic
    released = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= (reset_left == 0);
      if (reset_left == 0) begin
        resets_done++;
        released = 1'b1;
      end
    end else if (resets_done == 1 && next_vector >= vector_count / 2) begin
      reset_left = 1;
      rst_n <= 1'b0;
    end

    // Bubbles are frequent in the first third of the vectors, absent in the
    // second and common in the last.
    if (next_vector < vector_count / 3) begin
      idle_percent = 25;
    end else if (next_vector < 2 * vector_count / 3) begin
      idle_percent = 0;
    end else begin
      idle_percent = 50;
    end

    // every vector issued and checked
    if (vector_count > 0 && next_vector == vector_count && retry.size() == 0 && !in_valid && rst_n && reset_left == 0) begin
      if (expected_valid.or() == 1'b0) begin
        finish_run();
      end
    end

    // The first cycle after a reset always carries an operation.
    in_a   <= $urandom;
    in_b   <= $urandom;
    in_c   <= $urandom;
    in_tag <= TAG_WIDTH'($urandom);
    if (vector_count == 0 || (!released && int'($urandom_range(99)) < idle_percent)) begin
      in_valid    <= 1'b0;
      issue_index <= -1;
    end else if (retry.size() > 0) begin
      issue_index <= retry[0];
      in_valid    <= 1'b1;
      in_a        <= vector_a[retry[0]];
      in_b        <= vector_b[retry[0]];
      in_c        <= vector_c[retry[0]];
      void'(retry.pop_front());
    end else if (next_vector < vector_count) begin
      issue_index <= next_vector;
      in_valid    <= 1'b1;
      in_a        <= vector_a[next_vector];
      in_b        <= vector_b[next_vector];
      in_c        <= vector_c[next_vector];
      next_vector++;
    end else begin
      in_valid    <= 1'b0;
      issue_index <= -1;
    end

    if (cycle > 4 * vector_count + 1000) begin
      $fatal(1, "UNIT FAIL: timeout after %0d cycles", cycle);
    end
  end

endmodule
