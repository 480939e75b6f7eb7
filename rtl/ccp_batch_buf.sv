module ccp_batch_buf
  import ccp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            core_up,
  input  logic            pos_valid,
  output logic            pos_ready,
  input  logic [127:0]    pos_data,
  input  logic            pos_last,
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  output logic [127:0]    read_data,
  output logic [1:0]      slot_closed,
  output logic [1:0][7:0] slot_count,
  input  logic            indices_end,
  input  logic            indices_slot,
  input  logic [1:0]      slot_release,
  output logic            busy
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    CLOSED,
    ENDED
  } slot_state_t;

  slot_state_t [1:0] slot_state;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         back_valid;
  logic [127:0] back_data;
  logic         back_last;
  logic         push;
  logic         pop;
  logic         head_load;
  logic [1:0]   occupancy_next;

  logic         fill_slot;
  logic [7:0]   fill_count;
  logic         fill_open;
  logic         write_now;
  logic         close_now;
  logic         sram_enable;
  logic [7:0]   sram_address;

  // input skid
  assign push = pos_valid && pos_ready;
  assign pop = write_now;
  assign head_load = pop || !head_valid;
  assign occupancy_next = 2'(head_valid) + 2'(back_valid) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
      pos_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= back_valid || push;
        back_valid <= back_valid && push;
      end else begin
        back_valid <= back_valid || push;
      end
      pos_ready <= core_up && occupancy_next < 2'd2;
    end
  end

  // The data registers load on pos_valid alone, without pos_ready, to keep
  // the late input off a deep enable.
  always_ff @(posedge clk) begin
    if (head_load && back_valid) begin
      head_data <= back_data;
      head_last <= back_last;
    end else if (head_load && pos_valid) begin
      head_data <= pos_data;
      head_last <= pos_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid && (!back_valid || head_load)) begin
      back_data <= pos_data;
      back_last <= pos_last;
    end
  end

  // fill, behind any broadcast read
  assign fill_count = slot_state[fill_slot] == FREE ? 8'd0 : slot_count[fill_slot];
  assign fill_open = slot_state[fill_slot] == FREE || slot_state[fill_slot] == FILLING;
  assign write_now = head_valid && fill_open && !read_enable;
  assign close_now = head_last || fill_count == 8'(BATCH_VERTICES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
    end else if (write_now && close_now) begin
      fill_slot <= !fill_slot;
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        slot_state[s] <= FREE;
      end else if (write_now && fill_slot == 1'(s)) begin
        slot_state[s] <= close_now ? CLOSED : FILLING;
      end else if (indices_end && indices_slot == 1'(s)) begin
        slot_state[s] <= ENDED;
      end else if (slot_release[s]) begin
        slot_state[s] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (write_now && fill_slot == 1'(s)) begin
        slot_count[s] <= fill_count + 8'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_closed[s] = slot_state[s] == CLOSED;
    end
  end

  assign busy = head_valid || back_valid || slot_state[0] != FREE || slot_state[1] != FREE;

  // batch SRAMs, x and y in one and z and w in the other
  assign sram_enable = read_enable || write_now;
  assign sram_address = read_enable ? read_address : {fill_slot, fill_count[6:0]};

  ccp_sram_256x64 u_batch_xy (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (head_data[63:0]),
    .read_data  (read_data[63:0])
  );

  ccp_sram_256x64 u_batch_zw (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_now),
    .address    (sram_address),
    .write_data (head_data[127:64]),
    .read_data  (read_data[127:64])
  );

endmodule
