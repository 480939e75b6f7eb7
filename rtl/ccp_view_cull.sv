module ccp_view_cull
  import ccp_pkg::*;
#(
  parameter int LANES      = 2,
  parameter int WINDOW     = 9,
  parameter int ENTRY_BITS = 4,
  parameter int SLOT_BITS  = 3,
  parameter int TAG_WIDTH  = ENTRY_BITS + SLOT_BITS + 2
)(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [4:0]            cull,
  input  logic [3:0]            guard,

  input  logic                  read_cull,
  input  logic [TAG_WIDTH-1:0]  read_tag,
  input  logic [127:0]          read_data,

  input  logic [LANES-1:0]                  final_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]  final_entry,
  input  logic [LANES-1:0][31:0]            final_value,

  output logic [LANES-1:0]                  decide,
  output logic [LANES-1:0][ENTRY_BITS-1:0]  decide_entry,
  output logic [LANES-1:0]                  decide_keep,
  output logic [LANES-1:0]                  decide_back,
  output logic [LANES-1:0]                  decide_degenerate,
  output logic [LANES-1:0]                  decide_clip
);

  logic [31:0]            x;
  logic [31:0]            y;
  logic [31:0]            z;
  logic [31:0]            w;
  logic [31:0]            guard_w;
  logic [1:0]             z_range;
  logic [9:0]             outcode;
  logic                   code_valid;
  logic [ENTRY_BITS-1:0]  code_entry;
  logic                   code_first;
  logic [9:0]             code;
  logic [WINDOW-1:0][5:0] outside;
  logic [WINDOW-1:0]      clip;

  function automatic logic nan_of(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != '0;
  endfunction

  // A value against the limits limit and -limit in one magnitude compare:
  // bit 1 when value > limit, bit 0 when value < -limit. Comparisons with a NaN
  // are false and -0 equals +0.
  function automatic logic [1:0] against(input logic [31:0] value, input logic [31:0] limit);
    logic greater;
    logic smaller;
    logic zeros;
    logic [1:0] result;
    greater = value[30:0] > limit[30:0];
    smaller = value[30:0] < limit[30:0];
    zeros = value[30:0] == '0 && limit[30:0] == '0;
    if (nan_of(value) || nan_of(limit)) begin
      result = 2'b00;
    end else if (!limit[31]) begin
      result = {!value[31] && greater, value[31] && greater};
    end else begin
      result = {(!value[31] && !zeros) || (value[31] && smaller), (value[31] && !zeros) || (!value[31] && smaller)};
    end
    return result;
  endfunction

  // w scaled by 2**guard, exactly, with overflow to infinity
  function automatic logic [31:0] scale(input logic [31:0] value, input logic [3:0] power);
    logic [8:0]  exponent;
    logic [31:0] result;
    exponent = {1'b0, value[30:23]} + {5'b0, power};
    if (value[30:23] == 8'h00 || value[30:23] == 8'hff) begin
      result = value;
    end else if (exponent >= 9'd255) begin
      result = {value[31], 8'hff, 23'b0};
    end else begin
      result = {value[31], exponent[7:0], value[22:0]};
    end
    return result;
  endfunction

  // outcodes of a vertex read from the store
  assign x = read_data[31:0];
  assign y = read_data[63:32];
  assign z = read_data[95:64];
  assign w = read_data[127:96];
  assign guard_w = scale(w, guard);

  assign outcode[1:0] = against(x, w);
  assign outcode[3:2] = against(y, w);
  assign outcode[4] = z[31] && z[30:0] != '0 && !nan_of(z);
  assign z_range = against(z, w);
  assign outcode[5] = z_range[1];
  assign outcode[7:6] = against(x, guard_w);
  assign outcode[9:8] = against(y, guard_w);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= read_cull;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cull) begin
      code_entry <= read_tag[TAG_WIDTH-1 -: ENTRY_BITS];
      code_first <= read_tag[1:0] == 2'd0;
      code <= outcode;
    end
  end

  // per-triangle accumulation, first vertex first
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (code_valid && code_entry == ENTRY_BITS'(entry)) begin
        if (code_first) begin
          outside[entry] <= code[5:0];
          clip[entry] <= |code[9:4];
        end else begin
          outside[entry] <= outside[entry] & code[5:0];
          clip[entry] <= clip[entry] | (|code[9:4]);
        end
      end
    end
  end

  // decisions on the determinants, one for each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] value;
      logic        zero;
      logic        exponent_max;
      logic        back_sign;
      logic        front;
      logic        rejected;
      value = final_value[lane];
      zero = value[30:0] == '0;
      // an infinite determinant is degenerate, as is a NaN
      exponent_max = value[30:23] == 8'hff;
      back_sign = value[31] ^ cull[CULL_CW];
      front = !back_sign && !zero && !exponent_max;
      rejected = 1'b0;
      decide_clip[lane] = 1'b0;
      for (int entry = 0; entry < WINDOW; entry++) begin
        if (final_entry[lane] == ENTRY_BITS'(entry)) begin
          rejected = |outside[entry];
          decide_clip[lane] = clip[entry];
        end
      end
      decide[lane] = final_valid[lane];
      decide_entry[lane] = final_entry[lane];
      decide_degenerate[lane] = zero || exponent_max;
      decide_back[lane] = back_sign && !zero && !exponent_max;
      decide_keep[lane] = !((cull[CULL_REJECT] && rejected)
                         || (cull[CULL_BACK] && decide_back[lane])
                         || (cull[CULL_FRONT] && front)
                         || (cull[CULL_DEGENERATE] && decide_degenerate[lane]));
    end
  end

endmodule
