module ccp_view_tb;
  import ccp_pkg::*;

  parameter int LANES = 2;
  parameter int SEED = 1;

  localparam int FIFO_ENTRIES = 16;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic         clk;
  logic         rst_n;
  logic         bc_valid;
  logic [127:0] bc_position;
  logic [7:0]   bc_index;
  logic [7:0]   bc_prim;
  logic [1:0]   bc_kind;
  logic         bc_credit;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_stop;
  logic         busy;
  logic [3:0]   scan_out;

  ccp_view #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_position (bc_position),
    .bc_index    (bc_index),
    .bc_prim     (bc_prim),
    .bc_kind     (bc_kind),
    .bc_credit   (bc_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_stop    (res_stop),
    .busy        (busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // reference arithmetic

  function automatic logic [31:0] fma32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [191:0] product_wide;
    logic [191:0] addend_wide;
    logic [191:0] magnitude;
    logic [47:0]  product;
    logic         a_nan;
    logic         b_nan;
    logic         c_nan;
    logic         a_inf;
    logic         b_inf;
    logic         c_inf;
    logic         a_zero;
    logic         b_zero;
    logic         c_zero;
    logic         product_sign;
    logic         sign;
    logic         round_bit;
    logic         sticky;
    logic [24:0]  mantissa;
    int           product_low;
    int           addend_low;
    int           base;
    int           lead;
    int           exponent;
    a_nan = a[30:23] == 8'hff && a[22:0] != 0;
    b_nan = b[30:23] == 8'hff && b[22:0] != 0;
    c_nan = c[30:23] == 8'hff && c[22:0] != 0;
    a_inf = a[30:23] == 8'hff && a[22:0] == 0;
    b_inf = b[30:23] == 8'hff && b[22:0] == 0;
    c_inf = c[30:23] == 8'hff && c[22:0] == 0;
    a_zero = a[30:23] == 0;
    b_zero = b[30:23] == 0;
    c_zero = c[30:23] == 0;
    product_sign = a[31] ^ b[31];
    if (a_nan || b_nan || c_nan || (a_inf && b_zero) || (b_inf && a_zero)) begin
      return 32'h7fc0_0000;
    end
    if (a_inf || b_inf) begin
      if (c_inf && c[31] != product_sign) begin
        return 32'h7fc0_0000;
      end
      return {product_sign, 8'hff, 23'b0};
    end
    if (c_inf) begin
      return c;
    end
    if (a_zero || b_zero) begin
      if (c_zero) begin
        return {product_sign && c[31], 31'b0};
      end
      return c;
    end
    // Both terms sit in a window whose lowest bit weighs 2**base, the larger
    // one's top at bit 100. A smaller term that reaches below the window leaves
    // a sticky bit at bit 0.
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product_low = int'(a[30:23]) + int'(b[30:23]) - 300;
    addend_low = int'(c[30:23]) - 150;
    base = product_low + 47 - 100;
    if (!c_zero && addend_low + 23 - 100 > base) begin
      base = addend_low + 23 - 100;
    end
    product_wide = shift_in(48'(product), product_low - base);
    addend_wide = c_zero ? '0 : shift_in(48'({1'b1, c[22:0]}), addend_low - base);
    if (c_zero || product_sign == c[31]) begin
      magnitude = product_wide + addend_wide;
      sign = product_sign;
    end else if (product_wide >= addend_wide) begin
      magnitude = product_wide - addend_wide;
      sign = product_sign;
    end else begin
      magnitude = addend_wide - product_wide;
      sign = c[31];
    end
    if (magnitude == 0) begin
      return 32'h0000_0000;
    end
    lead = 191;
    while (!magnitude[lead]) begin
      lead--;
    end
    exponent = base + lead;
    if (lead < 24) begin
      mantissa = 25'(magnitude << (23 - lead));
    end else begin
      mantissa = 25'(magnitude >> (lead - 23));
      round_bit = magnitude[lead - 24];
      sticky = (magnitude & ((192'(1) << (lead - 24)) - 1)) != 0;
      if (round_bit && (sticky || mantissa[0])) begin
        mantissa = mantissa + 1;
      end
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end
    if (exponent >= 128) begin
      return {sign, 8'hff, 23'b0};
    end
    if (exponent < -126) begin
      return {sign, 31'b0};
    end
    return {sign, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [191:0] shift_in(input logic [47:0] value, input int shift);
    logic [191:0] wide;
    wide = 192'(value);
    if (shift >= 0) begin
      return wide << shift;
    end
    if (shift <= -48) begin
      return 192'(1);
    end
    return (wide >> -shift) | 192'((wide & ((192'(1) << -shift) - 1)) != 0);
  endfunction

  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 0;
  endfunction

  function automatic logic is_infinite(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] == 0;
  endfunction

  function automatic real power_of_two(input int exponent);
    real result;
    result = 1.0;
    for (int i = 0; i < exponent; i++) begin
      result = result * 2.0;
    end
    for (int i = 0; i > exponent; i--) begin
      result = result / 2.0;
    end
    return result;
  endfunction

  // comparisons through reals, where -0 equals +0 already
  function automatic real to_real(input logic [31:0] value);
    real magnitude;
    if (value[30:23] == 8'hff) begin
      magnitude = 1.0e300;
    end else if (value[30:23] == 0) begin
      magnitude = 0.0;
    end else begin
      magnitude = (1.0 + real'(value[22:0]) / 8388608.0) * power_of_two(int'(value[30:23]) - 127);
    end
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic below(input logic [31:0] a, input real b, input logic b_nan);
    return !is_nan(a) && !b_nan && to_real(a) < b;
  endfunction

  function automatic logic above(input logic [31:0] a, input real b, input logic b_nan);
    return !is_nan(a) && !b_nan && to_real(a) > b;
  endfunction

  function automatic logic [9:0] outcode(input logic [127:0] vertex, input int guard);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    real         limit;
    real         guard_limit;
    logic        w_nan;
    logic [9:0]  code;
    x = vertex[31:0];
    y = vertex[63:32];
    z = vertex[95:64];
    w = vertex[127:96];
    w_nan = is_nan(w);
    limit = to_real(w);
    guard_limit = limit * power_of_two(guard);
    code[0] = below(x, -limit, w_nan);
    code[1] = above(x, limit, w_nan);
    code[2] = below(y, -limit, w_nan);
    code[3] = above(y, limit, w_nan);
    code[4] = below(z, 0.0, 1'b0);
    code[5] = above(z, limit, w_nan);
    code[6] = below(x, -guard_limit, w_nan);
    code[7] = above(x, guard_limit, w_nan);
    code[8] = below(y, -guard_limit, w_nan);
    code[9] = above(y, guard_limit, w_nan);
    return code;
  endfunction

  // configurations and stimulus

  logic [31:0]  matrix [16];
  logic [4:0]   cull;
  logic [3:0]   guard;
  logic [127:0] stored [256];

  typedef struct {
    logic [1:0]   kind;
    logic [7:0]   index;
    logic [7:0]   prim;
    logic [127:0] position;
  } beat_t;

  beat_t        beats [$];
  logic [127:0] expected [$];
  int           batch_beats [$];
  int           batch_results [$];
  int           prim_count;
  int           kept;
  int           backs;
  int           degenerates;
  int           infinites;
  int           clips;
  int           stop_cycles;
  int           errors;
  int           matched;
  int           received;

  typedef struct {
    int a;
    int b;
    int c;
    bit negate;
    int result;
  } operation_t;

  operation_t transform_steps [$];
  operation_t determinant_steps [$];

  // every fma of the bench goes through this one call, which keeps the simulator build small
  function automatic void run(ref logic [31:0] words [32], input operation_t operations [$]);
    foreach (operations[step]) begin
      logic [31:0] addend;
      addend = words[operations[step].c];
      if (operations[step].negate) begin
        addend[31] = !addend[31];
      end
      words[operations[step].result] = fma32(words[operations[step].a], words[operations[step].b], addend);
    end
  endfunction

  // words 0-15 matrix, 16-19 position, 20-23 sums, 24 negative zero
  task automatic build_transform();
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        transform_steps.push_back('{4 * row + column, 16 + column, column == 0 ? 24 : 20 + row, 1'b0, 20 + row});
      end
    end
  endtask

  // words 0-2 x, 3-5 y, 6-8 w, 9-11 p and c, 12 negative zero, 13 d
  task automatic build_determinant();
    determinant_steps.push_back('{7, 5, 12, 1'b0, 9});
    determinant_steps.push_back('{8, 3, 12, 1'b0, 10});
    determinant_steps.push_back('{6, 4, 12, 1'b0, 11});
    determinant_steps.push_back('{4, 8, 9, 1'b1, 9});
    determinant_steps.push_back('{5, 6, 10, 1'b1, 10});
    determinant_steps.push_back('{3, 7, 11, 1'b1, 11});
    determinant_steps.push_back('{0, 9, 12, 1'b0, 13});
    determinant_steps.push_back('{1, 10, 13, 1'b0, 13});
    determinant_steps.push_back('{2, 11, 13, 1'b0, 13});
  endtask

  function automatic logic [127:0] transform(input logic [127:0] position);
    logic [31:0] words [32];
    for (int word = 0; word < 16; word++) begin
      words[word] = matrix[word];
    end
    for (int column = 0; column < 4; column++) begin
      words[16 + column] = position[32 * column +: 32];
    end
    words[24] = NEGATIVE_ZERO;
    run(words, transform_steps);
    return {words[23], words[22], words[21], words[20]};
  endfunction

  task automatic send_config(input logic [31:0] words [18]);
    for (int address = 0; address < 18; address++) begin
      beat_t beat;
      beat.kind = KIND_CONFIG;
      beat.index = 8'(address);
      beat.prim = '0;
      beat.position = {96'b0, words[address]};
      beats.push_back(beat);
      if (address < 16) begin
        matrix[address] = words[address];
      end
    end
    cull = words[CFG_ADDR_CULL][4:0];
    guard = words[CFG_ADDR_GUARD][3:0];
  endtask

  function automatic logic [31:0] to_float(input real value);
    logic [31:0] bits;
    real         magnitude;
    int          exponent;
    if (value == 0.0) begin
      return 32'h0;
    end
    magnitude = value < 0.0 ? -value : value;
    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    bits = {value < 0.0, 8'(exponent + 127), 23'(longint'((magnitude - 1.0) * 8388608.0))};
    return bits;
  endfunction

  task automatic send_triangle(input int slot, input int vertices [$], input logic [127:0] positions [], inout bit sent [128]);
    logic [127:0] vertex [3];
    logic [31:0]  words [32];
    logic [31:0]  d;
    logic [9:0]   code;
    logic [9:0]   all_outside;
    logic         clip;
    logic         degenerate;
    logic         back;
    logic         front;
    logic         keep;
    logic [7:0]   prim;
    prim = 8'(prim_count);
    prim_count++;
    all_outside = '1;
    clip = 1'b0;
    foreach (vertices[number]) begin
      beat_t beat;
      int    index;
      index = slot * 128 + vertices[number];
      beat.index = 8'(index);
      beat.prim = prim;
      beat.position = '0;
      if (sent[vertices[number]]) begin
        beat.kind = KIND_REUSED;
      end else begin
        beat.kind = KIND_NEW;
        beat.position = positions[vertices[number]];
        stored[index] = transform(positions[vertices[number]]);
        sent[vertices[number]] = 1'b1;
      end
      beats.push_back(beat);
      vertex[number] = stored[index];
      code = outcode(vertex[number], guard);
      all_outside = all_outside & code;
      clip = clip || code[9:4] != 0;
      words[number] = vertex[number][31:0];
      words[3 + number] = vertex[number][63:32];
      words[6 + number] = vertex[number][127:96];
    end
    words[12] = NEGATIVE_ZERO;
    run(words, determinant_steps);
    d = words[13];
    degenerate = d[30:0] == 0 || is_nan(d) || is_infinite(d);
    back = !degenerate && (d[31] != cull[CULL_CW]);
    front = !degenerate && (d[31] == cull[CULL_CW]);
    keep = !((cull[CULL_REJECT] && all_outside[5:0] != 0)
          || (cull[CULL_BACK] && back)
          || (cull[CULL_FRONT] && front)
          || (cull[CULL_DEGENERATE] && degenerate));
    expected.push_back({116'b0, clip, degenerate, back, keep, prim});
    kept += keep;
    backs += back;
    degenerates += degenerate;
    infinites += is_infinite(d);
    clips += clip;
    if (keep) begin
      foreach (vertices[number]) begin
        expected.push_back(vertex[number]);
      end
    end
  endtask

  // a grid in strips, with an optional wrap in both directions
  task automatic send_batch(input int slot, input int rows, input int columns, input bit wrap, input logic [127:0] positions []);
    bit sent [128];
    int last_rows;
    int last_columns;
    for (int vertex = 0; vertex < 128; vertex++) begin
      sent[vertex] = 1'b0;
    end
    last_rows = wrap ? rows : rows - 1;
    last_columns = wrap ? columns : columns - 1;
    for (int row = 0; row < last_rows; row++) begin
      for (int column = 0; column < last_columns; column++) begin
        int corner [4];
        int first [$];
        int second [$];
        corner[0] = row * columns + column;
        corner[1] = ((row + 1) % rows) * columns + column;
        corner[2] = row * columns + (column + 1) % columns;
        corner[3] = ((row + 1) % rows) * columns + (column + 1) % columns;
        first = '{corner[0], corner[1], corner[2]};
        second = '{corner[2], corner[1], corner[3]};
        // flip some quads so that both facings occur
        if ((row + column) % 3 == 2) begin
          first = '{corner[0], corner[2], corner[1]};
        end
        send_triangle(slot, first, positions, sent);
        send_triangle(slot, second, positions, sent);
      end
    end
    // a triangle with a repeated index, which is degenerate
    send_triangle(slot, '{0, 1, 0}, positions, sent);
    batch_beats.push_back(beats.size());
    batch_results.push_back(expected.size());
  endtask

  function automatic logic [127:0] place(input real x, input real y, input real z, input real w);
    return {to_float(w), to_float(z), to_float(y), to_float(x)};
  endfunction

  task automatic build_stimulus();
    logic [31:0]  words [18];
    logic [127:0] positions [];
    logic [31:0]  facings [4];
    logic [31:0]  infinite_facings [8];
    logic [31:0]  finite_scales [4];
    int           state;
    state = SEED;
    facings = '{32'h0000_0019, 32'h0000_0012, 32'h0000_0010, 32'h0000_0001};
    infinite_facings = '{32'h0000_0000, 32'h0000_0010, 32'h0000_0003, 32'h0000_0013,
                         32'h0000_0004, 32'h0000_0014, 32'h0000_0005, 32'h0000_0016};
    finite_scales = '{32'h5b80_0000, 32'h5780_0000, 32'h4f80_0000, 32'h3f80_0000};
    build_transform();
    build_determinant();

    // perspective with exact coefficients, culling back faces and rejected triangles
    words = '{default: 32'h0};
    words[0] = to_float(1.0);
    words[5] = to_float(1.0);
    words[10] = to_float(0.5);
    words[11] = to_float(0.5);
    words[14] = to_float(1.0);
    words[CFG_ADDR_CULL] = 32'h0000_0009;
    words[CFG_ADDR_GUARD] = 32'h0000_0001;
    send_config(words);

    positions = new [128];
    for (int vertex = 0; vertex < 128; vertex++) begin
      state = (state * 1103515245 + 12345) & 32'h7fff_ffff;
      positions[vertex] = place(real'((vertex % 9) - 4) * 0.75, real'((vertex / 9) % 7 - 3) * 0.625,
                                1.0 + real'(state % 5) * 0.5, 1.0);
    end
    send_batch(0, 5, 6, 1'b0, positions);
    send_batch(1, 4, 4, 1'b1, positions);

    // general coefficients that round, keeping every triangle
    words[0] = 32'h3f5db3d7;
    words[1] = 32'hbf000000;
    words[2] = 32'h3e4ccccd;
    words[4] = 32'h3f000000;
    words[5] = 32'h3f5db3d7;
    words[6] = 32'hbdcccccd;
    words[8] = 32'h3c23d70a;
    words[9] = 32'hbc23d70a;
    words[10] = 32'h3f8020c5;
    words[11] = 32'hbe4ccccd;
    words[14] = 32'h3f800000;
    words[15] = 32'h3d4ccccd;
    words[CFG_ADDR_CULL] = 32'h0000_0000;
    words[CFG_ADDR_GUARD] = 32'h0000_0003;
    send_config(words);
    for (int vertex = 0; vertex < 128; vertex++) begin
      state = (state * 1103515245 + 12345) & 32'h7fff_ffff;
      positions[vertex] = place(real'(state % 1000) / 137.0 - 3.5, real'((state / 1000) % 1000) / 151.0 - 3.0,
                                real'((state / 7) % 100) / 23.0 + 0.2, 1.0);
    end
    positions[3] = {32'h3f800000, 32'h7fc00000, 32'h3f800000, 32'h3f800000};
    send_batch(0, 6, 5, 1'b0, positions);
    send_batch(1, 4, 8, 1'b1, positions);

    // front faces and degenerate triangles culled, and a guard band of 2**8
    words[CFG_ADDR_CULL] = 32'h0000_0006;
    words[CFG_ADDR_GUARD] = 32'h0000_0008;
    send_config(words);
    send_batch(0, 3, 4, 1'b0, positions);

    // w' = 0.5 x - z, mostly negative and exactly zero for two vertices, with trivial reject
    words = '{default: 32'h0};
    words[0] = to_float(1.0);
    words[5] = to_float(1.0);
    words[10] = to_float(1.0);
    words[12] = to_float(0.5);
    words[14] = to_float(-1.0);
    words[CFG_ADDR_CULL] = 32'h0000_0008;
    words[CFG_ADDR_GUARD] = 32'h0000_0002;
    send_config(words);
    positions[5] = place(2.0, 0.5, 1.0, 1.0);
    positions[6] = place(0.0, -0.25, 0.0, 1.0);
    send_batch(1, 4, 5, 1'b0, positions);

    // CW with back faces culled, with front faces culled, alone and cleared, one batch after the other
    words = '{default: 32'h0};
    words[0] = to_float(1.0);
    words[5] = to_float(1.0);
    words[10] = to_float(0.5);
    words[11] = to_float(0.5);
    words[14] = to_float(1.0);
    words[CFG_ADDR_GUARD] = 32'h0000_0001;
    foreach (facings[number]) begin
      words[CFG_ADDR_CULL] = facings[number];
      send_config(words);
      send_batch(number % 2, 4, 5, 1'b0, positions);
    end

    // x' = -0 for positions without negative coordinates, so that every determinant is +0, -0 or NaN
    words = '{default: 32'h0};
    words[0] = NEGATIVE_ZERO;
    words[1] = NEGATIVE_ZERO;
    words[2] = NEGATIVE_ZERO;
    words[3] = NEGATIVE_ZERO;
    words[5] = to_float(1.0);
    words[7] = to_float(-1.0);
    words[10] = to_float(1.0);
    words[14] = to_float(-1.0);
    words[15] = to_float(1.0);
    for (int vertex = 0; vertex < 128; vertex++) begin
      positions[vertex] = place(real'(vertex % 4) * 0.5, real'((vertex / 4) % 5) * 0.75, real'((vertex * 3) % 4),
                                real'((vertex * 3) % 4));
    end
    positions[7] = {32'h3f800000, 32'h3f800000, 32'h7fc00000, 32'h3f800000};
    foreach (facings[number]) begin
      words[CFG_ADDR_CULL] = facings[number];
      send_config(words);
      send_batch(number % 2, 4, 4, 1'b0, positions);
    end

    // x' = 2**64 x and y' = 2**61 y, so that many determinants overflow to +inf or -inf, under CW
    // and CULL.DEGENERATE at 0 and 1
    words = '{default: 32'h0};
    words[0] = 32'h5f80_0000;
    words[5] = 32'h5e00_0000;
    words[10] = to_float(0.5);
    words[11] = to_float(0.5);
    words[15] = to_float(1.0);
    words[CFG_ADDR_GUARD] = 32'h0000_0001;
    for (int vertex = 0; vertex < 128; vertex++) begin
      state = (state * 1103515245 + 12345) & 32'h7fff_ffff;
      positions[vertex] = place(real'(state % 1000) / 137.0 - 3.5, real'((state / 1000) % 1000) / 151.0 - 3.0,
                                real'((state / 7) % 100) / 23.0 + 0.2, 1.0);
    end
    foreach (infinite_facings[number]) begin
      words[CFG_ADDR_CULL] = infinite_facings[number];
      send_config(words);
      send_batch(number % 2, 4, 5, 1'b0, positions);
    end

    // finite determinants near 2**120, 2**112, 2**96 and 2**64, whose exponent fields differ from
    // all ones in one bit, with nothing culled
    words[CFG_ADDR_CULL] = 32'h0000_0000;
    foreach (finite_scales[number]) begin
      words[5] = finite_scales[number];
      send_config(words);
      send_batch(number % 2, 4, 5, 1'b0, positions);
    end
  endtask

  // broadcast driver with credits
  int credits;
  int sent_beats;
  int current_batch;
  int state_drive;

  initial begin
    bc_valid = 1'b0;
    bc_position = '0;
    bc_index = '0;
    bc_prim = '0;
    bc_kind = '0;
    rst_n = 1'b0;
    credits = 6;
    sent_beats = 0;
    current_batch = 0;
    errors = 0;
    matched = 0;
    received = 0;
    prim_count = 0;
    kept = 0;
    backs = 0;
    degenerates = 0;
    infinites = 0;
    clips = 0;
    stop_cycles = 0;
    state_drive = SEED * 7 + 3;
    build_stimulus();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    while (sent_beats < beats.size()) begin
      bit allowed;
      @(negedge clk);
      state_drive = (state_drive * 1103515245 + 12345) & 32'h7fff_ffff;
      allowed = credits > 0 && (state_drive % 8) != 0;
      // a batch slot is refilled only after the batch two back has left the view
      while (current_batch < batch_beats.size() - 1 && sent_beats >= batch_beats[current_batch]) begin
        current_batch++;
      end
      if (current_batch >= 2 && received < batch_results[current_batch - 2]) begin
        allowed = 1'b0;
      end
      if (allowed) begin
        bc_valid = 1'b1;
        bc_kind = beats[sent_beats].kind;
        bc_index = beats[sent_beats].index;
        bc_prim = beats[sent_beats].prim;
        bc_position = beats[sent_beats].position;
        credits = credits - 1;
        sent_beats++;
      end else begin
        bc_valid = 1'b0;
        bc_position = 'x;
        bc_kind = 'x;
      end
    end
    @(negedge clk);
    bc_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (bc_credit) begin
      credits = credits + 1;
    end
    if (credits > 6) begin
      $error("more than 6 credits returned");
      errors++;
    end
  end

  // result fifo of the top, with res_stop below 8 free entries
  int fill;
  int stopped_beats;
  bit stop_before;
  int state_drain;

  initial begin
    fill = 0;
    stopped_beats = 0;
    stop_before = 1'b0;
    res_stop = 1'b0;
    state_drain = SEED * 13 + 5;
  end

  always @(posedge clk) begin
    bit drain;
    state_drain = (state_drain * 1103515245 + 12345) & 32'h7fff_ffff;
    // long stretches without draining push the fifo to its stop level
    drain = ((state_drain >> 8) % 64) < 40 && (state_drain % 3) != 0;
    if (res_valid) begin
      fill++;
    end
    if (drain && fill > 0) begin
      fill--;
    end
    if (fill > FIFO_ENTRIES) begin
      $error("result fifo overflow");
      errors++;
    end
    if (res_stop && stop_before && res_valid) begin
      stopped_beats++;
      if (stopped_beats > 4) begin
        $error("%0d beats after res_stop rose", stopped_beats);
        errors++;
      end
    end
    if (!res_stop) begin
      stopped_beats = 0;
    end else begin
      stop_cycles++;
    end
    stop_before = res_stop;
    res_stop <= FIFO_ENTRIES - fill < FIFO_STOP_FREE;
  end

  // result checker
  always @(posedge clk) begin
    if (rst_n && $isunknown({bc_credit, res_valid, busy})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (rst_n && (bc_credit || res_valid) && !busy) begin
      $error("busy low while the view drives bc_credit or res_valid");
      errors++;
    end
    if (res_valid) begin
      received++;
      if (expected.size() == 0) begin
        $error("unexpected result beat %h", res_data);
        errors++;
      end else begin
        logic [127:0] want;
        want = expected.pop_front();
        if (res_data === want) begin
          matched++;
        end else begin
          $error("result beat %0d: got %h, expected %h", received - 1, res_data, want);
          errors++;
        end
      end
    end
  end

  initial begin
    int idle;
    int limit;
    idle = 0;
    limit = 0;
    wait (rst_n);
    while ((sent_beats < beats.size() || expected.size() != 0 || idle < 8) && limit < 200000) begin
      @(posedge clk);
      limit++;
      if (sent_beats == beats.size() && expected.size() == 0 && !busy) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (expected.size() != 0) begin
      $error("%0d result beats missing", expected.size());
      errors++;
    end
    if (credits != 6) begin
      $error("%0d credits held at the end", credits);
      errors++;
    end
    if (scan_out !== 4'b0) begin
      $error("scan_out not 0");
      errors++;
    end
    $display("ccp_view_tb: lanes %0d, %0d triangles (%0d kept, %0d back, %0d degenerate, %0d infinite, %0d clipped), %0d beats sent, %0d cycles, res_stop high in %0d",
             LANES, prim_count, kept, backs, degenerates, infinites, clips, sent_beats, limit, stop_cycles);
    $display("ccp_view_tb: %0d passed, %0d failed", matched, errors);
    if (errors == 0 && matched > 0) begin
      $display("UNIT PASS: ccp_view_tb, lanes %0d", LANES);
    end else begin
      $display("UNIT FAIL: ccp_view_tb, lanes %0d", LANES);
    end
    $finish;
  end

endmodule
