module ccp_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The addend enters the sum field with its least significant bit at
  // ADDEND_BASE, two bits above the product, and is shifted right by the
  // exponent difference plus SHIFT_BIAS. A shift below 0 is clamped to 0
  // and a shift above SUM_WIDTH to SUM_WIDTH, which leaves only a sticky bit.
  localparam int SUM_WIDTH   = 74;
  localparam int ADDEND_BASE = 50;
  localparam int SHIFT_BIAS  = 27;
  localparam int EXPONENT_WIDTH   = 11;

  // operand fields
  logic                 a_sign;
  logic                 b_sign;
  logic                 c_sign;
  logic [7:0]           a_exponent;
  logic [7:0]           b_exponent;
  logic [7:0]           c_exponent;
  logic                 a_zero;
  logic                 b_zero;
  logic                 c_zero;
  logic                 a_infinite;
  logic                 b_infinite;
  logic                 c_infinite;
  logic                 a_nan;
  logic                 b_nan;
  logic                 c_nan;
  logic [23:0]          a_significand;
  logic [23:0]          b_significand;
  logic [23:0]          c_significand;

  assign a_sign        = in_a[31];
  assign b_sign        = in_b[31];
  assign c_sign        = in_c[31];
  assign a_exponent    = in_a[30:23];
  assign b_exponent    = in_b[30:23];
  assign c_exponent    = in_c[30:23];
  assign a_zero        = (a_exponent == 8'd0);
  assign b_zero        = (b_exponent == 8'd0);
  assign c_zero        = (c_exponent == 8'd0);
  assign a_infinite    = (a_exponent == 8'hff) && (in_a[22:0] == 23'd0);
  assign b_infinite    = (b_exponent == 8'hff) && (in_b[22:0] == 23'd0);
  assign c_infinite    = (c_exponent == 8'hff) && (in_c[22:0] == 23'd0);
  assign a_nan         = (a_exponent == 8'hff) && (in_a[22:0] != 23'd0);
  assign b_nan         = (b_exponent == 8'hff) && (in_b[22:0] != 23'd0);
  assign c_nan         = (c_exponent == 8'hff) && (in_c[22:0] != 23'd0);
  assign a_significand = {1'b1, in_a[22:0]};
  assign b_significand = {1'b1, in_b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, in_c[22:0]};

  // special cases
  logic                 product_sign;
  logic                 product_zero;
  logic                 product_infinite;
  logic                 invalid;
  logic                 special_nan;
  logic                 special_infinite;
  logic                 special_sign;
  logic                 zero_sign;
  logic                 subtract;

  assign product_sign     = a_sign ^ b_sign;
  assign product_zero     = a_zero || b_zero;
  assign product_infinite = a_infinite || b_infinite;
  assign invalid          = (a_infinite && b_zero) || (b_infinite && a_zero) || (product_infinite && c_infinite && (product_sign != c_sign));
  assign special_nan      = a_nan || b_nan || c_nan || invalid;
  assign special_infinite = product_infinite || c_infinite;
  assign special_sign     = product_infinite ? product_sign : c_sign;
  assign zero_sign        = product_zero && c_zero && product_sign && c_sign;
  assign subtract         = (product_sign != c_sign) && !c_zero;

  // exponent difference and alignment shift
  logic signed [EXPONENT_WIDTH-1:0] product_exponent;
  logic signed [EXPONENT_WIDTH-1:0] shift_unclamped;
  logic                        addend_dominant;
  logic [6:0]                  align_shift;
  logic signed [EXPONENT_WIDTH-1:0] anchor_exponent;

  assign product_exponent = $signed({3'b000, a_exponent}) + $signed({3'b000, b_exponent}) - EXPONENT_WIDTH'(127);
  assign shift_unclamped        = product_exponent - $signed({3'b000, c_exponent}) + EXPONENT_WIDTH'(SHIFT_BIAS);
  assign addend_dominant  = product_zero || (!c_zero && (shift_unclamped <= 0));
  assign anchor_exponent  = addend_dominant ? $signed({3'b000, c_exponent}) : product_exponent + EXPONENT_WIDTH'(SHIFT_BIAS);

  always_comb begin
    if (addend_dominant) begin
      align_shift = 7'd0;
    end else if (shift_unclamped >= EXPONENT_WIDTH'(SUM_WIDTH)) begin
      align_shift = 7'(SUM_WIDTH);
    end else begin
      align_shift = shift_unclamped[6:0];
    end
  end

  // stage 1 registers
  logic                        s1_valid;
  logic [TAG_WIDTH-1:0]        s1_tag;
  logic [31:0]                 s1_product_low;
  logic [31:0]                 s1_product_middle;
  logic [31:0]                 s1_product_high;
  logic                        s1_product_zero;
  logic [23:0]                 s1_addend;
  logic [6:0]                  s1_align_shift;
  logic signed [EXPONENT_WIDTH-1:0] s1_anchor_exponent;
  logic                        s1_subtract;
  logic                        s1_product_sign;
  logic                        s1_special_nan;
  logic                        s1_special_infinite;
  logic                        s1_special_sign;
  logic                        s1_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_tag              <= in_tag;
      s1_product_low      <= a_significand * b_significand[7:0];
      s1_product_middle   <= a_significand * b_significand[15:8];
      s1_product_high     <= a_significand * b_significand[23:16];
      s1_product_zero     <= product_zero;
      s1_addend           <= c_significand;
      s1_align_shift      <= align_shift;
      s1_anchor_exponent  <= anchor_exponent;
      s1_subtract         <= subtract;
      s1_product_sign     <= product_sign;
      s1_special_nan      <= special_nan;
      s1_special_infinite <= special_infinite;
      s1_special_sign     <= special_sign;
      s1_zero_sign        <= zero_sign;
    end
  end

  // product and addend alignment
  logic [47:0]          product;
  logic [SUM_WIDTH-1:0] addend_aligned;
  logic [23:0]          addend_below;
  logic                 addend_sticky;

  // The partial products take the hidden bits as 1 to keep the exponent
  // tests out of the multiplier, so a zero or denormal operand is masked here.
  assign product        = s1_product_zero ? 48'd0 : {16'd0, s1_product_low} + {8'd0, s1_product_middle, 8'd0} + {s1_product_high, 16'd0};
  assign addend_aligned = {s1_addend, 50'd0} >> s1_align_shift;

  // Bit j of the addend falls below the sum field once the shift passes
  // ADDEND_BASE + j. Only the sticky bit keeps it.
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      addend_below[j] = (s1_align_shift > 7'(ADDEND_BASE + j));
    end
  end

  assign addend_sticky = |(s1_addend & addend_below);

  // stage 2 registers
  logic                        s2_valid;
  logic [TAG_WIDTH-1:0]        s2_tag;
  logic [47:0]                 s2_product;
  logic [SUM_WIDTH-1:0]        s2_addend;
  logic                        s2_sticky;
  logic signed [EXPONENT_WIDTH-1:0] s2_anchor_exponent;
  logic                        s2_subtract;
  logic                        s2_product_sign;
  logic                        s2_special_nan;
  logic                        s2_special_infinite;
  logic                        s2_special_sign;
  logic                        s2_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_tag              <= s1_tag;
      s2_product          <= product;
      s2_addend           <= addend_aligned;
      s2_sticky           <= addend_sticky;
      s2_anchor_exponent  <= s1_anchor_exponent;
      s2_subtract         <= s1_subtract;
      s2_product_sign     <= s1_product_sign;
      s2_special_nan      <= s1_special_nan;
      s2_special_infinite <= s1_special_infinite;
      s2_special_sign     <= s1_special_sign;
      s2_zero_sign        <= s1_zero_sign;
    end
  end

  // wide add
  logic [SUM_WIDTH-1:0] product_wide;
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH:0]   difference;
  logic [SUM_WIDTH-1:0] difference_reversed;
  logic                 difference_negative;
  logic [SUM_WIDTH-1:0] magnitude;
  logic                 result_sign;

  assign product_wide        = {26'd0, s2_product};
  assign sum                 = product_wide + s2_addend;
  assign difference          = {1'b0, product_wide} - {1'b0, s2_addend} - (SUM_WIDTH + 1)'(s2_sticky);
  assign difference_reversed = s2_addend - product_wide;
  assign difference_negative = difference[SUM_WIDTH];

  // The product minus the addend turns negative only when no addend bit was
  // shifted out, so the reversed difference needs no sticky correction.
  always_comb begin
    if (!s2_subtract) begin
      magnitude = sum;
    end else if (difference_negative) begin
      magnitude = difference_reversed;
    end else begin
      magnitude = difference[SUM_WIDTH-1:0];
    end
  end

  assign result_sign = s2_product_sign ^ (s2_subtract && difference_negative);

  // leading zero count
  logic [6:0] leading_zeros;
  logic       magnitude_zero;

  always_comb begin
    leading_zeros = 7'd0;
    for (int i = 0; i < SUM_WIDTH; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 7'(SUM_WIDTH - 1 - i);
      end
    end
  end

  assign magnitude_zero = (magnitude == '0);

  // stage 3 registers
  logic                        s3_valid;
  logic [TAG_WIDTH-1:0]        s3_tag;
  logic [SUM_WIDTH-1:0]        s3_magnitude;
  logic [6:0]                  s3_leading_zeros;
  logic                        s3_magnitude_zero;
  logic                        s3_sticky;
  logic signed [EXPONENT_WIDTH-1:0] s3_anchor_exponent;
  logic                        s3_result_sign;
  logic                        s3_special_nan;
  logic                        s3_special_infinite;
  logic                        s3_special_sign;
  logic                        s3_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_tag              <= s2_tag;
      s3_magnitude        <= magnitude;
      s3_leading_zeros    <= leading_zeros;
      s3_magnitude_zero   <= magnitude_zero;
      s3_sticky           <= s2_sticky;
      s3_anchor_exponent  <= s2_anchor_exponent;
      s3_result_sign      <= result_sign;
      s3_special_nan      <= s2_special_nan;
      s3_special_infinite <= s2_special_infinite;
      s3_special_sign     <= s2_special_sign;
      s3_zero_sign        <= s2_zero_sign;
    end
  end

  // normalize and round
  logic [SUM_WIDTH-1:0]        normalized;
  logic [23:0]                 kept;
  logic                        guard;
  logic                        sticky;
  logic                        round_up;
  logic [24:0]                 rounded;
  logic signed [EXPONENT_WIDTH-1:0] exponent_unrounded;
  logic signed [EXPONENT_WIDTH-1:0] exponent_rounded;
  logic [31:0]                 result;

  assign normalized         = s3_magnitude << s3_leading_zeros;
  assign kept               = normalized[SUM_WIDTH-1:SUM_WIDTH-24];
  assign guard              = normalized[SUM_WIDTH-25];
  assign sticky             = (normalized[SUM_WIDTH-26:0] != '0) || s3_sticky;
  assign round_up           = guard && (sticky || kept[0]);
  assign rounded            = {1'b0, kept} + 25'(round_up);
  assign exponent_unrounded = s3_anchor_exponent - $signed({4'd0, s3_leading_zeros});
  assign exponent_rounded   = exponent_unrounded + EXPONENT_WIDTH'(rounded[24]);

  // pack
  always_comb begin
    if (s3_special_nan) begin
      result = 32'h7fc0_0000;
    end else if (s3_special_infinite) begin
      result = {s3_special_sign, 8'hff, 23'd0};
    end else if (s3_magnitude_zero) begin
      result = {s3_zero_sign, 31'd0};
    end else if (exponent_rounded >= 255) begin
      result = {s3_result_sign, 8'hff, 23'd0};
    end else if (exponent_rounded <= 0) begin
      result = {s3_result_sign, 31'd0};
    end else begin
      result = {s3_result_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // stage 4 registers
  logic                 s4_valid;
  logic [TAG_WIDTH-1:0] s4_tag;
  logic [31:0]          s4_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_tag    <= s3_tag;
      s4_result <= result;
    end
  end

  assign out_valid  = s4_valid;
  assign out_result = s4_result;
  assign out_tag    = s4_tag;

endmodule
