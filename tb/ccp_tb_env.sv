`timescale 1ns / 1ps

package ccp_tb_env;

  import ccp_tb_fp32::*;
  import ccp_tb_model::*;

  localparam int CASE_WORDS   = 1 << 17;
  localparam int VECTOR_WORDS = 1 << 15;

  localparam int OP_END    = 0;
  localparam int OP_CONFIG = 1;
  localparam int OP_BATCH  = 2;
  localparam int OP_IDLE   = 3;
  localparam int OP_HOLD   = 4;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int ANY     = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  localparam logic [31:0] ONE       = 32'h3F80_0000;
  localparam logic [31:0] THOUSANDTH = 32'h3A83_126F;
  localparam logic [31:0] DEPTH_A   = 32'hBF80_20CD;
  localparam logic [31:0] DEPTH_B   = 32'hBDCD_0148;

  // run state

  string       test_name;
  int          seed;
  bit          failed;
  longint      cycle;
  logic [31:0] random_state;
  event        core_tick;
  event        bus_tick;

  // stimulus and expectations

  typedef struct {
    logic [127:0] data;
    bit           last;
  } position_item_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          first;
    int          batch;
  } index_item_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
    int           prim;
    int           view;
    int           beat;
    int           batch;
  } beat_t;

  position_item_t position_queue[$];
  index_item_t    index_queue[$];
  beat_t          expected_queue[$];
  beat_t          model_output[$];

  // batch table, one entry per batch in push order
  logic [127:0] batch_positions[$];
  logic [31:0]  batch_indices[$];
  int           batch_position_base[$];
  int           batch_position_count[$];
  int           batch_index_base[$];
  int           batch_index_count[$];
  bit           batch_hold_last[$];
  bit           batch_hold_first[$];
  bit           batch_expected[$];

  logic [127:0] scratch_positions[$];
  logic [31:0]  scratch_indices[$];

  // model state
  view_config_t staging[VIEWS];
  view_config_t active[VIEWS];
  logic [31:0]  model_prim;
  int           model_discards;

  // link control and progress
  int     batches_pushed;
  int     batches_opened;
  int     hold_release;
  bit     drive_enable;
  bit     monitor_enable;
  bit     reset_check;
  int     position_gap_percent;
  int     index_gap_percent;
  int     ready_low_percent;
  int     ready_hold_cycles;
  int     checked_beats;
  int     group_beats;
  bit     measure;
  int     measured_prim[$];
  longint measured_cycle[$];
  longint last_beat_cycle;
  longint first_position_cycle;
  longint first_index_cycle;
  realtime first_index_time;

  // probes of the view clocks and of the schedulers' transform order
  int     view_clock_probes[VIEWS];
  longint view_clock_edges[VIEWS];
  int     order_checkers;
  int     order_transforms;
  int     order_slot1_first;

  // cycle counts of the cycle model for a rate run
  logic [31:0] cycle_words[4];

  // bus requests, served by the master process of the testbench
  bit          bus_pending;
  logic [1:0]  bus_trans;
  bit          bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_data;
  logic [2:0]  bus_size;
  bit          bus_at_edge;
  logic [31:0] bus_read_data;
  int          bus_response;
  int          address_waits;

  // case files, in the folder given by +cases=
  string       case_folder;
  logic [31:0] case_words[CASE_WORDS];
  logic [31:0] expected_words[CASE_WORDS];
  logic [31:0] vector_words[VECTOR_WORDS];
  bit          case_close_by_count;

  // Helpers are static methods, so that the simulator builds each of them once instead of
  // copying it into every caller.
  class bench;

    static function void fail(input string message);
      if (failed) return;
      failed = 1'b1;
      $display("%0.3f ns ERROR test=%s: %s", $realtime, test_name, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    static function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function int random_below(input int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    static function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    static function void model_reset();
      for (int view = 0; view < VIEWS; view++) begin
        staging[view] = '0;
        active[view] = '0;
      end
      model_prim = 0;
      model_discards = 0;
    endfunction

    static function bit index_in_range(input logic [31:0] index, input int count);
      return index[31:7] == 0 && int'(index[6:0]) < count;
    endfunction

    // Appends the beats of one batch to model_output.
    static function void compute_batch(input int batch, input view_config_t views[VIEWS]);
      logic [127:0] clip[VIEWS][128];
      bit           transformed[128];
      decision_t    decision[VIEWS];
      logic [31:0]  corner[3];
      logic [3:0]   mask;
      int           count;
      int           total;
      int           base;
      bit           valid;
      beat_t        item;

      count = batch_position_count[batch];
      total = batch_index_count[batch];
      base = batch_index_base[batch];
      for (int index = 0; index < 128; index++) transformed[index] = 1'b0;

      for (int first = 0; first < total; first += 3) begin
        valid = first + 3 <= total;
        for (int corner_number = 0; corner_number < 3 && valid; corner_number++) begin
          corner[corner_number] = batch_indices[base + first + corner_number];
          valid = index_in_range(corner[corner_number], count);
        end
        if (!valid) begin
          model_discards = model_discards + 1;
          continue;
        end

        for (int corner_number = 0; corner_number < 3; corner_number++) begin
          int index;
          index = int'(corner[corner_number][6:0]);
          if (!transformed[index]) begin
            for (int view = 0; view < VIEWS; view++) begin
              clip[view][index] = transform(views[view], batch_positions[batch_position_base[batch] + index]);
            end
            transformed[index] = 1'b1;
          end
        end

        mask = '0;
        for (int view = 0; view < VIEWS; view++) begin
          decision[view] = decide(views[view], clip[view][corner[0][6:0]], clip[view][corner[1][6:0]],
                                  clip[view][corner[2][6:0]]);
          mask[view] = decision[view].keep;
        end

        for (int view = 0; view < VIEWS; view++) begin
          if (!mask[view]) continue;
          item.prim = int'(model_prim);
          item.view = view;
          item.batch = batch;
          item.beat = 0;
          item.last = 1'b0;
          item.data = header(model_prim, view, mask, decision[view]);
          model_output.push_back(item);
          for (int corner_number = 0; corner_number < 3; corner_number++) begin
            item.beat = corner_number + 1;
            item.last = corner_number == 2;
            item.data = clip[view][corner[corner_number][6:0]];
            model_output.push_back(item);
          end
        end
        model_prim = model_prim + 1;
      end
    endfunction

    // CULL keeps bits 4:0 and GUARD bits 3:0
    static function logic [31:0] register_word(input int word, input logic [31:0] data);
      if (word == WORD_CULL) return {27'd0, data[4:0]};
      if (word == WORD_GUARD) return {28'd0, data[3:0]};
      return data;
    endfunction

    static function void model_register_write(input logic [11:0] address, input logic [31:0] data);
      int view;
      int word;
      view = int'(address[11:7]);
      word = int'(address[6:2]);
      if (address == ADDR_CTRL) begin
        if (data[0]) begin
          for (int number = 0; number < VIEWS; number++) active[number] = staging[number];
        end
      end else if (view < VIEWS && address[1:0] == 0 && word < CONFIG_WORDS) begin
        staging[view][32*word +: 32] = register_word(word, data);
      end
    endfunction

    static function logic [31:0] model_register_read(input logic [11:0] address);
      int view;
      int word;
      view = int'(address[11:7]);
      word = int'(address[6:2]);
      if (view < VIEWS && address[1:0] == 0 && word < CONFIG_WORDS) return staging[view][32*word +: 32];
      return 32'd0;
    endfunction

    // A held batch waits before its first or last index until hold_release passes it.
    static task push_batch(input bit close_by_count, input bit hold_last, input bit hold_first = 1'b0);
      int batch;
      batch = batches_pushed;
      batch_position_base.push_back(batch_positions.size());
      batch_position_count.push_back(scratch_positions.size());
      batch_index_base.push_back(batch_indices.size());
      batch_index_count.push_back(scratch_indices.size());
      batch_hold_last.push_back(hold_last);
      batch_hold_first.push_back(hold_first);
      batch_expected.push_back(1'b0);
      foreach (scratch_positions[number]) begin
        position_item_t item;
        batch_positions.push_back(scratch_positions[number]);
        item.data = scratch_positions[number];
        item.last = number == scratch_positions.size() - 1 && !close_by_count;
        position_queue.push_back(item);
      end
      foreach (scratch_indices[number]) begin
        index_item_t item;
        batch_indices.push_back(scratch_indices[number]);
        item.data = scratch_indices[number];
        item.first = number == 0;
        item.last = number == scratch_indices.size() - 1;
        item.batch = batch;
        index_queue.push_back(item);
      end
      batches_pushed = batches_pushed + 1;
    endtask

    static task wait_batches_opened();
      int limit;
      limit = 0;
      while (batches_opened < batches_pushed) begin
        @(core_tick);
        limit++;
        if (limit > 200000) fail($sformatf("batch %0d never opened", batches_opened));
      end
    endtask

    static task wait_drained(input int limit_cycles);
      longint start;
      start = cycle;
      while (position_queue.size() != 0 || index_queue.size() != 0 || expected_queue.size() != 0) begin
        @(core_tick);
        if (cycle - start > limit_cycles) begin
          if (expected_queue.size() != 0) begin
            fail($sformatf("timeout: %0d beats still expected, next prim %0d view %0d beat %0d, %0d positions and %0d indices unsent",
                           expected_queue.size(), expected_queue[0].prim, expected_queue[0].view, expected_queue[0].beat,
                           position_queue.size(), index_queue.size()));
          end
          fail($sformatf("timeout: %0d positions and %0d indices unsent", position_queue.size(), index_queue.size()));
        end
      end
    endtask

    static function bit random_gap(input int percent);
      return percent > 0 && random_below(100) < percent;
    endfunction

    // Transfers are queued to one bus process, so that the master's code exists once.
    static task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [2:0] size, input bit at_edge,
                             output logic [31:0] read_data, output int response,
                             input logic [1:0] trans = HTRANS_NONSEQ);
      while (bus_pending) @(bus_tick);
      bus_trans = trans;
      bus_write = write;
      bus_address = address;
      bus_data = data;
      bus_size = size;
      bus_at_edge = at_edge;
      bus_pending = 1'b1;
      wait (!bus_pending);
      read_data = bus_read_data;
      response = bus_response;
    endtask

    static function string response_name(input int response);
      case (response)
        OKAY: return "OKAY";
        ERROR: return "ERROR";
        ABORTED: return "aborted";
        default: return "any";
      endcase
    endfunction

    static function void check_response(input logic [11:0] address, input int response, input int expected);
      if (expected != ANY && response != expected) begin
        fail($sformatf("access to %h: expected %s, got %s", address, response_name(expected), response_name(response)));
      end
    endfunction

    static task write_register(input logic [11:0] address, input logic [31:0] data, input int expected,
                               output int response);
      logic [31:0] unused;
      ahb_transfer(1'b1, address, data, HSIZE_WORD, 1'b0, unused, response);
      check_response(address, response, expected);
      if (response == OKAY) model_register_write(address, data);
    endtask

    static task write_expect(input logic [11:0] address, input logic [31:0] data, input int expected);
      int response;
      write_register(address, data, expected, response);
    endtask

    static task read_register(input logic [11:0] address, input int expected, output logic [31:0] data,
                              output int response);
      ahb_transfer(1'b0, address, 32'd0, HSIZE_WORD, 1'b0, data, response);
      check_response(address, response, expected);
      if (response == OKAY && address != ADDR_STATUS && data !== model_register_read(address)) begin
        fail($sformatf("read of %h: expected %h, got %h", address, model_register_read(address), data));
      end
    endtask

    static task read_status(output logic [31:0] status);
      int response;
      read_register(ADDR_STATUS, OKAY, status, response);
      if (status[2] !== 1'b0) fail("STATUS.TAG_ERROR is set");
      if (status[15:3] !== 0) fail($sformatf("STATUS reserved bits set: %h", status));
    endtask

    static task wait_commit_applied();
      logic [31:0] status;
      int polls;
      polls = 0;
      forever begin
        read_status(status);
        if (!status[1]) break;
        polls++;
        if (polls > 2000) fail("STATUS.COMMIT_PENDING stays 1");
      end
    endtask

    static task load_config(input view_config_t views[VIEWS]);
      for (int view = 0; view < VIEWS; view++) begin
        for (int word = 0; word < CONFIG_WORDS; word++) begin
          write_expect(12'(32'h80 * view + 4 * word), views[view][32*word +: 32], OKAY);
        end
      end
    endtask

    // Commits after every pushed batch has been opened, so that the commit applies exactly to
    // the batches pushed after it returns.
    static task configure(input view_config_t views[VIEWS]);
      wait_batches_opened();
      wait_commit_applied();
      load_config(views);
      write_expect(ADDR_CTRL, 32'd1, OKAY);
    endtask

    static function logic [31:0] scaled(input int thousandths);
      return mul(from_int(thousandths), THOUSANDTH);
    endfunction

    static function logic [31:0] special_word();
      case (random_below(8))
        0: return 32'h7FC0_0000;
        1: return 32'hFF80_1234;
        2: return 32'h7F80_0000;
        3: return 32'hFF80_0000;
        4: return 32'h0000_0001 + random_below(1000);
        5: return 32'h8000_0000;
        6: return 32'h7F7F_FFFF;
        default: return 32'h0000_0000;
      endcase
    endfunction

    static function logic [127:0] random_position();
      logic [127:0] value;
      value[31:0] = scaled(random_range(-1500, 1500));
      value[63:32] = scaled(random_range(-1500, 1500));
      value[95:64] = scaled(random_range(-8000, -1000));
      value[127:96] = random_below(4) == 0 ? scaled(random_range(500, 2000)) : ONE;
      if (random_below(60) == 0) value[32*random_below(4) +: 32] = special_word();
      return value;
    endfunction

    static function view_config_t projection(input logic [31:0] zoom, input logic [31:0] shift,
                                             input logic [4:0] cull, input logic [3:0] guard);
      view_config_t config_words;
      config_words = '0;
      config_words[32*0 +: 32] = zoom;
      config_words[32*3 +: 32] = shift;
      config_words[32*5 +: 32] = zoom;
      config_words[32*10 +: 32] = DEPTH_A;
      config_words[32*11 +: 32] = DEPTH_B;
      config_words[32*14 +: 32] = 32'hBF80_0000;
      config_words[32*WORD_CULL +: 32] = {27'd0, cull};
      config_words[32*WORD_GUARD +: 32] = {28'd0, guard};
      return config_words;
    endfunction

    static function view_config_t random_view_config();
      view_config_t config_words;
      config_words = projection(scaled(random_range(1000, 4000)), scaled(random_range(-200, 200)),
                                5'(random_below(32)), 4'(random_below(16)));
      if (random_below(4) == 0) begin
        for (int word = 0; word < 16; word++) begin
          if (random_below(3) == 0) config_words[32*word +: 32] = scaled(random_range(-3000, 3000));
        end
      end
      if (random_below(10) == 0) config_words[32*random_below(16) +: 32] = special_word();
      return config_words;
    endfunction

    static task random_config(output view_config_t views[VIEWS]);
      for (int view = 0; view < VIEWS; view++) views[view] = random_view_config();
    endtask

    static task headset_config(input logic [4:0] cull, input logic [3:0] guard, output view_config_t views[VIEWS]);
      views[0] = projection(32'h3FC0_0000, 32'h3D44_9BA6, cull, guard);
      views[1] = projection(32'h3FC0_0000, 32'hBD44_9BA6, cull, guard);
      views[2] = projection(32'h4080_0000, 32'h3E03_126F, cull, guard);
      views[3] = projection(32'h4080_0000, 32'hBE03_126F, cull, guard);
    endtask

    // Triangles mostly reuse recent vertices. Errors add out-of-range indices and incomplete tails.
    static task random_batch(input int count, input int triangles, input int error_percent);
      int cursor;
      scratch_positions.delete();
      scratch_indices.delete();
      for (int number = 0; number < count; number++) scratch_positions.push_back(random_position());
      cursor = 0;
      for (int triangle = 0; triangle < triangles; triangle++) begin
        for (int corner_number = 0; corner_number < 3; corner_number++) begin
          int index;
          index = cursor + random_range(-4, 2);
          if (index < 0) index = 0;
          if (index >= count) index = random_below(count);
          if (random_below(100) < error_percent) begin
            scratch_indices.push_back(random_below(2) == 0 ? 32'(count + random_below(130))
                                                          : (32'd1 << random_range(7, 31)) | 32'(index));
          end else begin
            scratch_indices.push_back(32'(index));
          end
        end
        if (random_below(3) == 0 && cursor < count - 1) cursor++;
      end
      if (random_below(100) < error_percent) begin
        repeat (random_range(1, 2)) scratch_indices.push_back(32'(random_below(count)));
      end
    endtask

    static task check_case_model(input string name);
      view_config_t views[VIEWS];
      logic [31:0] saved_prim;
      int saved_discards;
      int at;
      int beats;
      int first_batch;

      saved_prim = model_prim;
      saved_discards = model_discards;
      model_prim = 0;
      model_output.delete();
      for (int view = 0; view < VIEWS; view++) views[view] = '0;
      first_batch = batches_pushed;

      at = 0;
      while (case_words[at] != OP_END) begin
        case (case_words[at])
          OP_CONFIG: begin
            for (int view = 0; view < VIEWS; view++) begin
              for (int word = 0; word < CONFIG_WORDS; word++) begin
                logic [31:0] value;
                value = case_words[at + 1 + view * CONFIG_WORDS + word];
                views[view][32*word +: 32] = register_word(word, value);
              end
            end
            at += 1 + VIEWS * CONFIG_WORDS;
          end
          OP_BATCH: begin
            at = read_case_batch(at);
            store_batch();
            compute_batch(batches_pushed, views);
            batches_pushed = batches_pushed + 1;
          end
          OP_IDLE, OP_HOLD: at += 2;
          default: fail($sformatf("%s: unknown operation %h at word %0d", name, case_words[at], at));
        endcase
      end

      beats = int'(expected_words[0]);
      if (model_output.size() != beats) begin
        fail($sformatf("%s: bench model gives %0d beats, case model %0d", name, model_output.size(), beats));
      end
      if (model_discards - saved_discards != int'(expected_words[1])) begin
        fail($sformatf("%s: bench model gives %0d discards, case model %0d", name, model_discards - saved_discards,
                       expected_words[1]));
      end
      for (int number = 0; number < beats; number++) begin
        logic [127:0] data;
        data = {expected_words[2 + 5*number + 4], expected_words[2 + 5*number + 3],
                expected_words[2 + 5*number + 2], expected_words[2 + 5*number + 1]};
        if (model_output[number].data !== data || 32'(model_output[number].last) !== expected_words[2 + 5*number]) begin
          fail($sformatf("%s: beat %0d, bench model %h, case model %h", name, number, model_output[number].data, data));
        end
      end

      // the dry run's batches stay in the tables but are never driven
      model_output.delete();
      model_prim = saved_prim;
      model_discards = saved_discards;
      batches_opened += batches_pushed - first_batch;
      $display("case %s: %0d beats and %0d discards agree with the case model", name, beats, expected_words[1]);
    endtask

    static function int read_case_batch(input int at);
      int count;
      int total;
      case_close_by_count = case_words[at + 1][0];
      count = int'(case_words[at + 2]);
      scratch_positions.delete();
      scratch_indices.delete();
      at += 3;
      for (int number = 0; number < count; number++) begin
        scratch_positions.push_back({case_words[at + 3], case_words[at + 2], case_words[at + 1], case_words[at]});
        at += 4;
      end
      total = int'(case_words[at]);
      at++;
      for (int number = 0; number < total; number++) scratch_indices.push_back(case_words[at + number]);
      return at + total;
    endfunction

    // table entries for a batch that is computed but never driven
    static function void store_batch();
      batch_position_base.push_back(batch_positions.size());
      batch_position_count.push_back(scratch_positions.size());
      batch_index_base.push_back(batch_indices.size());
      batch_index_count.push_back(scratch_indices.size());
      batch_hold_last.push_back(1'b0);
      batch_hold_first.push_back(1'b0);
      batch_expected.push_back(1'b1);
      foreach (scratch_positions[number]) batch_positions.push_back(scratch_positions[number]);
      foreach (scratch_indices[number]) batch_indices.push_back(scratch_indices[number]);
    endfunction

    static task play_case(input string name);
      view_config_t views[VIEWS];
      int at;
      $readmemh({case_folder, name, ".hex"}, case_words);
      $readmemh({case_folder, name, ".expected.hex"}, expected_words);
      check_case_model(name);

      at = 0;
      while (case_words[at] != OP_END) begin
        case (case_words[at])
          OP_CONFIG: begin
            for (int view = 0; view < VIEWS; view++) begin
              for (int word = 0; word < CONFIG_WORDS; word++) begin
                views[view][32*word +: 32] = case_words[at + 1 + view * CONFIG_WORDS + word];
              end
            end
            configure(views);
            at += 1 + VIEWS * CONFIG_WORDS;
          end
          OP_BATCH: begin
            at = read_case_batch(at);
            push_batch(case_close_by_count, 1'b0);
          end
          OP_IDLE: begin
            wait_drained(200000);
            repeat (case_words[at + 1]) @(core_tick);
            at += 2;
          end
          OP_HOLD: begin
            ready_hold_cycles = int'(case_words[at + 1]);
            at += 2;
          end
          default: fail($sformatf("%s: unknown operation %h", name, case_words[at]));
        endcase
      end
    endtask

    static task check_fma_vectors();
      int count;
      $readmemh({case_folder, "fma_vectors.hex"}, vector_words);
      count = int'(vector_words[0]);
      if (count <= 0 || 1 + 4 * count > VECTOR_WORDS) fail({case_folder, "fma_vectors.hex is missing or too long"});
      for (int number = 0; number < count; number++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] result;
        a = vector_words[1 + 4*number];
        b = vector_words[2 + 4*number];
        c = vector_words[3 + 4*number];
        result = fma(a, b, c);
        if (result !== vector_words[4 + 4*number]) begin
          fail($sformatf("bench fma(%h, %h, %h) = %h, case model %h", a, b, c, result, vector_words[4 + 4*number]));
        end
      end
    endtask

    // headers of the first primitives with IDs of at least P/8 and 7P/8
    static function void rate_span(output int first, output int last);
      int total;
      total = int'(model_prim);
      first = -1;
      last = -1;
      foreach (measured_prim[number]) begin
        if (first < 0 && measured_prim[number] >= total / 8) first = number;
        if (last < 0 && measured_prim[number] >= total - total / 8) last = number;
      end
    endfunction

    static function void report_rate(input string figure, input real limit);
      int first;
      int last;
      real rate;
      rate_span(first, last);
      if (first < 0 || last <= first) fail($sformatf("too few primitives to measure %s", figure));
      rate = real'(measured_cycle[last] - measured_cycle[first]) / real'(measured_prim[last] - measured_prim[first]);
      $display("FIGURE %s %0.2f", figure, rate);
      if (rate > limit) fail($sformatf("%s is %0.3f, above its limit of %0.1f", figure, rate, limit));
    endfunction

    // A rate run must take exactly the cycles of the cycle model for its case:
    // beats, cycles from the first index to the last beat, and the cycles and
    // primitives between the two headers of the rate.
    static function void check_cycle_model(input string name, input longint cycles);
      int first;
      int last;
      longint measured[4];
      string labels[4];
      for (int number = 0; number < 4; number++) cycle_words[number] = 'x;
      $readmemh({case_folder, name, ".cycles.hex"}, cycle_words);
      rate_span(first, last);
      if (first < 0 || last <= first) fail($sformatf("too few primitives to compare %s with the cycle model", name));
      measured = '{checked_beats, cycles, measured_cycle[last] - measured_cycle[first],
                   measured_prim[last] - measured_prim[first]};
      labels = '{"beats", "cycles", "rate cycles", "rate primitives"};
      for (int number = 0; number < 4; number++) begin
        if ($isunknown(cycle_words[number])) fail($sformatf("%s%s.cycles.hex is missing or short", case_folder, name));
        if (measured[number] != longint'(cycle_words[number])) begin
          fail($sformatf("%s: %s %0d, the cycle model gives %0d", name, labels[number], measured[number],
                         cycle_words[number]));
        end
      end
      $display("case %s: %0d cycles from the first index to the last beat, as in the cycle model", name, cycles);
    endfunction

    // Front-facing triangles between back-facing ones that have a vertex at x = 3w, with
    // identity matrices. The first and last two triangles are the back-facing ones.
    static task boundary_batch();
      logic [31:0] corners[21];
      scratch_positions.delete();
      scratch_indices.delete();
      scratch_positions.push_back({ONE, 32'h3F00_0000, 32'h0000_0000, 32'h0000_0000});
      scratch_positions.push_back({ONE, 32'h3F00_0000, 32'h0000_0000, 32'h3F00_0000});
      scratch_positions.push_back({ONE, 32'h3F00_0000, 32'h3F00_0000, 32'h0000_0000});
      scratch_positions.push_back({ONE, 32'h3F00_0000, 32'h3E80_0000, 32'h4040_0000});
      scratch_positions.push_back({ONE, 32'h3F00_0000, 32'hBF00_0000, 32'h3F00_0000});
      corners = '{0, 3, 1, 0, 3, 4, 0, 1, 2, 2, 0, 1, 1, 2, 0, 0, 3, 1, 0, 3, 4};
      foreach (corners[number]) scratch_indices.push_back(corners[number]);
    endtask

  endclass

endpackage
