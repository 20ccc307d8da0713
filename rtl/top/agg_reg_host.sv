// Register port, clk_reg side. A transfer is held here and handed to clk_core with
// a four-phase handshake: our request level goes out through the core's
// synchronizer, and we answer on reg_* once the core's acknowledge arrives, with the
// read data that the core holds behind it. The next transfer can be taken right
// after the answer, but its request waits until the acknowledge of the last one
// has fallen. After a reset of this side alone the core may still hold an
// acknowledge, so we also wait for our synchronizer to refill.
module agg_reg_host (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [9:0]  held_address,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT_ACK
  } state_t;

  state_t     state;
  logic       taken;
  logic       ack;
  logic       acknowledge_sync;
  logic [1:0] settle;

  agg_sync u_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Sample the request in reset too. The synchronized reset is still high in the
  // first cycle after rst_reg_n rises, and a transfer may already start in that
  // cycle. A request in the cycle of reg_ack belongs to the transfer being answered.
  logic sample;
  logic load;

  assign sample = reset | ((state == IDLE) & ~taken);

  always_ff @(posedge clk) begin
    if (sample) begin
      taken <= reg_req & ~reg_ack;
    end else if (state != IDLE) begin
      taken <= 1'b0;
    end
  end

  // We take the fields one cycle after the request, when the requester already
  // holds them stable. On the request's own edge, a requester that drives request
  // and fields at that edge could be seen with the previous fields in a zero-delay
  // simulation of the netlist. Our request rises from PENDING, a cycle after this
  // load at the earliest, so the core side never sees the fields move.
  assign load = taken & (state == IDLE);

  always_ff @(posedge clk) begin
    if (load) begin
      held_write   <= reg_we;
      held_address <= reg_addr[11:2];
      held_data    <= reg_wdata;
    end
  end

  // handshake
  assign reg_ack = ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= IDLE;
      request <= 1'b0;
      ack     <= 1'b0;
      settle  <= '0;
    end else begin
      ack     <= 1'b0;
      settle  <= {settle[0], 1'b1};
      case (state)
        IDLE: begin
          if (taken) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (settle[1] & ~acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end
        default: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ack     <= 1'b1;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if ((state == WAIT_ACK) & acknowledge_sync) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
