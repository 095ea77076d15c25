diff -ruN a/rtl/csr_block.v b/rtl/csr_block.v
--- a/rtl/csr_block.v
+++ b/rtl/csr_block.v
@@ -171,7 +171,7 @@
         WORD_EPOCH:       read_data = {24'd0, cfg_epoch};
         WORD_OFFSETS:     read_data = {16'd0, cfg_offsets};
         WORD_MODE:        read_data = {31'd0, detect_only};
-        WORD_VERSION:     read_data = 32'h0000_0101;
+        WORD_VERSION:     read_data = 32'h0000_0102;
         WORD_BIST_STATUS: read_data = {29'd0, |fail, &done, |busy};
         WORD_BIST_FAIL0:  read_data = fail_map[31:0];
         WORD_BIST_FAIL1:  read_data = fail_map[63:32];
diff -ruN a/rtl/verdict_merge.v b/rtl/verdict_merge.v
--- a/rtl/verdict_merge.v
+++ b/rtl/verdict_merge.v
@@ -67,7 +67,9 @@
       verdict_examined <= 1'b0;
     end else begin
       verdict_valid <= line_packet;
-      verdict_drop <= |lane_mask & ~detect_only;
+      // Tag bit 15 marks a packet that is never dropped; it is taken from the line's last stage,
+      // the same stage that verdict_tag loads.
+      verdict_drop <= |lane_mask & ~detect_only & ~delay_tag[16*DEPTH-1];
       verdict_lane_mask <= lane_mask;
       verdict_examined <= line_packet & delay_examined[DEPTH-1];
     end
