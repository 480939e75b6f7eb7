module ccp_assembler
  import ccp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_up,
  input  logic              htree_on,
  input  logic              idx_valid,
  output logic              idx_ready,
  input  logic [31:0]       idx_data,
  input  logic              idx_last,
  input  logic [1:0]        slot_closed,
  input  logic [1:0][7:0]   slot_count,
  output logic              indices_end,
  output logic              indices_slot,
  output logic [1:0]        slot_release,
  output logic              read_enable,
  output logic [7:0]        read_address,
  input  logic [127:0]      read_data,
  input  logic              commit_pending,
  input  logic              config_valid,
  input  logic [4:0]        config_address,
  output logic              config_taken,
  output logic              config_next,
  output logic [4:0]        config_next_address,
  input  logic [127:0]      config_words,
  output logic              batch_open,
  output logic              triangles_idle,
  output logic [3:0]        bc_valid,
  output logic [3:0][127:0] bc_position,
  output logic [3:0][7:0]   bc_index,
  output logic [3:0][7:0]   bc_prim,
  output logic [3:0][1:0]   bc_kind,
  input  logic [3:0]        bc_credit,
  input  logic [3:0][7:0]   done_prims,
  output logic [15:0]       discards,
  output logic              busy
);

  // index link
  logic        accept_slot;
  logic        push;
  logic        end_now;
  logic        source_next;
  logic        open_next;
  logic [1:0]  occupancy_next;

  // index skid
  logic        head_valid;
  logic [31:0] head_index;
  logic        head_last;
  logic        head_slot;
  logic        back_valid;
  logic [31:0] back_index;
  logic        back_last;
  logic        back_slot;
  logic        head_load;
  logic        take;

  // triangle collector
  logic [1:0]  collect_count;
  logic [6:0]  first_index;
  logic [6:0]  second_index;
  logic        first_ok;
  logic        second_ok;
  logic        head_in_range;
  logic        completes;

  // formed triangle, before the sent-vertex lookup
  logic            formed_valid;
  logic [2:0][6:0] formed_index;
  logic            formed_ok;
  logic            formed_last;
  logic            formed_slot;
  logic [2:0]      formed_new;
  logic            formed_moving;
  logic            formed_accept;

  // batch bookkeeping
  logic [1:0][127:0] sent;
  logic [7:0]        prim_count;
  logic              batch_has_prim;
  logic [7:0]        batch_last_prim;
  logic              has_after;
  logic [7:0]        last_after;
  logic [1:0]        release_wait;
  logic [1:0][7:0]   release_prim;
  logic [1:0]        release_now;
  logic [1:0]        views_done;

  // triangle being issued
  logic            current_valid;
  logic [2:0][6:0] current_index;
  logic [2:0]      current_new;
  logic            current_slot;
  logic [7:0]      current_prim;
  logic [1:0]      current_beat;
  logic            current_free;
  logic            beat_new;
  logic [6:0]      beat_index;

  // issue and credits
  logic            can_issue;
  logic            issue_config;
  logic            issue_triangle;
  logic            issue_any;
  logic [3:0][2:0] credit_count;
  logic [3:0][2:0] credit_next;
  logic [3:0]      credit_return;
  logic            credit_ok;
  logic            credits_full;

  // broadcast pipeline: issue, SRAM read, SRAM output, center
  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic [7:0]   issue_index;
  logic [7:0]   issue_prim;
  logic         read_valid;
  logic [1:0]   read_kind;
  logic [7:0]   read_index;
  logic [7:0]   read_prim;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [7:0]   out_index;
  logic [7:0]   out_prim;
  logic [127:0] out_position;

  // index link
  assign push = idx_valid && idx_ready;
  assign end_now = push && idx_last;
  assign indices_end = end_now;
  assign indices_slot = accept_slot;
  assign source_next = end_now ? slot_closed[!accept_slot] : slot_closed[accept_slot];
  assign open_next = push ? !idx_last : batch_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_slot <= 1'b0;
      batch_open <= 1'b0;
    end else begin
      batch_open <= open_next;
      if (end_now) begin
        accept_slot <= !accept_slot;
      end
    end
  end

  // index skid
  assign head_load = take || !head_valid;
  assign occupancy_next = 2'(head_valid) + 2'(back_valid) + 2'(push) - 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
      idx_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= back_valid || push;
        back_valid <= back_valid && push;
      end else begin
        back_valid <= back_valid || push;
      end
      idx_ready <= core_up && occupancy_next < 2'd2 && source_next && !(commit_pending && !open_next);
    end
  end

  // The data registers load on idx_valid alone, without idx_ready, to keep
  // the late input off a deep enable.
  always_ff @(posedge clk) begin
    if (head_load && back_valid) begin
      head_index <= back_index;
      head_last <= back_last;
      head_slot <= back_slot;
    end else if (head_load && idx_valid) begin
      head_index <= idx_data;
      head_last <= idx_last;
      head_slot <= accept_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (idx_valid && (!back_valid || head_load)) begin
      back_index <= idx_data;
      back_last <= idx_last;
      back_slot <= accept_slot;
    end
  end

  // triangle collector
  assign head_in_range = head_index[31:7] == 25'd0 && {1'b0, head_index[6:0]} < slot_count[head_slot];
  assign completes = head_last || collect_count == 2'd2;
  assign take = head_valid && (!completes || !formed_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_count <= '0;
    end else if (take && completes) begin
      collect_count <= '0;
    end else if (take) begin
      collect_count <= collect_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !completes && collect_count == 2'd0) begin
      first_index <= head_index[6:0];
      first_ok <= head_in_range;
    end
    if (take && !completes && collect_count == 2'd1) begin
      second_index <= head_index[6:0];
      second_ok <= head_in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed_valid <= 1'b0;
    end else if (take && completes) begin
      formed_valid <= 1'b1;
    end else if (formed_moving) begin
      formed_valid <= 1'b0;
    end
  end

  // An incomplete last triangle is formed too, only to be discarded.
  always_ff @(posedge clk) begin
    if (take && completes) begin
      formed_index <= {head_index[6:0], second_index, first_index};
      formed_ok <= collect_count == 2'd2 && first_ok && second_ok && head_in_range;
      formed_last <= head_last;
      formed_slot <= head_slot;
    end
  end

  // sent-vertex lookup
  assign formed_new[0] = !sent[formed_slot][formed_index[0]];
  assign formed_new[1] = !sent[formed_slot][formed_index[1]] && formed_index[1] != formed_index[0];
  assign formed_new[2] = !sent[formed_slot][formed_index[2]] && formed_index[2] != formed_index[0]
                         && formed_index[2] != formed_index[1];
  assign formed_moving = formed_valid && (!formed_ok || current_free);
  assign formed_accept = formed_moving && formed_ok;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < BATCH_VERTICES; i++) begin
        if (!rst_n || slot_release[s]) begin
          sent[s][i] <= 1'b0;
        end else if (formed_accept && formed_slot == 1'(s) && formed_index[0] == 7'(i)) begin
          sent[s][i] <= 1'b1;
        end else if (formed_accept && formed_slot == 1'(s) && formed_index[1] == 7'(i)) begin
          sent[s][i] <= 1'b1;
        end else if (formed_accept && formed_slot == 1'(s) && formed_index[2] == 7'(i)) begin
          sent[s][i] <= 1'b1;
        end
      end
    end
  end

  // primitive IDs, for broadcast triangles only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_count <= '0;
    end else if (formed_accept) begin
      prim_count <= prim_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards <= '0;
    end else if (formed_moving && !formed_ok && discards != 16'hffff) begin
      discards <= discards + 16'd1;
    end
  end

  // last broadcast primitive of each batch
  assign has_after = batch_has_prim || formed_ok;
  assign last_after = formed_ok ? prim_count : batch_last_prim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_has_prim <= 1'b0;
    end else if (formed_moving) begin
      batch_has_prim <= has_after && !formed_last;
    end
  end

  always_ff @(posedge clk) begin
    if (formed_moving) begin
      batch_last_prim <= last_after;
    end
  end

  // A slot is released once every view has written the last result beat of
  // the batch's last broadcast primitive, or at once if it broadcast none.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      views_done[s] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (done_prims[v] - release_prim[s] - 8'd1 >= 8'd128) begin
          views_done[s] = 1'b0;
        end
      end
      release_now[s] = formed_moving && formed_last && !has_after && formed_slot == 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        release_wait[s] <= 1'b0;
        slot_release[s] <= 1'b0;
      end else begin
        slot_release[s] <= release_now[s] || (release_wait[s] && views_done[s]);
        if (formed_moving && formed_last && has_after && formed_slot == 1'(s)) begin
          release_wait[s] <= 1'b1;
        end else if (views_done[s]) begin
          release_wait[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (formed_moving && formed_last && has_after && formed_slot == 1'(s)) begin
        release_prim[s] <= last_after;
      end
    end
  end

  // triangle being issued
  assign current_free = !current_valid || (issue_triangle && current_beat == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat <= '0;
    end else if (formed_accept) begin
      current_valid <= 1'b1;
      current_beat <= '0;
    end else if (issue_triangle && current_beat == 2'd2) begin
      current_valid <= 1'b0;
    end else if (issue_triangle) begin
      current_beat <= current_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (formed_accept) begin
      current_index <= formed_index;
      current_new <= formed_new;
      current_slot <= formed_slot;
      current_prim <= prim_count;
    end
  end

  // A beat leaves only with the h-tree clock already running and a credit
  // held for every view, so the four views stay in lockstep.
  assign can_issue = htree_on && credit_ok;
  assign issue_config = can_issue && config_valid;
  assign issue_triangle = can_issue && current_valid && !config_valid;
  assign issue_any = issue_config || issue_triangle;
  assign config_taken = issue_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bc_credit;
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      credit_next[v] = credit_count[v] - 3'(issue_any) + 3'(credit_return[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= {4{3'(VIEW_QUEUE)}};
      credit_ok <= 1'b1;
    end else begin
      credit_count <= credit_next;
      credit_ok <= credit_next[0] != 3'd0 && credit_next[1] != 3'd0 && credit_next[2] != 3'd0
                   && credit_next[3] != 3'd0;
    end
  end

  assign credits_full = credit_count == {4{3'(VIEW_QUEUE)}};

  // issue stage, which addresses the batch SRAMs
  always_comb begin
    case (current_beat)
      2'd0: begin
        beat_new = current_new[0];
        beat_index = current_index[0];
      end
      2'd1: begin
        beat_new = current_new[1];
        beat_index = current_index[1];
      end
      default: begin
        beat_new = current_new[2];
        beat_index = current_index[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_config) begin
      issue_kind <= KIND_CONFIG;
      issue_index <= {3'd0, config_address};
      issue_prim <= '0;
    end else if (issue_triangle) begin
      issue_kind <= beat_new ? KIND_NEW : KIND_REUSED;
      issue_index <= {current_slot, beat_index};
      issue_prim <= current_prim;
    end
  end

  assign read_enable = issue_valid && issue_kind == KIND_NEW;
  assign read_address = issue_index;

  // the staging word multiplexer follows the beat into the next stage
  assign config_next = issue_valid && issue_kind == KIND_CONFIG;
  assign config_next_address = issue_index[4:0];

  // SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_kind <= issue_kind;
      read_index <= issue_index;
      read_prim <= issue_prim;
    end
  end


  // SRAM output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      out_kind <= read_kind;
      out_index <= read_index;
      out_prim <= read_prim;
    end
    if (read_valid && read_kind == KIND_CONFIG) begin
      out_position <= config_words;
    end else if (read_valid && read_kind == KIND_NEW) begin
      out_position <= read_data;
    end
  end

  // One center register copy per view, so that each drives one view. A
  // configuration beat carries that view's own word in bits 31:0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= {4{out_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (out_valid) begin
        bc_kind[v] <= out_kind;
        bc_index[v] <= out_index;
        bc_prim[v] <= out_prim;
      end
      if (out_valid && out_kind != KIND_REUSED) begin
        bc_position[v][127:32] <= out_position[127:32];
        bc_position[v][31:0] <= out_kind == KIND_CONFIG ? out_position[32*v +: 32] : out_position[31:0];
      end
    end
  end

  assign triangles_idle = !head_valid && !back_valid && collect_count == 2'd0 && !formed_valid
                          && !current_valid;
  assign busy = !triangles_idle || issue_valid || read_valid || out_valid || (|bc_valid) || !credits_full;

endmodule
