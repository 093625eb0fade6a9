--- a/model/fre_model.py
+++ b/model/fre_model.py
@@ -26,7 +26,8 @@
 CLASSES = 64
 MAX_BYTES = 9216
 CONTEXTS_LOWEST = 96
-BLOCK_ID = 0x46524501
+# bits 7:0 are the revision: 0x01 in releases 1.3 to 1.5, 0x02 from release 1.6
+BLOCK_ID = 0x46524502
 # statistics counters stop at this value instead of wrapping
 COUNTER_MAX = 0xFFFFFFFF
 
@@ -222,6 +223,11 @@
     def unreleased_class(self, cls):
         return sum(item[0] for item in self.pending if item[1] == cls)
 
+    def counter_full(self):
+        """STATUS bit 24: 1 while some statistics counter stands at COUNTER_MAX."""
+        counts = list(self.drops.values()) + [self.fragments, self.datagrams]
+        return int(any(count >= COUNTER_MAX for count in counts))
+
     def read(self, address):
         address &= 0xFFC
         settled = not (self.pending or self.unreleased_contexts or self.unsent
@@ -233,7 +239,7 @@
         if address == REG_STATUS:
             if not settled:
                 raise Ambiguous("STATUS read before a drain")
-            return (PAGES - self.reserved) | (len(self.open) << 16)
+            return (PAGES - self.reserved) | (len(self.open) << 16) | (self.counter_full() << 24)
         if REG_DROPS <= address < REG_DROPS + 4 * len(CAUSES):
             return min(self.drops[CAUSES[(address - REG_DROPS) // 4]], COUNTER_MAX)
         if address == REG_FRAGMENTS:
--- a/rtl/fre_regs.sv
+++ b/rtl/fre_regs.sv
@@ -39,7 +39,8 @@
   input  logic [8:0]  quota_used_read
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4652_4501;
+  // bits 7:0 are the revision: 0x01 in releases 1.3 to 1.5, 0x02 from release 1.6
+  localparam logic [31:0] ID_VALUE = 32'h4652_4502;
   localparam int DROP_COUNTERS = 9;
   localparam logic [9:0] DROPS_WORD = 10'h008;
 
@@ -71,6 +72,8 @@
   logic [31:0] datagram_count;
   logic       fragment_full;
   logic       datagram_full;
+  logic [DROP_COUNTERS-1:0] drop_full;
+  logic       counter_full;
 
   logic timeout_clk;
   logic tick_clk;
@@ -237,6 +240,7 @@
     logic        full;
 
     assign full = &count;
+    assign drop_full[i] = full;
 
     fre_clock_gate u_gate (
       .clk         (clk),
@@ -263,6 +267,9 @@
   assign fragment_full = &fragment_count;
   assign datagram_full = &datagram_count;
 
+  // STATUS bit 24: some counter stands at 0xFFFFFFFF
+  assign counter_full = |drop_full | fragment_full | datagram_full;
+
   fre_clock_gate u_fragment_gate (
     .clk         (clk),
     .enable      ((fragment_hit & ~fragment_full) | fragments_clear),
@@ -308,7 +315,7 @@
     read_value = read_value | ({32{word == 10'h003}} & {8'd0, tick_cycles});
     read_value = read_value | ({32{word == 10'h004}} & {23'd0, cap_pages});
     read_value = read_value | ({32{word == 10'h005}} & {23'd0, watermark_pages});
-    read_value = read_value | ({32{word == 10'h006}} & {8'd0, open_datagrams, 7'd0, unreserved_pages});
+    read_value = read_value | ({32{word == 10'h006}} & {7'd0, counter_full, open_datagrams, 7'd0, unreserved_pages});
     for (int i = 0; i < DROP_COUNTERS; i++) begin
       read_value = read_value | ({32{word == DROPS_WORD + 10'(i)}} & drop_count[i]);
     end
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -945,15 +945,19 @@
 
   initial begin
     int seed;
+    string cases;
     seed = 1;
+    // the case files of a patched copy, written by its own model, lie in the copy's folder
+    cases = "tests/cases/";
     if (!$value$plusargs("test=%s", test))
       fail("no +test=NAME given");
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases));
     trace = $test$plusargs("trace");
     random_state = seed;
     u_monitor.random_state = 32'h5bd1e995 ^ seed;
-    load({"tests/cases/", test, ".txt"});
-    u_monitor.load({"tests/cases/", test, ".txt"});
+    load({cases, test, ".txt"});
+    u_monitor.load({cases, test, ".txt"});
 
     // both resets from the start state
     #(start_ns);
--- a/tb/fre_tb_pkg.sv
+++ b/tb/fre_tb_pkg.sv
@@ -3,7 +3,7 @@
   localparam logic [11:0] REG_ID        = 12'h000;
   localparam logic [11:0] REG_CONTROL   = 12'h004;
   localparam logic [11:0] REG_CAP       = 12'h010;
-  localparam logic [31:0] BLOCK_ID      = 32'h46524501;
+  localparam logic [31:0] BLOCK_ID      = 32'h46524502;
   localparam logic [31:0] CONTROL_RESET = 32'h3;
   localparam logic [31:0] CAP_RESET     = 32'd145;
 
--- a/tb/fre_xcheck_tb.sv
+++ b/tb/fre_xcheck_tb.sv
@@ -114,6 +114,11 @@
       if (!done || value !== 32'd0)
         fail($sformatf("counter at 0x%03h read 0x%08h after reset, expected 0", address, value));
     end
+
+    // STATUS bit 24, counter_full, with every counter at 0
+    u_master.access(0, 12'h018, 0, value, done);
+    if (!done || value[24] !== 1'b0)
+      fail($sformatf("STATUS read 0x%08h after reset, expected bit 24 at 0", value));
     repeat (CHECK_CYCLES) @(negedge clk);
     $display("control outputs known for %0d cycles after reset", CHECK_CYCLES);
     $display("BENCH PASS");
