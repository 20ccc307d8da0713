--- a/model/agg_model_pkg.sv
+++ b/model/agg_model_pkg.sv
@@ -9,6 +9,9 @@
   localparam logic [1:0] KIND_PARTIAL = 2'd1;
   localparam logic [1:0] KIND_END = 2'd2;
 
+  // stale marker of revision B
+  localparam logic [31:0] STALE_MARKER = 32'h8000_0000;
+
   typedef struct packed {
     logic [5:0]  zero;
     logic [1:0]  kind;
@@ -109,6 +112,7 @@
     longint  full_most;
     longint  records_expected;
     longint  ends_expected;
+    bit      late_flag;
 
     // egress seen since the last core reset
     longint  aggregates_seen;
@@ -160,6 +164,7 @@
       full_most = 0;
       records_expected = 0;
       ends_expected = 0;
+      late_flag = 0;
       aggregates_seen = 0;
       partials_seen = 0;
       ends_seen = 0;
@@ -197,6 +202,7 @@
         record = data[64*slot +: 64];
         if (late(int'(record[43:32]))) begin
           late_counted++;
+          late_flag = 1;
           continue;
         end
         samples_counted++;
@@ -471,12 +477,16 @@
       return 0;
     endfunction
 
-    // Fold of the samples that reached the table, in acceptance order
+    // Fold of the samples that reached the table, in acceptance order. A stale
+    // marker sets only last, so count is the number of samples that landed and
+    // the record's count leaves the markers out.
     function egress_t fold(int key, output int count);
       egress_t result;
       int      ids[$];
+      int      folded;
       result = '0;
       count = 0;
+      folded = 0;
       ids = key_samples[key];
       foreach (ids[i]) begin
         int          id;
@@ -485,7 +495,13 @@
         if (samples[id].fate == FATE_EITHER && samples[id].partial)
           continue;
         value = samples[id].value;
-        if (count == 0) begin
+        result.last = value;
+        result.series = 12'(samples[id].series);
+        result.bucket = 12'(samples[id].bucket);
+        count++;
+        if (value == STALE_MARKER)
+          continue;
+        if (folded == 0) begin
           result.min = value;
           result.max = value;
           result.first = value;
@@ -496,12 +512,9 @@
             result.max = value;
         end
         result.sum = result.sum + {{32{value[31]}}, value};
-        result.last = value;
-        count++;
-        result.series = 12'(samples[id].series);
-        result.bucket = 12'(samples[id].bucket);
+        folded++;
       end
-      result.count = 32'(count);
+      result.count = 32'(folded);
       result.kind = KIND_AGGREGATE;
       return result;
     endfunction
@@ -584,10 +597,15 @@
       longint pool;
       int     id;
       partials_seen++;
-      if (record.count !== 32'd1 || record.max !== record.min || record.first !== record.min ||
-          record.last !== record.min || record.sum !== {{32{record.min[31]}}, record.min})
+      if (record.last === STALE_MARKER) begin
+        if (record.count !== 32'd0 || record.min !== 32'd0 || record.max !== 32'd0 ||
+            record.first !== 32'd0 || record.sum !== 64'd0)
+          fail($sformatf("malformed stale partial: %s", describe(record)));
+      end else if (record.count !== 32'd1 || record.max !== record.last || record.min !== record.last ||
+                   record.first !== record.last || record.sum !== {{32{record.last[31]}}, record.last}) begin
         fail($sformatf("malformed partial: %s", describe(record)));
-      pool = pool_key(int'(record.series), int'(record.bucket), record.min);
+      end
+      pool = pool_key(int'(record.series), int'(record.bucket), record.last);
       if (partial_pool.exists(pool) && partial_pool[pool].size() > 0) begin
         id = partial_pool[pool].pop_front();
         samples[id].sent = 1;
@@ -606,7 +624,7 @@
         end
       end
       fail($sformatf("unexpected partial: series %0d bucket %0d value %0d",
-                     record.series, record.bucket, $signed(record.min)));
+                     record.series, record.bucket, $signed(record.last)));
     endfunction
 
     function void take_end(egress_t record);
--- a/tb/agg_cluster_tb.sv
+++ b/tb/agg_cluster_tb.sv
@@ -9,6 +9,8 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
   localparam logic [11:0] ADDRESS_SAMPLE = 12'h010;
+  localparam logic [11:0] ADDRESS_LATE = 12'h014;
+  localparam logic [11:0] ADDRESS_LATE_CLEAR = 12'h00C;
   localparam logic [31:0] ID_VALUE = 32'h4147_0001;
 
   localparam int CORE_UNKNOWN = 0;
@@ -136,6 +138,8 @@
   longint      drain_first[int];
   longint      drain_last[int];
   longint      drain_aggregates[int];
+  bit          capturing;
+  egress_t     captured[int];
 
   // watermark driver
   logic [11:0] wm_seen;
@@ -344,9 +348,15 @@
       drain_aggregates[int'(record.bucket)] = bucket_aggregates;
       bucket_aggregates = 0;
     end
+    if (capturing && record.kind != KIND_END)
+      captured[capture_key(int'(record.kind), int'(record.series), int'(record.bucket))] = record;
     model.egress(record, m_axis_tlast);
   endfunction
 
+  function automatic int capture_key(int kind, int series, int bucket);
+    return kind * (1 << 24) + key_of(series, bucket);
+  endfunction
+
   function automatic void accept_beat(bit ambiguous);
     int used;
     tally_t tally;
@@ -815,6 +825,8 @@
     logic [31:0] value;
     bit acked;
     reg_transfer(1, address, data, value, acked);
+    if (acked && address[11:2] == ADDRESS_LATE_CLEAR[11:2])
+      model.late_flag = 0;
   endtask
 
   task automatic reg_expect(logic [11:0] address, logic [31:0] want, string what);
@@ -867,8 +879,12 @@
                      model.ends_expected));
   endtask
 
+  function automatic logic [31:0] status_value();
+    return {7'd0, model.late_flag, 7'd0, 1'b1, 4'd0, 12'(model.w)};
+  endfunction
+
   task automatic check_status(string where);
-    reg_expect(ADDRESS_STATUS, 32'h0001_0000 | 32'(model.w), where);
+    reg_expect(ADDRESS_STATUS, status_value(), where);
   endtask
 
   // Clears every counter at quiescence through CONTROL and checks they read 0
@@ -1250,6 +1266,7 @@
       wait_ends(model.ends_seen + 1, 20000);
     end
 
+    stale_marker_cases();
     flush_all();
     check_all_counters("review");
   endtask
@@ -1605,10 +1622,10 @@
     for (int low = 0; low < 4; low++)
       reg_expect(ADDRESS_ID + 12'(low), ID_VALUE, "ID");
     check_status("STATUS after reset");
-    reg_expect(12'h006, 32'h0001_0000 | 32'(model.w), "STATUS with address bits 1:0 set");
+    reg_expect(12'h006, status_value(), "STATUS with address bits 1:0 set");
     reg_expect(ADDRESS_CONTROL, 32'd0, "CONTROL read");
     reg_read_pair(ADDRESS_STATUS, ADDRESS_ID, pair);
-    if (pair[0] !== (32'h0001_0000 | 32'(model.w)) || pair[1] !== ID_VALUE)
+    if (pair[0] !== status_value() || pair[1] !== ID_VALUE)
       fail($sformatf("back-to-back reads of STATUS and ID gave %h and %h", pair[0], pair[1]));
     unlisted = '{12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200,
                  12'h400, 12'h800, 12'h410, 12'h81C, 12'hFFC, 12'hFFF, 12'h00D};
@@ -1656,6 +1673,7 @@
     // clear while samples and late records stream in
     clear_during_traffic();
     check_status("STATUS at end");
+    late_flag_cases();
   endtask
 
   // Keys of one bank that share a set across W and W+1, so that some meet a full set
@@ -1993,7 +2011,7 @@
     if (reg_acks != acks_before + 1)
       fail($sformatf("register reset %0d cycles into a dropped read: %0d acknowledges for the next read",
                      offset, reg_acks - acks_before));
-    else if (reg_last_data !== (32'h0001_0000 | 32'(model.w)))
+    else if (reg_last_data !== status_value())
       fail($sformatf("register reset %0d cycles into a dropped read: the next STATUS read gave %h", offset,
                      reg_last_data));
   endtask
@@ -2096,6 +2114,290 @@
     reg_read(ADDRESS_ID, value);
   endtask
 
+  // directed stale-marker and late-flag cases
+
+  function automatic int series_in_set(int bank, int set, int bucket, int high);
+    return 4 * (int'(8'(set) ^ reverse8(8'(bucket))) + 256 * high) + bank;
+  endfunction
+
+  task automatic push_settled(int series, int bucket, logic [31:0] value);
+    logic [63:0] records[$];
+    records.push_back(record(series, bucket, value));
+    push_records(records);
+    wait_ingest_idle();
+    wait_cycles(20);
+  endtask
+
+  function automatic void expect_record(string what, logic [1:0] kind, int series, int bucket, int count,
+                                        int min, int max, longint sum, int first, int last);
+    egress_t want;
+    int      key;
+    want = '0;
+    want.kind = kind;
+    want.series = 12'(series);
+    want.bucket = 12'(bucket);
+    want.count = 32'(count);
+    want.min = 32'(min);
+    want.max = 32'(max);
+    want.sum = 64'(sum);
+    want.first = 32'(first);
+    want.last = 32'(last);
+    key = capture_key(int'(kind), series, bucket);
+    if (!captured.exists(key))
+      fail($sformatf("%s: no record sent for series %0d bucket %0d", what, series, bucket));
+    else if (captured[key] !== want)
+      fail($sformatf("%s\n    seen     %s\n    expected %s", what, model.describe(captured[key]),
+                     model.describe(want)));
+  endfunction
+
+  task automatic close_live(int step);
+    longint ends;
+    wait_ingest_idle();
+    ends = model.ends_seen;
+    advance(step);
+    wait_ends(ends + (step >= 2 ? 2 : 1), 20000);
+  endtask
+
+  task automatic stale_marker_cases();
+    int marker;
+    int bucket;
+    int bank;
+    int set;
+    int series;
+    int other;
+    int keys[4];
+    longint ends;
+    logic [63:0] records[$];
+
+    marker = int'(STALE_MARKER);
+    ready_mode = READY_ON;
+    flush_all();
+    captured.delete();
+    capturing = 1;
+
+    // a hit, a new entry, and markers before, between and after samples
+    bucket = model.w;
+    push_settled(8, bucket, 32'd10);
+    push_settled(8, bucket, -32'sd3);
+    push_settled(8, bucket, STALE_MARKER);
+    push_settled(12, bucket, STALE_MARKER);
+    push_settled(16, bucket, STALE_MARKER);
+    push_settled(16, bucket, 32'd25);
+    push_settled(20, bucket, 32'd5);
+    push_settled(20, bucket, STALE_MARKER);
+    push_settled(20, bucket, -32'sd7);
+    push_settled(24, bucket, STALE_MARKER);
+    push_settled(24, bucket, STALE_MARKER);
+    close_live(1);
+    expect_record("marker on a hit", KIND_AGGREGATE, 8, bucket, 2, -3, 10, 7, 10, marker);
+    expect_record("marker on a new entry", KIND_AGGREGATE, 12, bucket, 0, 0, 0, 0, 0, marker);
+    expect_record("sample after a marker", KIND_AGGREGATE, 16, bucket, 1, 25, 25, 25, 25, 25);
+    expect_record("marker between samples", KIND_AGGREGATE, 20, bucket, 2, -7, 5, -2, 5, -7);
+    expect_record("two markers on a new entry", KIND_AGGREGATE, 24, bucket, 0, 0, 0, 0, 0, marker);
+
+    // Every way of one set holds another series when its bucket closes. Markers
+    // then allocate the freed ways, whose words still hold those values, and a
+    // fifth key of the set finds it full.
+    bank = 1;
+    set = stimulus.below(256);
+    bucket = model.w;
+    records.delete();
+    for (int way = 0; way < 4; way++) begin
+      keys[way] = series_in_set(bank, set, bucket, way);
+      records.push_back(record(keys[way], bucket, 32'(1000 + way)));
+      records.push_back(record(keys[way], bucket, 32'(-2000 - way)));
+    end
+    push_records(records);
+    close_live(1);
+    for (int way = 0; way < 4; way++)
+      expect_record("series that fill the set", KIND_AGGREGATE, keys[way], bucket, 2, -2000 - way,
+                    1000 + way, -1000, 1000 + way, -2000 - way);
+
+    bucket = model.w;
+    records.delete();
+    for (int way = 0; way < 4; way++) begin
+      keys[way] = series_in_set(bank, set, bucket, way);
+      records.push_back(record(keys[way], bucket, STALE_MARKER));
+    end
+    push_records(records);
+    wait_ingest_idle();
+    wait_cycles(20);
+    other = series_in_set(bank, set, bucket + 1, 0);
+    push_settled(other, (bucket + 1) & 4095, STALE_MARKER);
+    push_settled(4 * 7 + 2, (bucket + 2) & 4095, STALE_MARKER);
+    push_settled(keys[0], bucket, 32'd77);
+    close_live(2);
+    expect_record("sample after a marker in a freed way", KIND_AGGREGATE, keys[0], bucket, 1, 77, 77, 77, 77, 77);
+    for (int way = 1; way < 4; way++)
+      expect_record("marker in a freed way", KIND_AGGREGATE, keys[way], bucket, 0, 0, 0, 0, 0, marker);
+    expect_record("marker that meets a full set", KIND_PARTIAL, other, (bucket + 1) & 4095, 0, 0, 0, 0, 0,
+                  marker);
+    expect_record("marker for a bucket that is not live", KIND_PARTIAL, 4 * 7 + 2, (bucket + 2) & 4095, 0, 0,
+                  0, 0, 0, marker);
+
+    // markers for W+1 in a set whose ways the walk of W is freeing, so each
+    // either allocates a way or leaves as a partial
+    bank = 2;
+    set = stimulus.below(256);
+    bucket = model.w;
+    records.delete();
+    for (int way = 0; way < 4; way++)
+      records.push_back(record(series_in_set(bank, set, bucket, way), bucket, 32'(300 + way)));
+    push_records(records);
+    wait_ingest_idle();
+    wait_cycles(20);
+    ends = model.ends_seen;
+    advance(1, 0);
+    for (int way = 0; way < 4; way++) begin
+      records.delete();
+      records.push_back(record(series_in_set(bank, set, model.w, way), model.w, STALE_MARKER));
+      push_records(records);
+      push_idle(2 + 4 * way);
+    end
+    wait_ends(ends + 1, 20000);
+    close_live(1);
+
+    // Four samples of one entry back to back, with the marker at each position,
+    // so that it merges into the entry from the table, from B4 and from the copy
+    // that landed. The entry is new, holds a sample, or shares the run with
+    // another key of the bank.
+    bucket = model.w;
+    for (int position = 0; position < 4; position++) begin
+      for (int pattern = 0; pattern < 3; pattern++) begin
+        series = 4 * (64 + 4 * position + pattern) + 3;
+        other = 4 * (128 + 4 * position + pattern) + 3;
+        if (pattern == 1)
+          push_settled(series, bucket, 32'd7);
+        records.delete();
+        for (int slot = 0; slot < 4; slot++)
+          records.push_back(record(pattern == 2 && slot == 1 ? other : series, bucket,
+                                   slot == position ? STALE_MARKER : 32'((slot % 2 ? -100 : 100) * (slot + 1))));
+        push_records(records);
+        wait_ingest_idle();
+        wait_cycles(20);
+      end
+    end
+    close_live(1);
+    capturing = 0;
+  endtask
+
+  // late-sample flag: reset value, set, kept, cleared, and a late record around the clear
+  task automatic push_late_after(int delay);
+    logic [63:0] records[$];
+    @(posedge clk_reg);
+    wait_cycles(delay);
+    records.push_back(record(stimulus.below(4096), bucket_at(-1), random_value()));
+    push_records(records);
+  endtask
+
+  task automatic expect_late_flag(bit want, string where);
+    logic [31:0] value;
+    reg_read(ADDRESS_STATUS, value);
+    if (value[24] !== want)
+      fail($sformatf("%s: STATUS bit 24 reads %b, expected %b", where, value[24], want));
+    else if (value !== status_value())
+      fail($sformatf("%s: STATUS reads %h, expected %h", where, value, status_value()));
+  endtask
+
+  task automatic late_flag_cases();
+    int offsets[$];
+    logic [31:0] values[8];
+    logic [31:0] value;
+    logic [31:0] late_before;
+    logic [31:0] late_read;
+    logic [31:0] status_read;
+    bit acked;
+    bit counted;
+    int cleared_rounds;
+    int kept_rounds;
+
+    ready_mode = READY_ON;
+    drain();
+    push_offsets('{-1}, 1);
+    wait_ingest_idle();
+    drain();
+    expect_late_flag(1, "late record");
+    core_reset(8, 0.0, stimulus.below(4096));
+    wait_open();
+    ready_mode = READY_ON;
+    expect_late_flag(0, "after a core reset");
+
+    offsets = '{0, 1, 2, 2048};
+    push_offsets(offsets, 4);
+    wait_ingest_idle();
+    drain();
+    expect_late_flag(0, "records that are not late");
+    push_offsets('{-2047}, 1);
+    wait_ingest_idle();
+    drain();
+    expect_late_flag(1, "record 2,047 buckets late");
+
+    // only LATE_CLEAR clears the flag, whatever the data
+    reg_reset(4, 0.0);
+    expect_late_flag(1, "after a register reset");
+    clear_counters(ADDRESS_CONTROL);
+    reg_write(ADDRESS_CONTROL, 32'h0100_0000);
+    reg_write(ADDRESS_CONTROL | 12'h003, 32'hFFFF_FFFF);
+    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    reg_write(12'h40C, 32'hFFFF_FFFF);
+    reg_write(12'h80C, 32'hFFFF_FFFF);
+    reg_write(12'h01C, 32'hFFFF_FFFF);
+    reg_expect(ADDRESS_LATE_CLEAR, 32'd0, "LATE_CLEAR read");
+    expect_late_flag(1, "after writes that do not clear it");
+    reg_write(ADDRESS_LATE_CLEAR, 32'd0);
+    expect_late_flag(0, "after a write of 0 to LATE_CLEAR");
+    push_offsets('{-3}, 1);
+    wait_ingest_idle();
+    expect_late_flag(1, "late record after the clear");
+    reg_write(ADDRESS_LATE_CLEAR | 12'h003, 32'h5A5A_A5A5);
+    expect_late_flag(0, "after a write to LATE_CLEAR with address bits 1:0 set");
+    check_counters("after writes to LATE_CLEAR", values);
+
+    // One late record a core cycle later on each round, first against a read of
+    // LATE_COUNT and then against a write to LATE_CLEAR, both started on the same
+    // clk_reg edge. The read shows whether the record was counted before the
+    // serving cycle. The flag must stay set exactly when it was not, so a record
+    // in the clear cycle itself leaves it set. The pairs match only while the
+    // clk_reg period is a whole number of core periods, as in every listed run.
+    // The rounds span 1.5 to 5 clk_reg periods, around the serving cycle.
+    cleared_rounds = 0;
+    kept_rounds = 0;
+    for (int delay = int'(15.0 / period_ns); delay <= int'(50.0 / period_ns); delay++) begin
+      reg_read(ADDRESS_LATE, late_before);
+      fork
+        reg_transfer(0, ADDRESS_LATE, 32'd0, late_read, acked);
+        push_late_after(delay);
+      join
+      wait_ingest_idle();
+      wait_cycles(20);
+      if (late_read !== late_before && late_read !== late_before + 32'd1)
+        fail($sformatf("late record %0d cycles into a read: LATE_COUNT %0d, %0d before", delay, late_read,
+                       late_before));
+      counted = (late_read == late_before + 32'd1);
+
+      fork
+        reg_transfer(1, ADDRESS_LATE_CLEAR, random_value(), value, acked);
+        push_late_after(delay);
+      join
+      wait_ingest_idle();
+      wait_cycles(20);
+      reg_read(ADDRESS_STATUS, status_read);
+      if (status_read[24] !== !counted)
+        fail($sformatf("late record %0d cycles into a LATE_CLEAR write: STATUS bit 24 %b, but a read %s it",
+                       delay, status_read[24], counted ? "counted" : "missed"));
+      model.late_flag = !counted;
+      if (counted)
+        cleared_rounds++;
+      else
+        kept_rounds++;
+    end
+    if (cleared_rounds == 0 || kept_rounds == 0)
+      fail($sformatf("the late records never crossed the clear: %0d before it, %0d after", cleared_rounds,
+                     kept_rounds));
+    check_counters("after late records around a clear", values);
+    check_status("STATUS after late records around a clear");
+  endtask
+
   // run control
 
   task automatic finish_run();
@@ -2152,6 +2454,7 @@
     measure_last_cycle = 0;
     measure_first_samples = 0;
     history_on = 0;
+    capturing = 0;
     ready_mode = READY_ON;
     ready_percent = 50;
     egress_stalled = 0;
