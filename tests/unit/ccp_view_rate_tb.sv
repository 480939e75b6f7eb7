module ccp_view_rate_tb;
  import ccp_pkg::*;

  parameter int LANES = 2;
  parameter int SEED = 1;
  parameter int BATCHES = 8;

  localparam int ROWS = 8;
  localparam int COLUMNS = 16;

  logic         clk;
  logic         rst_n;
  logic         bc_valid;
  logic [127:0] bc_position;
  logic [7:0]   bc_index;
  logic [7:0]   bc_prim;
  logic [1:0]   bc_kind;
  logic         bc_credit;
  logic         res_valid;
  logic [127:0] res_data;
  logic         busy;
  logic [3:0]   scan_out;

  ccp_view #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_position (bc_position),
    .bc_index    (bc_index),
    .bc_prim     (bc_prim),
    .bc_kind     (bc_kind),
    .bc_credit   (bc_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_stop    (1'b0),
    .busy        (busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  typedef struct {
    logic [1:0]   kind;
    logic [7:0]   index;
    logic [7:0]   prim;
    logic [127:0] position;
    int           batch;
  } beat_t;

  beat_t beats [$];
  int    batch_triangles [$];
  int    triangles;
  int    state;

  // a coordinate of magnitude 2**(exponent - 127) to twice that, with a random sign
  task automatic random_unit(output logic [31:0] value, input logic [7:0] exponent);
    state = (state * 1103515245 + 12345) & 32'h7fff_ffff;
    value = {state[16], exponent, state[22:0]};
  endtask

  // closed 8 by 16 grids in strips, as in the cycle model
  task automatic build_stimulus();
    logic [127:0] positions [ROWS * COLUMNS];
    for (int address = 0; address < 18; address++) begin
      beat_t beat;
      beat.kind = KIND_CONFIG;
      beat.index = 8'(address);
      beat.prim = '0;
      beat.batch = -1;
      beat.position = '0;
      if (address == 0 || address == 5 || address == 10 || address == 15) begin
        beat.position[31:0] = 32'h3f80_0000;
      end
      if (address == CFG_ADDR_CULL) begin
        beat.position[CULL_BACK] = 1'b1;
      end
      beats.push_back(beat);
    end
    triangles = 0;
    for (int batch = 0; batch < BATCHES; batch++) begin
      bit sent [ROWS * COLUMNS];
      for (int vertex = 0; vertex < ROWS * COLUMNS; vertex++) begin
        sent[vertex] = 1'b0;
        random_unit(positions[vertex][31:0], 8'h7e);
        random_unit(positions[vertex][63:32], 8'h7e);
        random_unit(positions[vertex][95:64], 8'h7f);
        positions[vertex][127:96] = 32'h3f80_0000;
      end
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          int corner [4];
          int vertices [6];
          corner[0] = row * COLUMNS + column;
          corner[1] = ((row + 1) % ROWS) * COLUMNS + column;
          corner[2] = row * COLUMNS + (column + 1) % COLUMNS;
          corner[3] = ((row + 1) % ROWS) * COLUMNS + (column + 1) % COLUMNS;
          vertices = '{corner[0], corner[1], corner[2], corner[2], corner[1], corner[3]};
          for (int number = 0; number < 6; number++) begin
            beat_t beat;
            beat.index = 8'((batch % 2) * 128 + vertices[number]);
            beat.prim = 8'(triangles + number / 3);
            beat.batch = batch;
            beat.position = '0;
            beat.kind = sent[vertices[number]] ? KIND_REUSED : KIND_NEW;
            if (!sent[vertices[number]]) begin
              beat.position = positions[vertices[number]];
              sent[vertices[number]] = 1'b1;
            end
            beats.push_back(beat);
          end
          triangles = triangles + 2;
        end
      end
      batch_triangles.push_back(triangles);
    end
  endtask

  int credits;
  int sent_beats;
  int headers;
  int kept;
  int vertex_beats;
  int pending_vertices;
  int cycle;
  int first_cycle;
  int last_cycle;
  int errors;
  int keeps_file;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bc_credit) begin
      credits = credits + 1;
    end
    if (res_valid) begin
      last_cycle = cycle;
      if (pending_vertices > 0) begin
        pending_vertices--;
        vertex_beats++;
      end else begin
        if (res_data[7:0] != 8'(headers)) begin
          $error("header %0d carries tag %0d", headers, res_data[7:0]);
          errors++;
        end
        if (keeps_file != 0) begin
          $fdisplay(keeps_file, "%0d", res_data[RES_KEEP]);
        end
        headers++;
        if (res_data[RES_KEEP]) begin
          kept++;
          pending_vertices = 3;
        end
      end
    end
  end

  // the top sends a beat against a credit, and refills a batch slot only once
  // the batch two back has left the view
  initial begin
    string path;
    bc_valid = 1'b0;
    bc_position = '0;
    bc_index = '0;
    bc_prim = '0;
    bc_kind = '0;
    rst_n = 1'b0;
    cycle = 0;
    credits = 6;
    sent_beats = 0;
    headers = 0;
    kept = 0;
    vertex_beats = 0;
    pending_vertices = 0;
    errors = 0;
    first_cycle = -1;
    state = SEED;
    keeps_file = 0;
    if ($value$plusargs("keeps=%s", path)) begin
      keeps_file = $fopen(path, "w");
    end
    build_stimulus();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    while (sent_beats < beats.size()) begin
      bit allowed;
      int batch;
      @(negedge clk);
      batch = beats[sent_beats].batch;
      allowed = credits > 0;
      if (batch >= 2 && (headers < batch_triangles[batch - 2] || headers == batch_triangles[batch - 2] && pending_vertices != 0)) begin
        allowed = 1'b0;
      end
      if (allowed) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        bc_valid = 1'b1;
        bc_kind = beats[sent_beats].kind;
        bc_index = beats[sent_beats].index;
        bc_prim = beats[sent_beats].prim;
        bc_position = beats[sent_beats].position;
        credits = credits - 1;
        sent_beats++;
      end else begin
        bc_valid = 1'b0;
      end
    end
    @(negedge clk);
    bc_valid = 1'b0;
  end

  initial begin
    int limit;
    limit = 0;
    wait (rst_n);
    while ((headers < triangles || pending_vertices != 0 || busy) && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    if (headers != triangles || credits != 6) begin
      $error("%0d of %0d headers, %0d credits at the end", headers, triangles, credits);
      errors++;
    end
    if (keeps_file != 0) begin
      $fclose(keeps_file);
    end
    $display("ccp_view_rate_tb: lanes %0d, %0d triangles in %0d batches, %0d kept, %0d cycles", LANES, triangles, BATCHES,
             kept, last_cycle - first_cycle);
    $display("FIGURE view_cycles_per_triangle_lanes%0d %0.3f", LANES, real'(last_cycle - first_cycle) / real'(triangles));
    $display("ccp_view_rate_tb: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors);
    if (errors == 0) begin
      $display("UNIT PASS: ccp_view_rate_tb, lanes %0d, %0d cycles", LANES, last_cycle - first_cycle);
    end else begin
      $display("UNIT FAIL: ccp_view_rate_tb, lanes %0d", LANES);
    end
    $finish;
  end

endmodule
