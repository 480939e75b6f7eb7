`timescale 1ns / 1ps

module ccp_top_gating_tb;

  import ccp_tb_fp32::*;
  import ccp_tb_model::*;
  import ccp_tb_env::*;

  // ports

  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          scan_en;
  logic          test_mode;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          pos_valid;
  logic          pos_ready;
  logic [127:0]  pos_data;
  logic          pos_last;
  logic          idx_valid;
  logic          idx_ready;
  logic [31:0]   idx_data;
  logic          idx_last;
  logic          out_valid;
  logic          out_ready;
  logic [127:0]  out_data;
  logic          out_last;
  logic          hsel;
  logic [11:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

  ccp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pos_valid (pos_valid),
    .pos_ready (pos_ready),
    .pos_data  (pos_data),
    .pos_last  (pos_last),
    .idx_valid (idx_valid),
    .idx_ready (idx_ready),
    .idx_data  (idx_data),
    .idx_last  (idx_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  localparam realtime DRIVE_DELAY = 0.1;
  localparam longint  NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int      PHASES = 8;

  // An enable falls at the fifth edge after the last cycle with demand, as
  // the H-tree enable of release 1.1 does after a core reset. The view clock
  // stops at most 6 edges after the last beat.
  localparam int IDLE_EDGES       = 5;
  localparam int HTREE_STOP_EDGES = 6;

  assign hready = hreadyout;

  // clocks

  real period_ns;
  int  period_ps;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // An alignment stretches one low phase of hclk, so that its next rising
  // edge comes 1.25 ns plus the given time after a rising edge of clk. Every
  // transfer that asks for one then meets the same phases of clk.
  int   hclk_align_ps;
  event hclk_aligned;

  initial begin
    hclk = 1'b0;
    hclk_align_ps = -1;
    #0.3;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
      if (hclk_align_ps >= 0) begin
        @(posedge clk);
        #(hclk_align_ps / 1000.0);
        hclk_align_ps = -1;
        -> hclk_aligned;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    -> core_tick;
  end

  always @(posedge hclk) -> bus_tick;

  // outputs sampled half a cycle before the edge that uses them

  logic         s_pos_ready;
  logic         s_idx_ready;
  logic         s_out_valid;
  logic [127:0] s_out_data;
  logic         s_out_last;
  logic         s_hreadyout;
  logic         s_hresp;
  logic [31:0]  s_hrdata;

  always @(negedge clk) begin
    s_pos_ready = pos_ready;
    s_idx_ready = idx_ready;
    s_out_valid = out_valid;
    s_out_data = out_data;
    s_out_last = out_last;
  end

  always @(negedge hclk) begin
    s_hreadyout = hreadyout;
    s_hresp = hresp;
    s_hrdata = hrdata;
  end

  // probes

  // the five gate outputs, then the clock pins of the four units behind them
  localparam int BRANCH_CLOCKS = 9;
  localparam int STAGING_CLOCK = 4;

  logic [BRANCH_CLOCKS-1:0] branch_clock;
  logic                     view_clock;
  logic                     branch_on;
  logic                     htree_on;
  logic                     core_rst_n;

  assign branch_clock[0] = dut.u_batch_gate.gated_clk;
  assign branch_clock[1] = dut.u_assembler_gate.gated_clk;
  assign branch_clock[2] = dut.u_merge_gate.gated_clk;
  assign branch_clock[3] = dut.u_sequencer_gate.gated_clk;
  assign branch_clock[4] = dut.u_cfg_regs.u_staging_gate.gated_clk;
  assign branch_clock[5] = dut.u_batch_buf.clk;
  assign branch_clock[6] = dut.u_assembler.clk;
  assign branch_clock[7] = dut.u_merge.clk;
  assign branch_clock[8] = dut.u_cfg_seq.clk;
  assign view_clock = dut.u_clock_reset.u_htree_gate.gated_clk;
  assign branch_on = dut.u_clock_reset.branch_on;
  assign htree_on = dut.u_clock_reset.htree_on;
  assign core_rst_n = dut.u_clock_reset.core_rst_n;
  // what keeps the staging gate open while the branches run
  logic config_access;
  logic commit_pending;
  logic config_next;
  assign config_access = dut.u_cfg_regs.access;
  assign commit_pending = dut.commit_pending;
  assign config_next = dut.config_next;

  function automatic string clock_name(input int number);
    case (number)
      0: return "u_batch_gate";
      1: return "u_assembler_gate";
      2: return "u_merge_gate";
      3: return "u_sequencer_gate";
      4: return "u_cfg_regs/u_staging_gate";
      5: return "u_batch_buf/clk";
      6: return "u_assembler/clk";
      7: return "u_merge/clk";
      default: return "u_cfg_seq/clk";
    endcase
  endfunction

  // broadcast inputs of the views
  logic [3:0]        view_bc_valid;
  logic [3:0][1:0]   view_bc_kind;
  logic [3:0][7:0]   view_bc_index;
  logic [3:0][31:0]  view_bc_word;

  assign view_bc_valid[0] = dut.u_view0.bc_valid;
  assign view_bc_valid[1] = dut.u_view1.bc_valid;
  assign view_bc_valid[2] = dut.u_view2.bc_valid;
  assign view_bc_valid[3] = dut.u_view3.bc_valid;
  assign view_bc_kind[0] = dut.u_view0.bc_kind;
  assign view_bc_kind[1] = dut.u_view1.bc_kind;
  assign view_bc_kind[2] = dut.u_view2.bc_kind;
  assign view_bc_kind[3] = dut.u_view3.bc_kind;
  assign view_bc_index[0] = dut.u_view0.bc_index;
  assign view_bc_index[1] = dut.u_view1.bc_index;
  assign view_bc_index[2] = dut.u_view2.bc_index;
  assign view_bc_index[3] = dut.u_view3.bc_index;
  assign view_bc_word[0] = dut.u_view0.bc_position[31:0];
  assign view_bc_word[1] = dut.u_view1.bc_position[31:0];
  assign view_bc_word[2] = dut.u_view2.bc_position[31:0];
  assign view_bc_word[3] = dut.u_view3.bc_position[31:0];

  // edge counts

  longint branch_edges[BRANCH_CLOCKS];
  longint view_edges;

  for (genvar number = 0; number < BRANCH_CLOCKS; number++) begin : count
    always @(posedge branch_clock[number]) branch_edges[number] = branch_edges[number] + 1;
  end

  always @(posedge view_clock) view_edges = view_edges + 1;

  // per-cycle checks, between edges

  bit     gate_check;
  bit     expect_open;
  bit     expect_staging;
  bit     expect_known;
  longint seen_branch_edges[BRANCH_CLOCKS];
  longint seen_view_edges;
  longint closed_edges;
  longint last_closed_edge;
  longint last_branch_edge;
  longint last_view_edge;
  longint branch_fall_edge;
  longint branch_rise_edge;
  longint htree_fall_edge;
  longint reset_release_edge;
  longint view_run_from;
  logic   prev_branch_on;
  logic   prev_htree_on;
  logic   prev_core_rst_n;
  bit     prev_valid;

  // configuration beats that reached the views
  bit          sampled_config[4];
  logic [7:0]  sampled_index[4];
  logic [31:0] sampled_word[4];
  logic [7:0]  config_index_log[4][$];
  logic [31:0] config_word_log[4][$];

  always @(negedge clk) begin
    longint edge_number;
    longint delta;
    bit     view_ticked;
    edge_number = cycle - 1;

    // the edge just passed
    for (int number = 0; number < BRANCH_CLOCKS; number++) begin
      delta = branch_edges[number] - seen_branch_edges[number];
      seen_branch_edges[number] = branch_edges[number];
      if (gate_check && expect_known && delta != longint'(number == STAGING_CLOCK ? expect_staging : expect_open)) begin
        bench::fail($sformatf("%s passed %0d edges at edge %0d, expected %0d (branch_on %b, core reset %b, scan_en %b)",
                              clock_name(number), delta, edge_number,
                              number == STAGING_CLOCK ? expect_staging : expect_open, prev_branch_on, !prev_core_rst_n,
                              scan_en));
      end
      if (number == 0 && gate_check) begin
        if (delta == 0) begin
          closed_edges++;
          last_closed_edge = edge_number;
        end else begin
          last_branch_edge = edge_number;
        end
      end
    end
    delta = view_edges - seen_view_edges;
    seen_view_edges = view_edges;
    view_ticked = delta != 0;
    if (gate_check && delta > 1) bench::fail($sformatf("view clock passed %0d edges at edge %0d", delta, edge_number));
    if (view_ticked) last_view_edge = edge_number;
    if (view_run_from >= 0 && edge_number >= view_run_from && !view_ticked) begin
      bench::fail($sformatf("view clock missed edge %0d, %0d edges after the first position", edge_number,
                            edge_number - view_run_from + 2));
    end
    for (int view = 0; view < VIEWS; view++) begin
      if (view_ticked && sampled_config[view]) begin
        config_index_log[view].push_back(sampled_index[view]);
        config_word_log[view].push_back(sampled_word[view]);
      end
      sampled_config[view] = view_bc_valid[view] === 1'b1 && view_bc_kind[view] === 2'd2;
      sampled_index[view] = view_bc_index[view];
      sampled_word[view] = view_bc_word[view];
    end

    // enables, as they changed at the edge just passed
    if (prev_branch_on === 1'b1 && branch_on === 1'b0) branch_fall_edge = edge_number;
    if (prev_branch_on === 1'b0 && branch_on === 1'b1) branch_rise_edge = edge_number;
    if (prev_htree_on === 1'b1 && htree_on === 1'b0) htree_fall_edge = edge_number;
    if (prev_core_rst_n === 1'b0 && core_rst_n === 1'b1) reset_release_edge = edge_number;

    // this cycle
    if (gate_check) begin
      if ($isunknown(branch_on) || $isunknown(htree_on)) begin
        bench::fail($sformatf("branch_on %b htree_on %b after edge %0d", branch_on, htree_on, edge_number));
      end
      if (branch_on === 1'b0 && (pos_ready !== 1'b0 || idx_ready !== 1'b0)) begin
        bench::fail($sformatf("pos_ready %b idx_ready %b while branch_on is 0, after edge %0d", pos_ready, idx_ready,
                              edge_number));
      end
      if (branch_on === 1'b0 && out_valid !== 1'b0) begin
        bench::fail($sformatf("out_valid %b while branch_on is 0, after edge %0d", out_valid, edge_number));
      end
      if (htree_on === 1'b1 && branch_on !== 1'b1) begin
        bench::fail($sformatf("htree_on is 1 and branch_on %b after edge %0d", branch_on, edge_number));
      end
      if (prev_valid && branch_on !== 1'b1) begin
        bench::fail($sformatf("a valid was 1 before edge %0d, but branch_on is %b after it", edge_number, branch_on));
      end
      if ($isunknown({pos_ready, idx_ready, out_valid, out_last, hreadyout, hresp})) begin
        bench::fail($sformatf("X on a control output after edge %0d: pos_ready %b idx_ready %b out_valid %b out_last %b hreadyout %b hresp %b",
                              edge_number, pos_ready, idx_ready, out_valid, out_last, hreadyout, hresp));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) bench::fail($sformatf("X in out_data after edge %0d", edge_number));
      if (out_valid === 1'b0 && out_last !== 1'b0) bench::fail($sformatf("out_last without out_valid after edge %0d", edge_number));
      if ((core_rst_n !== 1'b1 || prev_core_rst_n !== 1'b1) && (pos_ready !== 1'b0 || idx_ready !== 1'b0 || out_valid !== 1'b0)) begin
        bench::fail($sformatf("core in reset or just out of it after edge %0d: pos_ready %b idx_ready %b out_valid %b",
                              edge_number, pos_ready, idx_ready, out_valid));
      end
    end
    prev_valid = pos_valid === 1'b1 || idx_valid === 1'b1;
    prev_branch_on = branch_on;
    prev_htree_on = htree_on;
    prev_core_rst_n = core_rst_n;

    // what the gates must do at the next edge
    expect_open = branch_on === 1'b1 || core_rst_n === 1'b0 || scan_en === 1'b1;
    // The staging gate opens with the branches only for an access, a pending
    // commit or a configuration beat (doc/top.rst, "Branch gates").
    expect_staging = core_rst_n === 1'b0 || scan_en === 1'b1
                     || (branch_on === 1'b1 && (config_access === 1'b1 || commit_pending === 1'b1 || config_next === 1'b1));
    expect_known = !(test_mode === 1'b1 && scan_en !== 1'b1);
  end

  // input links

  longint position_start_edge;
  longint index_start_edge;
  int     positions_taken;

  // The first beat offered after arming: the edge after which its valid rose,
  // ready in the first cycle of valid, and the edge that took it.
  int     position_watch;
  longint position_rise;
  logic   position_first_ready;
  longint position_taken;
  int     index_watch;
  longint index_rise;
  logic   index_first_ready;
  longint index_taken;
  bit     beat_watch;
  longint first_beat;

  always @(posedge clk) begin
    if (position_watch == 2 && cycle == position_rise + 1) position_first_ready = s_pos_ready;
    if (pos_valid && s_pos_ready && position_queue.size() != 0) begin
      void'(position_queue.pop_front());
      positions_taken++;
      if (first_position_cycle < 0) first_position_cycle = cycle;
      if (position_watch == 2) begin
        position_taken = cycle;
        position_watch = 0;
      end
    end
    if (!drive_enable) begin
      pos_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (!pos_valid || s_pos_ready) begin
      if (position_queue.size() != 0 && cycle >= position_start_edge) begin
        if (!pos_valid && position_watch == 1) begin
          position_rise = cycle;
          position_watch = 2;
        end
        pos_valid <= #(DRIVE_DELAY) 1'b1;
        pos_data <= #(DRIVE_DELAY) position_queue[0].data;
        pos_last <= #(DRIVE_DELAY) position_queue[0].last;
      end else begin
        pos_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (index_watch == 2 && cycle == index_rise + 1) index_first_ready = s_idx_ready;
    if (idx_valid && s_idx_ready && index_queue.size() != 0) begin
      index_item_t item;
      item = index_queue.pop_front();
      if (item.first) batches_opened = batches_opened + 1;
      if (first_index_cycle < 0) first_index_cycle = cycle;
      if (index_watch == 2) begin
        index_taken = cycle;
        index_watch = 0;
      end
    end
    if (!drive_enable) begin
      idx_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (!idx_valid || s_idx_ready) begin
      if (index_queue.size() != 0 && cycle >= index_start_edge) begin
        if (index_queue[0].first && !batch_expected[index_queue[0].batch]) begin
          bench::compute_batch(index_queue[0].batch, active);
          while (model_output.size() != 0) expected_queue.push_back(model_output.pop_front());
          batch_expected[index_queue[0].batch] = 1'b1;
        end
        if (!idx_valid && index_watch == 1) begin
          index_rise = cycle;
          index_watch = 2;
        end
        idx_valid <= #(DRIVE_DELAY) 1'b1;
        idx_data <= #(DRIVE_DELAY) index_queue[0].data;
        idx_last <= #(DRIVE_DELAY) index_queue[0].last;
      end else begin
        idx_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  bit output_hold;

  always @(posedge clk) begin
    if (ready_hold_cycles > 0) begin
      out_ready <= #(DRIVE_DELAY) 1'b0;
      ready_hold_cycles = ready_hold_cycles - 1;
    end else begin
      out_ready <= #(DRIVE_DELAY) !output_hold;
    end
  end

  // output monitor

  bit           held_valid;
  logic [127:0] held_data;
  logic         held_last;

  always @(posedge clk) begin
    if (monitor_enable) begin
      if (held_valid && !(s_out_valid === 1'b1 && s_out_data === held_data && s_out_last === held_last)) begin
        bench::fail($sformatf("out_valid fell or out_data changed before the transfer: held %h, now valid %b data %h",
                              held_data, s_out_valid, s_out_data));
      end
      held_valid = s_out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = s_out_data;
      held_last = s_out_last;
      if (s_out_valid === 1'b1 && out_ready === 1'b1) check_beat();
    end else begin
      held_valid = 1'b0;
    end
  end

  function automatic void check_beat();
    beat_t item;
    if (expected_queue.size() == 0) begin
      bench::fail($sformatf("unexpected beat %0d: %h last %b", checked_beats, s_out_data, s_out_last));
      return;
    end
    item = expected_queue.pop_front();
    if (s_out_data !== item.data || s_out_last !== item.last) begin
      bench::fail($sformatf("beat %0d (batch %0d prim %0d view %0d beat %0d): expected %h last %0d, got %h last %b",
                            checked_beats, item.batch, item.prim, item.view, item.beat, item.data, item.last,
                            s_out_data, s_out_last));
    end
    if (measure && item.beat == 0 && (measured_prim.size() == 0 || measured_prim[$] != item.prim)) begin
      measured_prim.push_back(item.prim);
      measured_cycle.push_back(cycle);
    end
    if (beat_watch) begin
      first_beat = cycle;
      beat_watch = 1'b0;
    end
    checked_beats = checked_beats + 1;
    last_beat_cycle = cycle;
  endfunction

  // AHB master, serving the transfers of the bench package

  int align_offset_ps;
  int data_waits;

  initial begin : bus_master
    bit error_cycle;
    int waited;
    @(posedge hclk);
    forever begin
      wait (bus_pending === 1'b1);
      if (align_offset_ps >= 0) begin
        hclk_align_ps = align_offset_ps;
        @(hclk_aligned);
      end
      @(posedge hclk);
      #(DRIVE_DELAY);
      hsel = 1'b1;
      haddr = bus_address;
      hwrite = bus_write;
      hsize = bus_size;
      htrans = bus_trans;
      bus_response = ABORTED;
      bus_read_data = '0;
      waited = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn || s_hreadyout === 1'b1) break;
        waited++;
        if (waited > 2000) bench::fail($sformatf("AHB address phase at %h never accepted", bus_address));
      end
      address_waits = waited;

      #(DRIVE_DELAY);
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwdata = bus_write ? bus_data : 32'd0;
      if (!hresetn) begin
        bus_pending = 1'b0;
        continue;
      end
      error_cycle = 1'b0;
      waited = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) break;
        if (s_hreadyout === 1'b1) begin
          if (s_hresp === 1'b1) begin
            if (!error_cycle) bench::fail($sformatf("ERROR response at %h without its first cycle", bus_address));
            bus_response = ERROR;
          end else begin
            if (s_hresp !== 1'b0) bench::fail($sformatf("hresp is %b at %h", s_hresp, bus_address));
            bus_response = OKAY;
            bus_read_data = s_hrdata;
          end
          break;
        end
        error_cycle = s_hresp === 1'b1;
        waited++;
        if (waited > 2000) bench::fail($sformatf("AHB data phase at %h hangs", bus_address));
      end
      data_waits = waited;
      bus_pending = 1'b0;
    end
  end

  // helpers

  // One transfer whose address phase starts at a fixed phase of clk. Returns
  // the wait states of its data phase.
  task automatic aligned_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input int offset_ps, output logic [31:0] read_data, output int response,
                                  output int waits);
    align_offset_ps = offset_ps;
    bench::ahb_transfer(write, address, data, HSIZE_WORD, 1'b0, read_data, response);
    align_offset_ps = -1;
    waits = data_waits;
    if (write && response == OKAY) bench::model_register_write(address, data);
  endtask

  function automatic int phase_offset(input int phase);
    return 40 + phase * period_ps / PHASES;
  endfunction

  function automatic logic [31:0] expected_status();
    return {16'(model_discards > 32'hFFFF ? 32'hFFFF : model_discards), 16'd0};
  endfunction

  // Drains the traffic and waits until branch_on has fallen.
  task automatic wait_asleep(input string where);
    int waited;
    bench::wait_drained(200000);
    waited = 0;
    @(negedge clk);
    while (branch_on !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) bench::fail($sformatf("%s: the branches never went to sleep", where));
    end
    // one more, so that the checks between edges have recorded the fall
    @(negedge clk);
  endtask

  // The same batch each time for one seed.
  task automatic make_batch(input logic [31:0] batch_seed, input int count, input int triangles,
                            input int error_percent);
    logic [31:0] saved;
    saved = random_state;
    random_state = batch_seed;
    bench::random_batch(count, triangles, error_percent);
    random_state = saved;
  endtask

  task automatic arm_watches();
    position_watch = 1;
    index_watch = 1;
    beat_watch = 1'b1;
  endtask

  task automatic snapshot(output longint branch[BRANCH_CLOCKS], output longint view);
    for (int number = 0; number < BRANCH_CLOCKS; number++) branch[number] = branch_edges[number];
    view = view_edges;
  endtask

  // every branch clock passed the given number of edges since the snapshot
  task automatic check_edges(input string where, input longint branch[BRANCH_CLOCKS], input longint expected);
    for (int number = 0; number < BRANCH_CLOCKS; number++) begin
      if (branch_edges[number] - branch[number] != expected) begin
        bench::fail($sformatf("%s: %s passed %0d edges, expected %0d", where, clock_name(number),
                              branch_edges[number] - branch[number], expected));
      end
    end
  endtask

  task automatic clear_config_log();
    for (int view = 0; view < VIEWS; view++) begin
      config_index_log[view].delete();
      config_word_log[view].delete();
    end
  endtask

  // every view got the staging words of its own block, one beat each, in address order
  task automatic check_config_log(input string where);
    for (int view = 0; view < VIEWS; view++) begin
      if (config_index_log[view].size() != CONFIG_WORDS) begin
        bench::fail($sformatf("%s: view %0d got %0d configuration beats, expected %0d", where, view,
                              config_index_log[view].size(), CONFIG_WORDS));
      end
      for (int word = 0; word < CONFIG_WORDS && word < config_index_log[view].size(); word++) begin
        if (config_index_log[view][word] !== 8'(word) || config_word_log[view][word] !== staging[view][32*word +: 32]) begin
          bench::fail($sformatf("%s: configuration beat %0d of view %0d is word %0d = %h, expected word %0d = %h", where,
                                word, view, config_index_log[view][word], config_word_log[view][word], word,
                                staging[view][32*word +: 32]));
        end
      end
    end
  endtask

  // reads until the core answers OKAY, because the first accesses after a core reset are refused
  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] data);
    int response;
    response = ERROR;
    for (int attempt = 0; attempt < 20 && response != OKAY; attempt++) begin
      bench::ahb_transfer(1'b0, address, 32'd0, HSIZE_WORD, 1'b0, data, response);
    end
    if (response != OKAY) bench::fail($sformatf("no read of %h accepted after the core reset", address));
  endtask

  // cases

  // 6: back-to-back batches
  task automatic run_throughput();
    checked_beats = 0;
    measured_prim.delete();
    measured_cycle.delete();
    first_index_cycle = -1;
    measure = 1'b1;
    bench::play_case("all_views");
    bench::wait_drained(200000);
    measure = 1'b0;
    if (last_closed_edge >= first_index_cycle) begin
      bench::fail($sformatf("branch gates closed at edge %0d, between the first index (edge %0d) and the last beat (edge %0d)",
                            last_closed_edge, first_index_cycle, last_beat_cycle));
    end
    bench::check_cycle_model("all_views", last_beat_cycle - first_index_cycle);
    $display("back-to-back: all_views, %0d beats in %0d cycles from the first index to the last beat, as the cycle model of the ungated core gives, no gate closed",
             checked_beats, last_beat_cycle - first_index_cycle);
  endtask

  // gated clocks stop at idle, the view clock as in release 1.1
  task automatic run_idle_window();
    longint branch[BRANCH_CLOCKS];
    longint view;
    longint last_beat;
    make_batch(32'h5EED_0A11, 40, 30, 0);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
    last_beat = last_beat_cycle;
    wait_asleep("idle window");
    repeat (20) @(negedge clk);
    if (last_view_edge > last_beat + HTREE_STOP_EDGES) begin
      bench::fail($sformatf("view clock still ran %0d edges after the last beat, %0d allowed", last_view_edge - last_beat,
                            HTREE_STOP_EDGES));
    end
    $display("after the last beat: view clock stopped after %0d edges, branch clocks after %0d, branch_on fell at +%0d",
             last_view_edge - last_beat, last_branch_edge - last_beat, branch_fall_edge - last_beat);
    snapshot(branch, view);
    repeat (2000) @(negedge clk);
    check_edges("idle window", branch, 0);
    if (view_edges != view) bench::fail($sformatf("idle window: view clock passed %0d edges", view_edges - view));
    $display("idle: 0 edges on each of the %0d branch clocks and on the view clock in 2000 cycles", BRANCH_CLOCKS);
  endtask

  // 1: a batch after idle against one on a running core
  task automatic run_wake();
    longint running[4];
    longint idle[4];
    longint start;
    longint view_before;
    int     queued;

    // An index offered alone wakes the branches and holds them awake. It
    // can never be taken at once, because a closed batch keeps them awake.
    wait_asleep("wake");
    make_batch(32'h5EED_0B22, 24, 16, 0);
    position_start_edge = NEVER;
    index_start_edge = NEVER;
    bench::push_batch(1'b0, 1'b0);
    queued = index_queue.size();
    view_before = view_edges;
    index_watch = 1;
    @(negedge clk);
    start = cycle;
    index_start_edge = start;
    repeat (16) @(negedge clk);
    if (branch_rise_edge != start + 1 || last_closed_edge != start + 1) begin
      bench::fail($sformatf("index at idle from edge %0d: branch_on rose at %0d, last closed edge %0d, expected %0d for both",
                            start, branch_rise_edge, last_closed_edge, start + 1));
    end
    if (index_first_ready !== 1'b0 || index_queue.size() != queued) bench::fail("an index was taken with no batch");
    if (view_edges != view_before) bench::fail("the view clock ran for an index alone");
    $display("index alone at idle: branch_on set at the next edge, branches held awake 15 cycles, idx_ready 0, view clock stopped");

    // running core: positions now
    position_watch = 1;
    beat_watch = 1'b1;
    index_watch = 0;
    first_index_cycle = -1;
    @(negedge clk);
    start = cycle;
    position_start_edge = start;
    wait (first_beat >= start);
    bench::wait_drained(100000);
    if (position_first_ready !== 1'b1 || position_taken != start + 1) begin
      bench::fail($sformatf("running core: position from edge %0d had ready %b and was taken at %0d", start,
                            position_first_ready, position_taken));
    end
    running = '{position_taken - start, first_index_cycle - start, first_beat - start, last_beat_cycle - start};
    position_start_edge = 0;
    index_start_edge = 0;

    // idle: both links rise together
    wait_asleep("wake");
    repeat (40) @(negedge clk);
    make_batch(32'h5EED_0B22, 24, 16, 0);
    position_start_edge = NEVER;
    index_start_edge = NEVER;
    first_position_cycle = -1;
    first_index_cycle = -1;
    bench::push_batch(1'b0, 1'b0);
    arm_watches();
    @(negedge clk);
    start = cycle;
    position_start_edge = start;
    index_start_edge = start;
    wait (position_watch == 0);
    view_run_from = position_taken + 2;
    wait (first_beat >= start);
    view_run_from = -1;
    bench::wait_drained(100000);
    position_start_edge = 0;
    index_start_edge = 0;
    if (position_first_ready !== 1'b0 || index_first_ready !== 1'b0) begin
      bench::fail($sformatf("idle: pos_ready %b idx_ready %b in the first cycle of valid", position_first_ready,
                            index_first_ready));
    end
    if (branch_rise_edge != start + 1) bench::fail($sformatf("idle: branch_on rose at edge %0d, expected %0d", branch_rise_edge, start + 1));
    idle = '{position_taken - start, first_index_cycle - start, first_beat - start, last_beat_cycle - start};
    if (idle[0] != running[0] + 1 || idle[1] != running[1] + 1) begin
      bench::fail($sformatf("idle: first position and index taken %0d and %0d edges after valid, running core %0d and %0d",
                            idle[0], idle[1], running[0], running[1]));
    end
    if (idle[2] != running[2] + 1 || idle[3] != running[3] + 1) begin
      bench::fail($sformatf("idle: first and last beat %0d and %0d edges after valid, running core %0d and %0d", idle[2],
                            idle[3], running[2], running[3]));
    end
    $display("wake-up: ready 0 in the first cycle of valid, position taken %0d edges after valid (running %0d), first index +%0d (running +%0d), beats from +%0d to +%0d (running +%0d to +%0d), results as the model",
             idle[0], running[0], idle[1], running[1], idle[2], idle[3], running[2], running[3]);

    // a position alone at idle, its indices offered once it is taken
    wait_asleep("wake");
    repeat (40) @(negedge clk);
    make_batch(32'h5EED_0B33, 12, 8, 0);
    position_start_edge = NEVER;
    index_start_edge = NEVER;
    bench::push_batch(1'b0, 1'b0);
    position_watch = 1;
    @(negedge clk);
    start = cycle;
    position_start_edge = start;
    wait (position_watch == 0);
    index_start_edge = 0;
    bench::wait_drained(100000);
    position_start_edge = 0;
    if (position_first_ready !== 1'b0 || position_taken != start + 2 || branch_rise_edge != start + 1) begin
      bench::fail($sformatf("position alone from edge %0d: ready %b in its first cycle, taken at %0d, branch_on rose at %0d",
                            start, position_first_ready, position_taken, branch_rise_edge));
    end
    $display("position alone at idle: branch_on set at the next edge, ready 0 in the first cycle, taken %0d edges after valid",
             position_taken - start);
  endtask

  // 2: a batch offered around the edge at which the gates close
  task automatic run_close_sweep();
    longint last_beat;
    longint closing;
    longint start;
    longint closed_before;
    int     expected_latency;
    int     expected_closed;

    wait_asleep("sweep");
    make_batch(32'h5EED_0C33, 16, 10, 0);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
    last_beat = last_beat_cycle;
    wait_asleep("sweep");
    closing = branch_fall_edge - last_beat;
    if (closing != IDLE_EDGES) bench::fail($sformatf("branch_on fell %0d edges after the last beat, expected %0d", closing, IDLE_EDGES));
    $display("sweep: branch_on falls %0d edges after the last beat", closing);

    for (int offset = -3; offset <= 2; offset++) begin
      wait_asleep("sweep");
      repeat (10) @(negedge clk);
      make_batch(32'h5EED_0C33, 16, 10, 0);
      bench::push_batch(1'b0, 1'b0);
      bench::wait_drained(100000);
      last_beat = last_beat_cycle;
      @(negedge clk);
      start = last_beat + closing + offset;
      if (start < cycle + 1) bench::fail($sformatf("sweep: edge %0d is already past", start));
      closed_before = closed_edges;
      make_batch(32'h5EED_0D44, 12, 8, 0);
      position_start_edge = start;
      index_start_edge = start;
      bench::push_batch(1'b0, 1'b0);
      arm_watches();
      bench::wait_drained(100000);
      position_start_edge = 0;
      index_start_edge = 0;

      // A valid seen at the closing edge holds branch_on. One that rises
      // after it waits for the branches.
      expected_latency = offset <= -1 ? 1 : 2;
      expected_closed = offset <= -1 ? 0 : offset + 1;
      if (position_taken - start != expected_latency || position_first_ready !== (expected_latency == 1)) begin
        bench::fail($sformatf("sweep %0d: position taken %0d edges after valid with ready %b, expected %0d", offset,
                              position_taken - start, position_first_ready, expected_latency));
      end
      if (closed_edges - closed_before != expected_closed) begin
        bench::fail($sformatf("sweep %0d: %0d edges closed, expected %0d", offset, closed_edges - closed_before,
                              expected_closed));
      end
      if (expected_closed != 0 && branch_fall_edge != last_beat + closing) begin
        bench::fail($sformatf("sweep %0d: branch_on fell %0d edges after the last beat", offset, branch_fall_edge - last_beat));
      end
      $display("sweep: valid first sampled at closing edge %s%0d: ready %b in its first cycle, taken after %0d edges, %0d closed edges, results as the model",
               offset + 1 < 0 ? "-" : "+", offset + 1 < 0 ? -(offset + 1) : offset + 1, position_first_ready, position_taken - start, closed_edges - closed_before);
    end
  endtask

  // results held in the merge keep the branches awake
  task automatic run_output_hold();
    wait_asleep("output hold");
    output_hold = 1'b1;
    make_batch(32'h5EED_0E55, 32, 24, 0);
    bench::push_batch(1'b0, 1'b0);
    wait (position_queue.size() == 0 && index_queue.size() == 0);
    repeat (400) @(negedge clk);
    if (s_out_valid !== 1'b1) bench::fail("output hold: no result waits at the output");
    if (last_view_edge > cycle - 100) bench::fail("output hold: the views did not go idle");
    if (branch_on !== 1'b1) bench::fail("output hold: branch_on fell with results in the merge");
    output_hold = 1'b0;
    bench::wait_drained(100000);
    $display("output held 400 cycles: views idle, branch_on held by the merge, every beat delivered after");
  endtask

  // 3: AHB accesses at idle against a running core, at the same phases
  task automatic run_ahb();
    int          write_waits[PHASES];
    int          read_waits[PHASES];
    int          status_waits[PHASES];
    int          waits;
    int          response;
    logic [31:0] data;
    logic [11:0] address;
    longint      branch[BRANCH_CLOCKS];
    longint      view;
    longint      closed_before;
    int          low;
    int          high;
    longint      span;

    // running core: an index offered alone holds the branches awake
    wait_asleep("ahb");
    make_batch(32'h5EED_0F66, 8, 4, 0);
    position_start_edge = NEVER;
    bench::push_batch(1'b0, 1'b0);
    repeat (4) @(negedge clk);
    closed_before = closed_edges;
    for (int phase = 0; phase < PHASES; phase++) begin
      address = 12'(32'h80 * (phase % 4) + 4 * (phase + 4));
      aligned_transfer(1'b1, address, 32'h3E00_0000 + 32'(phase), phase_offset(phase), data, response, write_waits[phase]);
      bench::check_response(address, response, OKAY);
      aligned_transfer(1'b0, address, 32'd0, phase_offset(phase), data, response, read_waits[phase]);
      if (response != OKAY || data !== bench::model_register_read(address)) begin
        bench::fail($sformatf("running core: read of %h gave %h", address, data));
      end
      aligned_transfer(1'b0, ADDR_STATUS, 32'd0, phase_offset(phase), data, response, status_waits[phase]);
      if (response != OKAY || data !== expected_status()) bench::fail($sformatf("running core: STATUS %h, expected %h", data, expected_status()));
    end
    if (closed_edges != closed_before) bench::fail("ahb: the branches slept while an index was offered");
    position_start_edge = 0;
    bench::wait_drained(100000);

    // idle, each access from sleep
    low = 1000;
    high = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      address = 12'(32'h80 * ((phase + 1) % 4) + 4 * (phase + 4));
      wait_asleep("ahb");
      repeat (8) @(negedge clk);
      snapshot(branch, view);
      aligned_transfer(1'b1, address, 32'h3D00_0000 + 32'(phase), phase_offset(phase), data, response, waits);
      bench::check_response(address, response, OKAY);
      if (waits != write_waits[phase]) bench::fail($sformatf("idle write, phase %0d: %0d wait states, running core %0d", phase, waits, write_waits[phase]));
      if (branch_edges[0] == branch[0]) bench::fail("idle write: the branches did not wake");
      if (view_edges != view) bench::fail("idle write: the view clock ran");
      low = waits < low ? waits : low;
      high = waits > high ? waits : high;

      wait_asleep("ahb");
      aligned_transfer(1'b0, address, 32'd0, phase_offset(phase), data, response, waits);
      if (response != OKAY || data !== bench::model_register_read(address)) begin
        bench::fail($sformatf("idle read of %h gave %h, expected %h", address, data, bench::model_register_read(address)));
      end
      if (waits != read_waits[phase]) bench::fail($sformatf("idle read, phase %0d: %0d wait states, running core %0d", phase, waits, read_waits[phase]));

      wait_asleep("ahb");
      aligned_transfer(1'b0, ADDR_STATUS, 32'd0, phase_offset(phase), data, response, waits);
      if (response != OKAY || data !== expected_status()) bench::fail($sformatf("idle STATUS %h, expected %h", data, expected_status()));
      if (waits != status_waits[phase]) bench::fail($sformatf("idle STATUS, phase %0d: %0d wait states, running core %0d", phase, waits, status_waits[phase]));
    end
    $display("AHB at idle, %0d phases of hclk: writes read back, STATUS %h, wait states as on a running core (%0d to %0d for a write), view clock stopped",
             PHASES, expected_status(), low, high);

    // Writes whose request meets the branches as they close after a batch.
    // The batch ends a fixed number of edges after its first position, so
    // each write starts at its own distance from the last beat.
    wait_asleep("ahb");
    make_batch(32'h5EED_1A00, 16, 12, 0);
    first_position_cycle = -1;
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
    span = last_beat_cycle - first_position_cycle;
    low = 0;
    for (int step = 0; step < 20; step++) begin
      longint sent;
      address = 12'(32'h80 * (step % 4) + 4 * (step % 16));
      wait_asleep("ahb");
      make_batch(32'h5EED_1A00, 16, 12, 0);
      first_position_cycle = -1;
      bench::push_batch(1'b0, 1'b0);
      wait (first_position_cycle >= 0);
      sent = first_position_cycle + span - 15 + step;
      while (cycle < sent) @(negedge clk);
      aligned_transfer(1'b1, address, 32'h3C00_0000 + 32'(step), phase_offset(0), data, response, waits);
      bench::check_response(address, response, OKAY);
      if (waits != write_waits[0]) begin
        bench::fail($sformatf("write from %0d edges before the last beat: %0d wait states, running core %0d", 15 - step,
                              waits, write_waits[0]));
      end
      bench::wait_drained(100000);
      if (last_beat_cycle - first_position_cycle != span) bench::fail("the batch before the write changed its length");
      if (branch_rise_edge >= sent) low++;
      bench::read_register(address, OKAY, data, response);
    end
    if (low == 0 || low == 20) bench::fail($sformatf("%0d of 20 writes around the closing found the branches asleep", low));
    $display("AHB write started from 15 edges before to 4 after the last beat of a batch: every one landed with the wait states of a running core, %0d of 20 found the branches asleep",
             low);

    // AHB resets that cut a write at idle: the write lands whole or not at
    // all, and the branches go back to sleep
    high = 0;
    for (int step = 0; step < 6; step++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      address = 12'(32'h80 * (step % 4) + 4 * (step + 8));
      old_value = bench::model_register_read(address);
      new_value = 32'h3B00_0000 + 32'(step);
      wait_asleep("ahb reset");
      fork
        bench::ahb_transfer(1'b1, address, new_value, HSIZE_WORD, 1'b0, data, response);
        begin
          repeat (2 + step) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b0;
        end
      join
      repeat (2) @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      aligned_transfer(1'b0, address, 32'd0, phase_offset(step), data, response, waits);
      if (response != OKAY || (data !== old_value && data !== new_value)) begin
        bench::fail($sformatf("word %h after an AHB reset: %h, neither %h nor %h", address, data, old_value, new_value));
      end
      if (data === new_value) high++;
      bench::model_register_write(address, data);
      wait_asleep("ahb reset");
    end
    $display("AHB reset in a write at idle, 6 points: %0d landed, %0d dropped, none torn, branches asleep after each",
             high, 6 - high);
  endtask

  // 4: commit at idle
  task automatic run_commit();
    view_config_t views[VIEWS];
    int           reference_waits;
    int           waits;
    int           response;
    logic [31:0]  data;

    // running core: a closed batch waits for its indices
    wait_asleep("commit");
    bench::headset_config(5'b00001, 4'd2, views);
    bench::load_config(views);
    make_batch(32'h5EED_1077, 20, 12, 0);
    index_start_edge = NEVER;
    bench::push_batch(1'b0, 1'b0);
    wait (position_queue.size() == 0);
    repeat (4) @(negedge clk);
    clear_config_log();
    aligned_transfer(1'b1, ADDR_CTRL, 32'd1, phase_offset(3), data, response, reference_waits);
    bench::check_response(ADDR_CTRL, response, OKAY);
    bench::wait_commit_applied();
    repeat (20) @(negedge clk);
    check_config_log("commit on a running core");
    index_start_edge = 0;
    bench::wait_drained(100000);

    // idle
    bench::headset_config(5'b10101, 4'd3, views);
    views[2][32*7 +: 32] = 32'h3F00_0000;
    bench::load_config(views);
    wait_asleep("commit");
    repeat (20) @(negedge clk);
    clear_config_log();
    aligned_transfer(1'b1, ADDR_CTRL, 32'd1, phase_offset(3), data, response, waits);
    bench::check_response(ADDR_CTRL, response, OKAY);
    if (waits != reference_waits) bench::fail($sformatf("commit at idle: %0d wait states, running core %0d", waits, reference_waits));
    bench::wait_commit_applied();
    repeat (20) @(negedge clk);
    check_config_log("commit at idle");
    wait_asleep("commit");
    make_batch(32'h5EED_1188, 30, 24, 0);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
    $display("commit at idle: %0d wait states as on a running core, %0d configuration beats in every view, next batch with the new configuration",
             waits, CONFIG_WORDS);
  endtask

  // 5: core reset at idle
  task automatic run_core_reset();
    view_config_t views[VIEWS];
    logic [31:0]  data;
    longint       assert_edge;
    longint       fall;
    int           length_ps;

    for (int trial = 0; trial < 6; trial++) begin
      logic [11:0] address;

      // state for the reset to clear
      address = 12'(32'h80 * (trial % 4) + 4 * (2 * trial + 1));
      bench::write_expect(address, 32'h4000_0000 + 32'(trial), OKAY);
      make_batch(32'h5EED_1200 + 32'(trial), 20, 12, 25);
      bench::push_batch(1'b0, 1'b0);
      wait_asleep("core reset");
      if (model_prim == 0) bench::fail("core reset: nothing to clear");
      repeat (10 + trial) @(negedge clk);

      // a pulse at one of six phases of clk, from a fraction of a cycle to five cycles
      length_ps = trial % 3 == 0 ? 200 : (trial % 3 == 1 ? period_ps : 5 * period_ps);
      @(posedge clk);
      assert_edge = cycle;
      #((30 + period_ps * trial / 6) / 1000.0);
      rst_n = 1'b0;
      #(length_ps / 1000.0);
      rst_n = 1'b1;
      bench::model_reset();
      wait (reset_release_edge > assert_edge);
      wait_asleep("core reset");
      repeat (4) @(negedge clk);
      fall = branch_fall_edge - reset_release_edge;
      if (branch_fall_edge != htree_fall_edge || htree_fall_edge != reset_release_edge + IDLE_EDGES) begin
        bench::fail($sformatf("core reset: branch_on fell %0d and htree_on %0d edges after the release, expected %0d for both",
                              branch_fall_edge - reset_release_edge, htree_fall_edge - reset_release_edge,
                              IDLE_EDGES));
      end

      read_after_reset(ADDR_STATUS, data);
      if (data !== 32'd0) bench::fail($sformatf("core reset: STATUS is %h", data));
      read_after_reset(address, data);
      if (data !== 32'd0) bench::fail($sformatf("core reset: staging word %h is %h", address, data));
      make_batch(32'h5EED_1300 + 32'(trial), 16, 10, 0);
      bench::push_batch(1'b0, 1'b0);
      bench::wait_drained(100000);
      $display("core reset at idle, rst_n low %0d ps from %0d/6 of a cycle: gates open through it, STATUS and staging 0, branch_on and htree_on fell %0d edges after it, primitive IDs from 0",
               length_ps, trial, fall);
    end

    bench::headset_config(5'b00000, 4'd1, views);
    bench::configure(views);
    make_batch(32'h5EED_1400, 40, 30, 10);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
  endtask

  // 7: scan shift with the branches asleep
  task automatic run_scan();
    longint branch[BRANCH_CLOCKS];
    longint view;

    wait_asleep("scan");
    repeat (10) @(negedge clk);
    snapshot(branch, view);
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    repeat (30) @(posedge clk);
    @(negedge clk);
    check_edges("scan_en", branch, 20);
    if (view_edges != view) bench::fail("scan_en alone ran the view clock");
    if (branch_on !== 1'b0) bench::fail("scan_en woke branch_on");
    $display("scan_en at idle: every branch clock passed 20 edges in 20 cycles, none in 30 after it, view clock stopped");

    make_batch(32'h5EED_1500, 20, 16, 0);
    bench::push_batch(1'b0, 1'b0);
    wait_asleep("scan");
    repeat (10) @(negedge clk);

    snapshot(branch, view);
    @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (30) @(posedge clk);
    @(negedge clk);
    check_edges("scan shift in test mode", branch, 20);
    if (view_edges - view != 20) bench::fail($sformatf("test mode: view clock passed %0d edges in 20 cycles", view_edges - view));
    $display("scan shift in test mode: every branch clock and the view clock passed 20 edges, none after it");

    make_batch(32'h5EED_1600, 20, 16, 0);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
  endtask

  // main

  initial begin
    string only;
    logic [31:0] status;

    test_name = "gating";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    only = "";
    void'($value$plusargs("only=%s", only));
    case_folder = "tests/cases/";
    void'($value$plusargs("cases=%s", case_folder));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);

    cycle = 0;
    failed = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pos_valid = 1'b0;
    pos_data = '0;
    pos_last = 1'b0;
    idx_valid = 1'b0;
    idx_data = '0;
    idx_last = 1'b0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
    s_pos_ready = 1'b0;
    s_idx_ready = 1'b0;
    s_out_valid = 1'b0;
    s_out_data = '0;
    s_out_last = 1'b0;
    s_hreadyout = 1'b0;
    s_hresp = 1'b0;
    s_hrdata = '0;
    batches_pushed = 0;
    batches_opened = 0;
    hold_release = 0;
    drive_enable = 1'b0;
    monitor_enable = 1'b0;
    ready_hold_cycles = 0;
    checked_beats = 0;
    measure = 1'b0;
    last_beat_cycle = 0;
    first_position_cycle = -1;
    first_index_cycle = -1;
    bus_pending = 1'b0;
    align_offset_ps = -1;
    data_waits = 0;
    position_start_edge = 0;
    index_start_edge = 0;
    positions_taken = 0;
    position_watch = 0;
    index_watch = 0;
    beat_watch = 1'b0;
    first_beat = -1;
    output_hold = 1'b0;
    held_valid = 1'b0;
    gate_check = 1'b0;
    expect_open = 1'b0;
    expect_known = 1'b0;
    closed_edges = 0;
    last_closed_edge = -1;
    last_branch_edge = -1;
    last_view_edge = -1;
    branch_fall_edge = -1;
    branch_rise_edge = -1;
    htree_fall_edge = -1;
    reset_release_edge = -1;
    view_run_from = -1;
    prev_valid = 1'b0;
    view_edges = 0;
    seen_view_edges = 0;
    for (int number = 0; number < BRANCH_CLOCKS; number++) begin
      branch_edges[number] = 0;
      seen_branch_edges[number] = 0;
    end
    for (int view = 0; view < VIEWS; view++) sampled_config[view] = 1'b0;
    bench::model_reset();

    // both resets, nothing judged until the core reset has acted
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (12) @(posedge clk);
    #(clk_low_ps / 2000.0);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    gate_check = 1'b1;
    drive_enable = 1'b1;
    monitor_enable = 1'b1;
    repeat (8) @(posedge clk);

    if (only == "" || only == "throughput") run_throughput();
    if (only == "" || only == "idle") run_idle_window();
    if (only == "" || only == "wake") run_wake();
    if (only == "" || only == "sweep") run_close_sweep();
    if (only == "" || only == "hold") run_output_hold();
    if (only == "" || only == "ahb") run_ahb();
    if (only == "" || only == "commit") run_commit();
    if (only == "" || only == "reset") run_core_reset();
    if (only == "" || only == "scan") run_scan();

    bench::wait_drained(100000);
    repeat (64) @(posedge clk);
    if (expected_queue.size() != 0) bench::fail("beats left over");
    bench::read_status(status);
    if (status !== expected_status()) bench::fail($sformatf("STATUS is %h at the end, expected %h", status, expected_status()));
    if (checked_beats == 0) bench::fail("no output beat was checked");
    // The summary comes first and BENCH PASS last, so that the same run
    // serves as a unit bench and as an extra bench of the sign-off.
    if (!failed) begin
      $display("UNIT PASS: ccp_top_gating_tb, %0d beats checked, %0d edges stopped by the branch gates", checked_beats, closed_edges);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #3_000_000;
    bench::fail("watchdog: run longer than 3 ms");
  end

endmodule
