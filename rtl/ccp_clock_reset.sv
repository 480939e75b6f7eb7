module ccp_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       core_demand,
  input  logic [3:0] view_busy,
  output logic       core_rst_n,
  output logic       core_up,
  output logic       htree_on,
  output logic       views_busy,
  output logic       view_clk
);

  localparam int IDLE_CYCLES = 4;

  logic [3:0] view_busy_q;
  logic [2:0] idle_count;
  logic       demand;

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

endmodule
