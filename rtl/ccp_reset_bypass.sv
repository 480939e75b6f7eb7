module ccp_reset_bypass (
  input  logic test_mode,
  input  logic test_rst_n,
  input  logic core_rst_n,
  output logic rst_n
);

  // Each term is kept as its own gate, so that with test_mode held at 0 no
  // timing arc from test_rst_n reaches rst_n. A multiplexer left to
  // synthesis took a consensus term that kept such an arc, and the whole
  // core reset tree then read as asynchronous in functional operation.
  (* keep *) logic test_term;
  (* keep *) logic core_term;

  assign test_term = test_mode && test_rst_n;
  assign core_term = !test_mode && core_rst_n;
  assign rst_n = test_term || core_term;

endmodule
