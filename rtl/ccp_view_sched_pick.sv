module ccp_view_sched_pick #(
  parameter int LANES  = 2,
  parameter int GROUPS = 7,
  parameter int WIDTH  = 9
)(
  input  logic [GROUPS-1:0][WIDTH-1:0]  ready,
  input  logic [GROUPS-1:0][GROUPS-1:0] ahead,
  output logic [LANES-1:0][GROUPS-1:0]  pick_group,
  output logic [LANES-1:0][WIDTH-1:0]   pick_op,
  output logic [GROUPS-1:0][WIDTH-1:0]  picked
);

  logic [GROUPS-1:0][WIDTH-1:0] first;
  logic [GROUPS-1:0][WIDTH-1:0] second;
  logic [GROUPS-1:0][LANES-1:0] own;
  logic [GROUPS-1:0][LANES-1:0] taken;

  // Counts are thermometer codes up to the number of lanes: bit m is set when
  // there are more than m operations.
  function automatic logic [LANES-1:0] merge(input logic [LANES-1:0] a, input logic [LANES-1:0] b);
    logic [LANES-1:0] sum;
    for (int m = 0; m < LANES; m++) begin
      sum[m] = a[m] | b[m];
      for (int i = 0; i < m; i++) begin
        sum[m] = sum[m] | (a[i] & b[m - 1 - i]);
      end
    end
    return sum;
  endfunction

  function automatic logic at_count(input logic [LANES-1:0] count, input int value);
    logic at_least;
    logic above;
    at_least = (value == 0) ? 1'b1 : count[value - 1];
    above = (value >= LANES) ? 1'b0 : count[value];
    return at_least && !above;
  endfunction

  // first and second ready operation of each group, lowest bit first
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [WIDTH-1:0] below;
      logic [WIDTH-1:0] two_below;
      below = '0;
      two_below = '0;
      for (int bit_index = 1; bit_index < WIDTH; bit_index++) begin
        below[bit_index] = below[bit_index-1] | ready[group][bit_index-1];
        two_below[bit_index] = two_below[bit_index-1] | (below[bit_index-1] & ready[group][bit_index-1]);
      end
      first[group] = ready[group] & ~below;
      second[group] = ready[group] & below & ~two_below;
      own[group] = '0;
      own[group][0] = ready[group] != '0;
      if (LANES > 1) begin
        own[group][1] = (ready[group] & below) != '0;
      end
    end
  end

  // operations of the groups ahead, summed in a tree
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUPS-1:0][LANES-1:0] items;
      for (int other = 0; other < GROUPS; other++) begin
        items[other] = ahead[other][group] ? own[other] : '0;
      end
      for (int span = 1; span < GROUPS; span = span * 2) begin
        for (int other = 0; other + span < GROUPS; other = other + 2 * span) begin
          items[other] = merge(items[other], items[other + span]);
        end
      end
      taken[group] = items[0];
    end
  end

  // a group gives at most two operations in a cycle, to the lanes after those of the groups ahead
  always_comb begin
    pick_group = '0;
    pick_op = '0;
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (own[group][0] && at_count(taken[group], lane)) begin
          pick_group[lane][group] = 1'b1;
          pick_op[lane] = pick_op[lane] | first[group];
          picked[group] = picked[group] | first[group];
        end
        if (lane > 0 && own[group][LANES > 1 ? 1 : 0] && at_count(taken[group], lane - 1)) begin
          pick_group[lane][group] = 1'b1;
          pick_op[lane] = pick_op[lane] | second[group];
          picked[group] = picked[group] | second[group];
        end
      end
    end
  end

endmodule
