--- a/rtl/bank/agg_bank.sv
+++ b/rtl/bank/agg_bank.sv
@@ -273,6 +273,7 @@
     .b3_series    (b3_series),
     .b3_bucket    (b3_bucket),
     .b3_value     (b3_value),
+    .b2_value     (b2_value),
     .forward_data (forward_data),
     .b4_valid     (b4_valid),
     .b4_alloc     (b4_alloc),
--- a/rtl/bank/agg_bank_merge.sv
+++ b/rtl/bank/agg_bank_merge.sv
@@ -1,7 +1,8 @@
 // Merge (B3) and the forwarding scoreboard. The old entry comes from the source that
 // B2 registered: a way, the entry now in B4, or the entry that landed in the previous
 // cycle, and no source gives the empty entry of an allocation. The merged entry is
-// written in B4 and then kept one more cycle for reads issued before it landed.
+// written in B4 and then kept one more cycle for reads issued before it landed. A
+// sample that carries the stale marker (0x8000_0000) updates only the last field.
 module agg_bank_merge #(
   parameter int WAYS     = 4,
   parameter int WAY_BITS = 2
@@ -17,6 +18,7 @@
   input  logic [9:0]               b3_series,
   input  logic [11:0]              b3_bucket,
   input  logic [31:0]              b3_value,
+  input  logic [31:0]              b2_value,
   output logic [223:0]             forward_data,
   output logic                     b4_valid,
   output logic                     b4_alloc,
@@ -53,11 +55,18 @@
 
   assign first_load = (old_count == 32'd0);
 
+  // stale marker, compared in B2 to keep the compare out of the merge cycle
+  logic b3_stale;
+
+  always_ff @(posedge clk) begin
+    b3_stale <= (b2_value == 32'h8000_0000);
+  end
+
   // count increment
   logic [31:0] count_step;
   logic [31:0] new_count;
 
-  assign count_step = 32'd1;
+  assign count_step = {31'b0, ~b3_stale};
   assign new_count  = old_count + count_step;
 
   // sum addend
@@ -65,7 +74,7 @@
   logic [63:0] sum_addend;
   logic [63:0] new_sum;
 
-  assign addend_sign = b3_value[31];
+  assign addend_sign = b3_value[31] & ~b3_stale;
   assign sum_addend  = {{33{addend_sign}}, b3_value[30:0]};
   assign new_sum     = old_sum + sum_addend;
 
@@ -75,8 +84,8 @@
   logic [31:0] new_min;
   logic [31:0] new_max;
 
-  assign take_min = first_load | (signed'(b3_value) < signed'(old_min));
-  assign take_max = first_load | (signed'(b3_value) > signed'(old_max));
+  assign take_min = ~b3_stale & (first_load | (signed'(b3_value) < signed'(old_min)));
+  assign take_max = (first_load & ~b3_stale) | (signed'(b3_value) > signed'(old_max));
   assign new_min  = take_min ? b3_value : old_min;
   assign new_max  = take_max ? b3_value : old_max;
 
@@ -84,7 +93,7 @@
   logic        take_first;
   logic [31:0] new_first;
 
-  assign take_first = first_load;
+  assign take_first = first_load & ~b3_stale;
   assign new_first  = take_first ? b3_value : old_first;
 
   // B4 entry
