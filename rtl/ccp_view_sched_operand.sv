module ccp_view_sched_operand #(
  parameter int LANES     = 2,
  parameter int COMPUTES  = 5,
  parameter int TAG_WIDTH = 8,
  parameter int SLOT_BITS = 3
)(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [LANES-1:0]                      select_valid,
  input  logic [LANES-1:0]                      select_transform,
  input  logic [LANES-1:0]                      select_transform_slot,
  input  logic [LANES-1:0][1:0]                 select_row,
  input  logic [LANES-1:0][1:0]                 select_step,
  input  logic [LANES-1:0][SLOT_BITS-1:0]       select_slot,
  input  logic [LANES-1:0][8:0]                 select_op,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]       select_tag,
  input  logic [LANES-1:0]                      select_b_bypass,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]       select_b_source,
  input  logic [LANES-1:0]                      select_c_zero,
  input  logic [LANES-1:0]                      select_c_negate,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]       select_c_source,

  input  logic [15:0][31:0]                     matrix,
  input  logic [1:0][3:0][31:0]                 position,
  input  logic [1:0][3:0][31:0]                 sum,
  input  logic [COMPUTES-1:0][2:0][31:0]        vertex_x,
  input  logic [COMPUTES-1:0][2:0][31:0]        vertex_y,
  input  logic [COMPUTES-1:0][2:0][31:0]        vertex_w,
  input  logic [COMPUTES-1:0][2:0][31:0]        partial,

  input  logic [LANES-1:0]                      result_valid,
  input  logic [LANES-1:0][31:0]                result_value,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]       result_tag,

  output logic [LANES-1:0]                      lane_valid,
  output logic [LANES-1:0][31:0]                lane_a,
  output logic [LANES-1:0][31:0]                lane_b,
  output logic [LANES-1:0][31:0]                lane_c,
  output logic [LANES-1:0][TAG_WIDTH-1:0]       lane_tag,
  output logic                                  busy
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Operands of p0 p1 p2 c0 c1 c2 d0 d1 d. The fma gives the same bits with a
  // and b swapped, so a always comes from x or w and b from y or a partial
  // result, which keeps the operand multiplexers narrow.
  function automatic logic [31:0] a_word(input int op, input logic [2:0][31:0] x, input logic [2:0][31:0] w);
    case (op)
      0: return w[1];
      1: return w[2];
      2: return w[0];
      3: return w[2];
      4: return w[0];
      5: return w[1];
      6: return x[0];
      7: return x[1];
      default: return x[2];
    endcase
  endfunction

  function automatic logic [31:0] b_word(input int op, input logic [2:0][31:0] y, input logic [2:0][31:0] partial_words);
    case (op)
      0: return y[2];
      1: return y[0];
      2: return y[1];
      3: return y[1];
      4: return y[2];
      5: return y[0];
      6: return partial_words[0];
      7: return partial_words[1];
      default: return partial_words[2];
    endcase
  endfunction

  logic [LANES-1:0][31:0]          operand_a;
  logic [LANES-1:0][31:0]          operand_b;
  logic [LANES-1:0][31:0]          operand_c;

  // operand read, with the lane results bypassed
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0][31:0]     x;
      logic [2:0][31:0]     y;
      logic [2:0][31:0]     w;
      logic [2:0][31:0]     partials;
      logic [31:0]          det_a;
      logic [31:0]          det_b;
      logic [31:0]          det_c;
      logic [31:0]          c_value;
      x = '0;
      y = '0;
      w = '0;
      partials = '0;
      for (int slot = 0; slot < COMPUTES; slot++) begin
        if (select_slot[lane] == SLOT_BITS'(slot)) begin
          x = vertex_x[slot];
          y = vertex_y[slot];
          w = vertex_w[slot];
          partials = partial[slot];
        end
      end
      det_a = '0;
      det_b = '0;
      for (int op = 0; op < 9; op++) begin
        if (select_op[lane][op]) begin
          det_a = det_a | a_word(op, x, w);
          det_b = det_b | b_word(op, y, partials);
        end
      end
      det_c = select_op[lane][4] ? partials[1] : select_op[lane][5] ? partials[2] : partials[0];
      if (select_transform[lane]) begin
        operand_a[lane] = matrix[{select_row[lane], select_step[lane]}];
        operand_b[lane] = position[select_transform_slot[lane]][select_step[lane]];
        c_value = sum[select_transform_slot[lane]][select_row[lane]];
      end else begin
        operand_a[lane] = det_a;
        operand_b[lane] = det_b;
        c_value = det_c;
      end
      for (int source = 0; source < LANES; source++) begin
        if (select_b_bypass[lane] && result_valid[source] && result_tag[source] == select_b_source[lane]) begin
          operand_b[lane] = result_value[source];
        end
        if (result_valid[source] && result_tag[source] == select_c_source[lane]) begin
          c_value = result_value[source];
        end
      end
      if (select_c_zero[lane]) begin
        operand_c[lane] = NEGATIVE_ZERO;
      end else begin
        operand_c[lane] = {c_value[31] ^ select_c_negate[lane], c_value[30:0]};
      end
    end
  end

  // operand registers feed the lanes directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_valid[lane]) begin
        lane_a[lane] <= operand_a[lane];
        lane_b[lane] <= operand_b[lane];
        lane_c[lane] <= operand_c[lane];
        lane_tag[lane] <= select_tag[lane];
      end
    end
  end

  assign busy = lane_valid != '0;

endmodule
