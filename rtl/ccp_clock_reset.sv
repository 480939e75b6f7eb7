module ccp_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       core_demand,
  input  logic [3:0] view_busy,
  input  logic       pos_valid,
  input  logic       idx_valid,
  input  logic       config_access,
  input  logic       merge_busy,
  output logic       core_rst_n,
  output logic       core_up,
  output logic       htree_on,
  output logic       branch_on,
  output logic       branch_enable,
  output logic       views_busy,
  output logic       view_clk
);

  localparam int IDLE_CYCLES = 4;

  logic [3:0] view_busy_q;
  logic [2:0] idle_count;
  logic       demand;
  logic [2:0] branch_idle_count;
  logic       wake;

  ccp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // one cycle of margin after reset before any port accepts a transfer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      view_busy_q <= '0;
    end else begin
      view_busy_q <= view_busy;
    end
  end

  assign views_busy = |view_busy_q;
  assign demand = core_demand || views_busy;

  // h-tree enable
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_count <= '0;
      htree_on <= 1'b1;
    end else if (demand) begin
      idle_count <= '0;
      htree_on <= 1'b1;
    end else if (idle_count == 3'(IDLE_CYCLES)) begin
      htree_on <= 1'b0;
    end else begin
      idle_count <= idle_count + 3'd1;
    end
  end

  ccp_clock_gate u_htree_gate (
    .clk       (clk),
    .enable    (htree_on),
    .test_mode (test_mode),
    .gated_clk (view_clk)
  );

  // branch enable
  // Every h-tree demand also wakes the branches, so they run in every cycle
  // in which the views run and never miss a view output. merge_busy holds
  // them for results that wait on out_ready after the views have gone idle.
  assign wake = demand || pos_valid || idx_valid || config_access || merge_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      branch_idle_count <= '0;
      branch_on <= 1'b1;
    end else if (wake) begin
      branch_idle_count <= '0;
      branch_on <= 1'b1;
    end else if (branch_idle_count == 3'(IDLE_CYCLES)) begin
      branch_on <= 1'b0;
    end else begin
      branch_idle_count <= branch_idle_count + 3'd1;
    end
  end

  // The branch gates also open in the first cycle of a core reset, before
  // branch_on has taken it, so that every register behind them is reset.
  assign branch_enable = branch_on || !core_rst_n;

  // The check starts after the first reset, because the reset stages have no
  // reset of their own and can read 1 at power-up.
  logic reset_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_done <= 1'b1;
    end
  end

  branch_covers_htree: assert property (@(posedge clk) disable iff (!core_rst_n || reset_done !== 1'b1)
                                        htree_on |-> branch_on);

endmodule
