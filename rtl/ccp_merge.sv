module ccp_merge
  import ccp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        res_valid,
  input  logic [3:0][127:0] res_data,
  output logic [3:0]        res_stop,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic              out_last,
  output logic [3:0][7:0]   done_prims,
  output logic              tag_error,
  output logic              receiving,
  output logic              busy
);

  // write side
  logic [3:0]        write_valid;
  logic [3:0][127:0] write_data;
  logic [3:0][7:0]   write_pointer;
  logic [3:0][7:0]   write_next;
  logic [3:0][1:0]   vertices_left;
  logic [3:0][7:0]   free_pointer;
  logic [3:0][7:0]   needed_pointer;
  logic [3:0][7:0]   used;

  // FIFO read ports
  logic [3:0]        fetch_enable;
  logic [3:0][7:0]   fetch_address;
  logic [3:0][63:0]  fifo_low;
  logic [3:0][63:0]  fifo_high;

  // header cursors
  logic [3:0]        fetch_want;
  logic [3:0][7:0]   want_address;
  logic [3:0]        fetch_grant;
  logic [3:0]        head_valid;
  logic [3:0][11:0]  head_header;
  logic [3:0][7:0]   head_address;
  logic [3:0][7:0]   queued_next;
  logic [3:0]        cursor_idle;

  // decision
  logic [31:0]       prim_id;
  logic [3:0]        mask;
  logic              tags_ok;
  logic              decide;
  logic [1:0]        first_view;
  logic [3:0]        first_rest;

  // next plan
  logic              next_valid;
  logic [31:0]       next_prim;
  logic [3:0]        next_mask;
  logic [3:0][2:0]   next_flags;
  logic [3:0][7:0]   next_address;
  logic [1:0]        next_view;
  logic [3:0]        next_rest;

  // current plan
  logic              current_valid;
  logic [31:0]       current_prim;
  logic [3:0]        current_mask;
  logic [3:0][2:0]   current_flags;
  logic [3:0][7:0]   current_address;
  logic [1:0]        current_view;
  logic [3:0]        current_rest;
  logic [1:0]        current_beat;
  logic [7:0]        vertex_address;
  logic [3:0][7:0]   group_distance;
  logic [3:0]        group_written;
  logic              space_ok;
  logic              emit;
  logic              emit_vertex;
  logic              view_done;
  logic              current_done;
  logic              current_load;
  logic [1:0]        following_view;
  logic [3:0]        following_rest;

  // beats in flight from the FIFOs
  logic              issue_valid;
  logic              issue_vertex;
  logic [1:0]        issue_view;
  logic              issue_last;
  logic [40:0]       issue_header;
  logic              fetch_valid;
  logic              fetch_vertex;
  logic [1:0]        fetch_view;
  logic              fetch_last;
  logic [40:0]       fetch_header;
  logic [127:0]      beat_data;
  logic              output_idle;

  // result input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= res_valid;
    end
  end

  // Synthesis can't time the enables, which come from the views' ports, so
  // each view's result word has a clock gate of its own.
  for (genvar v = 0; v < 4; v++) begin : g_write
    logic write_clk;

    ccp_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (res_valid[v]),
      .test_mode (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data[v] <= res_data[v];
    end
  end

  // write pointers and primitive completion, which releases batch slots
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      write_next[v] = write_pointer[v] + 8'(write_valid[v]);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (!rst_n) begin
        write_pointer[v] <= '0;
        vertices_left[v] <= '0;
        done_prims[v] <= '0;
      end else begin
        write_pointer[v] <= write_next[v];
        if (write_valid[v] && vertices_left[v] == 2'd0 && write_data[v][RES_KEEP]) begin
          vertices_left[v] <= 2'd3;
        end else if (write_valid[v] && vertices_left[v] == 2'd0) begin
          done_prims[v] <= done_prims[v] + 8'd1;
        end else if (write_valid[v] && vertices_left[v] == 2'd1) begin
          vertices_left[v] <= 2'd0;
          done_prims[v] <= done_prims[v] + 8'd1;
        end else if (write_valid[v]) begin
          vertices_left[v] <= vertices_left[v] - 2'd1;
        end
      end
    end
  end

  // Free space counts from the oldest entry that a plan, a queued header or
  // the cursor still needs, one cycle late.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      if (current_valid && (current_view == 2'(v) || current_rest[v])) begin
        needed_pointer[v] = current_address[v];
      end else if (next_valid && next_mask[v]) begin
        needed_pointer[v] = next_address[v];
      end else if (head_valid[v]) begin
        needed_pointer[v] = head_address[v];
      end else begin
        needed_pointer[v] = queued_next[v];
      end
      used[v] = write_next[v] - free_pointer[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
      res_stop <= '0;
    end else begin
      free_pointer <= needed_pointer;
      for (int v = 0; v < 4; v++) begin
        res_stop[v] <= used[v] > 8'(FIFO_DEPTH - FIFO_STOP_FREE);
      end
    end
  end

  // view FIFOs, bits 63:0 in the low macro and 127:64 in the high one
  ccp_rf_128x64 u_fifo0_lo (
    .clk           (clk),
    .read_enable   (fetch_enable[0]),
    .read_address  (fetch_address[0][6:0]),
    .read_data     (fifo_low[0]),
    .write_enable  (write_valid[0]),
    .write_address (write_pointer[0][6:0]),
    .write_data    (write_data[0][63:0])
  );

  ccp_rf_128x64 u_fifo0_hi (
    .clk           (clk),
    .read_enable   (fetch_enable[0]),
    .read_address  (fetch_address[0][6:0]),
    .read_data     (fifo_high[0]),
    .write_enable  (write_valid[0]),
    .write_address (write_pointer[0][6:0]),
    .write_data    (write_data[0][127:64])
  );

  ccp_rf_128x64 u_fifo1_lo (
    .clk           (clk),
    .read_enable   (fetch_enable[1]),
    .read_address  (fetch_address[1][6:0]),
    .read_data     (fifo_low[1]),
    .write_enable  (write_valid[1]),
    .write_address (write_pointer[1][6:0]),
    .write_data    (write_data[1][63:0])
  );

  ccp_rf_128x64 u_fifo1_hi (
    .clk           (clk),
    .read_enable   (fetch_enable[1]),
    .read_address  (fetch_address[1][6:0]),
    .read_data     (fifo_high[1]),
    .write_enable  (write_valid[1]),
    .write_address (write_pointer[1][6:0]),
    .write_data    (write_data[1][127:64])
  );

  ccp_rf_128x64 u_fifo2_lo (
    .clk           (clk),
    .read_enable   (fetch_enable[2]),
    .read_address  (fetch_address[2][6:0]),
    .read_data     (fifo_low[2]),
    .write_enable  (write_valid[2]),
    .write_address (write_pointer[2][6:0]),
    .write_data    (write_data[2][63:0])
  );

  ccp_rf_128x64 u_fifo2_hi (
    .clk           (clk),
    .read_enable   (fetch_enable[2]),
    .read_address  (fetch_address[2][6:0]),
    .read_data     (fifo_high[2]),
    .write_enable  (write_valid[2]),
    .write_address (write_pointer[2][6:0]),
    .write_data    (write_data[2][127:64])
  );

  ccp_rf_128x64 u_fifo3_lo (
    .clk           (clk),
    .read_enable   (fetch_enable[3]),
    .read_address  (fetch_address[3][6:0]),
    .read_data     (fifo_low[3]),
    .write_enable  (write_valid[3]),
    .write_address (write_pointer[3][6:0]),
    .write_data    (write_data[3][63:0])
  );

  ccp_rf_128x64 u_fifo3_hi (
    .clk           (clk),
    .read_enable   (fetch_enable[3]),
    .read_address  (fetch_address[3][6:0]),
    .read_data     (fifo_high[3]),
    .write_enable  (write_valid[3]),
    .write_address (write_pointer[3][6:0]),
    .write_data    (write_data[3][127:64])
  );

  // header cursors
  for (genvar v = 0; v < 4; v++) begin : g_cursor
    ccp_merge_cursor u_cursor (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_pointer (write_pointer[v]),
      .write_advance (write_valid[v]),
      .fetch_want    (fetch_want[v]),
      .fetch_address (want_address[v]),
      .fetch_grant   (fetch_grant[v]),
      .read_header   (fifo_low[v][11:0]),
      .pop           (decide),
      .head_valid    (head_valid[v]),
      .head_header   (head_header[v]),
      .head_address  (head_address[v]),
      .queued_next   (queued_next[v]),
      .idle          (cursor_idle[v])
    );
  end

  // decision on the four headers of the oldest primitive
  always_comb begin
    tags_ok = 1'b1;
    for (int v = 0; v < 4; v++) begin
      mask[v] = head_header[v][RES_KEEP];
      if (head_header[v][7:0] != prim_id[7:0]) begin
        tags_ok = 1'b0;
      end
    end
  end

  assign decide = &head_valid && (mask == 4'd0 || !next_valid);

  // The check starts after the first reset, because the reset stages ahead of
  // rst_n have no reset of their own and can read 1 at power-up.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  tag_order: assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1) decide |-> tags_ok);

  always_comb begin
    first_view = 2'd3;
    for (int v = 2; v >= 0; v--) begin
      if (mask[v]) begin
        first_view = 2'(v);
      end
    end
    first_rest = mask & ~(4'd1 << first_view);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_id <= '0;
      tag_error <= 1'b0;
    end else if (decide) begin
      prim_id <= prim_id + 32'd1;
      if (!tags_ok) begin
        tag_error <= 1'b1;
      end
    end
  end

  // next plan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (decide && mask != 4'd0) begin
      next_valid <= 1'b1;
    end else if (current_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && mask != 4'd0) begin
      next_prim <= prim_id;
      next_mask <= mask;
      next_view <= first_view;
      next_rest <= first_rest;
      for (int v = 0; v < 4; v++) begin
        next_flags[v] <= head_header[v][RES_CLIP:RES_BACK];
        next_address[v] <= head_address[v];
      end
    end
  end

  // A view's vertex beats start once all three are in its FIFO. The flag is
  // a cycle old, which is safe since write pointers only advance, and a new
  // plan always begins with a header beat, which needs no flag.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      group_distance[v] = write_pointer[v] - current_address[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (!rst_n) begin
        group_written[v] <= 1'b0;
      end else begin
        group_written[v] <= group_distance[v] >= 8'd4 && group_distance[v] <= 8'd128;
      end
    end
  end

  assign emit = current_valid && space_ok && (current_beat == 2'd0 || group_written[current_view]);
  assign emit_vertex = emit && current_beat != 2'd0;
  assign view_done = emit && current_beat == 2'd3;
  assign current_done = view_done && current_rest == 4'd0;
  assign current_load = next_valid && (!current_valid || current_done);

  // The next view and its FIFO address are chosen a cycle ahead, so views
  // and primitives follow each other without a gap.
  always_comb begin
    following_view = 2'd3;
    for (int v = 2; v >= 0; v--) begin
      if (current_rest[v]) begin
        following_view = 2'(v);
      end
    end
    following_rest = current_rest & ~(4'd1 << following_view);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat <= '0;
    end else if (current_load) begin
      current_valid <= 1'b1;
      current_beat <= '0;
    end else if (current_done) begin
      current_valid <= 1'b0;
    end else if (emit) begin
      current_beat <= current_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current_prim <= next_prim;
      current_mask <= next_mask;
      current_flags <= next_flags;
      current_address <= next_address;
      current_view <= next_view;
      current_rest <= next_rest;
      vertex_address <= next_address[next_view] + 8'd1;
    end else if (view_done) begin
      current_view <= following_view;
      current_rest <= following_rest;
      vertex_address <= current_address[following_view] + 8'd1;
    end else if (emit_vertex) begin
      vertex_address <= vertex_address + 8'd1;
    end
  end

  // FIFO read ports, the beat sequence first and the cursors in free cycles
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      fetch_grant[v] = fetch_want[v] && !(emit_vertex && current_view == 2'(v));
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (!rst_n) begin
        fetch_enable[v] <= 1'b0;
      end else begin
        fetch_enable[v] <= fetch_grant[v] || (emit_vertex && current_view == 2'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (emit_vertex && current_view == 2'(v)) begin
        fetch_address[v] <= vertex_address;
      end else if (fetch_grant[v]) begin
        fetch_address[v] <= want_address[v];
      end
    end
  end

  // beat stages alongside the FIFO read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      issue_valid <= emit;
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      issue_vertex <= current_beat != 2'd0;
      issue_view <= current_view;
      issue_last <= current_beat == 2'd3;
      issue_header <= {current_flags[current_view], current_mask, current_view, current_prim};
    end
    if (issue_valid) begin
      fetch_vertex <= issue_vertex;
      fetch_view <= issue_view;
      fetch_last <= issue_last;
      fetch_header <= issue_header;
    end
  end

  assign beat_data = fetch_vertex ? {fifo_high[fetch_view], fifo_low[fetch_view]} : {87'd0, fetch_header};

  ccp_merge_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_issue (emit),
    .space_ok   (space_ok),
    .beat_valid (fetch_valid),
    .beat_data  (beat_data),
    .beat_last  (fetch_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .idle       (output_idle)
  );

  always_comb begin
    receiving = 1'b0;
    for (int v = 0; v < 4; v++) begin
      if (write_valid[v] || vertices_left[v] != 2'd0) begin
        receiving = 1'b1;
      end
    end
  end

  assign busy = receiving || write_pointer != free_pointer || !(&cursor_idle) || next_valid || current_valid
                || issue_valid || fetch_valid || !output_idle;

endmodule
