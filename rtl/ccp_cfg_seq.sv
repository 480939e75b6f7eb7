module ccp_cfg_seq
  import ccp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       commit,
  input  logic       batch_open,
  input  logic       triangles_idle,
  input  logic       beat_taken,
  output logic       pending,
  output logic       beat_valid,
  output logic [4:0] beat_address
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_BOUNDARY,
    SEND
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beat_address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (commit) begin
            state <= WAIT_BOUNDARY;
          end
        end
        WAIT_BOUNDARY: begin
          if (!batch_open && triangles_idle) begin
            state <= SEND;
            beat_address <= '0;
          end
        end
        default: begin
          if (beat_taken && beat_address == 5'(CFG_WORDS - 1)) begin
            state <= IDLE;
          end else if (beat_taken) begin
            beat_address <= beat_address + 5'd1;
          end
        end
      endcase
    end
  end

  assign pending = state != IDLE;
  assign beat_valid = state == SEND;

endmodule
