module ccp_view_result
  import ccp_pkg::*;
#(
  parameter int LANES      = 2,
  parameter int WINDOW     = 9,
  parameter int ENTRY_BITS = 4
)(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        alloc,
  input  logic [7:0]                  alloc_prim,
  input  logic [2:0][7:0]             alloc_index,
  output logic [WINDOW-1:0]           from_head,
  output logic [ENTRY_BITS-1:0]       tail,
  output logic                        full,
  output logic                        empty,
  output logic [WINDOW-1:0][2:0][7:0] entry_index,

  input  logic [LANES-1:0]                  decide,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]  decide_entry,
  input  logic [LANES-1:0]                  decide_keep,
  input  logic [LANES-1:0]                  decide_back,
  input  logic [LANES-1:0]                  decide_degenerate,
  input  logic [LANES-1:0]                  decide_clip,

  input  logic                        stop,
  output logic                        read_request,
  output logic [7:0]                  read_index,
  input  logic                        read_grant,
  input  logic [127:0]                read_data,

  output logic                        res_valid,
  output logic [127:0]                res_data,
  output logic                        busy
);

  localparam int PIPE = 3;

  logic [ENTRY_BITS-1:0]     head;
  logic [WINDOW-1:0]         head_hot;
  logic                      head_decided;
  logic [3:0]                head_flags;
  logic [7:0]                head_prim;
  logic [2:0][7:0]           head_index;
  logic [WINDOW-1:0]         decided;
  logic [WINDOW-1:0][3:0]    flags;
  logic [WINDOW-1:0][7:0]    prim;
  logic [ENTRY_BITS:0]       count;
  logic [1:0]                phase;
  logic                      launch_header;
  logic                      launch_vertex;
  logic                      retire;
  logic [PIPE-1:0]           pipe_valid;
  logic [PIPE-1:0]           pipe_header;
  logic [PIPE-1:0][11:0]     pipe_fields;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    return (entry == ENTRY_BITS'(WINDOW - 1)) ? '0 : entry + 1'b1;
  endfunction

  // decision table
  always_ff @(posedge clk) begin
    if (alloc) begin
      prim[tail] <= alloc_prim;
      entry_index[tail] <= alloc_index;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (decide[lane]) begin
        flags[decide_entry[lane]][RES_KEEP - 8] <= decide_keep[lane];
        flags[decide_entry[lane]][RES_BACK - 8] <= decide_back[lane];
        flags[decide_entry[lane]][RES_DEGENERATE - 8] <= decide_degenerate[lane];
        flags[decide_entry[lane]][RES_CLIP - 8] <= decide_clip[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= '0;
    end else begin
      for (int entry = 0; entry < WINDOW; entry++) begin
        if (alloc && tail == ENTRY_BITS'(entry)) begin
          decided[entry] <= 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (decide[lane] && decide_entry[lane] == ENTRY_BITS'(entry)) begin
            decided[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_hot <= WINDOW'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (alloc) begin
        tail <= next_entry(tail);
      end
      if (retire) begin
        head <= next_entry(head);
        head_hot <= {head_hot[WINDOW-2:0], head_hot[WINDOW-1]};
      end
      count <= count + {{ENTRY_BITS{1'b0}}, alloc} - {{ENTRY_BITS{1'b0}}, retire};
    end
  end

  // entries at or above the head, for age order without a compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_head <= '1;
    end else if (retire && head_hot[WINDOW-1]) begin
      from_head <= '1;
    end else if (retire) begin
      from_head <= from_head & ~head_hot;
    end
  end

  assign full = count == (ENTRY_BITS + 1)'(WINDOW);
  assign empty = count == '0;

  // retirement in broadcast order
  always_comb begin
    head_decided = 1'b0;
    head_flags = '0;
    head_prim = '0;
    head_index = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (head_hot[entry]) begin
        head_decided = decided[entry];
        head_flags = flags[entry];
        head_prim = prim[entry];
        head_index = entry_index[entry];
      end
    end
  end

  assign launch_header = phase == 2'd0 && !empty && head_decided && !stop;
  assign read_request = phase != 2'd0 && !stop;
  assign read_index = (phase == 2'd1) ? head_index[0] : (phase == 2'd2) ? head_index[1] : head_index[2];
  assign launch_vertex = read_grant;
  assign retire = (launch_header && !head_flags[RES_KEEP - 8]) || (launch_vertex && phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (retire) begin
      phase <= 2'd0;
    end else if (launch_header || launch_vertex) begin
      phase <= phase + 2'd1;
    end
  end

  // beats follow the store read pipeline so that headers and vertices stay in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], launch_header || launch_vertex};
    end
  end

  always_ff @(posedge clk) begin
    if (launch_header || launch_vertex) begin
      pipe_header[0] <= launch_header;
      pipe_fields[0] <= {head_flags, head_prim};
    end
    for (int stage = 1; stage < PIPE; stage++) begin
      if (pipe_valid[stage-1]) begin
        pipe_header[stage] <= pipe_header[stage-1];
        pipe_fields[stage] <= pipe_fields[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pipe_valid[PIPE-1];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[PIPE-1]) begin
      if (pipe_header[PIPE-1]) begin
        res_data <= {116'b0, pipe_fields[PIPE-1]};
      end else begin
        res_data <= read_data;
      end
    end
  end

  assign busy = !empty || (|pipe_valid) || res_valid;

endmodule
