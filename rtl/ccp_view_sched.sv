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

  // Words of a compute slot that the operations p0 p1 p2 c0 c1 c2 d0 d1 d
  // read: w for a, y for b and s for c. The lane gives the same bits with a
  // and b swapped, so a always comes from w or x and b from y or a partial
  // result, which keeps the operand multiplexers narrow. d0, d1 and d read x0,
  // x1 and x2 for a and s0, s1 and s2 for b, so their op bits enable both.
  function automatic logic [2:0] w_words(input logic [DET_OPS-1:0] op);
    return {op[1] | op[3], op[0] | op[5], op[2] | op[4]};
  endfunction

  function automatic logic [2:0] y_words(input logic [DET_OPS-1:0] op);
    return {op[0] | op[4], op[2] | op[3], op[1] | op[5]};
  endfunction

  function automatic logic [2:0] s_words(input logic [DET_OPS-1:0] op);
    return {op[5], op[4], op[3] | op[7] | op[8]};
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
  logic [COMPUTES-1:0]                   slot_start;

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
  logic [LANES-1:0][GROUPS-1:0]          pick_first;
  logic [LANES-1:0][GROUPS-1:0]          pick_second;
  logic [GROUPS-1:0][DET_OPS-1:0]        first_op;
  logic [GROUPS-1:0][DET_OPS-1:0]        second_op;
  logic [GROUPS-1:0][DET_OPS-1:0]        picked;

  logic [LANES-1:0]                      pick_valid;
  logic [LANES-1:0][3:0]                 pick_row;
  logic [LANES-1:0][3:0]                 pick_step;
  logic [LANES-1:0][TRANSFORMS-1:0][3:0] pick_sum;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   pick_w;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   pick_x;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   pick_y;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   pick_s;
  logic [LANES-1:0]                      select_valid;
  logic [LANES-1:0][TRANSFORMS-1:0]      select_transform;
  logic [LANES-1:0][COMPUTES-1:0]        select_compute;
  logic [LANES-1:0][3:0]                 select_row;
  logic [LANES-1:0][3:0]                 select_step;
  logic [LANES-1:0][TRANSFORMS-1:0][3:0] select_sum;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_w;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_x;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_y;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_s;
  logic [LANES-1:0]                      select_c_zero;
  logic [LANES-1:0]                      select_c_negate;
  logic [LANES-1:0][TAG_WIDTH-1:0]       select_tag;
  logic [TRANSFORMS-1:0][3:0][1:0]       chain_step;
  logic [LANES-1:0][2:0]                 flight_valid;
  logic [LANES-1:0][2:0][TAG_WIDTH-1:0]  flight_tag;
  logic [LANES-1:0][TRANSFORMS-1:0][3:0] chain_result;
  logic [LANES-1:0][COMPUTES-1:0][2:0]   partial_result;
  logic [LANES-1:0][LANES-1:0]           b_bypass;
  logic [LANES-1:0][LANES-1:0]           c_bypass;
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
  assign start = eligible != '0 && compute_busy != '1;

  // The lowest free slot is found one-hot, with no slot number between, which
  // shortens the start enables of the slot registers.
  always_comb begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      logic [COMPUTES-1:0] lower;
      lower = COMPUTES'((1 << slot) - 1);
      slot_start[slot] = start && !compute_busy[slot] && (compute_busy & lower) == lower;
    end
  end

  // compute slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (!rst_n) begin
        compute_busy[slot] <= 1'b0;
      end else if (slot_start[slot]) begin
        compute_busy[slot] <= 1'b1;
      end else if (freed[slot]) begin
        compute_busy[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (slot_start[slot]) begin
        compute_entry[slot] <= start_entry;
        compute_index[slot] <= table_index[start_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < COMPUTES; slot++) begin
      if (!rst_n || slot_start[slot]) begin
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
        if (!rst_n || slot_start[slot]) begin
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
        end else if (slot_start[slot]) begin
          older[slot][other] <= 1'b0;
        end else if (slot_start[other]) begin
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
    .ready       (groups),
    .ahead       (ahead),
    .pick_group  (pick_group),
    .pick_first  (pick_first),
    .pick_second (pick_second),
    .first       (first_op),
    .second      (second_op),
    .picked      (picked)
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

  // The operand multiplexers are enabled from registers that load the pick
  // one-hot: the row, step and chain of a transform and the words that a
  // determinant operation reads in its slot. Each is formed from the late lane
  // condition of the picker and the early first or second operation of the
  // group, so it is no later than a pick bit, and the operand read decodes
  // nothing. A chain's step count moves only in the cycle after its operation
  // is picked, so the count beside the pick is the step of that operation.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick_valid[lane] = pick_group[lane] != '0;
      pick_row[lane] = '0;
      pick_step[lane] = '0;
      for (int slot = 0; slot < TRANSFORMS; slot++) begin
        logic [3:0] first_step;
        logic [3:0] second_step;
        first_step = '0;
        second_step = '0;
        for (int row = 0; row < 4; row++) begin
          if (first_op[slot][row]) begin
            first_step[chain_step[slot][row]] = 1'b1;
          end
          if (second_op[slot][row]) begin
            second_step[chain_step[slot][row]] = 1'b1;
          end
        end
        pick_sum[lane][slot] = (pick_first[lane][slot] ? first_op[slot][3:0] : 4'b0000)
                             | (pick_second[lane][slot] ? second_op[slot][3:0] : 4'b0000);
        pick_row[lane] = pick_row[lane] | pick_sum[lane][slot];
        pick_step[lane] = pick_step[lane] | (pick_first[lane][slot] ? first_step : 4'b0000)
                        | (pick_second[lane][slot] ? second_step : 4'b0000);
      end
      for (int slot = 0; slot < COMPUTES; slot++) begin
        logic                 take_first;
        logic                 take_second;
        logic [DET_OPS-1:0]   first;
        logic [DET_OPS-1:0]   second;
        take_first = pick_first[lane][TRANSFORMS + slot];
        take_second = pick_second[lane][TRANSFORMS + slot];
        first = first_op[TRANSFORMS + slot];
        second = second_op[TRANSFORMS + slot];
        pick_w[lane][slot] = (take_first ? w_words(first) : 3'b000) | (take_second ? w_words(second) : 3'b000);
        pick_x[lane][slot] = (take_first ? first[8:6] : 3'b000) | (take_second ? second[8:6] : 3'b000);
        pick_y[lane][slot] = (take_first ? y_words(first) : 3'b000) | (take_second ? y_words(second) : 3'b000);
        pick_s[lane][slot] = (take_first ? s_words(first) : 3'b000) | (take_second ? s_words(second) : 3'b000);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
    end else begin
      select_valid <= pick_valid;
    end
  end

  // loaded every cycle, which keeps the late pick off an enable
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_transform[lane] <= pick_group[lane][TRANSFORMS-1:0];
      select_compute[lane] <= pick_group[lane][GROUPS-1:TRANSFORMS];
    end
    select_row <= pick_row;
    select_step <= pick_step;
    select_sum <= pick_sum;
    select_w <= pick_w;
    select_x <= pick_x;
    select_y <= pick_y;
    select_s <= pick_s;
  end

  // step of each chain
  always_comb begin
    for (int slot = 0; slot < TRANSFORMS; slot++) begin
      for (int row = 0; row < 4; row++) begin
        chain_step[slot][row] = transform_next[slot][row][1:0];
      end
    end
  end

  // Lane tags of the selected operations and the form of c, taken from the
  // enables. A p or c operation writes the word of its slot that neither its
  // w nor its y comes from, d0 and d1 write word 0, and d the determinant. A
  // freed slot keeps its entry until it starts again.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0]            row;
      logic [1:0]            step;
      logic [SLOT_BITS-1:0]  slot;
      logic [ENTRY_BITS-1:0] entry;
      logic [2:0]            w_read;
      logic [2:0]            x_read;
      logic [2:0]            y_read;
      logic [2:0]            s_read;
      logic [2:0]            destination;
      row = {select_row[lane][3] | select_row[lane][2], select_row[lane][3] | select_row[lane][1]};
      step = {select_step[lane][3] | select_step[lane][2], select_step[lane][3] | select_step[lane][1]};
      slot = '0;
      entry = '0;
      w_read = '0;
      x_read = '0;
      y_read = '0;
      s_read = '0;
      for (int other = 0; other < COMPUTES; other++) begin
        if (select_compute[lane][other]) begin
          slot = slot | SLOT_BITS'(other);
          entry = entry | compute_entry[other];
        end
        w_read = w_read | select_w[lane][other];
        x_read = x_read | select_x[lane][other];
        y_read = y_read | select_y[lane][other];
        s_read = s_read | select_s[lane][other];
      end
      destination = (w_read != '0) ? ~(w_read | y_read) : 3'b001;
      if (select_transform[lane] != '0) begin
        select_tag[lane] = transform_tag(select_transform[lane][1], row, step);
        select_c_zero[lane] = select_step[lane][0];
        select_c_negate[lane] = 1'b0;
      end else begin
        if (x_read[2]) begin
          select_tag[lane] = {TAG_FINAL, (TAG_WIDTH - 2 - ENTRY_BITS)'(0), entry};
        end else begin
          select_tag[lane] = partial_tag(slot, {destination[2], destination[1]});
        end
        select_c_zero[lane] = s_read == '0;
        select_c_negate[lane] = s_read != '0 && x_read == '0;
      end
    end
  end

  // Copies of the lane tags follow the first three lane stages, so that the
  // result that reaches a lane output is known a cycle ahead and its
  // destination can be registered. This takes the tag compare off the bypass
  // and relies on the lanes' fixed latency of four cycles, as DEPENDENT_WAIT
  // does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        flight_valid[lane] <= {flight_valid[lane][1:0], lane_valid[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      flight_tag[lane] <= {flight_tag[lane][1:0], lane_tag[lane]};
    end
  end

  // The step of a transform result is not compared. A chain has one operation
  // in flight and a slot is taken again only after its last result, so a
  // result of the chain on a lane output is always the step before the
  // selected one.
  always_ff @(posedge clk) begin
    for (int source = 0; source < LANES; source++) begin
      logic [TAG_WIDTH-1:0] tag;
      tag = flight_tag[source][2];
      for (int slot = 0; slot < TRANSFORMS; slot++) begin
        for (int row = 0; row < 4; row++) begin
          logic [TAG_WIDTH-1:0] chain;
          chain = transform_tag(slot[0], row[1:0], 2'd0);
          if (!rst_n) begin
            chain_result[source][slot][row] <= 1'b0;
          end else begin
            chain_result[source][slot][row] <= flight_valid[source][2] && tag[TAG_WIDTH-1:2] == chain[TAG_WIDTH-1:2];
          end
        end
      end
      for (int slot = 0; slot < COMPUTES; slot++) begin
        for (int word = 0; word < 3; word++) begin
          if (!rst_n) begin
            partial_result[source][slot][word] <= 1'b0;
          end else begin
            partial_result[source][slot][word] <= flight_valid[source][2] && tag == partial_tag(SLOT_BITS'(slot), word[1:0]);
          end
        end
      end
    end
  end

  // lane results that the selected operations take
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source = 0; source < LANES; source++) begin
        b_bypass[lane][source] = (select_x[lane] & partial_result[source]) != '0;
        c_bypass[lane][source] = (select_s[lane] & partial_result[source]) != '0
                              || (select_sum[lane] & chain_result[source]) != '0;
      end
    end
  end

  ccp_view_sched_operand #(
    .LANES     (LANES),
    .COMPUTES  (COMPUTES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_operand (
    .clk              (clk),
    .rst_n            (rst_n),
    .select_valid     (select_valid),
    .select_transform (select_transform),
    .select_row       (select_row),
    .select_step      (select_step),
    .select_sum       (select_sum),
    .select_w         (select_w),
    .select_x         (select_x),
    .select_y         (select_y),
    .select_s         (select_s),
    .select_c_zero    (select_c_zero),
    .select_c_negate  (select_c_negate),
    .select_tag       (select_tag),
    .matrix           (matrix),
    .position         (transform_position),
    .sum              (transform_sum),
    .vertex_x         (vertex_x),
    .vertex_y         (vertex_y),
    .vertex_w         (vertex_w),
    .partial          (partial),
    .b_bypass         (b_bypass),
    .c_bypass         (c_bypass),
    .result_value     (result_value),
    .lane_valid       (lane_valid),
    .lane_a           (lane_a),
    .lane_b           (lane_b),
    .lane_c           (lane_c),
    .lane_tag         (lane_tag),
    .busy             (operand_busy)
  );

  assign busy = transform_busy != '0 || compute_busy != '0 || det_pending != '0 || select_valid != '0 || operand_busy;

endmodule
