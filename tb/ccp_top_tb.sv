`timescale 1ns / 1ps

module ccp_top_tb;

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

  // Inputs change shortly after the clock edge, so that no register of the design, behind a
  // clock gate or not, can take the new value at that edge.
  localparam realtime DRIVE_DELAY = 0.1;

  // the slave is alone on its bus
  assign hready = hreadyout;

  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;
  int  hclk_shift_ps;

  // clocks

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // A requested shift stretches one low phase of hclk, which moves its phase against clk.
  initial begin
    hclk = 1'b0;
    hclk_shift_ps = 0;
    #0.3;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
      if (hclk_shift_ps != 0) begin
        #(hclk_shift_ps / 1000.0);
        hclk_shift_ps = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    -> core_tick;
  end

  always @(posedge hclk) -> bus_tick;

  // outputs are sampled half a cycle before the edge that uses them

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

  // input links

  always @(posedge clk) begin
    if (pos_valid && s_pos_ready && position_queue.size() != 0) begin
      void'(position_queue.pop_front());
      if (first_position_cycle < 0) first_position_cycle = cycle;
    end
    if (!drive_enable) begin
      pos_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (!pos_valid || s_pos_ready) begin
      if (position_queue.size() != 0 && !bench::random_gap(position_gap_percent)) begin
        pos_valid <= #(DRIVE_DELAY) 1'b1;
        pos_data <= #(DRIVE_DELAY) position_queue[0].data;
        pos_last <= #(DRIVE_DELAY) position_queue[0].last;
      end else begin
        pos_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  function automatic bit index_held(input index_item_t item);
    return hold_release <= item.batch && ((item.last && batch_hold_last[item.batch])
                                          || (item.first && batch_hold_first[item.batch]));
  endfunction

  always @(posedge clk) begin
    if (idx_valid && s_idx_ready && index_queue.size() != 0) begin
      index_item_t item;
      item = index_queue.pop_front();
      if (item.first) batches_opened = batches_opened + 1;
      if (first_index_cycle < 0) begin
        first_index_cycle = cycle;
        first_index_time = $realtime;
      end
    end
    if (!drive_enable) begin
      idx_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (!idx_valid || s_idx_ready) begin
      if (index_queue.size() != 0 && !index_held(index_queue[0]) && !bench::random_gap(index_gap_percent)) begin
        if (index_queue[0].first && !batch_expected[index_queue[0].batch]) begin
          bench::compute_batch(index_queue[0].batch, active);
          while (model_output.size() != 0) expected_queue.push_back(model_output.pop_front());
          batch_expected[index_queue[0].batch] = 1'b1;
        end
        idx_valid <= #(DRIVE_DELAY) 1'b1;
        idx_data <= #(DRIVE_DELAY) index_queue[0].data;
        idx_last <= #(DRIVE_DELAY) index_queue[0].last;
      end else begin
        idx_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // Low periods of out_ready come in runs, with one of 200 cycles now and then.
  int ready_low_run;

  always @(posedge clk) begin
    if (ready_hold_cycles > 0) begin
      out_ready <= #(DRIVE_DELAY) 1'b0;
      ready_hold_cycles = ready_hold_cycles - 1;
    end else if (ready_low_run > 0) begin
      out_ready <= #(DRIVE_DELAY) 1'b0;
      ready_low_run = ready_low_run - 1;
    end else if (ready_low_percent > 0 && bench::random_below(100) < ready_low_percent) begin
      out_ready <= #(DRIVE_DELAY) 1'b0;
      ready_low_run = (bench::random_below(40) == 0) ? 199 : bench::random_below(24);
    end else begin
      out_ready <= #(DRIVE_DELAY) 1'b1;
    end
  end

  // output monitor

  bit           held_valid;
  logic [127:0] held_data;
  logic         held_last;

  always @(posedge clk) begin
    if (monitor_enable) begin
      if (held_valid && !(s_out_valid === 1'b1 && s_out_data === held_data && s_out_last === held_last)) begin
        bench::fail($sformatf("out_valid fell or out_data changed before the transfer: held %h last %0d, now valid %b data %h",
                       held_data, held_last, s_out_valid, s_out_data));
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
      bench::fail($sformatf("unexpected beat %0d: %h last %b (nothing expected)", checked_beats, s_out_data, s_out_last));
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
    checked_beats = checked_beats + 1;
    group_beats = item.last ? 0 : group_beats + 1;
    last_beat_cycle = cycle;
  endfunction

  // Ready and valid must be low from the fourth edge after rst_n falls to the third edge after it rises.
  always @(posedge clk) begin
    if (reset_check && (s_pos_ready !== 1'b0 || s_idx_ready !== 1'b0 || s_out_valid !== 1'b0)) begin
      bench::fail($sformatf("core in reset: pos_ready %b idx_ready %b out_valid %b", s_pos_ready, s_idx_ready, s_out_valid));
    end
  end

  // View clocks, read between edges, in runs with +probes and the probes of
  // tb/ccp_tb_probe.sv. view_edge_cycle is the number of the last clk edge
  // that reached the view, counted as the monitor counts beats.
  bit     probes;
  longint seen_view_edges[VIEWS];
  longint view_edge_cycle[VIEWS];
  longint clock_run_from;

  always @(negedge clk) begin
    for (int view = 0; view < VIEWS; view++) begin
      if (view_clock_edges[view] != seen_view_edges[view]) begin
        seen_view_edges[view] = view_clock_edges[view];
        view_edge_cycle[view] = cycle - 1;
      end else if (clock_run_from >= 0 && cycle - 1 >= clock_run_from) begin
        bench::fail($sformatf("view %0d missed clk edge %0d, %0d edges after the first position of the batch",
                              view, cycle - 1, cycle - 1 - clock_run_from + 2));
      end
    end
  end

  // AHB master

  initial begin : bus_master
    bit error_cycle;
    int waited;
    @(posedge hclk);
    forever begin
      wait (bus_pending === 1'b1);
      if (!bus_at_edge) @(posedge hclk);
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

      // IDLE and BUSY take no data phase and must see a zero-wait OKAY
      if (hresetn && !bus_trans[1]) begin
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        @(posedge hclk);
        if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0) begin
          bench::fail($sformatf("htrans %b at %h answered with hreadyout %b hresp %b", bus_trans, bus_address,
                                s_hreadyout, s_hresp));
        end
        bus_response = OKAY;
      end else if (hresetn) begin
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        hwdata = bus_write ? bus_data : 32'd0;
        error_cycle = 1'b0;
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
      end

      #(DRIVE_DELAY);
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      bus_pending = 1'b0;
    end
  end

  // resets

  longint reset_rise_cycle;
  realtime reset_fall_time;
  realtime reset_rise_time;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    drive_enable = 1'b0;
    monitor_enable = 1'b0;
    position_queue.delete();
    index_queue.delete();
    expected_queue.delete();
    group_beats = 0;
    batches_opened = batches_pushed;
    hold_release = batches_pushed;
    bench::model_reset();
    fork
      begin
        repeat (4) @(posedge clk);
        if (!rst_n) reset_check = 1'b1;
      end
    join_none
  endtask

  // releases rst_n a given number of picoseconds after a rising edge
  task automatic core_reset_release(input int offset_ps);
    @(posedge clk);
    #(offset_ps / 1000.0);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    reset_rise_cycle = cycle;
    monitor_enable = 1'b1;
    drive_enable = 1'b1;
    repeat (3) @(posedge clk);
    reset_check = 1'b0;
  endtask

  task automatic bus_reset(input int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic finish_run();
    logic [31:0] status;
    bench::wait_drained(400000);
    repeat (64) @(posedge clk);
    if (expected_queue.size() != 0) bench::fail("beats left over");
    bench::read_status(status);
    if (status[0] !== 1'b0) bench::fail("STATUS.BUSY is 1 after the traffic ended");
    if (status[1] !== 1'b0) bench::fail("STATUS.COMMIT_PENDING is 1 after the traffic ended");
    if (status[31:16] !== 16'(model_discards > 32'hFFFF ? 32'hFFFF : model_discards)) begin
      bench::fail($sformatf("STATUS.DISCARDS is %0d, expected %0d", status[31:16], model_discards));
    end
    if (checked_beats == 0) bench::fail("no output beat was checked");
    if (order_checkers > 0) begin
      $display("transform order: %0d transforms of slot 0 in %0d schedulers, %0d with a row finished first by slot 1",
               order_transforms, order_checkers, order_slot1_first);
    end
    if ($test$plusargs("order") && (order_checkers != VIEWS || order_transforms == 0)) begin
      bench::fail($sformatf("transform order checked in %0d schedulers, %0d transforms", order_checkers, order_transforms));
    end
    if (!failed) begin
      $display("FIGURE checked_beats %0d", checked_beats);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs

  // The last demand on the H-tree gate ends by the edge of the last beat. The
  // enable register takes it an edge later and falls after 4 cycles without
  // demand, and the gate still passes the edge at which the enable falls.
  localparam int HTREE_STOP_EDGES = 1 + 4 + 1;

  task automatic run_workload();
    realtime idle_start;
    longint last_beat;
    measure = 1'b1;
    bench::play_case("workload");
    bench::wait_drained(400000);
    measure = 1'b0;
    last_beat = last_beat_cycle;
    $display("FIGURE busy_start_ns %0.1f", first_index_time);
    $display("FIGURE busy_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", last_beat_cycle - first_index_cycle);
    bench::report_rate("cycles_per_triangle", 9.0);
    bench::check_cycle_model("workload", last_beat_cycle - first_index_cycle);
    repeat (200) @(posedge clk);
    idle_start = $realtime;
    #3000;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    if (probes) check_view_clocks(last_beat);
  endtask

  // Every view clock stopped after the last beat, and runs again from the
  // second edge after the next position until the next beat.
  task automatic check_view_clocks(input longint last_beat);
    int start;
    for (int view = 0; view < VIEWS; view++) begin
      if (view_edge_cycle[view] > last_beat + HTREE_STOP_EDGES) begin
        bench::fail($sformatf("view %0d clock still ran %0d edges after the last beat, %0d allowed", view,
                              view_edge_cycle[view] - last_beat, HTREE_STOP_EDGES));
      end
      $display("view %0d clock: last edge %0d cycles after the last beat", view, view_edge_cycle[view] - last_beat);
    end

    bench::random_batch(24, 16, 0);
    first_position_cycle = -1;
    start = checked_beats;
    bench::push_batch(1'b0, 1'b0);
    wait (first_position_cycle >= 0);
    clock_run_from = first_position_cycle + 2;
    wait (checked_beats > start);
    clock_run_from = -1;
    $display("view clocks ran at every edge from the second after the restart's first position to its first beat");
  endtask

  task automatic run_all_views();
    measure = 1'b1;
    bench::play_case("all_views");
    bench::wait_drained(400000);
    $display("FIGURE all_views_cycles %0d", last_beat_cycle - first_index_cycle);
    bench::report_rate("all_views_cycles_per_triangle", 16.0);
    bench::check_cycle_model("all_views", last_beat_cycle - first_index_cycle);
    measure = 1'b0;
    bench::play_case("winding");
  endtask

  task automatic run_backpressure();
    view_config_t views[VIEWS];
    bench::headset_config(4'b1101, 4'd1, views);
    bench::configure(views);
    position_gap_percent = 30;
    index_gap_percent = 30;
    ready_low_percent = 8;
    for (int batch = 0; batch < 6; batch++) begin
      bench::random_batch(bench::random_range(40, 128), bench::random_range(60, 120), 0);
      bench::push_batch(1'b0, 1'b0);
      if (batch == 2) begin
        wait (checked_beats > 40);
        ready_hold_cycles = 200;
      end
    end
    bench::wait_drained(400000);

    // a long burst through a FIFO that stays stopped
    ready_low_percent = 0;
    ready_hold_cycles = 400;
    bench::random_batch(64, 120, 0);
    bench::push_batch(1'b0, 1'b0);
  endtask

  task automatic run_commit();
    view_config_t views[VIEWS];
    logic [31:0] status;
    logic [31:0] data;
    int response;

    // commit at idle right after reset
    bench::headset_config(4'b1101, 4'd2, views);
    bench::load_config(views);
    bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
    bench::wait_commit_applied();
    bench::random_batch(32, 40, 0);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(100000);
    repeat (64) @(posedge clk);
    bench::read_status(status);
    if (status[1:0] !== 2'b00) bench::fail($sformatf("STATUS at idle is %h", status));

    // commit in mid-traffic, staging writes while it is pending, out_ready low
    bench::random_batch(96, 110, 0);
    bench::push_batch(1'b0, 1'b1);
    bench::wait_batches_opened();
    ready_hold_cycles = 300;
    for (int view = 0; view < VIEWS; view++) views[view] = bench::random_view_config();
    bench::load_config(views);
    bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
    bench::read_status(status);
    if (status[1:0] !== 2'b11) bench::fail($sformatf("STATUS with a batch open and a commit written is %h", status));
    bench::write_expect(12'h08C, 32'h1234_5678, ERROR);
    bench::write_expect(12'h0C0, 32'h0000_0013, ERROR);
    bench::write_expect(ADDR_CTRL, 32'd1, ERROR);
    bench::read_register(12'h08C, OKAY, data, response);
    bench::read_register(12'h0C0, OKAY, data, response);
    hold_release = batches_pushed;
    bench::random_batch(64, 80, 0);
    bench::push_batch(1'b0, 1'b0);
    bench::wait_commit_applied();
    bench::wait_drained(200000);

    // commit at idle while a closed batch waits for its first index
    bench::random_batch(40, 40, 0);
    bench::push_batch(1'b0, 1'b0, 1'b1);
    wait (position_queue.size() == 0);
    repeat (8) @(posedge clk);
    for (int view = 0; view < VIEWS; view++) views[view] = bench::random_view_config();
    bench::load_config(views);
    bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
    hold_release = batches_pushed;
    bench::wait_drained(100000);

    // flip CULL and GUARD between batches whose boundary triangles are back-facing and outside the guard band
    for (int flip = 0; flip < 4; flip++) begin
      for (int view = 0; view < VIEWS; view++) begin
        views[view] = '0;
        views[view][32*0 +: 32] = ONE;
        views[view][32*5 +: 32] = ONE;
        views[view][32*10 +: 32] = ONE;
        views[view][32*15 +: 32] = ONE;
        views[view][32*WORD_CULL +: 32] = flip[0] ? 32'd0 : 32'd9;
        views[view][32*WORD_GUARD +: 32] = flip[0] ? 32'(view) : 32'(1 + view / 2);
      end
      bench::boundary_batch();
      bench::push_batch(1'b0, 1'b1);
      bench::wait_batches_opened();
      bench::wait_commit_applied();
      bench::load_config(views);
      bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
      hold_release = batches_pushed;
    end

    // flip CW alone, with back faces culled in views 0 and 2 and front faces in views 1 and 3
    for (int flip = 0; flip < 4; flip++) begin
      for (int view = 0; view < VIEWS; view++) begin
        views[view][32*WORD_CULL +: 32] = (view % 2 == 0 ? 32'h01 : 32'h02) | ((flip + view / 2) % 2 == 0 ? 32'h10 : 32'h00);
      end
      bench::boundary_batch();
      bench::push_batch(1'b0, 1'b1);
      bench::wait_batches_opened();
      bench::wait_commit_applied();
      bench::load_config(views);
      bench::write_expect(ADDR_CTRL, 32'd1, OKAY);
      hold_release = batches_pushed;
    end
    bench::boundary_batch();
    bench::push_batch(1'b0, 1'b0);
    bench::wait_drained(200000);
  endtask

  task automatic run_core_reset();
    view_config_t views[VIEWS];
    logic [31:0] data;
    logic [31:0] last_written;
    int response;
    realtime start;

    bench::headset_config(4'b0000, 4'd1, views);
    bench::configure(views);
    for (int batch = 0; batch < 4; batch++) begin
      bench::random_batch(64, 60, 0);
      bench::push_batch(1'b0, 1'b0);
    end

    // reset in the middle of a four-beat group, with AHB traffic going on across it
    wait (checked_beats > 60);
    @(posedge clk);
    while (group_beats != 2) @(posedge clk);
    fork
      begin
        for (int access = 0; access < 14; access++) begin
          start = $realtime;
          if (access % 2 == 0) bench::read_register(ADDR_STATUS, ANY, data, response);
          else bench::write_register(12'h100, 32'h4000_0000 + access, ANY, response);
          if (!rst_n && start - reset_fall_time > 30.0 && response != ERROR) begin
            bench::fail($sformatf("access started %0.1f ns into the core reset got %s", start - reset_fall_time,
                           bench::response_name(response)));
          end
        end
      end
      begin
        #(clk_high_ps / 2000.0);
        core_reset_assert();
      end
    join
    if (rst_n) bench::fail("core reset released too early");
    staging[2] = '0;

    // traffic and an AHB write offered from the release on
    scratch_positions.delete();
    scratch_indices.delete();
    scratch_positions.push_back(bench::random_position());
    scratch_indices.push_back(0);
    scratch_indices.push_back(0);
    scratch_indices.push_back(0);
    bench::push_batch(1'b0, 1'b0);
    bench::random_batch(48, 40, 0);
    bench::push_batch(1'b0, 1'b0);
    first_position_cycle = -1;
    first_index_cycle = -1;
    fork
      core_reset_release(clk_low_ps + clk_high_ps / 3);
      begin
        last_written = 32'd0;
        for (int attempt = 0; attempt < 40 && last_written == 0; attempt++) begin
          start = $realtime;
          bench::write_register(12'h004, 32'h3F80_0000 + attempt, ANY, response);
          if (response == OKAY) last_written = 32'h3F80_0000 + attempt;
          else if (rst_n && start - reset_rise_time > 40.0) bench::fail("AHB write refused 40 ns after the core reset ended");
        end
        if (last_written == 0) bench::fail("no AHB write accepted after the core reset");
        bench::read_register(12'h004, OKAY, data, response);
      end
    join
    wait (first_position_cycle >= 0 && first_index_cycle >= 0);
    $display("FIGURE core_reset_position_cycles %0d", first_position_cycle - reset_rise_cycle);
    $display("FIGURE core_reset_index_cycles %0d", first_index_cycle - reset_rise_cycle);
    if (first_position_cycle - reset_rise_cycle > 8) bench::fail("no position taken within 8 cycles of the core reset");
    bench::wait_drained(100000);

    // configure again, then a reset at a random point with random backpressure
    bench::headset_config(5'b11101, 4'd2, views);
    bench::configure(views);
    ready_low_percent = 10;
    index_gap_percent = 10;
    for (int batch = 0; batch < 3; batch++) begin
      bench::random_batch(80, 90, 2);
      bench::push_batch(1'b0, 1'b0);
    end
    wait (checked_beats > 200);
    repeat (bench::random_range(5, 60)) @(posedge clk);
    core_reset_assert();
    repeat (30) @(posedge clk);
    bench::random_batch(20, 20, 0);
    bench::push_batch(1'b0, 1'b0);
    core_reset_release(clk_low_ps / 2);

    // the reset clears CW with the rest of every staging CULL word
    for (int view = 0; view < VIEWS; view++) begin
      response = ERROR;
      for (int attempt = 0; attempt < 20 && response != OKAY; attempt++) begin
        bench::read_register(12'(32'h80 * view + 32'h40), ANY, data, response);
      end
      if (response != OKAY) bench::fail($sformatf("no read of CULL in view %0d accepted after the core reset", view));
    end

    // resets asserted and released at several phases of clk, with the cleared configuration
    for (int phase = 0; phase < 4; phase++) begin
      int start;
      start = checked_beats;
      bench::random_batch(40, 30, 0);
      bench::push_batch(1'b0, 1'b0);
      wait (checked_beats > start + 20);
      @(posedge clk);
      #((clk_low_ps + clk_high_ps) * (2 * phase + 1) / 8000.0);
      core_reset_assert();
      repeat (12 + phase) @(posedge clk);
      bench::random_batch(12, 8, 0);
      bench::push_batch(1'b0, 1'b0);
      core_reset_release((clk_low_ps + clk_high_ps) * (8 - 2 * phase) / 9);
      bench::wait_drained(100000);
    end

    // short resets at every point of a staging write's handshake
    for (int step = 0; step < 72; step++) begin
      write_across_reset(12'(32'h80 * (step % 4) + 4 * (step % 16)), 32'h4100_0000 + 32'(step), 200 + 370 * step);
    end
    $display("staging writes cut by a core reset: %0d OKAY, %0d ERROR", reset_write_okays, reset_write_errors);

    bench::headset_config(4'b0001, 4'd3, views);
    bench::configure(views);
    bench::random_batch(40, 50, 0);
    bench::push_batch(1'b0, 1'b0);
  endtask

  int reset_write_okays;
  int reset_write_errors;

  // Starts a staging write and asserts rst_n for about two clk cycles a given number of
  // picoseconds later. Whether the write answers OKAY or ERROR, the reset leaves the word
  // at 0, so a write that lands after the reset fails the read-back.
  task automatic write_across_reset(input logic [11:0] address, input logic [31:0] value, input int delay_ps);
    logic [31:0] data;
    logic [31:0] unused;
    int response;
    int read_response;
    @(posedge hclk);
    fork
      bench::ahb_transfer(1'b1, address, value, HSIZE_WORD, 1'b1, unused, response);
      begin
        #(delay_ps / 1000.0);
        core_reset_assert();
        @(posedge clk);
        core_reset_release(clk_high_ps);
      end
    join
    if (response == OKAY) reset_write_okays++;
    else reset_write_errors++;
    read_response = ERROR;
    for (int attempt = 0; attempt < 20 && read_response != OKAY; attempt++) begin
      bench::read_register(address, ANY, data, read_response);
    end
    if (read_response != OKAY) bench::fail($sformatf("no read of %h accepted after the core reset", address));
  endtask

  task automatic run_ahb_reset();
    view_config_t views[VIEWS];
    view_config_t saved[VIEWS];
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    logic [31:0] unused;
    int response;

    bench::headset_config(4'b1101, 4'd1, views);
    bench::configure(views);
    for (int batch = 0; batch < 4; batch++) begin
      bench::random_batch(64, 70, 0);
      bench::push_batch(1'b0, 1'b0);
    end

    // alone in mid-traffic
    wait (checked_beats > 20);
    bus_reset(3);
    first_cycle_access(12'h010, 32'h4000_0001);

    // in the middle of a staging write, at several phases of hclk against clk
    for (int phase = 0; phase < 6; phase++) begin
      logic [11:0] address;
      address = 12'(32'h80 * (phase % 4) + 4 * (phase * 3 % 16));
      old_value = bench::model_register_read(address);
      new_value = 32'hC000_0000 + 32'(phase);
      hclk_shift_ps = 130 + 170 * phase;
      repeat (2) @(posedge hclk);
      fork
        bench::ahb_transfer(1'b1, address, new_value, HSIZE_WORD, 1'b0, unused, response);
        begin
          repeat (1 + phase) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b0;
        end
      join
      repeat (2) @(posedge hclk);
      first_cycle_access(12'h1C4, 32'(phase));
      bench::ahb_transfer(1'b0, address, 32'd0, HSIZE_WORD, 1'b0, data, response);
      if (response != OKAY) bench::fail("read-back after the AHB reset refused");
      if (data !== old_value && data !== new_value) begin
        bench::fail($sformatf("staging word %h torn by the AHB reset: %h, neither %h nor %h", address, data, old_value,
                       new_value));
      end
      $display("staging write cut after %0d hclk cycles: %0s", 1 + phase, data === new_value ? "landed" : "dropped");
      bench::model_register_write(address, data);
    end
    bench::wait_drained(200000);

    // in the middle of a commit's configuration beats
    for (int delay = 0; delay < 3; delay++) begin
      for (int view = 0; view < VIEWS; view++) views[view] = bench::random_view_config();
      bench::configure(views);
      repeat (delay * 2) @(posedge hclk);
      bus_reset(2);
      first_cycle_access(12'h300, 32'(delay));
      bench::random_batch(24, 30, 0);
      bench::push_batch(1'b0, 1'b0);
      bench::wait_drained(100000);
    end

    // in the middle of the commit write, with a batch open, so that STATUS tells whether it landed
    for (int delay = 0; delay < 5; delay++) begin
      hclk_shift_ps = 90 + 210 * delay;
      bench::random_batch(48, 50, 0);
      bench::push_batch(1'b0, 1'b1);
      bench::wait_batches_opened();
      bench::wait_commit_applied();
      for (int view = 0; view < VIEWS; view++) views[view] = bench::random_view_config();
      bench::load_config(views);
      for (int view = 0; view < VIEWS; view++) saved[view] = active[view];
      fork
        bench::ahb_transfer(1'b1, ADDR_CTRL, 32'd1, HSIZE_WORD, 1'b0, unused, response);
        begin
          repeat (1 + delay) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b0;
        end
      join
      repeat (2) @(posedge hclk);
      first_cycle_access(12'h300, 32'(delay));
      bench::read_status(status);
      $display("commit cut after %0d hclk cycles: %s, COMMIT_PENDING %0d", 1 + delay, bench::response_name(response),
               status[1]);
      if (response == OKAY && !status[1]) bench::fail("commit answered OKAY but is not pending");
      if (status[1]) begin
        for (int view = 0; view < VIEWS; view++) active[view] = staging[view];
        bench::write_expect(12'h000, 32'h0, ERROR);
      end else begin
        for (int view = 0; view < VIEWS; view++) active[view] = saved[view];
      end
      hold_release = batches_pushed;
      bench::random_batch(24, 30, 0);
      bench::push_batch(1'b0, 1'b0);
      bench::wait_drained(100000);
    end
  endtask

  // Releases hresetn and starts a write in the same cycle, then reads it back.
  task automatic first_cycle_access(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [31:0] unused;
    int response;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    bench::ahb_transfer(1'b1, address, value, HSIZE_WORD, 1'b1, unused, response);
    if (address_waits != 0) bench::fail("the first transfer after the AHB reset was not taken in the first cycle");
    bench::check_response(address, response, OKAY);
    bench::model_register_write(address, value);
    bench::read_register(address, OKAY, data, response);
  endtask

  task automatic run_errors();
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] cull_writes[3];
    int response;

    cull_writes = '{32'hFFFF_FFFF, 32'hFFFF_FFE0, 32'h0000_0015};

    // bus errors and unused addresses
    bench::write_expect(12'h040, 32'h5, OKAY);
    bench::ahb_transfer(1'b1, 12'h040, 32'hA, 3'b000, 1'b0, unused, response);
    bench::check_response(12'h040, response, ERROR);
    bench::ahb_transfer(1'b0, 12'h040, 32'h0, 3'b001, 1'b0, data, response);
    bench::check_response(12'h040, response, ERROR);
    bench::ahb_transfer(1'b1, ADDR_CTRL, 32'h1, 3'b011, 1'b0, unused, response);
    bench::check_response(ADDR_CTRL, response, ERROR);
    bench::read_register(12'h040, OKAY, data, response);

    // IDLE and BUSY change nothing, SEQ acts as NONSEQ
    bench::ahb_transfer(1'b1, 12'h040, 32'h7, HSIZE_WORD, 1'b0, unused, response, HTRANS_IDLE);
    bench::ahb_transfer(1'b1, 12'h040, 32'h7, HSIZE_WORD, 1'b0, unused, response, HTRANS_BUSY);
    bench::read_register(12'h040, OKAY, data, response);
    bench::ahb_transfer(1'b1, 12'h040, 32'h9, HSIZE_WORD, 1'b0, unused, response, HTRANS_SEQ);
    bench::check_response(12'h040, response, OKAY);
    bench::model_register_write(12'h040, 32'h9);
    bench::read_register(12'h040, OKAY, data, response);

    bench::write_expect(12'h048, 32'hFFFF_FFFF, OKAY);
    bench::write_expect(12'h1FC, 32'hFFFF_FFFF, OKAY);
    bench::write_expect(12'h300, 32'hFFFF_FFFF, OKAY);
    bench::write_expect(ADDR_STATUS, 32'hFFFF_FFFF, ANY);
    bench::read_register(12'h048, OKAY, data, response);
    bench::read_register(12'h300, OKAY, data, response);
    bench::read_register(12'hFFC, OKAY, data, response);
    bench::write_expect(12'h044, 32'hFFFF_FFFF, OKAY);
    bench::read_register(12'h044, OKAY, data, response);

    // CW at bit 4 of CULL in every view, bits 31:5 unused
    foreach (cull_writes[number]) begin
      for (int view = 0; view < VIEWS; view++) begin
        bench::write_expect(12'(32'h80 * view + 32'h40), view % 2 == 0 ? cull_writes[number] : ~cull_writes[number], OKAY);
      end
      for (int view = 0; view < VIEWS; view++) bench::read_register(12'(32'h80 * view + 32'h40), OKAY, data, response);
    end
    bench::read_register(ADDR_CTRL, OKAY, data, response);
    bench::play_case("errors");
    bench::play_case("infinite");
  endtask

  task automatic run_random();
    view_config_t views[VIEWS];
    logic [31:0] status;
    int batches;
    bench::random_config(views);
    bench::configure(views);
    batches = 14;
    for (int batch = 0; batch < batches; batch++) begin
      position_gap_percent = bench::random_below(4) == 0 ? bench::random_below(50) : 0;
      index_gap_percent = bench::random_below(4) == 0 ? bench::random_below(50) : 0;
      ready_low_percent = bench::random_below(3) == 0 ? bench::random_below(20) : 0;
      if (bench::random_below(4) == 0) begin
        bench::random_config(views);
        bench::configure(views);
      end
      if (bench::random_below(6) == 0) begin
        bench::random_batch(128, bench::random_range(20, 80), 3);
        bench::push_batch(1'b1, 1'b0);
      end
      bench::random_batch(bench::random_range(1, 128), bench::random_range(1, 90), bench::random_below(3) == 0 ? 8 : 0);
      bench::push_batch(1'b0, 1'b0);
      if (bench::random_below(5) == 0) begin
        bench::read_status(status);
      end
      if (bench::random_below(6) == 0) begin
        bench::wait_drained(200000);
        repeat (bench::random_range(1, 40)) @(posedge clk);
      end
    end
  endtask

  // main

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_folder = "tests/cases/";
    void'($value$plusargs("cases=%s", case_folder));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    for (int number = 0; number < test_name.len(); number++) begin
      random_state = random_state ^ (32'(test_name[number]) << (number % 24));
      void'(bench::random_word());
    end

    cycle = 0;
    failed = 1'b0;
    rst_n = 1'b1;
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
    reset_check = 1'b0;
    position_gap_percent = 0;
    index_gap_percent = 0;
    ready_low_percent = 0;
    ready_hold_cycles = 0;
    ready_low_run = 0;
    checked_beats = 0;
    group_beats = 0;
    bus_pending = 1'b0;
    measure = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    last_beat_cycle = 0;
    first_position_cycle = -1;
    first_index_cycle = -1;
    case_close_by_count = 1'b0;
    reset_write_okays = 0;
    reset_write_errors = 0;
    clock_run_from = -1;
    for (int view = 0; view < VIEWS; view++) begin
      seen_view_edges[view] = 0;
      view_edge_cycle[view] = 0;
    end
    bench::model_reset();

    bench::check_fma_vectors();

    // Both resets start together. Nothing is judged until the core reset has acted.
    #0.1;
    core_reset_assert();
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (12) @(posedge clk);
    core_reset_release(clk_low_ps / 2);
    repeat (8) @(posedge clk);
    probes = $test$plusargs("probes");
    for (int view = 0; view < VIEWS && probes; view++) begin
      if (view_clock_probes[view] != 1) bench::fail($sformatf("%0d clock probes found for view %0d", view_clock_probes[view], view));
    end

    case (test_name)
      "workload": run_workload();
      "all_views": run_all_views();
      "backpressure": run_backpressure();
      "commit": run_commit();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "errors": run_errors();
      "slot_reuse": begin
        bench::play_case("slot_reuse");
        bench::play_case("isolated");
      end
      "order": bench::play_case("order");
      "random": run_random();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #3_000_000;
    bench::fail("watchdog: run longer than 3 ms");
  end

endmodule
