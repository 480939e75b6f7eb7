module ccp_view_cfg
  import ccp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write,
  input  logic [7:0]       address,
  input  logic [31:0]      data,

  output logic [15:0][31:0] matrix,
  output logic [4:0]        cull,
  output logic [3:0]        guard
);

  always_ff @(posedge clk) begin
    for (int word = 0; word < 16; word++) begin
      if (!rst_n) begin
        matrix[word] <= '0;
      end else if (write && address == 8'(word)) begin
        matrix[word] <= data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull <= '0;
      guard <= '0;
    end else if (write) begin
      if (address == 8'(CFG_ADDR_CULL)) begin
        cull <= data[4:0];
      end
      if (address == 8'(CFG_ADDR_GUARD)) begin
        guard <= data[3:0];
      end
    end
  end

endmodule
