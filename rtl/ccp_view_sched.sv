module ccp_view_sched
  import ccp_pkg::*;
#(
  parameter int LANES          = 2,
  parameter int COMPUTES       = 5,
  parameter int WINDOW         = 9,
  parameter int TAG_WIDTH      = 8,
  parameter int ENTRY_BITS     = 4,
  parameter int SLOT_BITS      = 3,
  parameter int READ_TAG_WIDTH = ENTRY_BITS + SLOT_BITS + 2
)(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             head_valid,
  input  logic [127:0]                     head_position,
  input  logic [7:0]                       head_index,
  input  logic [7:0]                       head_prim,
  input  logic [1:0]                       head_kind,
  input  logic [1:0]                       head_vertex,
  output logic                             pop,
  output logic                             config_write,

  input  logic [15:0][31:0]                matrix,

  output logic                             alloc,
  output logic [7:0]                       alloc_prim,
  output logic [2:0][7:0]                  alloc_index,
  input  logic [WINDOW-1:0]                table_from_head,
  input  logic [ENTRY_BITS-1:0]            table_tail,
  input  logic                             table_full,
  input  logic                             table_empty,
  input  logic [WINDOW-1:0][2:0][7:0]      table_index,

  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][31:0]           lane_a,
  output logic [LANES-1:0][31:0]           lane_b,
  output logic [LANES-1:0][31:0]           lane_c,
  output logic [LANES-1:0][TAG_WIDTH-1:0]  lane_tag,
  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][31:0]           result_value,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]  result_tag,

  output logic [LANES-1:0]                 final_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] final_entry,
  output logic [LANES-1:0][31:0]           final_value,

  output logic                             write_request,
  output logic [7:0]                       write_index,
  output logic [127:0]                     write_data,
  input  logic                             write_grant,
  output logic                             cull_request,
  output logic [7:0]                       cull_index,
  output logic [READ_TAG_WIDTH-1:0]        cull_tag,
  input  logic                             cull_grant,
  input  logic                             next_cull,
  input  logic [READ_TAG_WIDTH-1:0]        next_tag,
  input  logic                             read_cull,
  input  logic [READ_TAG_WIDTH-1:0]        read_tag,
  input  logic [127:0]                     read_data,

  output logic                             busy
);

  localparam int TRANSFORMS = 2;
  localparam int DET_OPS    = 9;
  localparam int OP_D       = 8;
  localparam int GROUPS     = TRANSFORMS + COMPUTES;

  // An operation is picked 5 cycles after the one whose result it takes, the
  // lane output being bypassed into the operand registers. The wait counts 3
  // because it starts a cycle after the pick and readiness is set a cycle ahead.
  localparam logic [2:0] DEPENDENT_WAIT = 3'd3;

  // lane tags: kind, then slot and word, or the window entry of a finished determinant
  localparam logic [1:0] TAG_TRANSFORM = 2'd1;
  localparam logic [1:0] TAG_PARTIAL   = 2'd2;
  localparam logic [1:0] TAG_FINAL     = 2'd3;

  function automatic logic [ENTRY_BITS-1:0] first_entry(input logic [WINDOW-1:0] bits);
    logic [ENTRY_BITS-1:0] result;
    result = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (bits[entry]) begin
        result = ENTRY_BITS'(entry);
      end
    end
    return result;
  endfunction

  function automatic logic [SLOT_BITS-1:0] first_slot(input logic [COMPUTES-1:0] bits);
    logic [SLOT_BITS-1:0] result;
    result = '0;
    for (int slot = COMPUTES - 1; slot >= 0; slot--) begin
      if (bits[slot]) begin
        result = SLOT_BITS'(slot);
      end
    end
    return result;
  endfunction

  function automatic logic [TAG_WIDTH-1:0] partial_tag(input logic [SLOT_BITS-1:0] slot, input logic [1:0] word);
    return {TAG_PARTIAL, (TAG_WIDTH - 4 - SLOT_BITS)'(0), slot, word};
  endfunction

  function automatic logic [TAG_WIDTH-1:0] transform_tag(input logic slot, input logic [1:0] row, input logic [1:0] step);
    return {TAG_TRANSFORM, (TAG_WIDTH - 7)'(0), slot, row, step};
  endfunction

  logic                                  head_new;
  logic                                  head_config;
  logic                                  head_closes;
  logic                                  take_vertex;
  logic                                  take_new;
  logic                                  view_idle;

  logic [TRANSFORMS-1:0]                 transform_busy;
  logic [TRANSFORMS-1:0][7:0]            transform_index;
  logic [TRANSFORMS-1:0][3:0][31:0]      transform_position;
  logic [TRANSFORMS-1:0][3:0][31:0]      transform_sum;
  logic [TRANSFORMS-1:0][3:0][2:0]       transform_next;
  logic [TRANSFORMS-1:0][3:0][2:0]       transform_timer;
  logic [TRANSFORMS-1:0][3:0]            transform_done;
  logic [TRANSFORMS-1:0][3:0]            transform_soon;
  logic [TRANSFORMS-1:0][3:0]            transform_ready;
  logic [TRANSFORMS-1:0][3:0]            transform_picked;
  logic [TRANSFORMS-1:0][3:0]            transform_issued;
  logic [TRANSFORMS-1:0]                 complete;
  logic                                  new_slot;
  logic                                  write_slot;
  logic [TRANSFORMS-1:0]                 written;
  logic [TRANSFORMS-1:0]                 index_match;
  logic [TRANSFORMS-1:0]                 vertex_wait;
  logic [TRANSFORMS-1:0]                 assembly_wait;
  logic [1:0][7:0]                       assembly_index;

  logic [WINDOW-1:0]                     det_pending;
  logic [WINDOW-1:0][TRANSFORMS-1:0]     det_wait;
  logic [WINDOW-1:0]                     eligible;
  logic [WINDOW-1:0]                     eligible_later;
  logic                                  start;
  logic [ENTRY_BITS-1:0]                 start_entry;
  logic [SLOT_BITS-1:0]                  start_slot;

  logic [COMPUTES-1:0]                   compute_busy;
  logic [COMPUTES-1:0][ENTRY_BITS-1:0]   compute_entry;
  logic [COMPUTES-1:0][2:0][7:0]         compute_index;
  logic [COMPUTES-1:0][1:0]              compute_reads;
  logic [COMPUTES-1:0][2:0]              compute_present;
  logic [COMPUTES-1:0][DET_OPS-1:0]      compute_issued;
  logic [COMPUTES-1:0][2:0][2:0]         compute_timer;
  logic [COMPUTES-1:0][COMPUTES-1:0]     older;
  logic [COMPUTES-1:0][2:0][31:0]        vertex_x;
  logic [COMPUTES-1:0][2:0][31:0]        vertex_y;
  logic [COMPUTES-1:0][2:0][31:0]        vertex_w;
  logic [COMPUTES-1:0][2:0][31:0]        partial;

  logic [COMPUTES-1:0][DET_OPS-1:0]      det_soon;
  logic [COMPUTES-1:0][DET_OPS-1:0]      det_ready;
  logic [COMPUTES-1:0][DET_OPS-1:0]      det_picked;
  logic [COMPUTES-1:0][DET_OPS-1:0]      det_issued;
  logic [COMPUTES-1:0]                   wants_read;
  logic [COMPUTES-1:0]                   oldest_read;
  logic [COMPUTES-1:0]                   freed;
  logic [SLOT_BITS-1:0]                  cull_slot;

  logic [GROUPS-1:0][DET_OPS-1:0]        groups;
  logic [GROUPS-1:0][GROUPS-1:0]         ahead;
  logic [LANES-1:0][GROUPS-1:0]          pick_group;
  logic [LANES-1:0][DET_OPS-1:0]         pick_ops;
  logic [GROUPS-1:0][DET_OPS-1:0]        picked;

  logic [LANES-1:0]                      pick_valid;
  logic [LANES-1:0]                      pick_transform;
  logic [LANES-1:0]                      pick_transform_slot;
  logic [LANES-1:0][SLOT_BITS-1:0]       pick_slot;
  logic [LANES-1:0][DET_OPS-1:0]         pick_op;
  logic [LANES-1:0]                      select_valid;
  logic [LANES-1:0]                      select_transform;
  logic [LANES-1:0]                      select_transform_slot;
  logic [LANES-1:0][1:0]                 select_row;
  logic [LANES-1:0][1:0]                 select_step;
  logic [LANES-1:0][SLOT_BITS-1:0]       select_slot;
  logic [LANES-1:0][DET_OPS-1:0]         select_op;
  logic [LANES-1:0][TAG_WIDTH-1:0]       select_tag;
  logic [LANES-1:0]                      select_b_bypass;
  logic [LANES-1:0][TAG_WIDTH-1:0]       select_b_source;
  logic [LANES-1:0]                      select_c_zero;
  logic [LANES-1:0]                      select_c_negate;
  logic [LANES-1:0][TAG_WIDTH-1:0]       select_c_source;
  logic                                  operand_busy;

  // queue head
  assign head_new = head_kind == KIND_NEW;
  assign head_config = head_kind == KIND_CONFIG;
  assign head_closes = head_vertex == 2'd2;
  assign new_slot = transform_busy[0];
  assign view_idle = table_empty && transform_busy == '0;

  always_comb begin
    if (!head_valid) begin
      pop = 1'b0;
    end else if (head_config) begin
      pop = view_idle;
    end else begin
      pop = (!head_new || transform_busy != '1) && (!head_closes || !table_full);
    end
  end

  assign config_write = pop && head_config;
  assign take_vertex = pop && !head_config;
  assign take_new = take_vertex && head_new;
  assign alloc = take_vertex && head_closes;
  assign alloc_prim = head_prim;
  assign alloc_index = {head_index, assembly_index[1], assembly_index[0]};

  // scoreboard: a reused vertex waits for a transform of its index still in a slot
  always_comb begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      index_match[slot] = transform_busy[slot] && transform_index[slot] == head_index && !written[slot];
    end
    if (head_new) begin
      vertex_wait = new_slot ? 2'b10 : 2'b01;
    end else begin
      vertex_wait = index_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_wait <= '0;
    end else if (take_vertex && head_vertex == 2'd0) begin
      assembly_wait <= vertex_wait;
    end else if (take_vertex) begin
      assembly_wait <= (assembly_wait & ~written) | vertex_wait;
    end else begin
      assembly_wait <= assembly_wait & ~written;
    end
  end

  always_ff @(posedge clk) begin
    if (take_vertex && head_vertex == 2'd0) begin
      assembly_index[0] <= head_index;
    end
    if (take_vertex && head_vertex == 2'd1) begin
      assembly_index[1] <= head_index;
    end
  end

  // transform slots
  assign written = write_grant ? (write_slot ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      if (!rst_n) begin
        transform_busy[slot] <= 1'b0;
      end else if (take_new && new_slot == slot[0]) begin
        transform_busy[slot] <= 1'b1;
      end else if (written[slot]) begin
        transform_busy[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      if (take_new && new_slot == slot[0]) begin
        transform_index[slot] <= head_index;
        transform_position[slot] <= head_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      for (int row = 0; row < 4; row++) begin
        if (!rst_n || (take_new && new_slot == slot[0])) begin
          transform_next[slot][row] <= '0;
          transform_timer[slot][row] <= '0;
        end else if (transform_issued[slot][row]) begin
          transform_next[slot][row] <= transform_next[slot][row] + 3'd1;
          transform_timer[slot][row] <= DEPENDENT_WAIT;
        end else if (transform_timer[slot][row] != '0) begin
          transform_timer[slot][row] <= transform_timer[slot][row] - 3'd1;
        end
      end
    end
  end

  // Readiness is registered: an operation is marked ready a cycle ahead and
  // unmarked in the cycle in which it is picked.
  always_comb begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      for (int row = 0; row < 4; row++) begin
        if (take_new && new_slot == slot[0]) begin
          transform_soon[slot][row] = 1'b1;
        end else begin
          transform_soon[slot][row] = transform_busy[slot] && transform_next[slot][row] != 3'd4
                                   && transform_timer[slot][row] <= 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_ready <= '0;
    end else begin
      transform_ready <= transform_soon & ~transform_picked & ~transform_issued;
    end
  end

  // lane results
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && result_tag[lane][TAG_WIDTH-1 -: 2] == TAG_TRANSFORM) begin
        transform_sum[result_tag[lane][4]][result_tag[lane][3:2]] <= result_value[lane];
      end
      if (result_valid[lane] && result_tag[lane][TAG_WIDTH-1 -: 2] == TAG_PARTIAL) begin
        partial[result_tag[lane][SLOT_BITS+1:2]][result_tag[lane][1:0]] <= result_value[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      for (int row = 0; row < 4; row++) begin
        if (!rst_n || (take_new && new_slot == slot[0])) begin
          transform_done[slot][row] <= 1'b0;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (result_valid[lane] && result_tag[lane] == transform_tag(slot[0], row[1:0], 2'd3)) begin
              transform_done[slot][row] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      final_valid[lane] = result_valid[lane] && result_tag[lane][TAG_WIDTH-1 -: 2] == TAG_FINAL;
      final_entry[lane] = result_tag[lane][ENTRY_BITS-1:0];
      final_value[lane] = result_value[lane];
    end
  end

  // store write of a finished transform
  always_comb begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      complete[slot] = transform_busy[slot] && transform_done[slot] == 4'hf;
    end
  end

  assign write_request = complete != '0;
  assign write_slot = !complete[0];
  assign write_index = transform_index[write_slot];
  assign write_data = transform_sum[write_slot];

  // determinant tasks waiting in the window
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (!rst_n) begin
        det_pending[entry] <= 1'b0;
      end else if (alloc && table_tail == ENTRY_BITS'(entry)) begin
        det_pending[entry] <= 1'b1;
      end else if (start && start_entry == ENTRY_BITS'(entry)) begin
        det_pending[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (alloc && table_tail == ENTRY_BITS'(entry)) begin
        det_wait[entry] <= (assembly_wait & ~written) | vertex_wait;
      end else begin
        det_wait[entry] <= det_wait[entry] & ~written;
      end
    end
  end

  // the oldest task whose vertices are in the store takes a free compute slot
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      eligible[entry] = det_pending[entry] && det_wait[entry] == '0;
      eligible_later[entry] = eligible[entry] && table_from_head[entry];
    end
  end

  assign start_entry = (eligible_later != '0) ? first_entry(eligible_later) : first_entry(eligible);
  assign start_slot = first_slot(~compute_busy);
  assign start = eligible != '0 && compute_busy != '1;

  // compute slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (!rst_n) begin
        compute_busy[slot] <= 1'b0;
      end else if (start && start_slot == SLOT_BITS'(slot)) begin
        compute_busy[slot] <= 1'b1;
      end else if (freed[slot]) begin
        compute_busy[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (start && start_slot == SLOT_BITS'(slot)) begin
        compute_entry[slot] <= start_entry;
        compute_index[slot] <= table_index[start_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (!rst_n || (start && start_slot == SLOT_BITS'(slot))) begin
        compute_reads[slot] <= '0;
        compute_present[slot] <= '0;
        compute_issued[slot] <= '0;
      end else begin
        if (cull_grant && cull_slot == SLOT_BITS'(slot)) begin
          compute_reads[slot] <= compute_reads[slot] + 2'd1;
        end
        if (next_cull && next_tag[SLOT_BITS+1:2] == SLOT_BITS'(slot)) begin
          compute_present[slot][next_tag[1:0]] <= 1'b1;
        end
        compute_issued[slot] <= compute_issued[slot] | det_issued[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      for (int word = 0; word < 3; word++) begin
        if (!rst_n || (start && start_slot == SLOT_BITS'(slot))) begin
          compute_timer[slot][word] <= '0;
        end else if (det_issued[slot][word] || det_issued[slot][3 + word]
                     || (word == 0 && (det_issued[slot][6] || det_issued[slot][7]))) begin
          compute_timer[slot][word] <= DEPENDENT_WAIT;
        end else if (compute_timer[slot][word] != '0) begin
          compute_timer[slot][word] <= compute_timer[slot][word] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_cull) begin
      vertex_x[read_tag[SLOT_BITS+1:2]][read_tag[1:0]] <= read_data[31:0];
      vertex_y[read_tag[SLOT_BITS+1:2]][read_tag[1:0]] <= read_data[63:32];
      vertex_w[read_tag[SLOT_BITS+1:2]][read_tag[1:0]] <= read_data[127:96];
    end
  end

  // age order of the compute slots: older[i][j] when slot i started before slot j
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      for (int other = 0; other < COMPUTES; other++) begin
        if (!rst_n) begin
          older[slot][other] <= 1'b0;
        end else if (start && start_slot == SLOT_BITS'(slot)) begin
          older[slot][other] <= 1'b0;
        end else if (start && start_slot == SLOT_BITS'(other)) begin
          older[slot][other] <= compute_busy[slot];
        end
      end
    end
  end

  // store reads of the three vertices, oldest slot first
  always_comb begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      wants_read[slot] = compute_busy[slot] && compute_reads[slot] != 2'd3;
    end
    for (int slot = 0; slot < COMPUTES; slot++) begin
      oldest_read[slot] = wants_read[slot];
      for (int other = 0; other < COMPUTES; other++) begin
        if (wants_read[other] && older[other][slot]) begin
          oldest_read[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    cull_slot = '0;
    cull_index = '0;
    cull_tag = '0;
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (oldest_read[slot]) begin
        cull_slot = SLOT_BITS'(slot);
        cull_index = (compute_reads[slot] == 2'd0) ? compute_index[slot][0]
                   : (compute_reads[slot] == 2'd1) ? compute_index[slot][1] : compute_index[slot][2];
        cull_tag = {compute_entry[slot], SLOT_BITS'(slot), compute_reads[slot]};
      end
    end
  end

  assign cull_request = wants_read != '0;

  // readiness of the determinant operations, a cycle ahead
  always_comb begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      logic [2:0]         present;
      logic [2:0]         settled;
      logic [DET_OPS-1:0] issued;
      present = compute_present[slot];
      if (next_cull && next_tag[SLOT_BITS+1:2] == SLOT_BITS'(slot)) begin
        present[next_tag[1:0]] = 1'b1;
      end
      issued = compute_issued[slot];
      for (int word = 0; word < 3; word++) begin
        settled[word] = compute_timer[slot][word] <= 3'd1;
      end
      det_soon[slot][0] = present[1] && present[2];
      det_soon[slot][1] = present[2] && present[0];
      det_soon[slot][2] = present[0] && present[1];
      det_soon[slot][3] = issued[0] && settled[0];
      det_soon[slot][4] = issued[1] && settled[1];
      det_soon[slot][5] = issued[2] && settled[2];
      det_soon[slot][6] = issued[3] && settled[0];
      det_soon[slot][7] = issued[4] && settled[1] && issued[6] && settled[0];
      det_soon[slot][8] = issued[5] && settled[2] && issued[7] && settled[0];
      det_soon[slot] = det_soon[slot] & ~issued & {DET_OPS{compute_busy[slot]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_ready <= '0;
    end else begin
      det_ready <= det_soon & ~det_picked & ~det_issued;
    end
  end

  // issue: transform slot 0, transform slot 1, then determinants by age
  always_comb begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      groups[slot] = {(DET_OPS - 4)'(0), transform_ready[slot]};
    end
    for (int slot = 0; slot < COMPUTES; slot++) begin
      groups[TRANSFORMS + slot] = det_ready[slot];
    end
    ahead = '0;
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      for (int other = slot + 1; other < GROUPS; other++) begin
        ahead[slot][other] = 1'b1;
      end
    end
    for (int slot = 0; slot < COMPUTES; slot++) begin
      for (int other = 0; other < COMPUTES; other++) begin
        ahead[TRANSFORMS + slot][TRANSFORMS + other] = older[slot][other];
      end
    end
  end

  ccp_view_sched_pick #(
    .LANES  (LANES),
    .GROUPS (GROUPS),
    .WIDTH  (DET_OPS)
  ) u_pick (
    .ready      (groups),
    .ahead      (ahead),
    .pick_group (pick_group),
    .pick_op    (pick_ops),
    .picked     (picked)
  );

  always_comb begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      transform_picked[slot] = picked[slot][3:0];
    end
    for (int slot = 0; slot < COMPUTES; slot++) begin
      det_picked[slot] = picked[TRANSFORMS + slot];
      freed[slot] = det_issued[slot][OP_D];
    end
  end

  // Picks reach the slot state a cycle later, which keeps the state update off
  // the issue loop. The ready bits mask them meanwhile, and the timers start a
  // cycle short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_issued <= '0;
      det_issued <= '0;
    end else begin
      transform_issued <= transform_picked;
      det_issued <= det_picked;
    end
  end

  // descriptors of the picked operations
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_BITS-1:0] slot;
      logic                 transform_slot;
      slot = '0;
      for (int other = 0; other < COMPUTES; other++) begin
        if (pick_group[lane][TRANSFORMS + other]) begin
          slot = SLOT_BITS'(other);
        end
      end
      transform_slot = pick_group[lane][1];
      pick_valid[lane] = pick_group[lane] != '0;
      pick_transform[lane] = pick_group[lane][TRANSFORMS-1:0] != '0;
      pick_transform_slot[lane] = transform_slot;
      pick_slot[lane] = slot;
      pick_op[lane] = pick_ops[lane];
    end
  end

  // registered issue select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
    end else begin
      select_valid <= pick_valid;
    end
  end

  // small enough to load every cycle, which keeps the late pick off an enable
  always_ff @(posedge clk) begin
    select_transform <= pick_transform;
    select_transform_slot <= pick_transform_slot;
    select_slot <= pick_slot;
    select_op <= pick_op;
  end

  // Lane tags and bypass sources of the selected operations. The slot state
  // takes the picks a cycle late, so the chain's step count still stands at the
  // selected step, and a freed slot keeps its entry until it starts again.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_row[lane] = '0;
      for (int row = 0; row < 4; row++) begin
        if (select_op[lane][row]) begin
          select_row[lane] = 2'(row);
        end
      end
      select_step[lane] = transform_next[select_transform_slot[lane]][select_row[lane]][1:0];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_BITS-1:0]  slot;
      logic [ENTRY_BITS-1:0] entry;
      logic [DET_OPS-1:0]    op;
      logic [1:0]            step;
      logic [1:0]            word;
      slot = select_slot[lane];
      op = select_op[lane];
      step = select_step[lane];
      entry = '0;
      for (int other = 0; other < COMPUTES; other++) begin
        if (slot == SLOT_BITS'(other)) begin
          entry = compute_entry[other];
        end
      end
      word = {op[2] | op[5], op[1] | op[4]};
      if (select_transform[lane]) begin
        select_tag[lane] = transform_tag(select_transform_slot[lane], select_row[lane], step);
        select_b_bypass[lane] = 1'b0;
        select_b_source[lane] = '0;
        select_c_zero[lane] = step == 2'd0;
        select_c_negate[lane] = 1'b0;
        select_c_source[lane] = transform_tag(select_transform_slot[lane], select_row[lane], step - 2'd1);
      end else begin
        if (op[OP_D]) begin
          select_tag[lane] = {TAG_FINAL, (TAG_WIDTH - 2 - ENTRY_BITS)'(0), entry};
        end else begin
          select_tag[lane] = partial_tag(slot, word);
        end
        select_b_bypass[lane] = op[6] || op[7] || op[8];
        select_b_source[lane] = partial_tag(slot, {op[8], op[7]});
        select_c_zero[lane] = op[0] || op[1] || op[2] || op[6];
        select_c_negate[lane] = op[3] || op[4] || op[5];
        select_c_source[lane] = partial_tag(slot, {op[5], op[4]});
      end
    end
  end

  ccp_view_sched_operand #(
    .LANES     (LANES),
    .COMPUTES  (COMPUTES),
    .TAG_WIDTH (TAG_WIDTH),
    .SLOT_BITS (SLOT_BITS)
  ) u_operand (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .select_valid          (select_valid),
    .select_transform      (select_transform),
    .select_transform_slot (select_transform_slot),
    .select_row            (select_row),
    .select_step           (select_step),
    .select_slot           (select_slot),
    .select_op             (select_op),
    .select_tag            (select_tag),
    .select_b_bypass       (select_b_bypass),
    .select_b_source       (select_b_source),
    .select_c_zero         (select_c_zero),
    .select_c_negate       (select_c_negate),
    .select_c_source       (select_c_source),
    .matrix                (matrix),
    .position              (transform_position),
    .sum                   (transform_sum),
    .vertex_x              (vertex_x),
    .vertex_y              (vertex_y),
    .vertex_w              (vertex_w),
    .partial               (partial),
    .result_valid          (result_valid),
    .result_value          (result_value),
    .result_tag            (result_tag),
    .lane_valid            (lane_valid),
    .lane_a                (lane_a),
    .lane_b                (lane_b),
    .lane_c                (lane_c),
    .lane_tag              (lane_tag),
    .busy                  (operand_busy)
  );

  assign busy = transform_busy != '0 || compute_busy != '0 || det_pending != '0 || select_valid != '0 || operand_busy;

endmodule
