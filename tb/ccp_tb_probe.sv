`timescale 1ns / 1ps

// The H-tree gate is not visible at the ports. Each view's clock is counted at
// the clock pin of its u_store_xy macro, whose instance keeps its path in the
// RTL, in both netlists and in a flattened design.
module ccp_tb_clock_probe (
  input logic clk
);

  import ccp_tb_env::*;

  int view;

  function automatic int view_of(input string path);
    int found;
    bit store;
    found = -1;
    store = 1'b0;
    for (int at = 0; at + 6 < path.len(); at++) begin
      if (path.substr(at, at + 5) == "u_view" && path[at + 6] >= "0" && path[at + 6] <= "3") begin
        found = path[at + 6] - "0";
      end
      if (at + 9 < path.len() && path.substr(at, at + 9) == "u_store_xy") begin
        store = 1'b1;
      end
    end
    return store ? found : -1;
  endfunction

  initial begin
    view = view_of($sformatf("%m"));
    if (view >= 0) view_clock_probes[view]++;
  end

  always @(posedge clk) begin
    if (view >= 0) view_clock_edges[view]++;
  end

endmodule

bind fakeram_256x64 ccp_tb_clock_probe u_clock_probe (.clk(clk));

// Transform slot 0 has the picker's first place, so its chains issue in pairs,
// rows 0 and 1 and then rows 2 and 3, and their last results arrive in that
// order. The checker fails a run in which a row of slot 0 finishes after its
// three other rows, or slot 0 is written before its own four rows have
// finished, and counts the transforms of slot 0 during which slot 1 finished a
// row first. It exists only where the scheduler does, in the RTL.
module ccp_tb_transform_order #(
  parameter int LANES     = 2,
  parameter int TAG_WIDTH = 8
)(
  input logic                            clk,
  input logic                            rst_n,
  input logic                            take_new,
  input logic                            new_slot,
  input logic [LANES-1:0]                result_valid,
  input logic [LANES-1:0][TAG_WIDTH-1:0] result_tag,
  input logic                            write_grant,
  input logic                            write_slot
);

  import ccp_tb_env::*;

  bit       open;
  bit [3:0] finished;
  bit [3:0] finished_late;
  bit [3:0] other_first;
  bit [3:0] arriving;

  initial begin
    order_checkers++;
    open = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      open = 1'b0;
    end else begin
      // last results of this edge
      arriving = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane] === 1'b1 && result_tag[lane][TAG_WIDTH-1 -: 2] == 2'd1
            && result_tag[lane][1:0] == 2'd3 && open) begin
          if (result_tag[lane][4] == 1'b0) begin
            arriving[result_tag[lane][3:2]] = 1'b1;
          end else if (!finished[result_tag[lane][3:2]]) begin
            other_first[result_tag[lane][3:2]] = 1'b1;
          end
        end
      end
      if (arriving != '0) begin
        finished_late = arriving;
        finished = finished | arriving;
      end

      if (write_grant === 1'b1 && write_slot === 1'b0 && open) begin
        if (finished != 4'hF) begin
          bench::fail($sformatf("%m: slot 0 written with rows %b of its transform finished", finished));
        end
        if (finished_late == 4'b0001 || finished_late == 4'b0010 || finished_late == 4'b0100
            || finished_late == 4'b1000) begin
          bench::fail($sformatf("%m: row %b of slot 0 finished after its three other rows", finished_late));
        end
        order_transforms++;
        if (other_first != '0) order_slot1_first++;
        open = 1'b0;
      end

      if (take_new === 1'b1 && new_slot === 1'b0) begin
        open = 1'b1;
        finished = '0;
        finished_late = '0;
        other_first = '0;
      end
    end
  end

endmodule

bind ccp_view_sched ccp_tb_transform_order #(.LANES(LANES), .TAG_WIDTH(TAG_WIDTH)) u_transform_order (
  .clk          (clk),
  .rst_n        (rst_n),
  .take_new     (take_new),
  .new_slot     (new_slot),
  .result_valid (result_valid),
  .result_tag   (result_tag),
  .write_grant  (write_grant),
  .write_slot   (write_slot)
);
