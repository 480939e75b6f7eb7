module ccp_view
  import ccp_pkg::*;
#(
  parameter int LANES = 2
)(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bc_valid,
  input  logic [127:0] bc_position,
  input  logic [7:0]   bc_index,
  input  logic [7:0]   bc_prim,
  input  logic [1:0]   bc_kind,
  output logic         bc_credit,

  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_stop,

  output logic         busy,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int COMPUTES       = 5;
  localparam int WINDOW         = 9;
  localparam int TAG_WIDTH      = 8;
  localparam int ENTRY_BITS     = 4;
  localparam int SLOT_BITS      = 3;
  localparam int READ_TAG_WIDTH = ENTRY_BITS + SLOT_BITS + 2;

  logic                              reset_n;
  logic                              beat_valid;
  logic [127:0]                      beat_position;
  logic [7:0]                        beat_index;
  logic [7:0]                        beat_prim;
  logic [1:0]                        beat_kind;
  logic                              stop;

  logic                              head_valid;
  logic [127:0]                      head_position;
  logic [7:0]                        head_index;
  logic [7:0]                        head_prim;
  logic [1:0]                        head_kind;
  logic [1:0]                        head_vertex;
  logic                              pop;
  logic                              config_write;
  logic [15:0][31:0]                 matrix;
  logic [4:0]                        cull;
  logic [3:0]                        guard;

  logic                              alloc;
  logic [7:0]                        alloc_prim;
  logic [2:0][7:0]                   alloc_index;
  logic [WINDOW-1:0]                 table_from_head;
  logic [ENTRY_BITS-1:0]             table_tail;
  logic                              table_full;
  logic                              table_empty;
  logic [WINDOW-1:0][2:0][7:0]       table_index;

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][31:0]            lane_a;
  logic [LANES-1:0][31:0]            lane_b;
  logic [LANES-1:0][31:0]            lane_c;
  logic [LANES-1:0][TAG_WIDTH-1:0]   lane_tag;
  logic [LANES-1:0]                  result_valid;
  logic [LANES-1:0][31:0]            result_value;
  logic [LANES-1:0][TAG_WIDTH-1:0]   result_tag;

  logic [LANES-1:0]                  final_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0]  final_entry;
  logic [LANES-1:0][31:0]            final_value;
  logic [LANES-1:0]                  decide;
  logic [LANES-1:0][ENTRY_BITS-1:0]  decide_entry;
  logic [LANES-1:0]                  decide_keep;
  logic [LANES-1:0]                  decide_back;
  logic [LANES-1:0]                  decide_degenerate;
  logic [LANES-1:0]                  decide_clip;

  logic                              write_request;
  logic [7:0]                        write_index;
  logic [127:0]                      write_data;
  logic                              write_grant;
  logic                              cull_request;
  logic [7:0]                        cull_index;
  logic [READ_TAG_WIDTH-1:0]         cull_tag;
  logic                              cull_grant;
  logic                              result_request;
  logic [7:0]                        result_index;
  logic                              result_grant;
  logic                              next_cull;
  logic [READ_TAG_WIDTH-1:0]         next_tag;
  logic                              read_valid;
  logic                              read_cull;
  logic [READ_TAG_WIDTH-1:0]         read_tag;
  logic [127:0]                      read_data;

  logic                              queue_busy;
  logic                              sched_busy;
  logic                              store_busy;
  logic                              result_busy;

  // input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
    end
  end

  // The beat registers load every cycle, because an enable from bc_valid would
  // put a 147-bit fanout behind the pin. The queue writes only valid beats.
  always_ff @(posedge clk) begin
    beat_position <= bc_position;
    beat_index <= bc_index;
    beat_prim <= bc_prim;
    beat_kind <= bc_kind;
  end

  always_ff @(posedge clk) begin
    stop <= res_stop;
  end

  ccp_view_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (beat_valid),
    .in_position   (beat_position),
    .in_index      (beat_index),
    .in_prim       (beat_prim),
    .in_kind       (beat_kind),
    .head_valid    (head_valid),
    .head_position (head_position),
    .head_index    (head_index),
    .head_prim     (head_prim),
    .head_kind     (head_kind),
    .head_vertex   (head_vertex),
    .pop           (pop),
    .credit        (bc_credit),
    .busy          (queue_busy)
  );

  ccp_view_cfg u_cfg (
    .clk     (clk),
    .rst_n   (reset_n),
    .write   (config_write),
    .address (head_index),
    .data    (head_position[31:0]),
    .matrix  (matrix),
    .cull    (cull),
    .guard   (guard)
  );

  ccp_view_sched #(
    .LANES          (LANES),
    .COMPUTES       (COMPUTES),
    .WINDOW         (WINDOW),
    .TAG_WIDTH      (TAG_WIDTH),
    .ENTRY_BITS     (ENTRY_BITS),
    .SLOT_BITS      (SLOT_BITS),
    .READ_TAG_WIDTH (READ_TAG_WIDTH)
  ) u_sched (
    .clk             (clk),
    .rst_n           (reset_n),
    .head_valid      (head_valid),
    .head_position   (head_position),
    .head_index      (head_index),
    .head_prim       (head_prim),
    .head_kind       (head_kind),
    .head_vertex     (head_vertex),
    .pop             (pop),
    .config_write    (config_write),
    .matrix          (matrix),
    .alloc           (alloc),
    .alloc_prim      (alloc_prim),
    .alloc_index     (alloc_index),
    .table_from_head (table_from_head),
    .table_tail      (table_tail),
    .table_full      (table_full),
    .table_empty     (table_empty),
    .table_index     (table_index),
    .lane_valid      (lane_valid),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .lane_c          (lane_c),
    .lane_tag        (lane_tag),
    .result_valid    (result_valid),
    .result_value    (result_value),
    .result_tag      (result_tag),
    .final_valid     (final_valid),
    .final_entry     (final_entry),
    .final_value     (final_value),
    .write_request   (write_request),
    .write_index     (write_index),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .cull_request    (cull_request),
    .cull_index      (cull_index),
    .cull_tag        (cull_tag),
    .cull_grant      (cull_grant),
    .next_cull       (next_cull),
    .next_tag        (next_tag),
    .read_cull       (read_cull),
    .read_tag        (read_tag),
    .read_data       (read_data),
    .busy            (sched_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ccp_fma #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_fma (
      .clk        (clk),
      .rst_n      (reset_n),
      .in_valid   (lane_valid[lane]),
      .in_a       (lane_a[lane]),
      .in_b       (lane_b[lane]),
      .in_c       (lane_c[lane]),
      .in_tag     (lane_tag[lane]),
      .out_valid  (result_valid[lane]),
      .out_result (result_value[lane]),
      .out_tag    (result_tag[lane])
    );
  end

  ccp_view_store #(
    .TAG_WIDTH (READ_TAG_WIDTH)
  ) u_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .write_request  (write_request),
    .write_index    (write_index),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .cull_request   (cull_request),
    .cull_index     (cull_index),
    .cull_tag       (cull_tag),
    .cull_grant     (cull_grant),
    .result_request (result_request),
    .result_index   (result_index),
    .result_grant   (result_grant),
    .next_cull      (next_cull),
    .next_tag       (next_tag),
    .read_valid     (read_valid),
    .read_cull      (read_cull),
    .read_tag       (read_tag),
    .read_data      (read_data),
    .busy           (store_busy)
  );

  ccp_view_cull #(
    .LANES      (LANES),
    .WINDOW     (WINDOW),
    .ENTRY_BITS (ENTRY_BITS),
    .SLOT_BITS  (SLOT_BITS),
    .TAG_WIDTH  (READ_TAG_WIDTH)
  ) u_cull (
    .clk               (clk),
    .rst_n             (reset_n),
    .cull              (cull),
    .guard             (guard),
    .read_cull         (read_cull),
    .read_tag          (read_tag),
    .read_data         (read_data),
    .final_valid       (final_valid),
    .final_entry       (final_entry),
    .final_value       (final_value),
    .decide            (decide),
    .decide_entry      (decide_entry),
    .decide_keep       (decide_keep),
    .decide_back       (decide_back),
    .decide_degenerate (decide_degenerate),
    .decide_clip       (decide_clip)
  );

  ccp_view_result #(
    .LANES      (LANES),
    .WINDOW     (WINDOW),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_result (
    .clk               (clk),
    .rst_n             (reset_n),
    .alloc             (alloc),
    .alloc_prim        (alloc_prim),
    .alloc_index       (alloc_index),
    .from_head         (table_from_head),
    .tail              (table_tail),
    .full              (table_full),
    .empty             (table_empty),
    .entry_index       (table_index),
    .decide            (decide),
    .decide_entry      (decide_entry),
    .decide_keep       (decide_keep),
    .decide_back       (decide_back),
    .decide_degenerate (decide_degenerate),
    .decide_clip       (decide_clip),
    .stop              (stop),
    .read_request      (result_request),
    .read_index        (result_index),
    .read_grant        (result_grant),
    .read_data         (read_data),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .busy              (result_busy)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= queue_busy || sched_busy || store_busy || result_busy;
    end
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
