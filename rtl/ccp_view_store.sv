module ccp_view_store #(
  parameter int TAG_WIDTH = 9
)(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write_request,
  input  logic [7:0]           write_index,
  input  logic [127:0]         write_data,
  output logic                 write_grant,

  input  logic                 cull_request,
  input  logic [7:0]           cull_index,
  input  logic [TAG_WIDTH-1:0] cull_tag,
  output logic                 cull_grant,

  input  logic                 result_request,
  input  logic [7:0]           result_index,
  output logic                 result_grant,

  output logic                 next_cull,
  output logic [TAG_WIDTH-1:0] next_tag,

  output logic                 read_valid,
  output logic                 read_cull,
  output logic [TAG_WIDTH-1:0] read_tag,
  output logic [127:0]         read_data,

  output logic                 busy
);

  logic                 access_valid;
  logic                 access_write;
  logic                 access_cull;
  logic [7:0]           access_index;
  logic [TAG_WIDTH-1:0] access_tag;
  logic [127:0]         access_data;
  logic                 macro_valid;
  logic                 macro_cull;
  logic [TAG_WIDTH-1:0] macro_tag;
  logic [63:0]          xy_word;
  logic [63:0]          zw_word;

  // port arbitration
  assign write_grant = write_request;
  assign cull_grant = cull_request && !write_request;
  assign result_grant = result_request && !write_request && !cull_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= write_request || cull_request || result_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request || cull_request || result_request) begin
      access_write <= write_request;
      access_cull <= cull_grant;
    end
    if (write_request) begin
      access_index <= write_index;
    end else if (cull_request) begin
      access_index <= cull_index;
    end else if (result_request) begin
      access_index <= result_index;
    end
    if (cull_grant) begin
      access_tag <= cull_tag;
    end
    if (write_request) begin
      access_data <= write_data;
    end
  end

  // x and y in one macro, z and w in the other
  ccp_sram_256x64 u_store_xy (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_index),
    .write_data (access_data[63:0]),
    .read_data  (xy_word)
  );

  ccp_sram_256x64 u_store_zw (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_index),
    .write_data (access_data[127:64]),
    .read_data  (zw_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_cull <= 1'b0;
    end else begin
      macro_valid <= access_valid && !access_write;
      macro_cull <= access_valid && !access_write && access_cull;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      macro_tag <= access_tag;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cull <= 1'b0;
    end else begin
      read_valid <= macro_valid;
      read_cull <= macro_cull;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      read_tag <= macro_tag;
      read_data <= {zw_word, xy_word};
    end
  end

  assign next_cull = macro_cull;
  assign next_tag = macro_tag;
  assign busy = access_valid || macro_valid || read_valid;

endmodule
