--- a/rtl/top/agg_egress.sv
+++ b/rtl/top/agg_egress.sv
@@ -21,6 +21,8 @@
   output logic         close_event
 );
 
+  localparam logic [1:0] KIND_PARTIAL = 2'd1;
+
   logic [5:0]   write_address;
   logic [5:0]   read_address;
   logic [6:0]   stored;
@@ -34,8 +36,31 @@
   logic         read_valid;
   logic         prefetch_valid;
 
+  // stale partial
+  //
+  // A partial whose last field holds the stale marker is written with count, sum,
+  // min, max and first at 0. The merge builds it with the marker in every value
+  // field and a count of 1, so only bit 0 of the count and bit 31 of the value
+  // fields and of the sum's sign extension are cleared here, after the merge's
+  // beat register, where the cycle has room for the compare.
+  logic         stale_partial;
+  logic [249:0] written_beat;
+
+  assign stale_partial = (beat_data[249:248] == KIND_PARTIAL) && (beat_data[191:160] == 32'h8000_0000);
+
+  always_comb begin
+    written_beat = beat_data;
+    if (stale_partial) begin
+      written_beat[192]    = 1'b0;
+      written_beat[159]    = 1'b0;
+      written_beat[127:95] = '0;
+      written_beat[63]     = 1'b0;
+      written_beat[31]     = 1'b0;
+    end
+  end
+
   // SRAMs
-  assign write_data = {6'd0, beat_data};
+  assign write_data = {6'd0, written_beat};
 
   for (genvar part = 0; part < 4; part++) begin : g_sram
     agg_sram_egress u_sram (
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
