module ccp_cfg_regs
  import ccp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         branch_enable,
  input  logic         request,
  input  logic [9:0]   hold_address,
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,
  output logic         acknowledge,
  output logic         access,
  output logic         error,
  output logic [31:0]  read_data,
  input  logic         transfer_open,
  input  logic         status_busy,
  input  logic         commit_pending,
  input  logic         tag_error,
  input  logic [15:0]  discards,
  output logic         commit,
  input  logic         beat_next,
  input  logic [4:0]   beat_next_address,
  output logic [127:0] beat_words
);

  localparam logic [9:0] WORD_CTRL   = ADDR_CTRL[11:2];
  localparam logic [9:0] WORD_STATUS = ADDR_STATUS[11:2];

  logic [3:0][15:0][31:0] matrix;
  logic [3:0][3:0]        cull;
  // CW stands apart from the other CULL bits, which keeps their register
  // names as release 1.0 had them for the ECO on its layout.
  logic [3:0]             cull_cw;
  logic [3:0][3:0]        guard;

  logic        request_sync;
  logic        transfer_open_sync;
  logic        open_at_reset;
  logic        cut_request;
  logic        execute;
  logic        respond;
  logic        command_stale;
  logic [9:0]  command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        take_command;
  logic        command_clk;
  logic        take_read_data;
  logic        read_data_clk;
  logic        staging_clk;

  logic        view_block;
  logic [1:0]  view;
  logic [4:0]  word;
  logic        is_matrix;
  logic        is_cull;
  logic        is_guard;
  logic        is_ctrl;
  logic        is_status;
  logic        refused;
  logic        perform;
  logic        write_now;
  logic [4:0]  word_select;
  logic        select_command;
  logic [31:0] status;
  logic [3:0][31:0] read_words;

  ccp_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  ccp_sync u_transfer_open_sync (
    .clk (clk),
    .d   (transfer_open),
    .q   (transfer_open_sync)
  );

  // transfer open at a core reset
  // Each edge of the core reset marks the transfer that the slave holds, and
  // the last one decides, because a transfer that began before rst_n fell has
  // crossed by then. Its request is refused, so it lands before the reset or
  // not at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_at_reset <= transfer_open_sync;
    end else if (!transfer_open_sync) begin
      open_at_reset <= 1'b0;
    end
  end

  // A request still high when the marked transfer has closed was cut by
  // hresetn, and it is refused until it has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_request <= 1'b0;
    end else begin
      cut_request <= request_sync && (cut_request || (open_at_reset && !transfer_open_sync));
    end
  end

  // Through a core reset the acknowledge keeps following the request, so a
  // request that meets the reset is answered once, with an error and no effect.
  // The acknowledge rises a cycle after the access, when the read data has
  // left the second level of the word multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      respond <= 1'b0;
      acknowledge <= request_sync;
    end else if (perform) begin
      execute <= 1'b0;
      respond <= 1'b1;
    end else if (respond) begin
      respond <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!execute && request_sync && !acknowledge) begin
      execute <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // An access keeps the branch clocks running from the synchronized request
  // until the acknowledge has fallen. execute and respond cover an access
  // whose request an AHB reset has cut.
  assign access = request_sync || execute || respond || acknowledge;

  // command, taken from the held AHB registers once the request is stable
  // The held words come from hclk under a bound on the data path, which keeps
  // synthesis from gating this bank, so it has a clock gate of its own.
  assign take_command = rst_n && !execute && !respond && request_sync && !acknowledge;

  ccp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take_command),
    .test_mode (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address <= hold_address;
    command_write <= hold_write;
    command_wdata <= hold_wdata;
    command_stale <= open_at_reset || cut_request;
  end

  // decode
  assign view_block = command_address[9:7] == 3'd0;
  assign view = command_address[6:5];
  assign word = command_address[4:0];
  assign is_matrix = view_block && !word[4];
  assign is_cull = view_block && word == 5'(CFG_ADDR_CULL);
  assign is_guard = view_block && word == 5'(CFG_ADDR_GUARD);
  assign is_ctrl = command_address == WORD_CTRL;
  assign is_status = command_address == WORD_STATUS;
  assign refused = command_stale
                   || (command_write && commit_pending && (is_matrix || is_cull || is_guard || is_ctrl));

  // The staging bank, the word select and the read words stop with the
  // branches, which every access and configuration beat keeps running, and
  // also while the branches run a batch with no access, no pending commit and
  // no configuration beat: they change only by an access, a beat or the core
  // reset. beat_next covers the last beat, whose word select is loaded in the
  // cycle after the sequencer has left its pending state.
  logic staging_enable;
  assign staging_enable = branch_enable && (access || commit_pending || beat_next || !rst_n);

  ccp_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_enable),
    .test_mode (scan_en),
    .gated_clk (staging_clk)
  );

  // The word multiplexer serves the configuration beats first and AHB
  // accesses in the cycles between them. Its select is a register, loaded a
  // cycle ahead, because it fans out to every staging bit.
  always_ff @(posedge staging_clk) begin
    if (beat_next) begin
      word_select <= beat_next_address;
    end else begin
      word_select <= word;
    end
  end

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      select_command <= 1'b0;
    end else begin
      select_command <= execute && !beat_next;
    end
  end

  assign perform = execute && select_command;
  assign write_now = perform && command_write && !refused;
  assign commit = rst_n && write_now && is_ctrl && command_wdata[0];

  // staging registers
  always_ff @(posedge staging_clk) begin
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 16; k++) begin
        if (!rst_n) begin
          matrix[v][k] <= '0;
        end else if (write_now && is_matrix && view == 2'(v) && word[3:0] == 4'(k)) begin
          matrix[v][k] <= command_wdata;
        end
      end
    end
  end

  always_ff @(posedge staging_clk) begin
    for (int v = 0; v < 4; v++) begin
      if (!rst_n) begin
        cull[v] <= '0;
        cull_cw[v] <= 1'b0;
        guard[v] <= '0;
      end else if (write_now && view == 2'(v)) begin
        if (is_cull) begin
          cull[v] <= command_wdata[3:0];
          cull_cw[v] <= command_wdata[CULL_CW];
        end
        if (is_guard) begin
          guard[v] <= command_wdata[3:0];
        end
      end
    end
  end

  // read
  assign status = {discards, 13'd0, tag_error, commit_pending, status_busy};

  // The word of each view is registered between the word and the view level
  // of the multiplexer, which splits the path from the select through all
  // staging bits. Only the addressed view keeps its word, so the view level
  // is an OR. STATUS is taken in the cycle of the access.
  always_ff @(posedge staging_clk) begin
    for (int v = 0; v < 4; v++) begin
      read_words[v] <= '0;
      if ((is_matrix || is_cull || is_guard) && view == 2'(v)) begin
        read_words[v] <= beat_words[32*v +: 32];
      end else if (is_status && v == 0) begin
        read_words[v] <= status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (request_sync && !acknowledge) begin
        error <= 1'b1;
      end
    end else if (perform) begin
      error <= refused;
    end
  end

  // The AHB side reads this word under the same bound, so it is gated here
  // as well.
  assign take_read_data = rst_n && !perform && respond;

  ccp_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (take_read_data),
    .test_mode (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_words[0] | read_words[1] | read_words[2] | read_words[3];
  end

  // configuration words of all four views at one word address
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      if (!word_select[4]) begin
        beat_words[32*v +: 32] = matrix[v][word_select[3:0]];
      end else if (word_select == 5'(CFG_ADDR_CULL)) begin
        beat_words[32*v +: 32] = {27'd0, cull_cw[v], cull[v]};
      end else if (word_select == 5'(CFG_ADDR_GUARD)) begin
        beat_words[32*v +: 32] = {28'd0, guard[v]};
      end else begin
        beat_words[32*v +: 32] = '0;
      end
    end
  end

endmodule
