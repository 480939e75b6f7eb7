module ccp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset: both stages follow the source, which its own domain resets.
  logic capture;
  logic stable;

  always_ff @(posedge clk) begin
    capture <= d;
    stable <= capture;
  end

  assign q = stable;

endmodule
