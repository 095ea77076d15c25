diff -ruN a/model/flood_model.sv b/model/flood_model.sv
--- a/model/flood_model.sv
+++ b/model/flood_model.sv
@@ -13,6 +13,7 @@
   localparam int ALIAS_ADVANCES = 15;
 
   localparam bit [31:0] ID_VALUE = 32'h464C_4431;
+  localparam bit [31:0] VERSION_VALUE = 32'h0000_0101;
 
   // REGISTER ADDRESSES
   localparam bit [15:0] ADDR_ID           = 16'h0000;
@@ -21,6 +22,8 @@
   localparam bit [15:0] ADDR_TTL          = 16'h000C;
   localparam bit [15:0] ADDR_EPOCH        = 16'h0010;
   localparam bit [15:0] ADDR_OFFSETS      = 16'h0014;
+  localparam bit [15:0] ADDR_MODE         = 16'h0018;
+  localparam bit [15:0] ADDR_VERSION      = 16'h001C;
   localparam bit [15:0] ADDR_BIST_CONTROL = 16'h0020;
   localparam bit [15:0] ADDR_BIST_STATUS  = 16'h0024;
   localparam bit [15:0] ADDR_BIST_FAIL0   = 16'h0028;
@@ -66,6 +69,11 @@
     tile_state_e state;
   } tile_phase_t;
 
+  typedef struct {
+    longint from_edge;
+    bit     detect_only;
+  } mode_phase_t;
+
   // SIGNATURE AND HASHES
   function automatic bit [63:0] rotl64(bit [63:0] x, int s);
     if (s == 0)
@@ -107,6 +115,10 @@
     int unsigned ttl;
     longint      epoch;          // true, unwrapped epoch number
     bit [15:0]   offsets;
+    bit          detect_only;    // MODE as last written
+
+    // mode of the verdicts by the edge that samples them
+    mode_phase_t mode_phases [$];
 
     // sketch, counts with true stamps
     int unsigned count [LANES][MAX_ROWS][COUNTERS];
