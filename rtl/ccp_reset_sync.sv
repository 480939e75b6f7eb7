module ccp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic [1:0] release_stage;
  logic [1:0] timed_stage;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain stages follow, so that the core also sees the assertion on a
  // clock edge and every core reset path is timed.
  always_ff @(posedge clk) begin
    timed_stage <= {timed_stage[0], release_stage[1]};
  end

  ccp_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .core_rst_n (timed_stage[1]),
    .rst_n      (core_rst_n)
  );

endmodule
