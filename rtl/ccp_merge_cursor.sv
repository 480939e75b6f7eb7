module ccp_merge_cursor
  import ccp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  write_pointer,
  input  logic        write_advance,
  output logic        fetch_want,
  output logic [7:0]  fetch_address,
  input  logic        fetch_grant,
  input  logic [11:0] read_header,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_header,
  output logic [7:0]  head_address,
  output logic [7:0]  queued_next,
  output logic        idle
);

  localparam int DEPTH = 4;

  logic [7:0]             fetch_pointer;
  logic signed [8:0]      ahead;
  logic [7:0]             skip_distance;
  logic                   sent_valid;
  logic [7:0]             sent_address;
  logic                   data_valid;
  logic [7:0]             data_address;
  logic                   cancel;
  logic [DEPTH-1:0][11:0] queue_header;
  logic [DEPTH-1:0][7:0]  queue_address;
  logic [1:0]             queue_read;
  logic [1:0]             queue_write;
  logic [2:0]             queue_count;

  // The cursor fetches the entry after each header on the guess that the
  // view culled the triangle. A header with KEEP set cancels the fetches
  // behind it and moves the cursor past the three vertex beats. The macro's
  // data reaches only the cancel, never the read port.
  assign cancel = data_valid && read_header[RES_KEEP];
  assign fetch_want = ahead > 9'sd0 && 4'(queue_count) + 4'(sent_valid) + 4'(data_valid) < 4'(DEPTH);
  assign fetch_address = fetch_pointer;

  // Written entries ahead of the cursor, kept as a count so that the fetch
  // decision needs no subtraction. A cancel can leave it up to three below
  // zero while the vertex beats are still on their way.
  assign skip_distance = write_pointer + 8'(write_advance) - data_address - 8'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      ahead <= '0;
      sent_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sent_valid <= fetch_grant && !cancel;
      data_valid <= sent_valid && !cancel;
      if (cancel) begin
        fetch_pointer <= data_address + 8'd4;
        ahead <= 9'(signed'(skip_distance));
      end else if (fetch_grant) begin
        fetch_pointer <= fetch_pointer + 8'd1;
        ahead <= ahead + 9'(write_advance) - 9'sd1;
      end else begin
        ahead <= ahead + 9'(write_advance);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_grant) begin
      sent_address <= fetch_pointer;
    end
    if (sent_valid) begin
      data_address <= sent_address;
    end
  end

  // header queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      queued_next <= '0;
    end else begin
      if (data_valid) begin
        queue_write <= queue_write + 2'd1;
        queued_next <= data_address + (read_header[RES_KEEP] ? 8'd4 : 8'd1);
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(data_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      queue_header[queue_write] <= read_header;
      queue_address[queue_write] <= data_address;
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign head_header = queue_header[queue_read];
  assign head_address = queue_address[queue_read];
  assign idle = queue_count == 3'd0 && !sent_valid && !data_valid;

endmodule
