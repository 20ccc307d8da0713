// Watermark W: input register, half-range forward moves, backward steps and the
// load at reset release. Each change of wm_bucket is judged against the target, the
// W that the moves seen so far set, and a move waits there until the ingest queue
// has room for its close. Moves that wait are taken together. When together they go
// 2,048 buckets or more, the banks cannot walk them as one close, so we send a close
// of two buckets, which walks both live buckets, and then an initialize to the
// target, and hold ingest between the two.
module agg_watermark (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] wm_bucket,
  input  logic        queue_room,
  output logic [11:0] watermark,
  output logic [11:0] close_value,
  output logic        close_push,
  output logic        init_push,
  output logic        ingest_hold,
  output logic        backstep
);

  logic [11:0] wm_sample;
  logic [11:0] wm_previous;
  logic        loaded;
  logic [11:0] target;
  logic        far;
  logic        split;
  logic [11:0] ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] beyond;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        forward;
  logic        changed;
  logic        moved;
  logic [11:0] target_next;
  logic        far_next;
  logic        waiting;
  logic        take;
  logic        settle;

  // input register
  always_ff @(posedge clk) begin
    wm_sample   <= wm_bucket;
    wm_previous <= wm_sample;
  end

  // move or step against the target
  assign ahead   = wm_sample - target;
  assign forward = (ahead != 12'd0) & ~ahead[11];
  assign changed = (wm_sample != wm_previous);
  assign moved   = loaded & changed & forward;

  assign backstep = loaded & changed & ~forward;

  // The target is never more than 2,047 buckets ahead of W unless far is set, so
  // the distance from W to a new target is exact until it reaches 2,048.
  assign beyond      = wm_sample - watermark;
  assign target_next = moved ? wm_sample : target;
  assign far_next    = far | (moved & beyond[11]);

  // queue pushes
  assign waiting = (target_next != watermark) | far_next;
  assign take    = loaded & waiting & queue_room;
  assign settle  = take & (~far_next | split);

  assign init_push   = ~loaded | (take & split);
  assign close_push  = take & ~split;
  assign close_value = ~loaded ? wm_sample : (far_next & ~split) ? watermark + 12'd2 : target_next;

  // ingest stays closed from the close of a long merge until its initialize
  assign ingest_hold = split | (take & far_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded    <= 1'b0;
      watermark <= '0;
      target    <= '0;
      far       <= 1'b0;
      split     <= 1'b0;
    end else begin
      loaded <= 1'b1;
      if (~loaded) begin
        watermark <= wm_sample;
        target    <= wm_sample;
      end else begin
        target <= target_next;
        far    <= far_next & ~settle;
        split  <= (split | take) & far_next & ~settle;
        if (settle) begin
          watermark <= target_next;
        end
      end
    end
  end

endmodule
