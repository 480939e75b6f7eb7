module ccp_merge_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_issue,
  output logic         space_ok,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         idle
);

  // Four places keep beats flowing at one a cycle: the output register, two
  // beats in flight from the FIFOs, and one more because the space count is
  // a cycle late.
  localparam int SLOTS = 4;
  localparam int QUEUE = SLOTS - 1;

  logic [2:0]              space;
  logic                    pop;
  logic                    out_load;
  logic                    queue_push;
  logic                    queue_pop;
  logic [127:0]            head_data;
  logic                    head_last;
  logic [127:0]            next_data;
  logic                    next_last;
  logic [QUEUE-1:0][127:0] queue_data;
  logic [QUEUE-1:0]        queue_last;
  logic [1:0]              queue_read;
  logic [1:0]              queue_write;
  logic [1:0]              queue_count;

  assign pop = out_valid && out_ready;
  assign out_load = !out_valid || out_ready;
  assign queue_pop = out_load && queue_count != 2'd0;
  assign queue_push = beat_valid && !(out_load && queue_count == 2'd0);
  assign space_ok = space != 3'd0;
  assign idle = space == 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 3'(SLOTS);
    end else begin
      space <= space - 3'(beat_issue) + 3'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= queue_count != 2'd0 || beat_valid;
    end
  end

  // out_ready arrives late, so it only enables the load and never selects
  // the source
  always_comb begin
    case (queue_read)
      2'd0: begin
        head_data = queue_data[0];
        head_last = queue_last[0];
      end
      2'd1: begin
        head_data = queue_data[1];
        head_last = queue_last[1];
      end
      default: begin
        head_data = queue_data[2];
        head_last = queue_last[2];
      end
    endcase
  end

  assign next_data = queue_count != 2'd0 ? head_data : beat_data;
  assign next_last = queue_count != 2'd0 ? head_last : beat_last;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= next_data;
    end
  end

  // out_last is held low while no beat is loaded, so that it is known from
  // reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      out_last <= next_last && (queue_count != 2'd0 || beat_valid);
    end
  end

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read == 2'(QUEUE - 1) ? 2'd0 : queue_read + 2'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write == 2'(QUEUE - 1) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // Every arriving beat is written at the tail, which the space count keeps
  // free, so that out_ready reaches only the pointers.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue_data[queue_write] <= beat_data;
      queue_last[queue_write] <= beat_last;
    end
  end

endmodule
