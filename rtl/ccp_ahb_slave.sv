module ccp_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        request,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  output logic        transfer_open
);

  // a request cut by hresetn can still be performed behind six configuration
  // beats, and its acknowledge then falls up to 13 clk cycles less one hclk
  // cycle after the reset. eight hclk cycles keep it off the next transfer for
  // clk periods up to 1.8 ns with hclk at 2.5 ns or slower.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    READY,
    DRAIN,
    RAISE,
    WAIT_ACK,
    ERROR_END
  } state_t;

  state_t     state;
  logic [3:0] drain_count;
  logic [9:0] address_q;
  logic       write_q;
  logic       acknowledge_sync;
  logic       start;
  logic       launch;

  ccp_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign start = hready && hsel && htrans[1];
  assign launch = state == DRAIN && drain_count == 4'd0 && !acknowledge_sync;

  // drain after reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      drain_count <= 4'(DRAIN_CYCLES);
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (state == READY && start) begin
      address_q <= haddr[11:2];
      write_q <= hwrite;
    end
  end

  // Held toward the core and never reset, so that a request cut by hresetn
  // still finds its address and data unchanged.
  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_address <= address_q;
      hold_write <= write_q;
      hold_wdata <= hwdata;
    end
  end

  // data phase
  // transfer_open is 1 from the address phase until the slave is in READY
  // again. The core reads it at a core reset to refuse the transfer that
  // meets the reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      transfer_open <= 1'b0;
    end else begin
      case (state)
        READY: begin
          transfer_open <= start;
          if (start && hsize != 3'b010) begin
            state <= ERROR_END;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (start) begin
            state <= DRAIN;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        DRAIN: begin
          if (launch) begin
            state <= RAISE;
          end
        end
        RAISE: begin
          state <= WAIT_ACK;
          request <= 1'b1;
        end
        WAIT_ACK: begin
          if (acknowledge_sync && core_error) begin
            state <= ERROR_END;
            request <= 1'b0;
            hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= READY;
            request <= 1'b0;
            hreadyout <= 1'b1;
            transfer_open <= 1'b0;
          end
        end
        default: begin
          state <= READY;
          hreadyout <= 1'b1;
          transfer_open <= 1'b0;
        end
      endcase
    end
  end

  // read data, held by the core until the request falls
  always_ff @(posedge hclk) begin
    if (state == WAIT_ACK && acknowledge_sync && !hold_write) begin
      hrdata <= core_rdata;
    end
  end

endmodule
