`timescale 1ns/1ps
// Transaction-level reference model of the aggregation cluster, with its egress checker
package agg_model_pkg;

  localparam int WAYS = 4;
  localparam int BUCKETS = 4096;

  localparam logic [1:0] KIND_AGGREGATE = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef struct packed {
    logic [5:0]  zero;
    logic [1:0]  kind;
    logic [11:0] series;
    logic [11:0] bucket;
    logic [31:0] count;
    logic [31:0] last;
    logic [31:0] first;
    logic [63:0] sum;
    logic [31:0] max;
    logic [31:0] min;
  } egress_t;

  // A sample either lands in its aggregate, leaves as a partial, or (where the
  // cycle timing of a walk decides) may do either. EITHER samples are settled
  // when their partial is seen or when the end-of-bucket beat that must follow
  // it has passed.
  typedef enum int { FATE_AGGREGATE, FATE_PARTIAL, FATE_EITHER } fate_e;
  typedef enum int { CAUSE_NONE, CAUSE_NOT_LIVE, CAUSE_FULL, CAUSE_UNKNOWN } cause_e;

  typedef struct {
    int          series;
    int          bucket;
    logic [31:0] value;
    fate_e       fate;
    cause_e      cause;
    int          deadline;
    bit          settled;
    bit          partial;
    bit          sent;
  } sample_t;

  // One way of a set as far as the model can tell
  typedef struct {
    int key;
    bit definite;
    bit freeing;
    int maybe;
  } way_t;

  class closed_bucket;
    int      bucket;
    int      close;
    int      series[$];
    int      received[int];
    egress_t deferred[int];
    int      last_series;
  endclass

  class close_record;
    int      index;
    int      ends_left;
    int      entries_least;
    longint  cycle;
  endclass

  function automatic int key_of(int series, int bucket);
    return (bucket % BUCKETS) * 4096 + (series % 4096);
  endfunction

  function automatic logic [7:0] reverse8(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) result[i] = value[7 - i];
    return result;
  endfunction

  function automatic int row_of(int series, int bucket);
    logic [9:0] local_series;
    logic [7:0] set;
    local_series = 10'(series >> 2);
    set = local_series[7:0] ^ reverse8(8'(bucket));
    return (series & 3) * 256 + int'(set);
  endfunction

  function automatic bit late_against(int bucket, int watermark);
    int distance;
    distance = (watermark - bucket) & (BUCKETS - 1);
    return distance >= 1 && distance <= 2047;
  endfunction

  function automatic longint pool_key(int series, int bucket, logic [31:0] value);
    return (longint'(key_of(series, bucket)) << 32) | longint'(value);
  endfunction

  class agg_model;

    int      w;
    longint  cycle;
    int      errors;
    int      error_limit = 40;

    // counter images since the last core reset
    longint  samples_counted;
    longint  late_counted;
    longint  backsteps;
    longint  partials;
    longint  full_least;
    longint  full_most;
    longint  records_expected;
    longint  ends_expected;

    // egress seen since the last core reset
    longint  aggregates_seen;
    longint  partials_seen;
    longint  ends_seen;
    int      unsent_partials;
    int      open_partials[4];
    // run statistics, kept across core resets
    longint  walk_partials;
    longint  either_samples;

    sample_t       samples[$];
    int            key_samples[int][$];
    int            bucket_series[int][$];
    way_t          rows[1024][$];
    int            freeing_rows[$];
    int            partial_pool[longint][$];
    int            either_pool[longint][$];
    int            definite_partials[$];
    int            unsettled[$];
    closed_bucket  expected[$];
    close_record   latest;
    int            close_index;
    int            last_close_ended;
    bit            walk_pending;
    bit [1:0]      pending_parity;

    function new();
      walk_partials = 0;
      either_samples = 0;
      reset(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
      else if (errors == error_limit + 1)
        $display("BENCH ERROR: further errors not shown");
    endfunction

    function void reset(int watermark);
      w = watermark & (BUCKETS - 1);
      samples_counted = 0;
      late_counted = 0;
      backsteps = 0;
      partials = 0;
      full_least = 0;
      full_most = 0;
      records_expected = 0;
      ends_expected = 0;
      aggregates_seen = 0;
      partials_seen = 0;
      ends_seen = 0;
      unsent_partials = 0;
      open_partials = '{0, 0, 0, 0};
      samples.delete();
      key_samples.delete();
      bucket_series.delete();
      foreach (rows[row])
        rows[row].delete();
      freeing_rows.delete();
      partial_pool.delete();
      either_pool.delete();
      definite_partials.delete();
      unsettled.delete();
      expected.delete();
      latest = null;
      close_index = 0;
      last_close_ended = -1;
      walk_pending = 0;
      pending_parity = 2'b00;
    endfunction

    function bit late(int bucket);
      return late_against(bucket, w);
    endfunction

    // ingest

    function void beat(logic [255:0] data, logic [31:0] keep);
      for (int slot = 0; slot < 4; slot++) begin
        logic [63:0] record;
        if (keep[8*slot +: 8] !== 8'hFF)
          continue;
        record = data[64*slot +: 64];
        if (late(int'(record[43:32]))) begin
          late_counted++;
          continue;
        end
        samples_counted++;
        add_sample(int'(record[55:44]), int'(record[43:32]), record[31:0]);
      end
    endfunction

    // A walk of E entries takes at least E read slots, so a sample accepted within
    // a quarter of that after the close meets the walk with a wide margin. That
    // holds only while no partial path can back up: a bank whose partial lane is
    // full stalls its samples, and the steer stalls the others behind it, until
    // the walk has ended. So every bank must have at most three partials open.
    function bit walk_surely_running();
      if (latest == null)
        return 0;
      foreach (open_partials[bank])
        if (open_partials[bank] > 3)
          return 0;
      return latest.entries_least >= 128 && cycle - latest.cycle <= longint'(latest.entries_least / 4);
    endfunction

    function void add_sample(int series, int bucket, logic [31:0] value);
      sample_t sample;
      int      id;
      int      offset;
      bit      pending;
      fate_e   table_fate;

      id = samples.size();
      sample.series = series;
      sample.bucket = bucket;
      sample.value = value;
      sample.fate = FATE_PARTIAL;
      sample.cause = CAUSE_NOT_LIVE;
      sample.deadline = close_index;
      sample.settled = 0;
      sample.partial = 0;
      sample.sent = 0;

      offset = (bucket - w) & (BUCKETS - 1);
      pending = walk_pending && pending_parity[bucket & 1];
      if (offset <= 1 && pending && walk_surely_running())
        walk_partials++;
      if (offset <= 1 && !(pending && walk_surely_running())) begin
        table_fate = lookup(series, bucket, !pending);
        if (!pending) begin
          sample.fate = table_fate;
          sample.cause = table_fate == FATE_AGGREGATE ? CAUSE_NONE : CAUSE_FULL;
        end else if (table_fate == FATE_PARTIAL) begin
          sample.cause = CAUSE_UNKNOWN;
        end else begin
          sample.fate = FATE_EITHER;
          sample.cause = table_fate == FATE_AGGREGATE ? CAUSE_NOT_LIVE : CAUSE_UNKNOWN;
        end
      end
      samples.push_back(sample);

      case (sample.fate)
        FATE_PARTIAL: begin
          partial_pool[pool_key(series, bucket, value)].push_back(id);
          definite_partials.push_back(id);
          unsent_partials++;
          open_partials[series & 3]++;
          count_partial(sample.cause);
        end
        FATE_AGGREGATE: begin
          note_key(series, bucket, id);
        end
        default: begin
          note_key(series, bucket, id);
          either_pool[pool_key(series, bucket, value)].push_back(id);
          unsettled.push_back(id);
          open_partials[series & 3]++;
          either_samples++;
        end
      endcase
    endfunction

    function void note_key(int series, int bucket, int id);
      int key;
      key = key_of(series, bucket);
      if (!key_samples.exists(key))
        bucket_series[bucket].push_back(series);
      key_samples[key].push_back(id);
    endfunction

    function void count_partial(cause_e cause);
      partials++;
      if (cause == CAUSE_FULL || cause == CAUSE_UNKNOWN)
        full_most++;
      if (cause == CAUSE_FULL)
        full_least++;
    endfunction

    // Set lookup: ways held for sure, ways that may be held, and the key itself
    function fate_e lookup(int series, int bucket, bit sure_live);
      int    row;
      int    key;
      int    self;
      int    held;
      int    maybe_held;
      fate_e fate;
      way_t  way;

      row = row_of(series, bucket);
      key = key_of(series, bucket);
      self = -1;
      held = 0;
      maybe_held = 0;
      for (int i = 0; i < rows[row].size(); i++) begin
        if (rows[row][i].key == key && !rows[row][i].freeing)
          self = i;
        else if (rows[row][i].definite && !rows[row][i].freeing)
          held++;
        else
          maybe_held++;
      end

      if (held >= WAYS)
        fate = FATE_PARTIAL;
      else if (self >= 0 && rows[row][self].definite)
        fate = FATE_AGGREGATE;
      else if (held + maybe_held < WAYS)
        fate = FATE_AGGREGATE;
      else
        fate = FATE_EITHER;

      if (fate != FATE_PARTIAL) begin
        if (self < 0) begin
          way.key = key;
          way.definite = 0;
          way.freeing = 0;
          way.maybe = 0;
          rows[row].push_back(way);
          self = rows[row].size() - 1;
        end
        if (sure_live && fate == FATE_AGGREGATE)
          rows[row][self].definite = 1;
        else
          rows[row][self].maybe++;
      end
      return fate;
    endfunction

    function int find_way(int series, int bucket);
      int row;
      int key;
      row = row_of(series, bucket);
      key = key_of(series, bucket);
      for (int i = 0; i < rows[row].size(); i++)
        if (rows[row][i].key == key)
          return i;
      return -1;
    endfunction

    function void settle(int id, bit as_partial);
      int row;
      int way;
      if (samples[id].settled)
        return;
      samples[id].settled = 1;
      open_partials[samples[id].series & 3]--;
      samples[id].partial = as_partial;
      row = row_of(samples[id].series, samples[id].bucket);
      way = find_way(samples[id].series, samples[id].bucket);
      if (as_partial) begin
        count_partial(samples[id].cause);
        if (way >= 0) begin
          rows[row][way].maybe--;
          if (rows[row][way].maybe <= 0 && !rows[row][way].definite)
            rows[row].delete(way);
        end
      end else if (way >= 0) begin
        rows[row][way].definite = 1;
        rows[row][way].maybe--;
      end
    endfunction

    // watermark

    function void watermark(int value);
      int step;
      step = (value - w) & (BUCKETS - 1);
      if (step < 1 || step > 2047)
        backsteps++;
      else
        close(value & (BUCKETS - 1), step);
    endfunction

    function void close(int value, int step);
      close_record record;
      int          walked[$];
      int          per_bank[4];

      // Everything behind this close runs after the previous walk has ended
      foreach (freeing_rows[i]) begin
        int row;
        row = freeing_rows[i];
        for (int j = rows[row].size() - 1; j >= 0; j--)
          if (rows[row][j].freeing)
            rows[row].delete(j);
      end
      freeing_rows.delete();

      walked.push_back(w);
      if (step >= 2)
        walked.push_back((w + 1) & (BUCKETS - 1));
      per_bank = '{0, 0, 0, 0};

      foreach (walked[i]) begin
        closed_bucket closing;
        int bucket;
        bucket = walked[i];
        closing = new;
        closing.bucket = bucket;
        closing.close = close_index;
        closing.last_series = -1;
        if (bucket_series.exists(bucket)) begin
          closing.series = bucket_series[bucket];
          closing.series.sort();
          foreach (closing.series[j]) begin
            int series;
            int row;
            int way;
            series = closing.series[j];
            row = row_of(series, bucket);
            way = find_way(series, bucket);
            if (way >= 0) begin
              rows[row][way].freeing = 1;
              freeing_rows.push_back(row);
            end
            if (has_definite(key_of(series, bucket)))
              per_bank[series & 3]++;
          end
          bucket_series.delete(bucket);
        end
        expected.push_back(closing);
      end

      record = new;
      record.index = close_index;
      record.ends_left = walked.size();
      record.cycle = cycle;
      record.entries_least = per_bank[0];
      for (int bank = 1; bank < 4; bank++)
        if (per_bank[bank] < record.entries_least)
          record.entries_least = per_bank[bank];
      latest = record;
      walk_pending = 1;
      pending_parity = 2'b00;
      foreach (walked[i])
        pending_parity[walked[i] & 1] = 1'b1;
      close_index++;
      w = value;
    endfunction

    function bit has_definite(int key);
      int ids[$];
      ids = key_samples[key];
      foreach (ids[i])
        if (samples[ids[i]].fate == FATE_AGGREGATE)
          return 1;
      return 0;
    endfunction

    function bit has_unsettled(int key);
      int ids[$];
      ids = key_samples[key];
      foreach (ids[i])
        if (samples[ids[i]].fate == FATE_EITHER && !samples[ids[i]].settled)
          return 1;
      return 0;
    endfunction

    // Fold of the samples that reached the table, in acceptance order
    function egress_t fold(int key, output int count);
      egress_t result;
      int      ids[$];
      result = '0;
      count = 0;
      ids = key_samples[key];
      foreach (ids[i]) begin
        int          id;
        logic [31:0] value;
        id = ids[i];
        if (samples[id].fate == FATE_EITHER && samples[id].partial)
          continue;
        value = samples[id].value;
        if (count == 0) begin
          result.min = value;
          result.max = value;
          result.first = value;
        end else begin
          if ($signed(value) < $signed(result.min))
            result.min = value;
          if ($signed(value) > $signed(result.max))
            result.max = value;
        end
        result.sum = result.sum + {{32{value[31]}}, value};
        result.last = value;
        count++;
        result.series = 12'(samples[id].series);
        result.bucket = 12'(samples[id].bucket);
      end
      result.count = 32'(count);
      result.kind = KIND_AGGREGATE;
      return result;
    endfunction

    function string describe(egress_t record);
      return $sformatf("series %0d bucket %0d count %0d min %0d max %0d sum %0d first %0d last %0d",
                       record.series, record.bucket, record.count, $signed(record.min),
                       $signed(record.max), $signed(record.sum), $signed(record.first),
                       $signed(record.last));
    endfunction

    function void compare(egress_t seen, int key);
      egress_t want;
      int      count;
      want = fold(key, count);
      if (count == 0) begin
        fail($sformatf("aggregate sent for series %0d bucket %0d, whose samples all left as partials",
                       seen.series, seen.bucket));
        return;
      end
      if (seen !== want)
        fail($sformatf("aggregate mismatch\n    seen     %s\n    expected %s",
                       describe(seen), describe(want)));
    endfunction

    // egress

    function void egress(egress_t record, logic last);
      if (record.zero !== 6'd0)
        fail($sformatf("egress bits 255:250 are %b", record.zero));
      if (last !== (record.kind == KIND_END))
        fail($sformatf("TLAST %b on a beat of kind %0d", last, record.kind));
      case (record.kind)
        KIND_AGGREGATE: take_aggregate(record);
        KIND_PARTIAL:   take_partial(record);
        KIND_END:       take_end(record);
        default:        fail($sformatf("egress beat of kind %0d", record.kind));
      endcase
    endfunction

    function void take_aggregate(egress_t record);
      closed_bucket head;
      int           series;
      int           key;
      aggregates_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("aggregate with no bucket closed: %s", describe(record)));
        return;
      end
      head = expected[0];
      series = int'(record.series);
      if (int'(record.bucket) != head.bucket) begin
        fail($sformatf("aggregate of bucket %0d while bucket %0d is being sent: %s",
                       record.bucket, head.bucket, describe(record)));
        return;
      end
      if (series <= head.last_series)
        fail($sformatf("aggregate of series %0d after series %0d in bucket %0d",
                       series, head.last_series, head.bucket));
      head.last_series = series;
      key = key_of(series, head.bucket);
      if (!key_samples.exists(key)) begin
        fail($sformatf("aggregate for a key that took no sample: %s", describe(record)));
        return;
      end
      if (head.received.exists(series)) begin
        fail($sformatf("second aggregate for series %0d bucket %0d", series, head.bucket));
        return;
      end
      if (has_unsettled(key)) begin
        head.received[series] = 2;
        head.deferred[series] = record;
      end else begin
        head.received[series] = 1;
        compare(record, key);
      end
    endfunction

    function void take_partial(egress_t record);
      longint pool;
      int     id;
      partials_seen++;
      if (record.count !== 32'd1 || record.max !== record.min || record.first !== record.min ||
          record.last !== record.min || record.sum !== {{32{record.min[31]}}, record.min})
        fail($sformatf("malformed partial: %s", describe(record)));
      pool = pool_key(int'(record.series), int'(record.bucket), record.min);
      if (partial_pool.exists(pool) && partial_pool[pool].size() > 0) begin
        id = partial_pool[pool].pop_front();
        samples[id].sent = 1;
        unsent_partials--;
        open_partials[samples[id].series & 3]--;
        return;
      end
      if (either_pool.exists(pool)) begin
        while (either_pool[pool].size() > 0) begin
          id = either_pool[pool].pop_front();
          if (!samples[id].settled) begin
            settle(id, 1);
            samples[id].sent = 1;
            return;
          end
        end
      end
      fail($sformatf("unexpected partial: series %0d bucket %0d value %0d",
                     record.series, record.bucket, $signed(record.min)));
    endfunction

    function void take_end(egress_t record);
      closed_bucket head;
      egress_t      bare;
      ends_seen++;
      bare = '0;
      bare.kind = KIND_END;
      bare.bucket = record.bucket;
      if (record !== bare)
        fail($sformatf("end-of-bucket beat with fields other than bucket set: %h", record));
      if (expected.size() == 0) begin
        fail($sformatf("end-of-bucket beat for bucket %0d with no bucket closed", record.bucket));
        return;
      end
      head = expected.pop_front();
      if (int'(record.bucket) != head.bucket)
        fail($sformatf("end-of-bucket beat for bucket %0d, expected bucket %0d",
                       record.bucket, head.bucket));

      // The first end-of-bucket beat of a close settles what was ahead of it
      if (head.close != last_close_ended) begin
        last_close_ended = head.close;
        while (unsettled.size() > 0 && samples[unsettled[0]].deadline <= head.close) begin
          int id;
          id = unsettled.pop_front();
          settle(id, 0);
        end
        while (definite_partials.size() > 0 &&
               samples[definite_partials[0]].deadline <= head.close) begin
          int id;
          id = definite_partials.pop_front();
          if (!samples[id].sent)
            fail($sformatf("partial of series %0d bucket %0d value %0d, accepted before the close, did not leave before the end of bucket %0d",
                           samples[id].series, samples[id].bucket, $signed(samples[id].value),
                           head.bucket));
        end
      end

      foreach (head.series[i]) begin
        int series;
        int key;
        int count;
        egress_t want;
        series = head.series[i];
        key = key_of(series, head.bucket);
        want = fold(key, count);
        if (head.received.exists(series)) begin
          if (head.received[series] == 2)
            compare(head.deferred[series], key);
        end else if (count > 0) begin
          fail($sformatf("aggregate missing before the end of its bucket: %s", describe(want)));
        end
        if (count > 0)
          records_expected++;
        key_samples.delete(key);
      end
      ends_expected++;

      if (latest != null && head.close == latest.index) begin
        latest.ends_left--;
        if (latest.ends_left == 0)
          walk_ended();
      end
    endfunction

    function void walk_ended();
      walk_pending = 0;
      foreach (freeing_rows[i]) begin
        int row;
        row = freeing_rows[i];
        for (int j = rows[row].size() - 1; j >= 0; j--)
          if (rows[row][j].freeing)
            rows[row].delete(j);
      end
      freeing_rows.delete();
    endfunction

    // Nothing more is owed on egress once this is 0
    function int outstanding();
      return expected.size() + unsent_partials;
    endfunction

    // At quiescence every partial has left, so what is still open is in the table
    function void quiesce();
      while (unsettled.size() > 0) begin
        int id;
        id = unsettled.pop_front();
        settle(id, 0);
      end
      if (expected.size() > 0)
        fail($sformatf("%0d end-of-bucket beats never sent, first for bucket %0d",
                       expected.size(), expected[0].bucket));
      while (definite_partials.size() > 0) begin
        int id;
        id = definite_partials.pop_front();
        if (!samples[id].sent) begin
          fail($sformatf("partial never sent: series %0d bucket %0d value %0d",
                         samples[id].series, samples[id].bucket, $signed(samples[id].value)));
          samples[id].sent = 1;
          unsent_partials--;
          open_partials[samples[id].series & 3]--;
        end
      end
    endfunction

  endclass

endpackage
