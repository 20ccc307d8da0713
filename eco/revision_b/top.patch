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
@@ -34,8 +36,23 @@
   logic         read_valid;
   logic         prefetch_valid;
 
+  // stale partial
+  //
+  // A partial whose last field holds the stale marker leaves with count, sum,
+  // min, max and first at 0. The merge builds it with the marker in every value
+  // field and a count of 1, so only bit 0 of the count, bit 31 of min, max and
+  // first, and bits 95 to 127 of the sum change. The compare is made on the beat
+  // register and kept with the word in bit 250 of the buffer, which revision A
+  // writes as 0. The prefetch register carries it with its data, and the output
+  // register its complement (output_kept, as the metal-only change of revision B
+  // builds it). The bits are cleared after the output register, on their way to
+  // m_axis_tdata, where the cycle has room.
+  logic stale_partial;
+
+  assign stale_partial = (beat_data[249:248] == KIND_PARTIAL) && (beat_data[191:160] == 32'h8000_0000);
+
   // SRAMs
-  assign write_data = {6'd0, beat_data};
+  assign write_data = {5'd0, stale_partial, beat_data};
 
   for (genvar part = 0; part < 4; part++) begin : g_sram
     agg_sram_egress u_sram (
@@ -80,6 +97,9 @@
   logic         prefetch_clk;
   logic [249:0] prefetch_data;
   logic [249:0] output_data;
+  logic         prefetch_stale;
+  logic         output_kept;
+  logic [249:0] sent_data;
   logic         output_valid;
 
   assign m_axis_tvalid = output_valid;
@@ -115,7 +135,8 @@
   );
 
   always_ff @(posedge output_clk) begin
-    output_data <= prefetch_valid ? prefetch_data : read_data[249:0];
+    output_data  <= prefetch_valid ? prefetch_data : read_data[249:0];
+    output_kept  <= ~(prefetch_valid ? prefetch_stale : read_data[250]);
   end
 
   agg_clock_gate u_prefetch_gate (
@@ -126,12 +147,24 @@
   );
 
   always_ff @(posedge prefetch_clk) begin
-    prefetch_data <= read_data[249:0];
+    prefetch_data  <= read_data[249:0];
+    prefetch_stale <= read_data[250];
+  end
+
+  always_comb begin
+    sent_data = output_data;
+    if (!output_kept) begin
+      sent_data[192]    = 1'b0;
+      sent_data[159]    = 1'b0;
+      sent_data[127:95] = '0;
+      sent_data[63]     = 1'b0;
+      sent_data[31]     = 1'b0;
+    end
   end
 
   // The output data register has no reset, so its kind bits are unknown until the
   // first beat. We qualify tlast with the valid register to keep it defined.
-  assign m_axis_tdata = {6'd0, output_data};
+  assign m_axis_tdata = {6'd0, sent_data};
   assign m_axis_tlast = output_valid & output_data[249];
 
   // counter events
--- a/rtl/top/agg_reg_core.sv
+++ b/rtl/top/agg_reg_core.sv
@@ -35,6 +35,7 @@
   localparam logic [9:0] ADDR_ID       = 10'h000;
   localparam logic [9:0] ADDR_STATUS   = 10'h001;
   localparam logic [9:0] ADDR_CONTROL  = 10'h002;
+  localparam logic [9:0] ADDR_LATE_CLEAR = 10'h003;
   localparam logic [9:0] ADDR_SAMPLE   = 10'h004;
   localparam logic [9:0] ADDR_LATE     = 10'h005;
   localparam logic [9:0] ADDR_BACKSTEP = 10'h006;
@@ -67,8 +68,10 @@
 
   // control
   logic clear;
+  logic flag_clear;
 
-  assign clear = serve & held_write & (held_address == ADDR_CONTROL) & held_data[0];
+  assign clear      = serve & held_write & (held_address == ADDR_CONTROL) & held_data[0];
+  assign flag_clear = serve & held_write & (held_address == ADDR_LATE_CLEAR);
 
   // event registers
   logic [2:0] sample_step;
@@ -102,6 +105,17 @@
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
@@ -180,7 +194,7 @@
   logic [31:0] status;
   logic [31:0] register_value;
 
-  assign status = {15'd0, ingest_open, 4'd0, watermark};
+  assign status = {7'd0, late_flag, 7'd0, ingest_open, 4'd0, watermark};
 
   always_comb begin
     case (held_address)
