module ccp_top_assembler_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import ccp_pkg::*;

  localparam int BATCHES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_up = 1'b0;
  logic htree_on = 1'b1;

  always #556 clk = !clk;

  // links
  logic         pos_valid = 1'b0;
  logic         pos_ready;
  logic [127:0] pos_data = '0;
  logic         pos_last = 1'b0;
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [31:0]  idx_data = '0;
  logic         idx_last = 1'b0;

  // between the units
  logic            read_enable;
  logic [7:0]      read_address;
  logic [127:0]    read_data;
  logic [1:0]      slot_closed;
  logic [1:0][7:0] slot_count;
  logic            indices_end;
  logic            indices_slot;
  logic [1:0]      slot_release;
  logic            batch_busy;
  logic            batch_open;
  logic            triangles_idle;
  logic [15:0]     discards;
  logic            assembler_busy;

  // configuration
  logic         commit = 1'b0;
  logic         commit_pending;
  logic         config_valid;
  logic [4:0]   config_address;
  logic         config_taken;
  logic         config_next;
  logic [4:0]   config_next_address;
  logic [4:0]   word_select = '0;
  logic [127:0] config_words;

  // views
  logic [3:0]        bc_valid;
  logic [3:0][127:0] bc_position;
  logic [3:0][7:0]   bc_index;
  logic [3:0][7:0]   bc_prim;
  logic [3:0][1:0]   bc_kind;
  logic [3:0]        bc_credit = '0;
  logic [3:0][7:0]   done_prims;

  ccp_batch_buf u_batch_buf (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_up      (core_up),
    .pos_valid    (pos_valid),
    .pos_ready    (pos_ready),
    .pos_data     (pos_data),
    .pos_last     (pos_last),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .slot_closed  (slot_closed),
    .slot_count   (slot_count),
    .indices_end  (indices_end),
    .indices_slot (indices_slot),
    .slot_release (slot_release),
    .busy         (batch_busy)
  );

  ccp_assembler u_assembler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_up             (core_up),
    .htree_on            (htree_on),
    .idx_valid           (idx_valid),
    .idx_ready           (idx_ready),
    .idx_data            (idx_data),
    .idx_last            (idx_last),
    .slot_closed         (slot_closed),
    .slot_count          (slot_count),
    .indices_end         (indices_end),
    .indices_slot        (indices_slot),
    .slot_release        (slot_release),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .commit_pending      (commit_pending),
    .config_valid        (config_valid),
    .config_address      (config_address),
    .config_taken        (config_taken),
    .config_next         (config_next),
    .config_next_address (config_next_address),
    .config_words        (config_words),
    .batch_open          (batch_open),
    .triangles_idle      (triangles_idle),
    .bc_valid            (bc_valid),
    .bc_position         (bc_position),
    .bc_index            (bc_index),
    .bc_prim             (bc_prim),
    .bc_kind             (bc_kind),
    .bc_credit           (bc_credit),
    .done_prims          (done_prims),
    .discards            (discards),
    .busy                (assembler_busy)
  );

  ccp_cfg_seq u_cfg_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit         (commit),
    .batch_open     (batch_open),
    .triangles_idle (triangles_idle),
    .beat_taken     (config_taken),
    .pending        (commit_pending),
    .beat_valid     (config_valid),
    .beat_address   (config_address)
  );

  // staging words as the configuration registers present them
  function automatic logic [31:0] staging_word(int view, int word);
    return 32'h5000_0000 + 32'(view * 4096 + word);
  endfunction

  always @(posedge clk) begin
    if (config_next) begin
      word_select <= config_next_address;
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      config_words[32*v +: 32] = staging_word(v, int'(word_select));
    end
  end

  // expected broadcast
  typedef struct {
    logic [1:0]   kind;
    logic [7:0]   index;
    int           prim;
    logic [127:0] position;
    logic         batch_first;
  } beat_t;

  beat_t        expected [$];
  logic [127:0] positions [BATCHES][128];
  int           batch_size [BATCHES];
  int           index_list [$];
  int           index_count [BATCHES];
  int           batch_last_prim [BATCHES];
  int           expected_discards = 0;
  int           errors = 0;
  int           received = 0;
  int           config_beats = 0;
  int           commits = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
    errors++;
  endtask

  function automatic void build_batches();
    int prim = 0;
    for (int b = 0; b < BATCHES; b++) begin
      int count;
      int length;
      int first;
      bit sent [128];
      int pick = $urandom_range(9, 0);
      count = pick == 0 ? 128 : pick == 1 ? 1 : pick == 2 ? 3 : $urandom_range(128, 2);
      batch_size[b] = count;
      for (int i = 0; i < count; i++) begin
        positions[b][i] = {$urandom, $urandom, $urandom, $urandom};
      end
      length = pick == 3 ? 4 : $urandom_range(48, 1);
      index_count[b] = length;
      first = index_list.size();
      for (int n = 0; n < length; n++) begin
        int kind = $urandom_range(39, 0);
        if (pick == 4) begin
          index_list.push_back(count + $urandom_range(3, 0));
        end else if (kind == 0) begin
          index_list.push_back(count + $urandom_range(127 - (count < 127 ? count : 127), 0));
        end else if (kind == 1) begin
          index_list.push_back(128 + $urandom_range(127, 0));
        end else if (kind == 2) begin
          index_list.push_back(int'(32'h8000_0000 | 32'($urandom_range(count - 1, 0))));
        end else if (kind < 16 && n > 0) begin
          index_list.push_back(index_list[first + $urandom_range(n - 1, 0)]);
        end else begin
          index_list.push_back($urandom_range(count - 1, 0));
        end
      end
      batch_last_prim[b] = -1;
      for (int t = 0; t + 3 <= length; t += 3) begin
        bit valid = 1'b1;
        for (int k = 0; k < 3; k++) begin
          if (index_list[first + t + k] < 0 || index_list[first + t + k] >= count) begin
            valid = 1'b0;
          end
        end
        if (!valid) begin
          expected_discards++;
          continue;
        end
        for (int k = 0; k < 3; k++) begin
          beat_t beat;
          int i = index_list[first + t + k];
          beat.kind = sent[i] ? KIND_REUSED : KIND_NEW;
          beat.index = {1'(b % 2), 7'(i)};
          beat.prim = prim;
          beat.position = positions[b][i];
          beat.batch_first = batch_last_prim[b] < 0 && k == 0;
          sent[i] = 1'b1;
          expected.push_back(beat);
        end
        batch_last_prim[b] = prim;
        prim++;
      end
      if (length % 3 != 0) begin
        expected_discards++;
      end
    end
  endfunction

  // position link
  initial begin
    wait (rst_n);
    for (int b = 0; b < BATCHES; b++) begin
      for (int i = 0; i < batch_size[b]; i++) begin
        @(negedge clk);
        while ($urandom_range(3, 0) == 0) begin
          pos_valid = 1'b0;
          @(negedge clk);
        end
        pos_valid = 1'b1;
        pos_data = positions[b][i];
        pos_last = i == batch_size[b] - 1 && (batch_size[b] < 128 || b % 4 == 0);
        while (!pos_ready) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    pos_valid = 1'b0;
  end

  // index link
  initial begin
    int next = 0;
    wait (rst_n);
    for (int b = 0; b < BATCHES; b++) begin
      for (int n = 0; n < index_count[b]; n++) begin
        @(negedge clk);
        while ($urandom_range(4, 0) == 0) begin
          idx_valid = 1'b0;
          @(negedge clk);
        end
        idx_valid = 1'b1;
        idx_data = 32'(index_list[next]);
        idx_last = n == index_count[b] - 1;
        next++;
        while (!idx_ready) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    idx_valid = 1'b0;
  end

  // commits at random times
  initial begin
    wait (rst_n);
    repeat (6) begin
      repeat ($urandom_range(900, 100)) @(negedge clk);
      commit = 1'b1;
      @(negedge clk);
      commit = 1'b0;
      commits++;
      while (commit_pending) begin
        @(negedge clk);
      end
    end
  end

  // h-tree enable, closed now and then
  initial begin
    wait (rst_n);
    forever begin
      repeat ($urandom_range(200, 20)) @(negedge clk);
      htree_on = 1'b0;
      repeat ($urandom_range(12, 1)) @(negedge clk);
      htree_on = 1'b1;
    end
  end

  // views: input queues that free entries late, and results that complete
  // each triangle some cycles after its third beat
  int queue_fill [4] = '{0, 0, 0, 0};
  int beat_in_triangle [4] = '{0, 0, 0, 0};
  int done_count [4] = '{0, 0, 0, 0};
  int completion_time [4][$];
  int cycle = 0;
  int run_length = 0;
  int triangle_beat = 0;

  assign done_prims[0] = 8'(done_count[0]);
  assign done_prims[1] = 8'(done_count[1]);
  assign done_prims[2] = 8'(done_count[2]);
  assign done_prims[3] = 8'(done_count[3]);

  // the bench samples and drives at falling edges, away from the DUT's edges
  always @(negedge clk) begin
    cycle = cycle + 1;
    for (int v = 0; v < 4; v++) begin
      bit free_now;
      free_now = queue_fill[v] > 0 && $urandom_range(4, 0) <= v;
      queue_fill[v] = queue_fill[v] - int'(free_now) + int'(bc_valid[v]);
      if (queue_fill[v] > VIEW_QUEUE) begin
        fail($sformatf("view %0d queue holds %0d beats", v, queue_fill[v]));
      end
      bc_credit[v] = free_now;
      if (bc_valid[v] && bc_kind[v] != KIND_CONFIG) begin
        beat_in_triangle[v] = (beat_in_triangle[v] + 1) % 3;
        if (beat_in_triangle[v] == 0) begin
          completion_time[v].push_back(cycle + $urandom_range(60, 5));
        end
      end
      if (completion_time[v].size() > 0 && completion_time[v][0] <= cycle) begin
        void'(completion_time[v].pop_front());
        done_count[v] = done_count[v] + 1;
      end
    end
  end

  // broadcast checks
  always @(negedge clk) begin
    if (rst_n && u_assembler.issue_any && !htree_on) begin
      fail("beat issued with the h-tree clock stopped");
    end
    if (bc_valid != 4'd0 && bc_valid != 4'hf) begin
      fail("views out of lockstep");
    end
    if (bc_valid[0]) begin
      for (int v = 1; v < 4; v++) begin
        if (bc_kind[v] !== bc_kind[0] || bc_index[v] !== bc_index[0] || bc_prim[v] !== bc_prim[0]) begin
          fail($sformatf("view %0d got another beat than view 0", v));
        end
      end
      if (bc_kind[0] == KIND_CONFIG) begin
        if (triangle_beat != 0) begin
          fail("configuration beat inside a triangle");
        end
        if (run_length == 0 && expected.size() > 0 && !expected[0].batch_first) begin
          fail("configuration sent inside a batch");
        end
        if (int'(bc_index[0]) != run_length) begin
          fail($sformatf("configuration word %0d, expected %0d", bc_index[0], run_length));
        end
        for (int v = 0; v < 4; v++) begin
          if (bc_position[v][31:0] !== staging_word(v, int'(bc_index[0]))) begin
            fail($sformatf("view %0d configuration word %0d is %h", v, bc_index[0], bc_position[v][31:0]));
          end
        end
        run_length = (run_length + 1) % CFG_WORDS;
        config_beats++;
      end else if (expected.size() == 0) begin
        fail("beat beyond the expected stream");
      end else begin
        beat_t beat;
        beat = expected.pop_front();
        if (run_length != 0) begin
          fail("configuration cut short");
        end
        if (bc_kind[0] !== beat.kind || bc_index[0] !== beat.index || bc_prim[0] !== 8'(beat.prim)) begin
          fail($sformatf("beat kind %0d index %h prim %0d, expected kind %0d index %h prim %0d", bc_kind[0],
                         bc_index[0], bc_prim[0], beat.kind, beat.index, 8'(beat.prim)));
        end
        if (beat.kind == KIND_NEW) begin
          for (int v = 0; v < 4; v++) begin
            if (bc_position[v] !== beat.position) begin
              fail($sformatf("view %0d position of vertex %h", v, beat.index));
            end
          end
        end
        triangle_beat = (triangle_beat + 1) % 3;
        received++;
      end
    end
    if (commit_pending && !batch_open && idx_ready && u_cfg_seq.state == u_cfg_seq.SEND) begin
      fail("index taken while configuration beats are sent");
    end
  end

  // slot release only after every view has finished the batch
  int released = 0;
  int ended = 0;
  int ended_batch [2][$];

  always @(negedge clk) begin
    if (rst_n && indices_end) begin
      ended_batch[indices_slot].push_back(ended);
      ended++;
    end
    for (int s = 0; s < 2; s++) begin
      if (rst_n && slot_release[s]) begin
        int b;
        if (ended_batch[s].size() == 0) begin
          fail($sformatf("slot %0d released with no batch ended", s));
        end else begin
          b = ended_batch[s].pop_front();
          for (int v = 0; v < 4; v++) begin
            if (done_count[v] <= batch_last_prim[b]) begin
              fail($sformatf("slot %0d of batch %0d released before view %0d finished", s, b, v));
            end
          end
        end
        released++;
      end
    end
  end

  initial begin
    build_batches();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    core_up = 1'b1;
    while (expected.size() > 0 || commit_pending || released < BATCHES) begin
      @(negedge clk);
      if (cycle > 400000) begin
        fail($sformatf("stalled with %0d beats missing, %0d batches released", expected.size(), released));
        break;
      end
    end
    repeat (20) @(negedge clk);
    if (discards != 16'(expected_discards)) begin
      fail($sformatf("DISCARDS %0d, expected %0d", discards, expected_discards));
    end
    if (config_beats != CFG_WORDS * commits) begin
      fail($sformatf("%0d configuration beats for %0d commits", config_beats, commits));
    end
    if (assembler_busy || batch_busy) begin
      fail("busy after the last batch");
    end
    $display("%0d beats, %0d discards, %0d commits, %0d cycles", received, expected_discards, commits, cycle);
    if (errors == 0) begin
      $display("UNIT PASS: ccp_top_assembler_tb");
    end else begin
      $fatal(1, "UNIT FAIL: ccp_top_assembler_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
