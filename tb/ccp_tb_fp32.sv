`timescale 1ns / 1ps

package ccp_tb_fp32;

  localparam logic [31:0] QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  function automatic bit is_nan(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 0;
  endfunction

  function automatic bit is_inf(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 0;
  endfunction

  // denormals count as zeros
  function automatic bit is_zero(input logic [31:0] a);
    return a[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] neg(input logic [31:0] a);
    return {~a[31], a[30:0]};
  endfunction

  function automatic logic [31:0] round_pack(input bit sign, input logic [159:0] magnitude, input int exponent);
    /* verilator no_inline_task */
    int width;
    int shift;
    int biased;
    logic [159:0] kept;
    logic [159:0] rest;
    logic [159:0] half;

    width = 0;
    for (int position = 159; position >= 0; position--) begin
      if (magnitude[position] && width == 0) width = position + 1;
    end

    if (width > 24) begin
      shift = width - 24;
      kept = magnitude >> shift;
      rest = magnitude & ((160'd1 << shift) - 160'd1);
      half = 160'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) kept = kept + 160'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
      exponent = exponent + shift;
    end else begin
      kept = magnitude << (24 - width);
      exponent = exponent - (24 - width);
    end

    biased = exponent + 150;
    if (biased >= 255) return {sign, 31'h7F80_0000};
    if (biased <= 0) return {sign, 31'd0};
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    /* verilator no_inline_task */
    bit sign_p;
    bit sign_c;
    bit sign_r;
    int exp_p;
    int exp_c;
    int exponent;
    logic [159:0] term_p;
    logic [159:0] term_c;
    logic [159:0] magnitude;

    if (is_nan(a) || is_nan(b) || is_nan(c)) return QNAN;

    sign_p = a[31] ^ b[31];
    sign_c = c[31];

    if (is_inf(a) || is_inf(b)) begin
      if (is_zero(a) || is_zero(b)) return QNAN;
      if (is_inf(c) && sign_c != sign_p) return QNAN;
      return {sign_p, 31'h7F80_0000};
    end
    if (is_inf(c)) return c;

    if (is_zero(a) || is_zero(b)) begin
      if (is_zero(c)) return {sign_p & sign_c, 31'd0};
      return c;
    end

    term_p = 160'({1'b1, a[22:0]}) * 160'({1'b1, b[22:0]});
    exp_p = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (is_zero(c)) return round_pack(sign_p, term_p, exp_p);

    term_c = 160'({1'b1, c[22:0]});
    exp_c = int'(c[30:23]) - 150;

    // A term more than 2**100 below the other only decides rounding by its sign, so it is
    // replaced by a single bit there to keep the sum within 160 bits.
    if (exp_p - exp_c > 100) begin
      term_c = 160'd1;
      exp_c = exp_p - 100;
    end
    if (exp_c - exp_p > 100) begin
      term_p = 160'd1;
      exp_p = exp_c - 100;
    end

    exponent = (exp_p < exp_c) ? exp_p : exp_c;
    term_p = term_p << (exp_p - exponent);
    term_c = term_c << (exp_c - exponent);

    if (sign_p == sign_c) begin
      magnitude = term_p + term_c;
      sign_r = sign_p;
    end else if (term_p > term_c) begin
      magnitude = term_p - term_c;
      sign_r = sign_p;
    end else if (term_c > term_p) begin
      magnitude = term_c - term_p;
      sign_r = sign_c;
    end else begin
      return 32'd0;
    end
    return round_pack(sign_r, magnitude, exponent);
  endfunction

  function automatic logic [31:0] mul(input logic [31:0] a, input logic [31:0] b);
    return fma(a, b, NEG_ZERO);
  endfunction

  function automatic longint order_key(input logic [31:0] a);
    longint magnitude;
    magnitude = is_zero(a) ? 64'sd0 : longint'({33'd0, a[30:0]});
    return a[31] ? -magnitude : magnitude;
  endfunction

  // ordered comparisons, false when either side is a NaN
  function automatic bit lt(input logic [31:0] a, input logic [31:0] b);
    if (is_nan(a) || is_nan(b)) return 1'b0;
    return order_key(a) < order_key(b);
  endfunction

  function automatic bit gt(input logic [31:0] a, input logic [31:0] b);
    if (is_nan(a) || is_nan(b)) return 1'b0;
    return order_key(a) > order_key(b);
  endfunction

  // a * 2**k exactly, for 0 <= k <= 15
  function automatic logic [31:0] scale(input logic [31:0] a, input int k);
    int biased;
    if (is_nan(a) || is_inf(a)) return a;
    if (is_zero(a)) return {a[31], 31'd0};
    biased = int'(a[30:23]) + k;
    if (biased >= 255) return {a[31], 31'h7F80_0000};
    return {a[31], biased[7:0], a[22:0]};
  endfunction

  function automatic logic [31:0] from_int(input int value);
    bit sign;
    logic [31:0] magnitude;
    sign = value < 0;
    magnitude = sign ? 32'(-value) : 32'(value);
    if (magnitude == 0) return 32'd0;
    return round_pack(sign, 160'(magnitude), 0);
  endfunction

endpackage
