// Watermark W: input register, half-range forward moves, backward steps and the
// load at reset release. A forward move only updates W in a cycle where the ingest
// queue can take its close, so moves that meet a full queue wait and are taken
// with the newest value. The first cycle after reset loads W and queues the
// initialize command instead of a close.
module agg_watermark (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] wm_bucket,
  input  logic        queue_room,
  output logic [11:0] watermark,
  output logic [11:0] close_value,
  output logic        close_push,
  output logic        init_push,
  output logic        backstep
);

  logic [11:0] wm_sample;
  logic [11:0] wm_previous;
  logic        loaded;
  logic [11:0] ahead;
  logic        forward;
  logic        changed;

  // input register
  always_ff @(posedge clk) begin
    wm_sample   <= wm_bucket;
    wm_previous <= wm_sample;
  end

  // move or step
  assign ahead   = wm_sample - watermark;
  assign forward = (ahead != 12'd0) & ~ahead[11];
  assign changed = (wm_sample != wm_previous);

  assign init_push   = ~loaded;
  assign close_push  = loaded & forward & queue_room;
  assign backstep    = loaded & changed & ~forward;
  assign close_value = wm_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded    <= 1'b0;
      watermark <= '0;
    end else begin
      loaded <= 1'b1;
      if (init_push | close_push) begin
        watermark <= wm_sample;
      end
    end
  end

endmodule
