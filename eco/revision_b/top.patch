--- a/rtl/top/agg_merge.sv
+++ b/rtl/top/agg_merge.sv
@@ -218,20 +218,24 @@
     end
   end
 
-  // partial widening
+  // partial widening, where a stale marker keeps only last
   logic [9:0]   partial_local;
   logic [11:0]  partial_bucket;
   logic [31:0]  partial_value;
+  logic         partial_stale;
+  logic [31:0]  partial_kept;
   logic [249:0] partial_beat;
 
   assign partial_local  = lane_series[chosen];
   assign partial_bucket = lane_bucket[chosen];
   assign partial_value  = lane_value[chosen];
+  assign partial_stale  = (partial_value == 32'h8000_0000);
+  assign partial_kept   = partial_stale ? 32'd0 : partial_value;
 
   assign partial_beat = {KIND_PARTIAL, partial_local, chosen, partial_bucket,
-                         32'd1, partial_value, partial_value,
-                         {{32{partial_value[31]}}, partial_value},
-                         partial_value, partial_value};
+                         {31'd0, ~partial_stale}, partial_value, partial_kept,
+                         {{32{partial_kept[31]}}, partial_kept},
+                         partial_kept, partial_kept};
 
   // merge output register
   logic [249:0] end_beat;
--- a/rtl/top/agg_reg_core.sv
+++ b/rtl/top/agg_reg_core.sv
@@ -32,6 +32,7 @@
   localparam logic [9:0] ADDR_ID       = 10'h000;
   localparam logic [9:0] ADDR_STATUS   = 10'h001;
   localparam logic [9:0] ADDR_CONTROL  = 10'h002;
+  localparam logic [9:0] ADDR_LATE_CLEAR = 10'h003;
   localparam logic [9:0] ADDR_SAMPLE   = 10'h004;
   localparam logic [9:0] ADDR_LATE     = 10'h005;
   localparam logic [9:0] ADDR_BACKSTEP = 10'h006;
@@ -66,8 +67,10 @@
 
   // control
   logic clear;
+  logic flag_clear;
 
-  assign clear = serve & held_write & (held_address == ADDR_CONTROL) & held_data[0];
+  assign clear      = serve & held_write & (held_address == ADDR_CONTROL) & held_data[0];
+  assign flag_clear = serve & held_write & (held_address == ADDR_LATE_CLEAR);
 
   // event registers
   logic [2:0] sample_step;
@@ -101,6 +104,17 @@
     end
   end
 
+  // sticky late flag, which a late record in the clear cycle leaves set
+  logic late_flag;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      late_flag <= 1'b0;
+    end else begin
+      late_flag <= (late_flag & ~flag_clear) | (late_step != 3'd0);
+    end
+  end
+
   // counters
   logic [31:0] sample_count;
   logic [31:0] late_count;
@@ -179,7 +193,7 @@
   logic [31:0] status;
   logic [31:0] register_value;
 
-  assign status = {15'd0, ingest_open, 4'd0, watermark};
+  assign status = {7'd0, late_flag, 7'd0, ingest_open, 4'd0, watermark};
 
   always_comb begin
     case (held_address)