@@ -172,6 +184,8 @@
       guard_reason = "";
       phases.delete();
       phases.push_back('{from_edge: 0, state: TILE_BUSY});
+      mode_phases.delete();
+      mode_phases.push_back('{from_edge: 0, detect_only: 0});
       expected.delete();
       reset_configuration();
       clear_tables();
@@ -190,6 +204,7 @@
       ttl       = 8;
       epoch     = 0;
       offsets   = 16'h0000;
+      detect_only = 0;
     endfunction
 
     function void clear_tables();
@@ -272,6 +287,26 @@
         void'(phases.pop_front());
     endfunction
 
+    // MODE
+    function void schedule_mode(longint from_edge, bit value);
+      while (mode_phases.size() > 0 && mode_phases[mode_phases.size() - 1].from_edge >= from_edge)
+        void'(mode_phases.pop_back());
+      mode_phases.push_back('{from_edge: from_edge, detect_only: value});
+    endfunction
+
+    function bit mode_at(longint sample_edge);
+      while (mode_phases.size() > 1 && mode_phases[1].from_edge <= sample_edge)
+        void'(mode_phases.pop_front());
+      if (mode_phases.size() == 0 || mode_phases[0].from_edge > sample_edge)
+        return 0;
+      return mode_phases[0].detect_only;
+    endfunction
+
+    // verdict_drop of a verdict sampled at sample_edge with this lane mask
+    function bit expected_drop(bit [3:0] mask, longint sample_edge);
+      return mask != 4'b0000 && !mode_at(sample_edge);
+    endfunction
+
     function bit window_allowed(longint sample_edge);
       if (guard)
         return 0;
@@ -304,6 +339,8 @@
 
     function void reset_release(longint sample_edge);
       in_reset = 0;
+      // Verdicts sampled up to A+2 keep the mode from before the reset, and the next one comes after F+4.
+      schedule_mode(sample_edge, 0);
       ready_edge = sample_edge + RESET_EXIT;
       // The clear runs 128 cycles from the tile's own reset release and ends by F+4+160.
       schedule_tiles(sample_edge, TILE_BUSY);
@@ -316,7 +353,9 @@
     endfunction
 
     // REGISTER VIEW
-    function void write_register(bit [15:0] address, bit [31:0] data);
+    // A MODE write applies to the verdicts sampled from mode_edge on. The default of 0 suits a write kept
+    // clear of hits, which changes every verdict still to come.
+    function void write_register(bit [15:0] address, bit [31:0] data, longint mode_edge = 0);
       bit [15:0] word;
       word = {address[15:2], 2'b00};
       case (word)
@@ -325,6 +364,10 @@
         ADDR_TTL:       ttl = data[6:0];
         ADDR_EPOCH:     set_epoch(data[7:0]);
         ADDR_OFFSETS:   offsets = data[15:0];
+        ADDR_MODE: begin
+          detect_only = data[0];
+          schedule_mode(mode_edge, data[0]);
+        end
         default: ;
       endcase
     endfunction
@@ -339,6 +382,8 @@
         ADDR_TTL:       return ttl;
         ADDR_EPOCH:     return epoch & 255;
         ADDR_OFFSETS:   return {16'd0, offsets};
+        ADDR_MODE:      return {31'd0, detect_only};
+        ADDR_VERSION:   return VERSION_VALUE;
         default:        return 0;
       endcase
     endfunction
@@ -627,6 +672,7 @@
       stat[STAT_PACKETS]++;
       if (present != 4'b0000)
         stat[STAT_EXAMINED]++;
+      // DROPPED counts a hit in any lane, in both modes
       if (verdict.mask_known == 4'b1111)
         stat[STAT_DROPPED] += (verdict.mask != 4'b0000);
       else
diff -ruN a/tb/flood_detector_tb.sv b/tb/flood_detector_tb.sv
--- a/tb/flood_detector_tb.sv
+++ b/tb/flood_detector_tb.sv
@@ -12,6 +12,7 @@
   localparam int REG_RESET     = 8;      // minimum reg_rst_n length, reg_clk cycles
   localparam int REG_PERIOD_PS = 4000;
   localparam int ACCESS_BY     = 5;      // the core has done an access by this clk edge after reg_req rises
+  localparam int HISTORY       = 256;    // clk edges of verdicts kept for the checks of a MODE write
 
   typedef enum int {GEN_OFF, GEN_WORKLOAD, GEN_HALF, GEN_REPEAT, GEN_FILLER} generator_e;
 
@@ -83,6 +84,9 @@
   flood_model  model;
   flood_random random;
   string       test_name = "";
+  string       test_list = "";
+  bit          started = 1'b0;
+  bit          detect_only_run = 1'b0;  // +detect_only: every lane configuration also sets MODE
   int          errors = 0;
   bit          finished = 1'b0;
 
@@ -112,6 +116,22 @@
   longint      windows_to_examine = 0;  // by the model
   longint      windows_shown = 0;       // examined windows that must hit
   longint      windows_unexamined = 0;  // of those, no hit at the verdict
+  longint      hit_verdicts = 0;        // verdicts with a lane mask, since the core reset
+  longint      drop_verdicts = 0;       // of those, with verdict_drop
+  bit [3:0]    lanes_hit = 4'b0000;     // lanes seen in a lane mask since the core reset
+
+  // verdicts as sampled, by edge
+  longint      verdicts_by_edge [HISTORY];
+  bit          valid_by_edge [HISTORY];
+  bit          drop_by_edge [HISTORY];
+  bit [3:0]    mask_by_edge [HISTORY];
+
+  // Clock edge times in ps, kept by the generators because $realtime rounds to whole ns.
+  longint      clk_now_ps = 0;
+  longint      reg_now_ps = 0;
+  longint      clk_rise_ps = 0;
+  longint      clk_rise_edge = 0;
+  longint      reg_fall_ps = 0;
 
   // pass-through bus
   bit [543:0]  ptb_history [4];
@@ -170,15 +190,24 @@
     period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     high = period_ps / 2;
     forever begin
-      #(high / 1000.0) clk = 1'b1;
-      #((period_ps - high) / 1000.0) clk = 1'b0;
+      #(high / 1000.0);
+      clk_now_ps += high;
+      clk = 1'b1;
+      #((period_ps - high) / 1000.0);
+      clk_now_ps += period_ps - high;
+      clk = 1'b0;
     end
   end
 
   // reg_clk is asynchronous to clk; its phase drifts against it.
   initial begin
     #1.37;
-    forever #(REG_PERIOD_PS / 2000.0) reg_clk = ~reg_clk;
+    reg_now_ps = 1370;
+    forever begin
+      #(REG_PERIOD_PS / 2000.0);
+      reg_now_ps += REG_PERIOD_PS / 2;
+      reg_clk = ~reg_clk;
+    end
   end
 
   // SLOT HANDLER
@@ -189,6 +218,7 @@
       @(negedge clk);
       slot = slot + 1;
       check_verdict();
+      note_verdict();
       check_ptb();
       apply_core_reset();
       if (stream_queue.size() == 0 && generator != GEN_OFF)
@@ -216,6 +246,9 @@
       core_assert_slot = slot;
       core_ready_slot = 64'sh7FFF_FFFF_FFFF_FFFF;
       verdicts_since_reset = 0;
+      hit_verdicts = 0;
+      drop_verdicts = 0;
+      lanes_hit = 4'b0000;
       model.reset_assert(slot);
     end else begin
       core_ready_slot = slot + RESET_EXIT;
@@ -268,8 +301,17 @@
       fail($sformatf("lane mask %b, expected %b (known %b, windows %b) for the packet at edge %0d tag %h",
                      verdict_lane_mask, expect_verdict.mask, known, expect_verdict.windows,
                      expect_verdict.first_edge, expect_verdict.tag));
-    if (verdict_drop !== (|verdict_lane_mask))
-      fail($sformatf("verdict_drop %b with lane mask %b", verdict_drop, verdict_lane_mask));
+    if (verdict_drop !== model.expected_drop(verdict_lane_mask, slot)) begin
+      if (model.mode_at(slot))
+        fail($sformatf("verdict_drop %b with lane mask %b in detect-only mode", verdict_drop, verdict_lane_mask));
+      else
+        fail($sformatf("verdict_drop %b with lane mask %b in enforcing mode", verdict_drop, verdict_lane_mask));
+    end
+    if (verdict_lane_mask !== 4'b0000)
+      hit_verdicts++;
+    lanes_hit |= verdict_lane_mask;
+    if (verdict_drop === 1'b1)
+      drop_verdicts++;
     count_examined_windows(expect_verdict, known);
   endfunction
 
@@ -286,6 +328,19 @@
       end
   endfunction
 
+  function automatic void note_verdict();
+    verdicts_by_edge[slot % HISTORY] = verdicts_since_reset;
+    valid_by_edge[slot % HISTORY] = (verdict_valid === 1'b1);
+    drop_by_edge[slot % HISTORY] = (verdict_drop === 1'b1);
+    mask_by_edge[slot % HISTORY] = verdict_lane_mask;
+  endfunction
+
+  // CLOCK EDGE TIMES
+  always @(posedge clk) begin
+    clk_rise_ps = clk_now_ps;
+    clk_rise_edge = slot;
+  end
+
   // PASS-THROUGH BUS
   function automatic void drive_ptb();
     bit [543:0] value;
@@ -312,6 +367,7 @@
   // REGISTER PORT MONITOR
   always @(negedge reg_clk) begin
     reg_slot = reg_slot + 1;
+    reg_fall_ps = reg_now_ps;
     if (reg_checking) begin
       if ($isunknown(reg_ack))
         fail("reg_ack is unknown");
@@ -616,6 +672,10 @@
     model.write_register(ADDR_TTL, ttl);
     reg_write(ADDR_OFFSETS, offsets);
     model.write_register(ADDR_OFFSETS, offsets);
+    if (detect_only_run && !model.detect_only) begin
+      reg_write(ADDR_MODE, 32'h1);
+      model.write_register(ADDR_MODE, 32'h1);
+    end
     guard_end();
   endtask
 
@@ -625,7 +685,8 @@
 
   // REGISTER CHECKS
   task automatic check_configuration(string what);
-    bit [15:0] addresses [6] = '{ADDR_ID, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_TTL, ADDR_EPOCH, ADDR_OFFSETS};
+    bit [15:0] addresses [8] = '{ADDR_ID, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_TTL, ADDR_EPOCH, ADDR_OFFSETS,
+                                 ADDR_MODE, ADDR_VERSION};
     foreach (addresses[i])
       reg_expect(addresses[i], model.configuration_value(addresses[i]), what);
   endtask
@@ -656,22 +717,38 @@
   endtask
 
   // START-UP
-  // Both resets from time zero; outputs are judged once the core reset has acted.
+  // Both resets from time zero; outputs are judged once the core reset has acted. A later test of the same
+  // run starts from both resets together.
   task automatic start_up();
     bit [31:0] status_low;
-    rst_n_request = 1'b0;
-    fork
-      begin
-        wait_slots(CORE_RESET + 8);
-        core_reset_release();
-      end
-      begin
-        wait_reg_slots(REG_RESET + 2);
-        reg_reset_release();
-        wait_reg_slots(3);
-        reg_checking = 1'b1;
-      end
-    join
+    if (!started) begin
+      rst_n_request = 1'b0;
+      fork
+        begin
+          wait_slots(CORE_RESET + 8);
+          core_reset_release();
+        end
+        begin
+          wait_reg_slots(REG_RESET + 2);
+          reg_reset_release();
+          wait_reg_slots(3);
+          reg_checking = 1'b1;
+        end
+      join
+    end else begin
+      generator = GEN_OFF;
+      wait_quiet();
+      avoid_set = -1;
+      foreach (avoid_index[row])
+        avoid_index[row] = -1;
+      known_windows.delete();
+      fork
+        core_reset_pulse(CORE_RESET + 8);
+        reg_reset_pulse(REG_RESET + 2);
+      join
+      wait_reg_slots(3);
+    end
+    started = 1'b1;
     wait_tiles_idle();
     check_configuration("after reset");
     check_bist_status(1'b0, 1'b0, 64'd0, "after reset");
@@ -1148,9 +1225,9 @@
 
   // RESETS OF THE REGISTER PORT
   task automatic test_reset_register();
-    bit [15:0] addresses [5] = '{ADDR_CONTROL, ADDR_THRESHOLD, ADDR_TTL, ADDR_EPOCH, ADDR_OFFSETS};
-    bit [31:0] old_values [5] = '{32'h5, 32'h0A5, 32'h2A, 32'h33, 32'h5A3C};
-    bit [31:0] new_values [5] = '{32'hA, 32'hF5A, 32'h55, 32'h34, 32'hA5C3};
+    bit [15:0] addresses [6] = '{ADDR_CONTROL, ADDR_THRESHOLD, ADDR_TTL, ADDR_EPOCH, ADDR_OFFSETS, ADDR_MODE};
+    bit [31:0] old_values [6] = '{32'h5, 32'h0A5, 32'h2A, 32'h33, 32'h5A3C, 32'h1};
+    bit [31:0] new_values [6] = '{32'hA, 32'hF5A, 32'h55, 32'h34, 32'hA5C3, 32'h0};
     bit [31:0] data;
     bit [31:0] read_data;
     bit        acked;
@@ -1166,9 +1243,9 @@
 
     $display("review case 4 and R6: reg_rst_n alone in each reg_clk cycle of a configuration write");
     for (int cycle = 0; cycle <= length + 1; cycle++) begin
-      index = cycle % 5;
+      index = cycle % 6;
       address = addresses[index];
-      for (int i = 0; i < 5; i++) begin
+      for (int i = 0; i < 6; i++) begin
         reg_write(addresses[i], old_values[i]);
         model.write_register(addresses[i], old_values[i]);
       end
@@ -1191,7 +1268,7 @@
       else if (acked && data !== old_values[index])
         fail($sformatf("reg_rst_n in cycle %0d of a write to %h left %h (old %h, new %h)", cycle, address, data,
                        old_values[index], new_values[index]));
-      for (int i = 0; i < 5; i++)
+      for (int i = 0; i < 6; i++)
         if (i != index)
           reg_expect(addresses[i], old_values[i], $sformatf("other register after reg_rst_n in cycle %0d", cycle));
     end
@@ -1369,11 +1446,10 @@
 
   // REGISTER ACCESSES THAT MEET
   task automatic test_registers();
-    bit [15:0] read_only [12] = '{ADDR_ID, ADDR_BIST_STATUS, ADDR_BIST_FAIL0, ADDR_BIST_FAIL1, ADDR_PACKETS,
-                                  ADDR_PACKETS + 16'h4, ADDR_EXAMINED, ADDR_DROPPED + 16'h4, ADDR_FRAMING,
-                                  ADDR_HITS + 16'h8, ADDR_INSERTS + 16'h18, ADDR_INSERTS + 16'h1C};
-    bit [15:0] unmapped [10] = '{16'h0018, 16'h001C, 16'h0030, 16'h00FC, 16'h0160, 16'h0164, 16'h0200,
-                                 16'h1000, 16'h8014, 16'hFFFC};
+    bit [15:0] read_only [13] = '{ADDR_ID, ADDR_VERSION, ADDR_BIST_STATUS, ADDR_BIST_FAIL0, ADDR_BIST_FAIL1,
+                                  ADDR_PACKETS, ADDR_PACKETS + 16'h4, ADDR_EXAMINED, ADDR_DROPPED + 16'h4,
+                                  ADDR_FRAMING, ADDR_HITS + 16'h8, ADDR_INSERTS + 16'h18, ADDR_INSERTS + 16'h1C};
+    bit [15:0] unmapped [8] = '{16'h0030, 16'h00FC, 16'h0160, 16'h0164, 16'h0200, 16'h1000, 16'h8014, 16'hFFFC};
     bit [31:0] data;
     bit [31:0] high;
     longint    low_bound;
@@ -1381,19 +1457,25 @@
     longint    previous;
     start_up();
 
-    $display("register widths, byte address bits [1:0] ignored");
+    $display("E1: register widths, byte address bits [1:0] ignored");
     configure(ADDR_CONTROL, 32'hFFFF_FFF5);
     configure(ADDR_THRESHOLD, 32'hFFFF_F123);
     configure(ADDR_TTL, 32'hFFFF_FFFF);
     configure(ADDR_EPOCH, 32'hFFFF_FF01);
     configure(ADDR_OFFSETS, 32'hFFFF_4321);
+    configure(ADDR_MODE, 32'hFFFF_FFFF);
     check_configuration("masked writes");
     reg_expect(ADDR_THRESHOLD + 16'h3, 32'h123, "address bits [1:0]");
+    reg_expect(ADDR_MODE + 16'h1, 32'h1, "address bits [1:0]");
+    reg_expect(ADDR_VERSION + 16'h2, VERSION_VALUE, "address bits [1:0]");
     configure(ADDR_TTL + 16'h2, 32'h15);
     reg_expect(ADDR_TTL, 32'h15, "write with address bits [1:0] set");
+    configure(ADDR_MODE + 16'h3, 32'hFFFF_FFFE);
+    reg_expect(ADDR_MODE, 32'h0, "MODE write with address bits [1:0] set");
+    configure(ADDR_MODE, 32'h0000_0001);
     reg_expect(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL reads 0");
 
-    $display("writes to read-only and unmapped addresses are ignored; unmapped reads return 0");
+    $display("E1 and E6: writes to read-only and unmapped addresses are ignored; unmapped reads return 0; MODE stays 1");
     foreach (read_only[i])
       reg_write(read_only[i], 32'hFFFF_FFFF);
     foreach (unmapped[i]) begin
@@ -1403,6 +1485,7 @@
     check_configuration("after ignored writes");
     check_bist_status(1'b0, 1'b0, 64'd0, "after ignored writes");
     check_statistics("after ignored writes");
+    configure(ADDR_MODE, 32'h0);
 
     $display("statistics read while counting: a value inside the access, high word latched");
     configure_lanes(4'hF, 6, 100, 16'h1010);
@@ -1457,6 +1540,337 @@
     check_statistics("after the free-outcome test");
   endtask
 
+  // ACCESS CYCLE OF A TRANSFER
+  // The bench does not look inside the block, so it derives the core cycle C of an access from the two
+  // clocks, which it drives itself. A request driven just after a reg_clk fall is registered at the next
+  // reg_clk rise (R) if the register side is idle, which it is from the third reg_clk cycle after an
+  // acknowledge. The two flops of the core's synchronizer take it at the first and second clk rises strictly
+  // after R, so C starts at the second and the core performs the access at the third (W). A clk rise at the
+  // same instant as R still sees the request from before R. check_access_rule() holds this against PACKETS,
+  // which a read returns as it stands in the cycle of the access.
+  function automatic longint access_end(longint request_ps);
+    longint first;
+    first = clk_rise_edge + (request_ps - clk_rise_ps) / period_ps + 1;
+    return first + 2;
+  endfunction
+
+  // Edge W of a request driven 'ahead' reg_clk cycles after the fall that the caller has just passed.
+  function automatic longint planned_access_end(int ahead);
+    return access_end(reg_fall_ps + longint'(ahead) * REG_PERIOD_PS + REG_PERIOD_PS / 2);
+  endfunction
+
+  // MODE write driven at the fall 'ahead' cycles on. The model takes the new mode for verdicts from W + 2.
+  task automatic timed_mode_write(bit value, int ahead, output longint write_edge);
+    bit [31:0] ignored;
+    bit        acked;
+    write_edge = planned_access_end(ahead);
+    model.write_register(ADDR_MODE, {31'd0, value}, write_edge + 2);
+    wait_reg_slots(ahead);
+    reg_transfer(1'b1, ADDR_MODE, {31'd0, value}, ignored, acked, 1'b1);
+    if (!acked)
+      fail("MODE write not acknowledged");
+    if (transfer_ack_slot <= write_edge)
+      fail($sformatf("MODE write acknowledged at edge %0d, before its access ends at %0d", transfer_ack_slot,
+                     write_edge));
+  endtask
+
+  // The verdict sampled at edge 'sample' must be a hit in every lane with this verdict_drop.
+  function automatic void check_hit_verdict(longint sample, bit drop, string what);
+    int index;
+    index = int'(sample % HISTORY);
+    if (!valid_by_edge[index] || mask_by_edge[index] !== 4'b1111)
+      fail($sformatf("%s: no hit verdict at edge %0d (valid %b, mask %b)", what, sample, valid_by_edge[index],
+                     mask_by_edge[index]));
+    else if (drop_by_edge[index] !== drop)
+      fail($sformatf("%s: verdict_drop %b at edge %0d, expected %b", what, drop_by_edge[index], sample, drop));
+  endfunction
+
+  // A verdict every cycle, so that each read of PACKETS names its cycle.
+  task automatic check_access_rule();
+    bit [31:0] data;
+    bit        acked;
+    longint    write_edge;
+    longint    start;
+    $display("E8: access cycle of a transfer from the clock edges, checked by PACKETS reads");
+    wait_quiet();
+    generator = GEN_FILLER;
+    wait_slots(20);
+    for (int round = 0; round < 12; round++) begin
+      write_edge = planned_access_end(2 + round % 3);
+      wait_reg_slots(2 + round % 3);
+      reg_transfer(1'b0, ADDR_PACKETS, 32'd0, data, acked, 1'b1);
+      start = write_edge - 1;
+      if (verdicts_by_edge[(start - 1) % HISTORY] == verdicts_by_edge[start % HISTORY] ||
+          verdicts_by_edge[start % HISTORY] == verdicts_by_edge[write_edge % HISTORY])
+        fail("PACKETS read without a verdict in each cycle around it");
+      if (longint'(data) != verdicts_by_edge[start % HISTORY])
+        fail($sformatf("PACKETS read %0d, the count in the cycle from edge %0d is %0d (%0d a cycle later)", data,
+                       start, verdicts_by_edge[start % HISTORY], verdicts_by_edge[write_edge % HISTORY]));
+    end
+    generator = GEN_OFF;
+    wait_quiet();
+  endtask
+
+  // SOFTWARE OF RELEASE 1.0
+  // Masked writes as release 1.0 software makes them, MODE never written: verdicts and statistics as in 1.0.
+  task automatic test_release_sequence();
+    $display("E1: release 1.0 register sequence: CONTROL = FFFF_FFF5 enables lanes 0 and 2, verdicts drop");
+    configure(ADDR_CONTROL, 32'hFFFF_FFF5);
+    configure(ADDR_THRESHOLD, 32'hFFFF_F003);
+    configure(ADDR_TTL, 32'hFFFF_FFE4);
+    configure(ADDR_EPOCH, 32'hFFFF_FF01);
+    configure(ADDR_OFFSETS, 32'hFFFF_1010);
+    check_configuration("release 1.0 sequence");
+    reg_expect(ADDR_ID, ID_VALUE, "release 1.0 sequence");
+    make_flows(8);
+    flow_start = slot;
+    flow_spacing = 0;
+    flow_percent = 40;
+    generator = GEN_WORKLOAD;
+    wait_slots(1500);
+    generator = GEN_OFF;
+    advance_epoch();
+    check_statistics("release 1.0 sequence");
+    reg_expect(ADDR_MODE, 32'h0, "release 1.0 sequence");
+    $display("release 1.0 sequence: %0d verdicts with a hit, %0d with verdict_drop", hit_verdicts, drop_verdicts);
+    if (hit_verdicts < 100 || drop_verdicts != hit_verdicts)
+      fail($sformatf("release 1.0 sequence: %0d verdicts with a hit, %0d dropped", hit_verdicts, drop_verdicts));
+    if (lanes_hit !== 4'b0101)
+      fail($sformatf("release 1.0 sequence: hits in lanes %b, expected lanes 0 and 2", lanes_hit));
+  endtask
+
+  // MODE CHANGE
+  // Every verdict is a hit in all four lanes, so the verdicts at W + 1 and W + 2 show the old and new mode.
+  // A lone hit is then placed in each cycle from C - 2 to C + 3 of a write that sets or clears MODE.
+  task automatic test_mode_change();
+    longint    write_edge;
+    longint    first;
+    bit        old_mode;
+    bit        new_mode;
+    bit [31:0] ignored;
+    bit        acked;
+    $display("E2: MODE set and cleared under a hit verdict every cycle");
+    configure_lanes(4'hF, 2, 100, 16'h0000);
+    repeat_window = random.next128();
+    send(window_packet(repeat_window));
+    send(window_packet(repeat_window));
+    wait_quiet();
+    check_access_rule();
+    generator = GEN_REPEAT;
+    wait_slots(30);
+    for (int round = 0; round < 10; round++) begin
+      old_mode = model.detect_only;
+      new_mode = !old_mode;
+      timed_mode_write(new_mode, 2 + random.below(3), write_edge);
+      wait_until_slot(write_edge + 3);
+      check_hit_verdict(write_edge + 1, !old_mode, "verdict in C+1");
+      check_hit_verdict(write_edge + 2, !new_mode, "verdict in C+2");
+      if (round == 4)
+        timed_mode_write(new_mode, 2, write_edge);
+    end
+    generator = GEN_OFF;
+    wait_quiet();
+
+    $display("E2: a lone hit verdict in each cycle from C-2 to C+3 of a MODE write");
+    for (int change = 0; change < 2; change++)
+      for (int offset = -2; offset <= 3; offset++) begin
+        old_mode = change[0];
+        new_mode = !old_mode;
+        configure(ADDR_MODE, {31'd0, old_mode});
+        @(reg_slot_done);
+        write_edge = planned_access_end(4);
+        // the verdict in cycle C + offset is sampled at W + offset
+        first = write_edge + offset - LATENCY;
+        if (first <= slot)
+          fail("the hit packet cannot be placed before the MODE write");
+        while (slot + 1 + stream_queue.size() < first)
+          send(filler_packet());
+        send(window_packet(repeat_window));
+        repeat (6)
+          send(filler_packet());
+        model.write_register(ADDR_MODE, {31'd0, new_mode}, write_edge + 2);
+        wait_reg_slots(4);
+        reg_transfer(1'b1, ADDR_MODE, {31'd0, new_mode}, ignored, acked, 1'b1);
+        wait_quiet();
+        check_hit_verdict(write_edge + offset, offset >= 2 ? !new_mode : !old_mode,
+                          $sformatf("lone hit in C%s%0d, MODE %0d to %0d", offset < 0 ? "" : "+", offset, old_mode,
+                                    new_mode));
+      end
+    configure(ADDR_MODE, 32'h0);
+  endtask
+
+  // DROPPED IN BOTH MODES
+  // Lanes 0 and 2 take the window at payload offset 0 and lanes 1 and 3 the one at offset 4. Packets hit in
+  // lanes 0 and 2, in lanes 1 and 3, or in all four, and each counts once in DROPPED.
+  task automatic test_mode_statistics();
+    bit [127:0] low_window;
+    bit [31:0]  tail;
+    bit [7:0]   payloads [$][$];
+    bit [7:0]   payload [$];
+    bit [31:0]  counts [2][STAT_COUNT];
+    bit [31:0]  value;
+    int         kind;
+    $display("E4: packets hitting in two lanes counted once in DROPPED, with MODE 0 and 1");
+    low_window = random.next128();
+    tail = random.next64()[31:0];
+    for (int i = 0; i < 31; i++) begin
+      kind = i < 3 ? 2 : (i - 3) % 4;
+      payload.delete();
+      for (int b = 0; b < 20; b++)
+        payload.push_back(random.next64()[7:0]);
+      // kind 0 hits in lanes 0 and 2, kind 1 in lanes 1 and 3, kind 2 in all four, kind 3 nowhere
+      if (kind == 0 || kind == 2)
+        for (int b = 0; b < 16; b++)
+          payload[b] = low_window[8 * b +: 8];
+      if (kind == 1 || kind == 2) begin
+        for (int b = 4; b < 16; b++)
+          payload[b] = low_window[8 * b +: 8];
+        for (int b = 16; b < 20; b++)
+          payload[b] = tail[8 * (b - 16) +: 8];
+      end
+      payloads.push_back(payload);
+    end
+    for (int mode = 0; mode < 2; mode++) begin
+      core_reset_pulse(CORE_RESET);
+      wait_tiles_idle();
+      configure_lanes(4'hF, 3, 100, 16'h1010);
+      configure(ADDR_MODE, mode);
+      foreach (payloads[i]) begin
+        send(payload_packet(payloads[i], 1'b0));
+        if (i == 2)
+          repeat (2)
+            stream_queue.push_back('0);
+      end
+      wait_quiet();
+      check_statistics($sformatf("two-lane hits, MODE %0d", mode));
+      for (int i = 0; i < STAT_COUNT; i++) begin
+        reg_read(ADDR_PACKETS + 16'(8 * i), value);
+        counts[mode][i] = value;
+      end
+      $display("MODE %0d: DROPPED %0d, HITS %0d %0d %0d %0d, %0d verdicts with a hit, %0d with verdict_drop", mode,
+               counts[mode][STAT_DROPPED], counts[mode][STAT_HITS], counts[mode][STAT_HITS + 1],
+               counts[mode][STAT_HITS + 2], counts[mode][STAT_HITS + 3], hit_verdicts, drop_verdicts);
+      if (longint'(counts[mode][STAT_DROPPED]) != hit_verdicts || hit_verdicts != 21)
+        fail($sformatf("MODE %0d: DROPPED %0d, %0d verdicts with a hit at the port, 21 expected", mode,
+                       counts[mode][STAT_DROPPED], hit_verdicts));
+      if (drop_verdicts != (mode == 0 ? hit_verdicts : 0))
+        fail($sformatf("MODE %0d: %0d verdicts with verdict_drop", mode, drop_verdicts));
+    end
+    for (int i = 0; i < STAT_COUNT; i++)
+      if (counts[0][i] !== counts[1][i])
+        fail($sformatf("statistic %h reads %0d with MODE 0 and %0d with MODE 1", ADDR_PACKETS + 16'(8 * i),
+                       counts[0][i], counts[1][i]));
+    configure(ADDR_MODE, 32'h0);
+  endtask
+
+  // MODE AND THE RESETS
+  task automatic test_mode_resets();
+    bit [31:0] data;
+    bit        acked;
+    longint    target;
+    longint    write_edge;
+
+    $display("E14: rst_n alone in mid-traffic with MODE 1: enforcing after the reset");
+    configure_lanes(4'hF, 2, 100, 16'h0000);
+    repeat_window = random.next128();
+    generator = GEN_REPEAT;
+    wait_slots(20);
+    configure(ADDR_MODE, 32'h1);
+    hit_verdicts = 0;
+    drop_verdicts = 0;
+    wait_slots(60);
+    if (drop_verdicts != 0 || hit_verdicts == 0)
+      fail($sformatf("MODE 1 before the reset: %0d hits, %0d dropped", hit_verdicts, drop_verdicts));
+    core_reset_pulse(CORE_RESET);
+    wait_until_slot(core_ready_slot);
+    hit_verdicts = 0;
+    drop_verdicts = 0;
+    reg_expect(ADDR_MODE, 32'h0, "MODE after rst_n");
+    wait_tiles_idle();
+    configure_lanes(4'hF, 2, 100, 16'h0000);
+    wait_slots(60);
+    if (drop_verdicts == 0 || drop_verdicts != hit_verdicts)
+      fail($sformatf("after rst_n: %0d hits, %0d dropped", hit_verdicts, drop_verdicts));
+    generator = GEN_OFF;
+    wait_quiet();
+    wait_tiles_idle();
+
+    // Requests that cross while the core is in reset are performed in its first cycle, F + 4.
+    $display("E14: MODE read and written in the first core cycles after rst_n");
+    for (int shift = -12; shift <= 4; shift += 2) begin
+      reg_write(ADDR_MODE, 32'h1);
+      model.write_register(ADDR_MODE, 32'h1);
+      core_reset_assert();
+      target = core_assert_slot + CORE_RESET + shift;
+      fork
+        begin
+          wait_slots(CORE_RESET - 1);
+          core_reset_release();
+        end
+        begin
+          wait_until_slot(target);
+          reg_read(ADDR_MODE, data);
+          if (data !== 32'd0)
+            fail($sformatf("MODE read started %0d cycles from the end of rst_n returned %h, expected 0", shift, data));
+          if (transfer_ack_slot < core_ready_slot)
+            fail("reg_ack of the MODE read before the core left reset");
+        end
+      join
+      core_reset_assert();
+      target = core_assert_slot + CORE_RESET + shift;
+      fork
+        begin
+          wait_slots(CORE_RESET - 1);
+          core_reset_release();
+        end
+        begin
+          wait_until_slot(target);
+          reg_write(ADDR_MODE, 32'h1);
+        end
+      join
+      model.write_register(ADDR_MODE, 32'h1);
+      reg_expect(ADDR_MODE, 32'h1, $sformatf("MODE write started %0d cycles from the end of rst_n", shift));
+    end
+    wait_tiles_idle();
+
+    $display("E14: reg_rst_n alone in mid-traffic with MODE 1, then MODE written in the first cycle after it");
+    configure_lanes(4'hF, 2, 100, 16'h0000);
+    repeat_window = random.next128();
+    send(window_packet(repeat_window));
+    send(window_packet(repeat_window));
+    wait_quiet();
+    generator = GEN_REPEAT;
+    wait_slots(20);
+    drop_verdicts = 0;
+    hit_verdicts = 0;
+    reg_reset_pulse(REG_RESET);
+    // first request sampled at G+4
+    wait_reg_slots(4);
+    reg_transfer(1'b0, ADDR_MODE, 32'd0, data, acked, 1'b1);
+    if (!acked || data !== 32'h1)
+      fail($sformatf("MODE read in the first cycle after reg_rst_n returned %h (acknowledged %b), expected 1", data,
+                     acked));
+    if (drop_verdicts != 0 || hit_verdicts < 20)
+      fail($sformatf("MODE 1 across reg_rst_n: %0d hits, %0d dropped", hit_verdicts, drop_verdicts));
+    reg_reset_pulse(REG_RESET);
+    timed_mode_write(1'b0, 4, write_edge);
+    wait_until_slot(write_edge + 3);
+    check_hit_verdict(write_edge + 1, 1'b0, "MODE cleared in the first cycle after reg_rst_n, C+1");
+    check_hit_verdict(write_edge + 2, 1'b1, "MODE cleared in the first cycle after reg_rst_n, C+2");
+    reg_expect(ADDR_MODE, 32'h0, "MODE written in the first cycle after reg_rst_n");
+    generator = GEN_OFF;
+    wait_quiet();
+    check_statistics("MODE and the resets");
+  endtask
+
+  task automatic test_detect_only();
+    start_up();
+    test_release_sequence();
+    test_mode_change();
+    test_mode_statistics();
+    test_mode_resets();
+  endtask
+
   // DROP TABLE CASES
   task automatic send_windows_back_to_back(bit [127:0] windows [$]);
     foreach (windows[i])
@@ -1826,23 +2240,38 @@
     model = new();
     for (int i = 0; i < 4; i++)
       ptb_history[i] = '0;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    $display("test %s, clk period %0d ps, seed %0d", test_name, period_ps, seed);
-    case (test_name)
-      "workload":       test_workload();
-      "mixed":          test_mixed();
-      "bist":           test_bist();
-      "bist_fault":     test_bist_fault();
-      "reset_core":     test_reset_core();
-      "reset_register": test_reset_register();
-      "reset_transfer": test_reset_transfer();
-      "random_start":   test_random_start();
-      "registers":      test_registers();
-      "table":          test_table();
-      "wrap":           test_wrap();
-      default:          fail($sformatf("unknown test %s", test_name));
-    endcase
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    detect_only_run = $test$plusargs("detect_only");
+    // +test takes one test or several, separated by commas, run in turn
+    test_list = {test_list, ","};
+    while (test_list.len() > 1) begin
+      for (int i = 0; i < test_list.len(); i++)
+        if (test_list[i] == ",") begin
+          test_name = test_list.substr(0, i - 1);
+          test_list = test_list.substr(i + 1, test_list.len() - 1);
+          break;
+        end
+      if (detect_only_run)
+        $display("test %s, clk period %0d ps, seed %0d, detect-only mode", test_name, period_ps, seed);
+      else
+        $display("test %s, clk period %0d ps, seed %0d", test_name, period_ps, seed);
+      case (test_name)
+        "workload":       test_workload();
+        "mixed":          test_mixed();
+        "bist":           test_bist();
+        "bist_fault":     test_bist_fault();
+        "reset_core":     test_reset_core();
+        "reset_register": test_reset_register();
+        "reset_transfer": test_reset_transfer();
+        "random_start":   test_random_start();
+        "registers":      test_registers();
+        "table":          test_table();
+        "wrap":           test_wrap();
+        "detect_only":    test_detect_only();
+        default:          fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     wait_quiet();
     if (model.expected.size() != 0)
       fail($sformatf("%0d verdicts still expected at the end", model.expected.size()));
@@ -1851,6 +2280,8 @@
              model.stat[STAT_PACKETS], model.stat[STAT_EXAMINED], model.stat[STAT_DROPPED], model.stat[STAT_FRAMING],
              model.stat[STAT_INSERTS], model.stat[STAT_INSERTS + 1], model.stat[STAT_INSERTS + 2],
              model.stat[STAT_INSERTS + 3]);
+    $display("since the last reset: %0d verdicts with a hit, %0d of them with verdict_drop", hit_verdicts,
+             drop_verdicts);
     finish_run();
   end
 
