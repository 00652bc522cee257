--- a/tb/naryn_corr_tb.sv
+++ b/tb/naryn_corr_tb.sv
@@ -1056,7 +1056,7 @@
     rst_core_n = 1'b1;
     wait_core(8);
     check_outputs_known("after reset");
-    rd_expect(ID_ADDR, 32'h4E43_0001, "ID");
+    rd_expect(ID_ADDR, 32'h4E43_0002, "ID");
     rd_expect(CONFIG_ADDR, {20'd0, 8'd48, 4'd8}, "CONFIG");
     rd_expect(EPOCH_ADDR, 32'h0, "EPOCH after reset");
     rd_expect(EPOCH_DROPS_ADDR, 32'h0, "EPOCH_DROPS after reset");
@@ -1417,7 +1417,7 @@
           j = $urandom_range(shadow_count - 1);
           fork
             wr(shadow_addr[i], value);
-            rd_expect(ID_ADDR, 32'h4E43_0001, "ID between band writes");
+            rd_expect(ID_ADDR, 32'h4E43_0002, "ID between band writes");
           join
           shadow[i] = value & shadow_mask[i];
           rd_expect(shadow_addr[j], shadow[j], "band register after a concurrent ID read");
@@ -1595,8 +1595,26 @@
       fail($sformatf("%s: write to channel %0d answered at sample %0d, after sample %0d", when, ch, src_index(band), latest_index));
   endtask
 
+  // PERF fields of a band, either both 0 after a write or the figures of
+  // the blocks since
+  task automatic expect_perf_cleared(input int band, input string when);
+    logic [31:0] data;
+    rd(band_addr(band, PERF_WORD), data);
+    if (data[12:0] != 0 || data[19:16] != 0)
+      fail($sformatf("band %0d PERF %h %s: busy %0d, switch %0d, expected both 0",
+                     band, data, when, data[12:0], data[19:16]));
+  endtask
+
+  task automatic expect_perf_figures(input int band, input string when);
+    logic [31:0] data;
+    rd(band_addr(band, PERF_WORD), data);
+    if (data[12:0] == 0 || data[12:0] > BUSY_GOAL || data[19:16] == 0 || data[19:16] > SWITCH_GOAL)
+      fail($sformatf("band %0d PERF %h %s: busy %0d, switch %0d", band, data, when, data[12:0], data[19:16]));
+  endtask
+
   task automatic test_host_writes();
     logic [31:0] words [8];
+    real channel_done, perf_issued, perf_done;
     logic [31:0] mask [8] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                               32'h07FF_FFFF, 32'h07FF_FFFF, 32'h03FF_FFFF, 32'h0000_FFFF};
     watchdog_us = 200.0;
@@ -1635,6 +1653,17 @@
     rate_write(0, 0, 32'h0123_4567, 1, 1024 + 903, "idle part after block 0");
     rate_write(0, 47, 32'hFEDC_BA98, 1, 1024 + 903, "idle part after block 0");
 
+    // PERF read, written and read again in the same idle part
+    expect_perf_figures(0, "after block 0");
+    wr_expect_resp(band_addr(0, PERF_WORD), 32'hFFFF_FFFF, OKAY, "PERF write in the idle part");
+    expect_perf_cleared(0, "after a write in the idle part");
+    if (src_index(0) >= 2 * 1024)
+      fail($sformatf("PERF read after its write answered at sample %0d, after block 1 started", src_index(0)));
+
+    // Block 1 alone in PERF
+    wait_sample(0, 2 * 1024 + 880);
+    expect_perf_figures(0, "after block 1, the first block since the write");
+
     // Just after the mark of bank 2: the writes wait for the idle part
     // after block 2 and are first used by block 3
     wait_sample(0, 2 * 1024 + 908);
@@ -1646,6 +1675,31 @@
     if (src_index(0) < 4 * 1024 + 790)
       fail($sformatf("write after the mark of bank 3 answered at sample %0d, before block 3 ended", src_index(0)));
 
+    // PERF write behind a channel read that waits for the idle part after
+    // block 4. The slave takes one access at a time, so the write must be
+    // answered after the read.
+    wait_sample(0, 5 * 1024 + 300);
+    fork
+      begin
+        rd_expect(static_addr(0, 47, 0), static_word(0, 47, 0), "channel 47 static word read in the busy part");
+        channel_done = $realtime;
+      end
+      begin
+        wait_core(40);
+        perf_issued = $realtime;
+        wr_expect_resp(band_addr(0, PERF_WORD), 32'h000F_1FFF, OKAY, "PERF write behind a waiting channel read");
+        perf_done = $realtime;
+      end
+    join
+    if (channel_done < perf_issued)
+      fail("channel read answered before the PERF write was issued, so the write never waited behind it");
+    if (perf_done <= channel_done)
+      fail($sformatf("PERF write answered at %0.1f ns, not after the channel read it waited behind (%0.1f ns)",
+                     perf_done, channel_done));
+    expect_perf_cleared(0, "after a write behind a channel read");
+    if (src_index(0) >= 6 * 1024)
+      fail($sformatf("PERF read after its write answered at sample %0d, after block 5 started", src_index(0)));
+
     // Rate offsets for channel 31, written in the idle part after block 4
     // and added at its switch-in in block 5
     wait_sample(0, 5 * 1024 + 840);
@@ -1671,6 +1725,7 @@
     wait_blocks(0, 6);
     wait_core(1000);
     rd_expect(band_addr(0, BLOCKS_WORD), 32'd6, "BLOCKS at the end");
+    expect_perf_figures(0, "after block 5, the first block since the second write");
     rd_expect(band_addr(0, OFFSET_WORD), 32'h0000_001F, "OFFSET_CTRL after the switch-in");
     check_channel_state(0, 0, "channel 0 after the host writes");
     check_channel_state(0, 47, "channel 47 after the host writes");
