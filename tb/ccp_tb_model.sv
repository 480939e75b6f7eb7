`timescale 1ns / 1ps

package ccp_tb_model;

  import ccp_tb_fp32::*;

  localparam int VIEWS        = 4;
  localparam int CONFIG_WORDS = 18;
  localparam int WORD_CULL    = 16;
  localparam int WORD_GUARD   = 17;

  localparam logic [11:0] ADDR_CTRL   = 12'h200;
  localparam logic [11:0] ADDR_STATUS = 12'h204;

  // one view's matrix, CULL and GUARD, word k at bits 32k+31:32k
  typedef logic [CONFIG_WORDS*32-1:0] view_config_t;

  typedef struct packed {
    logic keep;
    logic back;
    logic degenerate;
    logic clip;
  } decision_t;

  function automatic logic [31:0] lane(input logic [127:0] vector, input int number);
    return vector[32*number +: 32];
  endfunction

  function automatic logic [127:0] transform(input view_config_t config_words, input logic [127:0] position);
    /* verilator no_inline_task */
    logic [127:0] clip;
    logic [31:0] acc;
    for (int row = 0; row < 4; row++) begin
      acc = mul(config_words[32*(4*row) +: 32], lane(position, 0));
      for (int column = 1; column < 4; column++) begin
        acc = fma(config_words[32*(4*row+column) +: 32], lane(position, column), acc);
      end
      clip[32*row +: 32] = acc;
    end
    return clip;
  endfunction

  function automatic logic [31:0] determinant(input logic [127:0] v0, input logic [127:0] v1, input logic [127:0] v2);
    /* verilator no_inline_task */
    logic [31:0] p0;
    logic [31:0] p1;
    logic [31:0] p2;
    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
    logic [31:0] d0;
    logic [31:0] d1;
    p0 = mul(lane(v1, 3), lane(v2, 1));
    p1 = mul(lane(v2, 3), lane(v0, 1));
    p2 = mul(lane(v0, 3), lane(v1, 1));
    c0 = fma(lane(v1, 1), lane(v2, 3), neg(p0));
    c1 = fma(lane(v2, 1), lane(v0, 3), neg(p1));
    c2 = fma(lane(v0, 1), lane(v1, 3), neg(p2));
    d0 = mul(lane(v0, 0), c0);
    d1 = fma(lane(v1, 0), c1, d0);
    return fma(lane(v2, 0), c2, d1);
  endfunction

  function automatic logic [9:0] outcode(input logic [127:0] vertex, input int guard_k);
    /* verilator no_inline_task */
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    logic [31:0] guard;
    logic [9:0] code;
    x = lane(vertex, 0);
    y = lane(vertex, 1);
    z = lane(vertex, 2);
    w = lane(vertex, 3);
    guard = scale(w, guard_k);
    code[0] = lt(x, neg(w));
    code[1] = gt(x, w);
    code[2] = lt(y, neg(w));
    code[3] = gt(y, w);
    code[4] = lt(z, 32'd0);
    code[5] = gt(z, w);
    code[6] = lt(x, neg(guard));
    code[7] = gt(x, guard);
    code[8] = lt(y, neg(guard));
    code[9] = gt(y, guard);
    return code;
  endfunction

  function automatic decision_t decide(input view_config_t config_words, input logic [127:0] v0,
                                       input logic [127:0] v1, input logic [127:0] v2);
    /* verilator no_inline_task */
    decision_t result;
    logic [4:0] cull;
    logic [31:0] d;
    logic [9:0] code0;
    logic [9:0] code1;
    logic [9:0] code2;
    bit front;
    bit rejected;
    int guard_k;

    cull = config_words[32*WORD_CULL +: 5];
    guard_k = int'(config_words[32*WORD_GUARD +: 4]);
    d = determinant(v0, v1, v2);
    result.degenerate = is_nan(d) || is_zero(d) || is_inf(d);
    result.back = !result.degenerate && (d[31] != cull[4]);
    front = !result.degenerate && (d[31] == cull[4]);
    code0 = outcode(v0, guard_k);
    code1 = outcode(v1, guard_k);
    code2 = outcode(v2, guard_k);
    rejected = (code0[5:0] & code1[5:0] & code2[5:0]) != 0;
    result.clip = (code0[9:4] | code1[9:4] | code2[9:4]) != 0;
    result.keep = !((cull[3] && rejected) || (cull[0] && result.back) || (cull[1] && front)
                    || (cull[2] && result.degenerate));
    return result;
  endfunction

  function automatic logic [127:0] header(input logic [31:0] prim, input int view, input logic [3:0] mask,
                                          input decision_t result);
    logic [127:0] beat;
    beat = '0;
    beat[31:0] = prim;
    beat[33:32] = 2'(view);
    beat[37:34] = mask;
    beat[38] = result.back;
    beat[39] = result.degenerate;
    beat[40] = result.clip;
    return beat;
  endfunction

endpackage
