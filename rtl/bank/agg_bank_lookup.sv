// Lookup (B2): tag compare and decision, registered into B3. The read missed the
// writes of the operations now in B3 and B4, so a way that one of them targets takes
// that operation's key instead of the SRAM tag, and B3's valid update, which lands
// only at the end of this cycle, is laid over the valid bits. The data source is
// picked here, the newest match winning, and only the SRAM tag compare comes late.
module agg_bank_lookup #(
  parameter int WAYS     = 4,
  parameter int WAY_BITS = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    b2_sample,
  input  logic                    b2_evict,
  input  logic                    b2_marker,
  input  logic                    b2_live,
  input  logic [9:0]              b2_series,
  input  logic [11:0]             b2_bucket,
  input  logic [7:0]              b2_set,
  input  logic [31:0]             b2_value,
  input  logic [WAYS-1:0][21:0]   way_tag,
  input  logic [WAYS-1:0]         way_valid,
  input  logic                    b4_valid,
  input  logic [7:0]              b4_set,
  input  logic [WAY_BITS-1:0]     b4_way,
  input  logic [21:0]             b4_key,
  output logic                    b3_write,
  output logic                    b3_alloc,
  output logic                    b3_partial,
  output logic                    b3_evict_hit,
  output logic                    b3_marker,
  output logic [WAY_BITS-1:0]     b3_way,
  output logic [WAYS+1:0]         b3_source,
  output logic [7:0]              b3_set,
  output logic [9:0]              b3_series,
  output logic [11:0]             b3_bucket,
  output logic [31:0]             b3_value,
  output logic                    full_event,
  output logic                    miss_event
);

  logic [21:0] key;
  logic        lookup;

  assign key    = {b2_bucket, b2_series};
  assign lookup = b2_sample | b2_evict;

  // writes in flight that the read missed
  logic newer_match;
  logic older_match;
  logic newer_set;
  logic cleared_set;
  logic older_set;

  assign newer_match = lookup & b3_write & ({b3_bucket, b3_series} == key);
  assign older_match = lookup & b4_valid & (b4_key == key);
  assign newer_set   = lookup & b3_write & (b3_set == b2_set);
  assign cleared_set = lookup & b3_evict_hit & (b3_set == b2_set);
  assign older_set   = lookup & b4_valid & (b4_set == b2_set);

  // per way
  logic [WAYS-1:0] occupied;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] from_table;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic newer_way;
    logic cleared_way;
    logic older_way;
    logic match;

    assign newer_way   = newer_set & (b3_way == WAY_BITS'(w));
    assign cleared_way = cleared_set & (b3_way == WAY_BITS'(w));
    assign older_way   = older_set & (b4_way == WAY_BITS'(w));
    assign occupied[w] = newer_way | (lookup & way_valid[w] & ~cleared_way);

    always_comb begin
      if (newer_way) begin
        match = newer_match;
      end else if (older_way) begin
        match = older_match;
      end else begin
        match = (way_tag[w] == key);
      end
    end

    assign hit[w]        = occupied[w] & match;
    assign from_table[w] = hit[w] & ~newer_way & ~older_way;
  end

  // decision
  logic                hit_any;
  logic                set_full;
  logic                stays;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] free_way;

  assign hit_any  = |hit;
  assign set_full = &occupied;
  assign stays    = b2_live & (hit_any | ~set_full);

  always_comb begin
    hit_way  = '0;
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        hit_way = WAY_BITS'(w);
      end
      if (!occupied[w]) begin
        free_way = WAY_BITS'(w);
      end
    end
  end

  // B3 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      b3_write     <= 1'b0;
      b3_alloc     <= 1'b0;
      b3_partial   <= 1'b0;
      b3_evict_hit <= 1'b0;
      b3_marker    <= 1'b0;
      full_event   <= 1'b0;
      miss_event   <= 1'b0;
    end else begin
      b3_write     <= b2_sample & stays;
      b3_alloc     <= b2_sample & b2_live & ~hit_any & ~set_full;
      b3_partial   <= b2_sample & ~stays;
      b3_evict_hit <= b2_evict & hit_any;
      b3_marker    <= b2_marker;
      full_event   <= b2_sample & b2_live & ~hit_any & set_full;
      miss_event   <= b2_evict & ~hit_any;
    end
  end

  always_ff @(posedge clk) begin
    b3_way    <= hit_any ? hit_way : free_way;
    b3_source <= {older_match & ~newer_match, newer_match, from_table};
    b3_set    <= b2_set;
    b3_series <= b2_series;
    b3_bucket <= b2_bucket;
    b3_value  <= b2_value;
  end

endmodule
