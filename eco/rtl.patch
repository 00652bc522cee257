diff -ru a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -39,7 +39,7 @@
   input  logic        bridge_empty
 );
 
-  localparam logic [31:0] ID = 32'h4E43_0001;
+  localparam logic [31:0] ID = 32'h4E43_0002;
   localparam logic [31:0] CONFIG = {20'd0, 8'd48, 4'd8};
 
   localparam logic [1:0] OKAY = 2'b00;
diff -ru a/rtl/band_regs.sv b/rtl/band_regs.sv
--- a/rtl/band_regs.sv
+++ b/rtl/band_regs.sv
@@ -45,6 +45,7 @@
   logic [1:0]  signal_type;
   logic [2:0]  index;
   logic        offset_locked;
+  logic        perf_clear;
 
   assign is_signal = ~addr[4];
   assign signal_type = addr[3:2];
@@ -67,7 +68,6 @@
         3'd0: rdata = {29'd0, flags};
         3'd1: begin
           rdata = {12'd0, switch_max, 3'd0, busy_max};
-          err = write;
         end
         3'd2: begin
           rdata = {offset_pending, 25'd0, offset_channel};
@@ -123,7 +123,10 @@
     end
   end
 
-  // Performance figures and block count
+  // Performance figures and block count. A write to PERF clears both figures
+  // and wins over a figure that arrives in the same cycle.
+  assign perf_clear = access & write & !is_signal & (index == 3'd1);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy_max <= '0;
@@ -131,11 +134,16 @@
       blocks <= '0;
       block_counted <= 1'b0;
     end else begin
-      if (busy_valid && busy_cycles > busy_max) begin
-        busy_max <= busy_cycles;
-      end
-      if (switch_valid && switch_cycles > switch_max) begin
-        switch_max <= switch_cycles;
+      if (perf_clear) begin
+        busy_max <= '0;
+        switch_max <= '0;
+      end else begin
+        if (busy_valid && busy_cycles > busy_max) begin
+          busy_max <= busy_cycles;
+        end
+        if (switch_valid && switch_cycles > switch_max) begin
+          switch_max <= switch_cycles;
+        end
       end
       block_counted <= block_done;
       if (block_counted) begin
