module ccp_view_sched_operand #(
  parameter int LANES     = 2,
  parameter int COMPUTES  = 5,
  parameter int TAG_WIDTH = 8
)(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [LANES-1:0]                      select_valid,
  input  logic [LANES-1:0][1:0]                 select_transform,
  input  logic [LANES-1:0][3:0]                 select_row,
  input  logic [LANES-1:0][3:0]                 select_step,
  input  logic [LANES-1:0][1:0][3:0]            select_sum,
  input  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_w,
  input  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_x,
  input  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_y,
  input  logic [LANES-1:0][COMPUTES-1:0][2:0]   select_s,
  input  logic [LANES-1:0]                      select_c_zero,
  input  logic [LANES-1:0]                      select_c_negate,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]       select_tag,

  input  logic [15:0][31:0]                     matrix,
  input  logic [1:0][3:0][31:0]                 position,
  input  logic [1:0][3:0][31:0]                 sum,
  input  logic [COMPUTES-1:0][2:0][31:0]        vertex_x,
  input  logic [COMPUTES-1:0][2:0][31:0]        vertex_y,
  input  logic [COMPUTES-1:0][2:0][31:0]        vertex_w,
  input  logic [COMPUTES-1:0][2:0][31:0]        partial,

  input  logic [LANES-1:0][LANES-1:0]           b_bypass,
  input  logic [LANES-1:0][LANES-1:0]           c_bypass,
  input  logic [LANES-1:0][31:0]                result_value,

  output logic [LANES-1:0]                      lane_valid,
  output logic [LANES-1:0][31:0]                lane_a,
  output logic [LANES-1:0][31:0]                lane_b,
  output logic [LANES-1:0][31:0]                lane_c,
  output logic [LANES-1:0][TAG_WIDTH-1:0]       lane_tag,
  output logic                                  busy
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic [LANES-1:0][31:0]          operand_a;
  logic [LANES-1:0][31:0]          operand_b;
  logic [LANES-1:0][31:0]          operand_c;

  // operand read, with the lane results bypassed after it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0]      b_value;
      logic [31:0]      c_value;
      logic             b_keep;
      logic             c_keep;
      logic [LANES-1:0] b_from;
      logic [LANES-1:0] c_from;
      operand_a[lane] = '0;
      b_value = '0;
      c_value = '0;
      for (int row = 0; row < 4; row++) begin
        for (int step = 0; step < 4; step++) begin
          operand_a[lane] = operand_a[lane] | (matrix[4 * row + step] & {32{select_row[lane][row] & select_step[lane][step]}});
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        for (int index = 0; index < 4; index++) begin
          b_value = b_value | (position[slot][index] & {32{select_transform[lane][slot] & select_step[lane][index]}});
          c_value = c_value | (sum[slot][index] & {32{select_sum[lane][slot][index]}});
        end
      end
      for (int slot = 0; slot < COMPUTES; slot++) begin
        for (int word = 0; word < 3; word++) begin
          operand_a[lane] = operand_a[lane] | (vertex_w[slot][word] & {32{select_w[lane][slot][word]}});
          operand_a[lane] = operand_a[lane] | (vertex_x[slot][word] & {32{select_x[lane][slot][word]}});
          b_value = b_value | (vertex_y[slot][word] & {32{select_y[lane][slot][word]}});
          b_value = b_value | (partial[slot][word] & {32{select_x[lane][slot][word]}});
          c_value = c_value | (partial[slot][word] & {32{select_s[lane][slot][word]}});
        end
      end

      // The later lane wins. Each choice has its own select, so that the
      // wide selects are not in series.
      b_keep = b_bypass[lane] == '0;
      c_keep = c_bypass[lane] == '0;
      for (int source = 0; source < LANES; source++) begin
        b_from[source] = b_bypass[lane][source] && (b_bypass[lane] >> (source + 1)) == '0;
        c_from[source] = c_bypass[lane][source] && (c_bypass[lane] >> (source + 1)) == '0;
      end
      b_value = b_value & {32{b_keep}};
      c_value = c_value & {32{c_keep}};
      for (int source = 0; source < LANES; source++) begin
        b_value = b_value | (result_value[source] & {32{b_from[source]}});
        c_value = c_value | (result_value[source] & {32{c_from[source]}});
      end
      operand_b[lane] = b_value;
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
