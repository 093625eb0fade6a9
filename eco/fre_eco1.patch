--- a/model/fre_model.py
+++ b/model/fre_model.py
@@ -27,6 +27,8 @@
 MAX_BYTES = 9216
 CONTEXTS_LOWEST = 96
 BLOCK_ID = 0x46524501
+# statistics counters stop at this value instead of wrapping
+COUNTER_MAX = 0xFFFFFFFF
 
 CAUSES = ["overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout", "pressure"]
 
@@ -233,13 +235,13 @@
                 raise Ambiguous("STATUS read before a drain")
             return (PAGES - self.reserved) | (len(self.open) << 16)
         if REG_DROPS <= address < REG_DROPS + 4 * len(CAUSES):
-            return self.drops[CAUSES[(address - REG_DROPS) // 4]] & 0xFFFFFFFF
+            return min(self.drops[CAUSES[(address - REG_DROPS) // 4]], COUNTER_MAX)
         if address == REG_FRAGMENTS:
-            return self.fragments & 0xFFFFFFFF
+            return min(self.fragments, COUNTER_MAX)
         if address == REG_DATAGRAMS:
             if self.unsent:
                 raise Ambiguous("DATAGRAMS read before a drain")
-            return self.datagrams & 0xFFFFFFFF
+            return min(self.datagrams, COUNTER_MAX)
         if REG_QUOTA_LIMIT <= address < REG_QUOTA_LIMIT + 4 * CLASSES:
             return self.quota_limit[(address - REG_QUOTA_LIMIT) // 4]
         if REG_QUOTA_USED <= address < REG_QUOTA_USED + 4 * CLASSES:
--- a/rtl/fre_regs.sv
+++ b/rtl/fre_regs.sv
@@ -69,6 +69,8 @@
   logic [31:0] drop_sum;
   logic [31:0] fragment_count;
   logic [31:0] datagram_count;
+  logic       fragment_full;
+  logic       datagram_full;
 
   logic timeout_clk;
   logic tick_clk;
@@ -227,13 +229,18 @@
 
   assign drop_sum = drop_selected + 32'd1;
 
-  // A clear in the cycle of a count leaves the counter at 1, so that no count is lost.
+  // A clear in the cycle of a count leaves the counter at 1, so that no count is lost. A counter
+  // at 0xFFFFFFFF stops: a count alone leaves its clock gate shut, so that the shared sum, which
+  // has wrapped to 0, is not taken, while a clear still opens the gate.
   for (genvar i = 0; i < DROP_COUNTERS; i++) begin : g_drop
     logic [31:0] count;
+    logic        full;
+
+    assign full = &count;
 
     fre_clock_gate u_gate (
       .clk         (clk),
-      .enable      (drop_hit[i] | drops_clear[i]),
+      .enable      ((drop_hit[i] & ~full) | drops_clear[i]),
       .reset       (reset),
       .test_enable (scan_en),
       .gated_clk   (drop_clk[i])
@@ -252,10 +259,13 @@
     assign drop_count[i] = count;
   end
 
-  // fragment and datagram counters
+  // fragment and datagram counters, which stop at 0xFFFFFFFF as the drop counters do
+  assign fragment_full = &fragment_count;
+  assign datagram_full = &datagram_count;
+
   fre_clock_gate u_fragment_gate (
     .clk         (clk),
-    .enable      (fragment_hit | fragments_clear),
+    .enable      ((fragment_hit & ~fragment_full) | fragments_clear),
     .reset       (reset),
     .test_enable (scan_en),
     .gated_clk   (fragment_clk)
@@ -273,7 +283,7 @@
 
   fre_clock_gate u_datagram_gate (
     .clk         (clk),
-    .enable      (datagram_hit | datagrams_clear),
+    .enable      ((datagram_hit & ~datagram_full) | datagrams_clear),
     .reset       (reset),
     .test_enable (scan_en),
     .gated_clk   (datagram_clk)
--- a/tb/fre_xcheck_tb.sv
+++ b/tb/fre_xcheck_tb.sv
@@ -105,6 +105,15 @@
     u_master.access(0, REG_ID, 0, value, done);
     if (!done || value !== BLOCK_ID)
       fail($sformatf("ID read 0x%08h after reset, expected 0x%08h", value, BLOCK_ID));
+
+    // the eleven statistics counters: DROPS for causes 1 to 9, FRAGMENTS and DATAGRAMS
+    for (int counter = 0; counter < 11; counter++) begin
+      logic [11:0] address;
+      address = counter < 9 ? 12'h020 + 12'(4 * counter) : 12'h060 + 12'(4 * (counter - 9));
+      u_master.access(0, address, 0, value, done);
+      if (!done || value !== 32'd0)
+        fail($sformatf("counter at 0x%03h read 0x%08h after reset, expected 0", address, value));
+    end
     repeat (CHECK_CYCLES) @(negedge clk);
     $display("control outputs known for %0d cycles after reset", CHECK_CYCLES);
     $display("BENCH PASS");
