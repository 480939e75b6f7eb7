module ccp_top
  import ccp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [127:0] pos_data,
  input  logic         pos_last,
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [31:0]  idx_data,
  input  logic         idx_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp
);

  // clock and reset
  logic core_rst_n;
  logic core_up;
  logic htree_on;
  logic view_clk;
  logic views_busy;
  logic core_demand;
  logic branch_on;
  logic branch_enable;
  logic batch_clk;
  logic assembler_clk;
  logic merge_clk;
  logic sequencer_clk;

  // AHB handshake
  logic        request;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic        config_access;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        transfer_open;

  // configuration
  logic         commit;
  logic         commit_pending;
  logic         config_valid;
  logic [4:0]   config_address;
  logic         config_taken;
  logic         config_next;
  logic [4:0]   config_next_address;
  logic [127:0] config_words;
  logic         status_busy;

  // batches
  logic            position_ready;
  logic            index_ready;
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

  // views
  logic [3:0]        bc_valid;
  logic [3:0][127:0] bc_position;
  logic [3:0][7:0]   bc_index;
  logic [3:0][7:0]   bc_prim;
  logic [3:0][1:0]   bc_kind;
  logic [3:0]        bc_credit;
  logic [3:0]        res_valid;
  logic [3:0][127:0] res_data;
  logic [3:0]        res_stop;
  logic [3:0]        view_busy;

  // merge
  logic [3:0][7:0] done_prims;
  logic            tag_error;
  logic            merge_receiving;
  logic            merge_busy;
  logic            output_valid;
  logic            output_last;

  assign core_demand = batch_busy || assembler_busy || commit_pending || merge_receiving;
  assign status_busy = batch_busy || assembler_busy || config_valid || views_busy || merge_busy;

  ccp_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_demand   (core_demand),
    .view_busy     (view_busy),
    .pos_valid     (pos_valid),
    .idx_valid     (idx_valid),
    .config_access (config_access),
    .merge_busy    (merge_busy),
    .core_rst_n    (core_rst_n),
    .core_up       (core_up),
    .htree_on      (htree_on),
    .branch_on     (branch_on),
    .branch_enable (branch_enable),
    .views_busy    (views_busy),
    .view_clk      (view_clk)
  );

  // branch gates
  ccp_clock_gate u_batch_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .test_mode (scan_en),
    .gated_clk (batch_clk)
  );

  ccp_clock_gate u_assembler_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .test_mode (scan_en),
    .gated_clk (assembler_clk)
  );

  ccp_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .test_mode (scan_en),
    .gated_clk (merge_clk)
  );

  ccp_clock_gate u_sequencer_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .test_mode (scan_en),
    .gated_clk (sequencer_clk)
  );

  // The units' ready registers hold their value while the branches sleep,
  // so the ports mask them with branch_on. The port handshakes and out_last
  // are also masked with the core reset, because the registers behind them
  // clear one edge after it is asserted and a wake can raise branch_on at
  // that edge.
  assign pos_ready = position_ready && branch_on && core_rst_n;
  assign idx_ready = index_ready && branch_on && core_rst_n;
  assign out_valid = output_valid && core_rst_n;
  assign out_last = output_last && core_rst_n;

  ccp_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .request       (request),
    .hold_address  (hold_address),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .transfer_open (transfer_open)
  );

  ccp_cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .branch_enable     (branch_enable),
    .request           (request),
    .hold_address      (hold_address),
    .hold_write        (hold_write),
    .hold_wdata        (hold_wdata),
    .acknowledge       (acknowledge),
    .access            (config_access),
    .error             (core_error),
    .read_data         (core_rdata),
    .transfer_open     (transfer_open),
    .status_busy       (status_busy),
    .commit_pending    (commit_pending),
    .tag_error         (tag_error),
    .discards          (discards),
    .commit            (commit),
    .beat_next         (config_next),
    .beat_next_address (config_next_address),
    .beat_words        (config_words)
  );

  ccp_cfg_seq u_cfg_seq (
    .clk            (sequencer_clk),
    .rst_n          (core_rst_n),
    .commit         (commit),
    .batch_open     (batch_open),
    .triangles_idle (triangles_idle),
    .beat_taken     (config_taken),
    .pending        (commit_pending),
    .beat_valid     (config_valid),
    .beat_address   (config_address)
  );

  ccp_batch_buf u_batch_buf (
    .clk          (batch_clk),
    .rst_n        (core_rst_n),
    .core_up      (core_up),
    .pos_valid    (pos_valid),
    .pos_ready    (position_ready),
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
    .clk                 (assembler_clk),
    .rst_n               (core_rst_n),
    .core_up             (core_up),
    .htree_on            (htree_on),
    .idx_valid           (idx_valid),
    .idx_ready           (index_ready),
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

  // Chains 16 to 19 of the top are stitched in the layout.
  assign scan_out[19:16] = 4'd0;

  ccp_view u_view0 (
    .clk         (view_clk),
    .rst_n       (core_rst_n),
    .bc_valid    (bc_valid[0]),
    .bc_position (bc_position[0]),
    .bc_index    (bc_index[0]),
    .bc_prim     (bc_prim[0]),
    .bc_kind     (bc_kind[0]),
    .bc_credit   (bc_credit[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_stop    (res_stop[0]),
    .busy        (view_busy[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  ccp_view u_view1 (
    .clk         (view_clk),
    .rst_n       (core_rst_n),
    .bc_valid    (bc_valid[1]),
    .bc_position (bc_position[1]),
    .bc_index    (bc_index[1]),
    .bc_prim     (bc_prim[1]),
    .bc_kind     (bc_kind[1]),
    .bc_credit   (bc_credit[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_stop    (res_stop[1]),
    .busy        (view_busy[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  ccp_view u_view2 (
    .clk         (view_clk),
    .rst_n       (core_rst_n),
    .bc_valid    (bc_valid[2]),
    .bc_position (bc_position[2]),
    .bc_index    (bc_index[2]),
    .bc_prim     (bc_prim[2]),
    .bc_kind     (bc_kind[2]),
    .bc_credit   (bc_credit[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_stop    (res_stop[2]),
    .busy        (view_busy[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  ccp_view u_view3 (
    .clk         (view_clk),
    .rst_n       (core_rst_n),
    .bc_valid    (bc_valid[3]),
    .bc_position (bc_position[3]),
    .bc_index    (bc_index[3]),
    .bc_prim     (bc_prim[3]),
    .bc_kind     (bc_kind[3]),
    .bc_credit   (bc_credit[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_stop    (res_stop[3]),
    .busy        (view_busy[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  ccp_merge u_merge (
    .clk        (merge_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_stop   (res_stop),
    .out_valid  (output_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (output_last),
    .done_prims (done_prims),
    .tag_error  (tag_error),
    .receiving  (merge_receiving),
    .busy       (merge_busy)
  );

endmodule
