diff -ruN a/rtl/csr_block.v b/rtl/csr_block.v
--- a/rtl/csr_block.v
+++ b/rtl/csr_block.v
@@ -18,6 +18,7 @@
     output wire [7:0]  cfg_ttl,
     output reg  [7:0]  cfg_epoch,
     output reg  [15:0] cfg_offsets,
+    output reg         detect_only,
     // memory test
     output reg  [3:0]  mbist_start,
     input  wire [3:0]  mbist_busy,
@@ -27,7 +28,6 @@
     // statistics events
     input  wire        verdict_valid,
     input  wire        verdict_examined,
-    input  wire        verdict_drop,
     input  wire [3:0]  verdict_lane_mask,
     input  wire [3:0]  lane_insert,
     input  wire        framing_error
@@ -47,6 +47,8 @@
   localparam [13:0] WORD_TTL          = 14'h0003;
   localparam [13:0] WORD_EPOCH        = 14'h0004;
   localparam [13:0] WORD_OFFSETS      = 14'h0005;
+  localparam [13:0] WORD_MODE         = 14'h0006;
+  localparam [13:0] WORD_VERSION      = 14'h0007;
   localparam [13:0] WORD_BIST_CONTROL = 14'h0008;
   localparam [13:0] WORD_BIST_STATUS  = 14'h0009;
   localparam [13:0] WORD_BIST_FAIL0   = 14'h000A;
@@ -81,6 +83,15 @@
 
   assign cfg_ttl = {1'b0, ttl};
 
+  // MODE
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      detect_only <= 1'b0;
+    end else if (write_access && (word == WORD_MODE)) begin
+      detect_only <= access_wdata[0];
+    end
+  end
+
   // MEMORY TEST
   reg [3:0]              busy;
   reg [3:0]              done;
@@ -122,8 +133,9 @@
   end
 
   // STATISTICS
+  // DROPPED counts verdicts with any lane hit, so that it also counts in detect-only mode.
   wire [COUNTERS-1:0]    counter_event = {lane_insert, verdict_lane_mask, framing_error,
-                                          verdict_drop, verdict_examined, verdict_valid};
+                                          |verdict_lane_mask, verdict_examined, verdict_valid};
   wire [32*COUNTERS-1:0] counter_low;
   wire [16*COUNTERS-1:0] counter_snapshot;
 
@@ -158,6 +170,8 @@
         WORD_TTL:         read_data = {25'd0, ttl};
         WORD_EPOCH:       read_data = {24'd0, cfg_epoch};
         WORD_OFFSETS:     read_data = {16'd0, cfg_offsets};
+        WORD_MODE:        read_data = {31'd0, detect_only};
+        WORD_VERSION:     read_data = 32'h0000_0101;
         WORD_BIST_STATUS: read_data = {29'd0, |fail, &done, |busy};
         WORD_BIST_FAIL0:  read_data = fail_map[31:0];
         WORD_BIST_FAIL1:  read_data = fail_map[63:32];
diff -ruN a/rtl/flood_detector.v b/rtl/flood_detector.v
--- a/rtl/flood_detector.v
+++ b/rtl/flood_detector.v
@@ -269,6 +269,7 @@
   // VERDICT
   wire verdict_examined;
   wire [3:0] lane_insert;
+  wire detect_only;
 
   verdict_merge u_verdict_merge (
       .clk               (clk),
@@ -280,6 +281,7 @@
       .res_hit           (res_hit),
       .res_insert        (res_insert),
       .lane_busy         (lane_busy),
+      .detect_only       (detect_only),
       .verdict_valid     (verdict_valid),
       .verdict_tag       (verdict_tag),
       .verdict_drop      (verdict_drop),
@@ -326,6 +328,7 @@
       .cfg_ttl           (cfg_ttl),
       .cfg_epoch         (cfg_epoch),
       .cfg_offsets       (cfg_offsets),
+      .detect_only       (detect_only),
       .mbist_start       (mbist_start),
       .mbist_busy        (mbist_busy),
       .mbist_done        (mbist_done),
@@ -333,7 +336,6 @@
       .lane_busy         (lane_busy),
       .verdict_valid     (verdict_valid),
       .verdict_examined  (verdict_examined),
-      .verdict_drop      (verdict_drop),
       .verdict_lane_mask (verdict_lane_mask),
       .lane_insert       (lane_insert),
       .framing_error     (framing_error)
diff -ruN a/rtl/verdict_merge.v b/rtl/verdict_merge.v
--- a/rtl/verdict_merge.v
+++ b/rtl/verdict_merge.v
@@ -9,6 +9,7 @@
     input  wire [3:0]  res_hit,
     input  wire [3:0]  res_insert,
     input  wire [3:0]  lane_busy,         // registered tile busy, same edge as the results
+    input  wire        detect_only,
     output reg         verdict_valid,
     output reg  [15:0] verdict_tag,
     output reg         verdict_drop,
@@ -66,7 +67,7 @@
       verdict_examined <= 1'b0;
     end else begin
       verdict_valid <= line_packet;
-      verdict_drop <= |lane_mask;
+      verdict_drop <= |lane_mask & ~detect_only;
       verdict_lane_mask <= lane_mask;
       verdict_examined <= line_packet & delay_examined[DEPTH-1];
     end
