module ccp_view_sched_pick #(
  parameter int LANES  = 2,
  parameter int GROUPS = 7,
  parameter int WIDTH  = 9
)(
  input  logic [GROUPS-1:0][WIDTH-1:0]  ready,
  input  logic [GROUPS-1:0][GROUPS-1:0] ahead,
  output logic [LANES-1:0][GROUPS-1:0]  pick_group,
  output logic [LANES-1:0][GROUPS-1:0]  pick_first,
  output logic [LANES-1:0][GROUPS-1:0]  pick_second,
  output logic [GROUPS-1:0][WIDTH-1:0]  first,
  output logic [GROUPS-1:0][WIDTH-1:0]  second,
  output logic [GROUPS-1:0][WIDTH-1:0]  picked
);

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

  // One or more, and two or more, of a set of ready operations. They are summed
  // in a tree, because a chain along the group would set the depth of the
  // whole pick.
  function automatic logic [1:0] ready_count(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0][1:0] items;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      items[bit_index] = {1'b0, bits[bit_index]};
    end
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int bit_index = 0; bit_index + span < WIDTH; bit_index = bit_index + 2 * span) begin
        items[bit_index][1] = items[bit_index][1] | items[bit_index + span][1]
                            | (items[bit_index][0] & items[bit_index + span][0]);
        items[bit_index][0] = items[bit_index][0] | items[bit_index + span][0];
      end
    end
    return items[0];
  endfunction

  // first and second ready operation of each group, lowest bit first
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [1:0] count;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        logic [1:0] below;
        below = ready_count(ready[group] & WIDTH'((1 << bit_index) - 1));
        first[group][bit_index] = ready[group][bit_index] && !below[0];
        second[group][bit_index] = ready[group][bit_index] && below[0] && !below[1];
      end
      count = ready_count(ready[group]);
      own[group] = '0;
      own[group][0] = count[0];
      if (LANES > 1) begin
        own[group][1] = count[1];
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
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        pick_first[lane][group] = own[group][0] && at_count(taken[group], lane);
        pick_second[lane][group] = lane > 0 && own[group][LANES > 1 ? 1 : 0] && at_count(taken[group], lane - 1);
      end
    end
    pick_group = pick_first | pick_second;
  end

  // A group's first operation is picked while fewer operations than lanes are
  // ahead of it, and its second while two lanes or more are left. Neither
  // needs a lane number, which keeps the lane conditions off the ready loop.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      picked[group] = '0;
      if (own[group][0] && !taken[group][LANES-1]) begin
        picked[group] = picked[group] | first[group];
      end
      if (LANES > 1 && own[group][LANES > 1 ? 1 : 0] && !taken[group][LANES > 1 ? LANES - 2 : 0]) begin
        picked[group] = picked[group] | second[group];
      end
    end
  end

endmodule
