// Merge of the four banks' sorted record streams and their partials onto one beat
// a cycle. The pick compares only the four head series IDs and sends the lowest. A
// bank with an empty head buffer takes part with the ID after the last one it sent,
// since its stream ascends, so we stall only while that bank may still send the
// lowest ID. An end marker counts as above every ID, and once all four heads are
// markers we send the partials then in the lanes, the end-of-bucket beat, and drop
// the markers. Partials take any cycle where no aggregate can be picked, in turn
// among the lanes.
module agg_merge (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [3:0]        rec_valid,
  output logic [3:0]        rec_ready,
  input  logic [3:0]        rec_end,
  input  logic [3:0][9:0]   rec_series,
  input  logic [3:0][11:0]  rec_bucket,
  input  logic [3:0][31:0]  rec_count,
  input  logic [3:0][31:0]  rec_min,
  input  logic [3:0][31:0]  rec_max,
  input  logic [3:0][63:0]  rec_sum,
  input  logic [3:0][31:0]  rec_first,
  input  logic [3:0][31:0]  rec_last,

  input  logic [3:0]        par_valid,
  output logic [3:0]        par_ready,
  input  logic [3:0][9:0]   par_series,
  input  logic [3:0][11:0]  par_bucket,
  input  logic [3:0][31:0]  par_value,

  input  logic              egress_room,
  output logic              beat_valid,
  output logic [249:0]      beat_data,

  output logic [2:0]        partial_events
);

  localparam logic [1:0] KIND_AGGREGATE = 2'd0;
  localparam logic [1:0] KIND_PARTIAL   = 2'd1;
  localparam logic [1:0] KIND_END       = 2'd2;

  // head buffers and partial lanes
  logic [3:0]         head_valid;
  logic [3:0]         head_end;
  logic [3:0][9:0]    head_series;
  logic [3:0][235:0]  head_payload;
  logic [3:0]         head_pop;

  logic [3:0][2:0]    lane_count;
  logic [3:0][9:0]    lane_series;
  logic [3:0][11:0]   lane_bucket;
  logic [3:0][31:0]   lane_value;
  logic [3:0]         lane_pop;
  logic [3:0]         lane_push;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    agg_head_buffer u_head (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .rec_valid    (rec_valid[bank]),
      .rec_ready    (rec_ready[bank]),
      .rec_end      (rec_end[bank]),
      .rec_series   (rec_series[bank]),
      .rec_bucket   (rec_bucket[bank]),
      .rec_count    (rec_count[bank]),
      .rec_min      (rec_min[bank]),
      .rec_max      (rec_max[bank]),
      .rec_sum      (rec_sum[bank]),
      .rec_first    (rec_first[bank]),
      .rec_last     (rec_last[bank]),
      .head_valid   (head_valid[bank]),
      .head_end     (head_end[bank]),
      .head_series  (head_series[bank]),
      .head_payload (head_payload[bank]),
      .pop          (head_pop[bank])
    );

    agg_partial_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .par_valid   (par_valid[bank]),
      .par_ready   (par_ready[bank]),
      .par_series  (par_series[bank]),
      .par_bucket  (par_bucket[bank]),
      .par_value   (par_value[bank]),
      .count       (lane_count[bank]),
      .head_series (lane_series[bank]),
      .head_bucket (lane_bucket[bank]),
      .head_value  (lane_value[bank]),
      .pop         (lane_pop[bank]),
      .push        (lane_push[bank])
    );
  end

  // pick, with ahead[j][k] set when bank j's head goes first
  logic [3:0][10:0] floor;
  logic [3:0][10:0] key;
  logic [3:0][3:0]  ahead;
  logic [3:0]       winner;

  for (genvar j = 0; j < 4; j++) begin : g_key
    assign key[j] = head_valid[j] ? {head_end[j], head_series[j]} : floor[j];
  end

  for (genvar j = 0; j < 4; j++) begin : g_row
    for (genvar k = 0; k < 4; k++) begin : g_column
      if (j < k) begin : g_compare
        assign ahead[j][k] = (key[j] <= key[k]);
      end else if (j > k) begin : g_mirror
        assign ahead[j][k] = ~ahead[k][j];
      end else begin : g_self
        assign ahead[j][k] = 1'b1;
      end
    end
    assign winner[j] = &ahead[j];
  end

  logic all_valid;
  logic all_end;
  logic aggregate_ready;
  logic aggregate_pick;

  assign all_valid       = &head_valid;
  assign all_end         = &head_end;
  assign aggregate_ready = |(winner & head_valid & ~head_end);
  assign aggregate_pick  = aggregate_ready & egress_room;

  // pair pre-muxes, then the final choice
  logic [235:0] low_pair_payload;
  logic [11:0]  low_pair_series;
  logic [235:0] high_pair_payload;
  logic [11:0]  high_pair_series;
  logic         low_pair_wins;
  logic [249:0] aggregate_beat;

  assign low_pair_payload  = ahead[0][1] ? head_payload[0] : head_payload[1];
  assign low_pair_series   = ahead[0][1] ? {head_series[0], 2'd0} : {head_series[1], 2'd1};
  assign high_pair_payload = ahead[2][3] ? head_payload[2] : head_payload[3];
  assign high_pair_series  = ahead[2][3] ? {head_series[2], 2'd2} : {head_series[3], 2'd3};
  assign low_pair_wins     = winner[0] | winner[1];

  assign aggregate_beat = low_pair_wins ? {KIND_AGGREGATE, low_pair_series, low_pair_payload}
                                        : {KIND_AGGREGATE, high_pair_series, high_pair_payload};

  // partials owed before the end beat
  logic            closing;
  logic [3:0][2:0] owed;
  logic [3:0][2:0] owed_now;
  logic [3:0]      eligible;
  logic            end_ready;
  logic            end_pick;

  for (genvar bank = 0; bank < 4; bank++) begin : g_owed
    assign owed_now[bank] = closing ? owed[bank] : lane_count[bank];
    assign eligible[bank] = (owed_now[bank] != 3'd0);
  end

  assign end_ready = all_valid & all_end & (eligible == 4'b0);
  assign end_pick  = end_ready & egress_room;
  assign head_pop  = ({4{aggregate_pick}} & winner) | {4{end_pick}};

  // The floor of a bank is the key just above its last aggregate, so after series
  // 1,023 it reaches the marker range. Every floor returns to zero with the end beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      floor <= '0;
    end else if (end_pick) begin
      floor <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (head_pop[bank]) begin
          floor[bank] <= {1'b0, head_series[bank]} + 11'd1;
        end
      end
    end
  end

  // partials in turn
  logic [1:0] turn;
  logic [1:0] chosen;
  logic       partial_pick;

  always_comb begin
    chosen = turn;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(turn + 2'(step))]) begin
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  assign partial_pick = ~aggregate_ready & ~end_ready & (|eligible) & egress_room;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane_pop
    assign lane_pop[bank] = partial_pick & (chosen == 2'(bank));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn    <= '0;
      closing <= 1'b0;
      owed    <= '0;
    end else begin
      if (partial_pick) begin
        turn <= chosen + 2'd1;
      end
      if (end_pick) begin
        closing <= 1'b0;
      end else if (all_valid & all_end) begin
        closing <= 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          owed[bank] <= owed_now[bank] - 3'(lane_pop[bank]);
        end
      end
    end
  end

  // partial widening
  logic [9:0]   partial_local;
  logic [11:0]  partial_bucket;
  logic [31:0]  partial_value;
  logic [249:0] partial_beat;

  assign partial_local  = lane_series[chosen];
  assign partial_bucket = lane_bucket[chosen];
  assign partial_value  = lane_value[chosen];

  assign partial_beat = {KIND_PARTIAL, partial_local, chosen, partial_bucket,
                         32'd1, partial_value, partial_value,
                         {{32{partial_value[31]}}, partial_value},
                         partial_value, partial_value};

  // merge output register
  logic [249:0] end_beat;

  assign end_beat = {KIND_END, 12'd0, head_payload[0][235:224], 224'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= aggregate_pick | partial_pick | end_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (aggregate_ready) begin
      beat_data <= aggregate_beat;
    end else if (end_ready) begin
      beat_data <= end_beat;
    end else begin
      beat_data <= partial_beat;
    end
  end

  assign partial_events = 3'(lane_push[0]) + 3'(lane_push[1]) + 3'(lane_push[2]) + 3'(lane_push[3]);

  // Assertions sample on the falling edge. In simulation the reset synchronizer may
  // take its asynchronous set only at the first rising edge, and a check at that
  // edge would judge the random start state.

  // every bank sends in ascending order
  for (genvar bank = 0; bank < 4; bank++) begin : g_order
    assert property (@(negedge clk) disable iff (reset)
                     head_valid[bank] |-> ({head_end[bank], head_series[bank]} >= floor[bank]));
  end

  // all banks close the same buckets
  assert property (@(negedge clk) disable iff (reset)
                   end_pick |-> (head_payload[1][235:224] == head_payload[0][235:224]) &&
                                (head_payload[2][235:224] == head_payload[0][235:224]) &&
                                (head_payload[3][235:224] == head_payload[0][235:224]));

endmodule
