// Slot scheduler (B1): picks the sample at the queue head or the walker's request
// for this cycle's table read, hashes the set and registers the operation into B2.
// A read goes out only when no write falls in the cycle and the FIFO behind it has
// room for everything already in flight. Samples and walker requests alternate
// priority when both are ready.
module agg_bank_issue (
  input  logic        clk,
  input  logic        reset,
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [9:0]  head_series,
  input  logic [11:0] head_bucket,
  input  logic [31:0] head_value,
  input  logic        walk_valid,
  input  logic        walk_marker,
  input  logic [9:0]  walk_series,
  input  logic [11:0] walk_bucket,
  input  logic [11:0] window,
  input  logic [1:0]  pending,
  input  logic        write_busy,
  input  logic [2:0]  partials_stored,
  input  logic [2:0]  records_stored,
  input  logic        b3_partial,
  input  logic        b3_record,
  output logic        sample_grant,
  output logic        walk_grant,
  output logic        read_enable,
  output logic [7:0]  read_set,
  output logic        b2_sample,
  output logic        b2_evict,
  output logic        b2_marker,
  output logic        b2_live,
  output logic [9:0]  b2_series,
  output logic [11:0] b2_bucket,
  output logic [7:0]  b2_set,
  output logic [31:0] b2_value
);

  // room behind the pipeline
  logic [3:0] partials_booked;
  logic [3:0] records_booked;
  logic       partial_room;
  logic       record_room;

  assign partials_booked = {1'b0, partials_stored} + {3'b0, b2_sample} + {3'b0, b3_partial};
  assign records_booked  = {1'b0, records_stored} + {3'b0, b2_evict | b2_marker} + {3'b0, b3_record};
  assign partial_room    = (partials_booked < 4'd4);
  assign record_room     = (records_booked < 4'd4);

  // arbitration
  logic prefer_sample;
  logic sample_ready;
  logic walk_ready;
  logic use_walk;

  assign sample_ready = head_valid & (head_kind == 2'd0) & partial_room;
  assign walk_ready   = walk_valid & record_room;
  assign use_walk     = walk_ready & ~(prefer_sample & sample_ready);
  assign sample_grant = ~write_busy & sample_ready & ~use_walk;
  assign walk_grant   = ~write_busy & use_walk;
  assign read_enable  = sample_grant | (walk_grant & ~walk_marker);

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_sample <= 1'b1;
    end else if (sample_grant) begin
      prefer_sample <= 1'b0;
    end else if (walk_grant) begin
      prefer_sample <= 1'b1;
    end
  end

  // set hash
  logic [9:0]  issue_series;
  logic [11:0] issue_bucket;
  logic [7:0]  bucket_reversed;

  assign issue_series = use_walk ? walk_series : head_series;
  assign issue_bucket = use_walk ? walk_bucket : head_bucket;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bucket_reversed[i] = issue_bucket[7 - i];
    end
  end

  assign read_set = issue_series[7:0] ^ bucket_reversed;

  // live window
  logic head_live;

  assign head_live = ((head_bucket == window) | (head_bucket == window + 12'd1)) & ~pending[head_bucket[0]];

  // B2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      b2_sample <= 1'b0;
      b2_evict  <= 1'b0;
      b2_marker <= 1'b0;
    end else begin
      b2_sample <= sample_grant;
      b2_evict  <= walk_grant & ~walk_marker;
      b2_marker <= walk_grant & walk_marker;
    end
  end

  always_ff @(posedge clk) begin
    b2_live   <= head_live;
    b2_series <= issue_series;
    b2_bucket <= issue_bucket;
    b2_set    <= read_set;
    b2_value  <= head_value;
  end

endmodule
