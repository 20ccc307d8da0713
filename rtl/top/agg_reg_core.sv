// Register port, clk_core side. It serves a held transfer once per request and
// holds the counters and status. The address, data and write flag come from the
// clk_reg side's holding registers, which do not move while our request is high.
// The handshake keeps its state through a core reset: a transfer served before
// the reset is answered with that serve's data, and one still waiting is served
// once the reset ends, so no transfer is served twice.
module agg_reg_core (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        held_write,
  input  logic [9:0]  held_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] held_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic [11:0] watermark,
  input  logic        ingest_open,

  input  logic [2:0]  sample_events,
  input  logic [2:0]  late_events,
  input  logic        backstep,
  input  logic [2:0]  partial_events,
  input  logic [3:0]  miss_events,
  input  logic        record_event,
  input  logic        close_event,
  input  logic [3:0]  full_events
);

  localparam logic [31:0] ID_VALUE = 32'h4147_0001;

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_STATUS   = 10'h001;
  localparam logic [9:0] ADDR_CONTROL  = 10'h002;
  localparam logic [9:0] ADDR_SAMPLE   = 10'h004;
  localparam logic [9:0] ADDR_LATE     = 10'h005;
  localparam logic [9:0] ADDR_BACKSTEP = 10'h006;
  localparam logic [9:0] ADDR_PARTIAL  = 10'h007;
  localparam logic [9:0] ADDR_MISS     = 10'h008;
  localparam logic [9:0] ADDR_RECORD   = 10'h009;
  localparam logic [9:0] ADDR_CLOSE    = 10'h00A;
  localparam logic [9:0] ADDR_FULL     = 10'h00B;

  // handshake
  logic request_sync;
  logic serve;

  agg_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign serve = request_sync & ~acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (serve) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // control
  logic clear;

  assign clear = serve & held_write & (held_address == ADDR_CONTROL) & held_data[0];

  // event registers
  logic [2:0] sample_step;
  logic [2:0] late_step;
  logic       backstep_step;
  logic [2:0] partial_step;
  logic [2:0] miss_step;
  logic       record_step;
  logic       close_step;
  logic [2:0] full_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_step   <= '0;
      late_step     <= '0;
      backstep_step <= 1'b0;
      partial_step  <= '0;
      miss_step     <= '0;
      record_step   <= 1'b0;
      close_step    <= 1'b0;
      full_step     <= '0;
    end else begin
      sample_step   <= sample_events;
      late_step     <= late_events;
      backstep_step <= backstep;
      partial_step  <= partial_events;
      miss_step     <= 3'(miss_events[0]) + 3'(miss_events[1]) + 3'(miss_events[2]) + 3'(miss_events[3]);
      record_step   <= record_event;
      close_step    <= close_event;
      full_step     <= 3'(full_events[0]) + 3'(full_events[1]) + 3'(full_events[2]) + 3'(full_events[3]);
    end
  end

  // counters
  logic [31:0] sample_count;
  logic [31:0] late_count;
  logic [31:0] backstep_count;
  logic [31:0] partial_count;
  logic [31:0] miss_count;
  logic [31:0] record_count;
  logic [31:0] close_count;
  logic [31:0] full_count;

  agg_counter #(.STEP_WIDTH(3)) u_sample_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (sample_step),
    .value (sample_count)
  );

  agg_counter #(.STEP_WIDTH(3)) u_late_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (late_step),
    .value (late_count)
  );

  agg_counter #(.STEP_WIDTH(1)) u_backstep_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (backstep_step),
    .value (backstep_count)
  );

  agg_counter #(.STEP_WIDTH(3)) u_partial_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (partial_step),
    .value (partial_count)
  );

  agg_counter #(.STEP_WIDTH(3)) u_miss_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (miss_step),
    .value (miss_count)
  );

  agg_counter #(.STEP_WIDTH(1)) u_record_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (record_step),
    .value (record_count)
  );

  agg_counter #(.STEP_WIDTH(1)) u_close_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (close_step),
    .value (close_count)
  );

  agg_counter #(.STEP_WIDTH(3)) u_full_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (full_step),
    .value (full_count)
  );

  // read data, held until the next transfer
  logic [31:0] status;
  logic [31:0] register_value;

  assign status = {15'd0, ingest_open, 4'd0, watermark};

  always_comb begin
    case (held_address)
      ADDR_ID:       register_value = ID_VALUE;
      ADDR_STATUS:   register_value = status;
      ADDR_SAMPLE:   register_value = sample_count;
      ADDR_LATE:     register_value = late_count;
      ADDR_BACKSTEP: register_value = backstep_count;
      ADDR_PARTIAL:  register_value = partial_count;
      ADDR_MISS:     register_value = miss_count;
      ADDR_RECORD:   register_value = record_count;
      ADDR_CLOSE:    register_value = close_count;
      ADDR_FULL:     register_value = full_count;
      default:       register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= held_write ? 32'd0 : register_value;
    end
  end

endmodule
