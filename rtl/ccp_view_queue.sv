module ccp_view_queue
  import ccp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_position,
  input  logic [7:0]   in_index,
  input  logic [7:0]   in_prim,
  input  logic [1:0]   in_kind,

  output logic         head_valid,
  output logic [127:0] head_position,
  output logic [7:0]   head_index,
  output logic [7:0]   head_prim,
  output logic [1:0]   head_kind,
  output logic [1:0]   head_vertex,
  input  logic         pop,

  output logic         credit,
  output logic         busy
);

  logic [VIEW_QUEUE-1:0][127:0] position;
  logic [VIEW_QUEUE-1:0][7:0]   index;
  logic [VIEW_QUEUE-1:0][7:0]   prim;
  logic [VIEW_QUEUE-1:0][1:0]   kind;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [2:0]                   count;
  logic [1:0]                   vertex;

  // storage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      position[write_pointer] <= in_position;
      index[write_pointer] <= in_index;
      prim[write_pointer] <= in_prim;
      kind[write_pointer] <= in_kind;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == 3'(VIEW_QUEUE - 1)) ? '0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(VIEW_QUEUE - 1)) ? '0 : read_pointer + 3'd1;
      end
      count <= count + {2'b0, in_valid} - {2'b0, pop};
    end
  end

  // triangle framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex <= '0;
    end else if (pop && head_kind != KIND_CONFIG) begin
      vertex <= (vertex == 2'd2) ? 2'd0 : vertex + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // head entry, selected without reads past the last entry
  always_comb begin
    head_position = '0;
    head_index = '0;
    head_prim = '0;
    head_kind = '0;
    for (int entry = 0; entry < VIEW_QUEUE; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head_position = position[entry];
        head_index = index[entry];
        head_prim = prim[entry];
        head_kind = kind[entry];
      end
    end
  end

  assign head_valid = count != '0;
  assign head_vertex = vertex;
  assign busy = in_valid || head_valid || credit || vertex != 2'd0;

  // The check starts after the first reset, because the view's reset
  // register has no reset of its own and can read 1 at power-up.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the top sends a beat only against a credit
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                             !(in_valid && count == 3'(VIEW_QUEUE) && !pop));

endmodule
