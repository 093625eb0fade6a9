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
--- a/tb/fre_saturation_tb.sv
+++ b/tb/fre_saturation_tb.sv
@@ -10,7 +10,7 @@
   localparam realtime RESET_LENGTH = 40.0;
   localparam realtime ACK_SEEN_AFTER_RESET = 25.0 + REG_PERIOD / 2.0;
   localparam realtime PRELOAD_STEP = 0.001;
-  localparam realtime WATCHDOG = 60000.0;
+  localparam realtime WATCHDOG = 200000.0;
   localparam int SETTLE_CYCLES = 64;
   localparam int READY_CYCLES = 2000;
 
@@ -33,6 +33,7 @@
   localparam logic [11:0] REG_TIMEOUT = 12'h008;
   localparam logic [11:0] REG_TICK = 12'h00C;
   localparam logic [11:0] REG_WATERMARK = 12'h014;
+  localparam logic [11:0] REG_STATUS = 12'h018;
   localparam logic [11:0] REG_QUOTA_LIMIT = 12'h100;
 
   // traffic
@@ -41,10 +42,18 @@
   localparam int TICK_CYCLES = 256;
   localparam int TIMEOUT_TICKS = 2;
   localparam int TIMEOUT_WAIT = (TIMEOUT_TICKS + 1) * TICK_CYCLES + 128;
+  localparam int HELD_LENGTH = 40;
+  localparam int HELD_WAIT = TIMEOUT_TICKS * TICK_CYCLES + 128 + 32;
+
+  // 256 unreserved pages, no open datagram and no full counter
+  localparam logic [31:0] STATUS_RESET = 32'h0000_0100;
 
   // sweeps of a register access against a count, in clk cycles
   localparam int FIRST_OFFSET = -12;
   localparam int SWEEP_OFFSETS = 18;
+  localparam int SEARCH_FIRST = -40;
+  localparam int SEARCH_LAST = 8;
+  localparam int NARROW_OFFSETS = 4;
 
   string counter_names[COUNTERS] = '{"overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout",
                                      "pressure", "FRAGMENTS", "DATAGRAMS"};
@@ -83,6 +92,9 @@
   bit checking = 0;
   bit core_blocked = 0;
 
+  // the counters that the bench knows to stand at 0xFFFFFFFF, which set STATUS bit 24
+  bit at_full[COUNTERS];
+
   fre dut (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -202,6 +214,7 @@
       DATAGRAMS: `PRELOAD(datagram_count)
       default: fail($sformatf("no counter %0d", counter));
     endcase
+    at_full[counter] = value == FULL;
   endtask
 
   // register port
@@ -231,6 +244,32 @@
     read_counter(counter, value);
     if (value !== expected)
       fail($sformatf("%s read 0x%08h %s, expected 0x%08h", counter_names[counter], value, when, expected));
+    at_full[counter] = expected == FULL;
+  endtask
+
+  function automatic bit any_full();
+    for (int counter = 0; counter < COUNTERS; counter++)
+      if (at_full[counter])
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic read_status(output logic [31:0] value);
+    access(0, REG_STATUS, 0, value);
+  endtask
+
+  task automatic check_status(input logic [31:0] value, input bit full, input string when);
+    if (value[31:24] !== {7'd0, full})
+      fail($sformatf("STATUS read 0x%08h %s, expected bits 31:24 at 0x%02h", value, when, {7'd0, full}));
+  endtask
+
+  // bits 23:0 must keep the value read before the counts
+  task automatic expect_status(input logic [23:0] others, input string when);
+    logic [31:0] value;
+    read_status(value);
+    check_status(value, any_full(), when);
+    if (value[23:0] !== others)
+      fail($sformatf("STATUS read 0x%08h %s, expected bits 23:0 at 0x%06h", value, when, others));
   endtask
 
   task automatic settle(input int cycles = SETTLE_CYCLES);
@@ -259,19 +298,24 @@
     end
   endtask
 
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
   // words change on a falling clk edge, and a fragment that follows another starts in the next cycle
   realtime aligned_at = -1.0;
 
-  // payload from in_offset in 8-byte units, after a 20-byte IPv4 header word where asked
+  // payload from in_offset in 8-byte units, after a 20-byte IPv4 header word where asked; words
+  // from_word up to, not including, to_word (-1 for the last)
   task automatic send(input logic [47:0] key, input logic [5:0] class_id, input int offset, input int length,
-                      input bit more, input bit header = 0);
+                      input bit more, input bit header = 0, input int from_word = 0, input int to_word = -1);
     int payload_words;
     int words;
     payload_words = (length + 31) / 32;
     words = payload_words + header;
     if ($realtime != aligned_at)
       @(negedge clk);
-    for (int index = 0; index < words; index++) begin
+    for (int index = from_word; index < (to_word < 0 ? words : to_word); index++) begin
       in_valid = 1;
       in_first = index == 0;
       in_last = index == words - 1;
@@ -301,6 +345,21 @@
     aligned_at = $realtime;
   endtask
 
+  // A timeout count depends on the tick and the scan, not on the input. The datagram's first
+  // fragment is therefore held after its first word until the datagram has expired, because the
+  // reclaim waits for a fragment in flight, and the count then follows the last word.
+  logic [47:0] held_key;
+  longint held_ps;
+  bit held = 0;
+
+  task automatic hold_timeout();
+    held_key = new_key(any_set());
+    send(held_key, 0, 1, HELD_LENGTH, 1, 0, 0, 1);
+    held_ps = now_ps();
+    held = 1;
+    settle(HELD_WAIT);
+  endtask
+
   // one count of a counter, once its cause has been set up
   task automatic provoke(input int counter);
     logic [47:0] key;
@@ -315,7 +374,14 @@
       end
       SIZE: send(key, 0, 1151, 16, 1);
       QUOTA: send(key, QUOTA_CLASS, 1, 8, 1);
-      CAP, SET_FULL, TIMEOUT, PRESSURE: send(key, 0, 1, 8, 1);
+      CAP, SET_FULL, PRESSURE: send(key, 0, 1, 8, 1);
+      TIMEOUT: begin
+        if (held)
+          send(held_key, 0, 1, HELD_LENGTH, 1, 0, 1);
+        else
+          send(key, 0, 1, 8, 1);
+        held = 0;
+      end
       POOL: send(key, 3, 1, 96, 1);
       DATAGRAMS: begin
         sent = datagrams_out;
@@ -337,16 +403,28 @@
     settle(counter == TIMEOUT ? TIMEOUT_WAIT : SETTLE_CYCLES);
   endtask
 
+  // STATUS bit 24 follows the counter when no other counter is full, and stays 1 when one is
   task automatic saturate(input int counter);
+    logic [31:0] status;
+    bit [2:0] full_seen;
+    string name;
+    name = counter_names[counter];
     preload(counter, FULL - 2);
+    read_status(status);
+    check_status(status, any_full(), {"with ", name, " at 0xfffffffd"});
+    full_seen[2] = status[24];
     provoke_counts(counter, 1);
     expect_counter(counter, FULL - 1, "after one count from 0xfffffffd");
+    expect_status(status[23:0], {"with ", name, " at 0xfffffffe"});
+    full_seen[1] = any_full();
     provoke_counts(counter, 1);
     expect_counter(counter, FULL, "after two counts from 0xfffffffd");
+    expect_status(status[23:0], {"with ", name, " at 0xffffffff"});
+    full_seen[0] = any_full();
     provoke_counts(counter, 2);
     expect_counter(counter, FULL, "after two more counts at 0xffffffff");
-    $display("saturate %s: 0xfffffffd, then 0xfffffffe and 0xffffffff after one and two counts, 0xffffffff after two more",
-             counter_names[counter]);
+    $display("saturate %s: 0xfffffffd, then 0xfffffffe and 0xffffffff after one and two counts, 0xffffffff after two more; STATUS bit 24 %0d, %0d and %0d at the first three",
+             name, full_seen[2], full_seen[1], full_seen[0]);
   endtask
 
   // four open datagrams in one set
@@ -385,22 +463,26 @@
   // the request is raised on a falling reg_clk edge, and the first word of the fragments is taken
   // offset clk cycles after the first rising clk edge that follows the reg_clk edge sampling the
   // request. The access and the counts then meet in the same cycles whatever the phase of the
-  // two clocks, and each offset moves the counts by exactly one cycle.
-  function automatic longint now_ps();
-    return longint'($realtime * 1000.0);
-  endfunction
-
-  task automatic meet(input bit write, input int target, input int offset, input int first, input int second,
-                      output logic [31:0] result);
+  // two clocks, and each offset moves the counts by exactly one cycle. Where the fragments must
+  // start before the request would go out, the request waits more reg_clk cycles. The lookup
+  // alternates its slots from the last descriptor taken, so the last word of a held fragment is
+  // also sent an even number of cycles after its first.
+  task automatic meet(input bit write, input logic [11:0] address, input int offset, input int first,
+                      input int second, output logic [31:0] result);
     longint sample_ps;
     longint launch_ps;
+    int lead;
     @(negedge reg_clk);
-    sample_ps = now_ps() + longint'(2.5 * REG_PERIOD * 1000.0);
-    launch_ps = PERIOD_PS * ((sample_ps - PERIOD_PS / 2) / PERIOD_PS + 1 + offset);
+    lead = 1;
+    do begin
+      lead++;
+      sample_ps = now_ps() + longint'((lead + 0.5) * REG_PERIOD * 1000.0);
+      launch_ps = PERIOD_PS * ((sample_ps - PERIOD_PS / 2) / PERIOD_PS + 1 + offset);
+    end while (launch_ps - PERIOD_PS / 4 <= now_ps() || (first == TIMEOUT && held && (launch_ps - held_ps) / PERIOD_PS % 2));
     fork
       begin
-        repeat (2) @(negedge reg_clk);
-        access(write, counter_address(target), 0, result);
+        repeat (lead) @(negedge reg_clk);
+        access(write, address, 0, result);
       end
       begin
         #((launch_ps - PERIOD_PS / 4 - now_ps()) / 1000.0);
@@ -413,27 +495,142 @@
     join
   endtask
 
-  function automatic string offsets_of(input bit outcome[SWEEP_OFFSETS], input bit which);
+  function automatic string offsets_of(input bit outcome[], input int first, input bit which);
     string text;
     int from;
     text = "";
     from = -1;
-    for (int index = 0; index <= SWEEP_OFFSETS; index++) begin
-      if (index < SWEEP_OFFSETS && outcome[index] == which) begin
+    for (int index = 0; index <= outcome.size(); index++) begin
+      if (index < outcome.size() && outcome[index] == which) begin
         if (from < 0)
           from = index;
       end else if (from >= 0) begin
-        text = {text, text == "" ? "" : ", ", from == index - 1 ? $sformatf("%0d", FIRST_OFFSET + from)
-                                                               : $sformatf("%0d to %0d", FIRST_OFFSET + from, FIRST_OFFSET + index - 1)};
+        text = {text, text == "" ? "" : ", ", from == index - 1 ? $sformatf("%0d", first + from)
+                                                               : $sformatf("%0d to %0d", first + from, first + index - 1)};
         from = -1;
       end
     end
     return text == "" ? "none" : text;
   endfunction
 
+  // reads of a counter as it fills, by offset
+  logic [31:0] fill_reads[int];
+
+  // one count from 0xFFFFFFFE met by a read of the counter or of STATUS
+  task automatic read_as_filling(input int counter, input int offset, input bit status, output logic [31:0] value);
+    preload(counter, FULL - 1);
+    if (counter == TIMEOUT)
+      hold_timeout();
+    meet(0, status ? REG_STATUS : counter_address(counter), offset, counter, -1, value);
+    settle();
+    if (!status) begin
+      if (value !== FULL - 1 && value !== FULL)
+        fail($sformatf("%s read 0x%08h as it filled (offset %0d), expected 0xfffffffe or 0xffffffff",
+                       counter_names[counter], value, offset));
+      expect_counter(counter, FULL, $sformatf("after a read as it filled (offset %0d)", offset));
+      fill_reads[offset] = value;
+    end
+  endtask
+
+  // the last offset at which a read still sees the fill, by bisection, since a later launch never
+  // moves the count earlier
+  task automatic find_fill(input int counter, output int last_full);
+    int low;
+    int high;
+    int middle;
+    logic [31:0] value;
+    low = SEARCH_FIRST;
+    high = SEARCH_LAST;
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      read_as_filling(counter, middle, 0, value);
+      if (value === FULL)
+        low = middle;
+      else
+        high = middle;
+    end
+    last_full = low;
+  endtask
+
+  // Each offset is run twice from the same state, once reading the counter and once STATUS, so
+  // both reads fall in the same cycle against the count, and bit 24 must be 1 exactly where the
+  // counter read gives 0xFFFFFFFF. Returns the last offset that gives 0xFFFFFFFF.
+  task automatic sweep_read(input int counter, input int first, input int offsets, output int last_full);
+    logic [31:0] value;
+    bit outcome[];
+    string name;
+    name = counter_names[counter];
+    outcome = new[offsets];
+    last_full = first - 1;
+    for (int index = 0; index < offsets; index++) begin
+      if (!fill_reads.exists(first + index))
+        read_as_filling(counter, first + index, 0, value);
+      outcome[index] = fill_reads[first + index] === FULL;
+      if (outcome[index])
+        last_full = first + index;
+      read_as_filling(counter, first + index, 1, value);
+      check_status(value, outcome[index], $sformatf("as %s filled (offset %0d), where %s read 0x%08h", name,
+                                                    first + index, name, fill_reads[first + index]));
+    end
+    if (offsets_of(outcome, first, 0) == "none" || offsets_of(outcome, first, 1) == "none")
+      fail($sformatf("the reads as %s filled all fell on one side of the count", name));
+    $display("read as %s filled: 0xfffffffe at offsets %s, 0xffffffff at %s, STATUS bit 24 alike", name,
+             offsets_of(outcome, first, 0), offsets_of(outcome, first, 1));
+    fill_reads.delete();
+  endtask
+
+  // a clear in the cycle of a count at 0xFFFFFFFF; returns the first offset that leaves 1
+  task automatic sweep_clear(input int counter, input int first, input int offsets, output int first_one);
+    logic [31:0] value;
+    bit outcome[];
+    string name;
+    name = counter_names[counter];
+    outcome = new[offsets];
+    first_one = first + offsets;
+    for (int index = 0; index < offsets; index++) begin
+      preload(counter, FULL);
+      if (counter == TIMEOUT)
+        hold_timeout();
+      meet(1, counter_address(counter), first + index, counter, -1, value);
+      settle();
+      read_counter(counter, value);
+      if (value !== 0 && value !== 1)
+        fail($sformatf("%s read 0x%08h after a clear met its count at 0xffffffff (offset %0d), expected 0 or 1",
+                       name, value, first + index));
+      outcome[index] = value === 1;
+      if (outcome[index] && first_one == first + offsets)
+        first_one = first + index;
+    end
+    at_full[counter] = 0;
+    if (offsets_of(outcome, first, 0) == "none" || offsets_of(outcome, first, 1) == "none")
+      fail($sformatf("the clears of the full %s counter all fell on one side of its count", name));
+    read_status(value);
+    check_status(value, 0, {"after the clears of ", name});
+    $display("clear as %s counted at 0xffffffff: 0 at offsets %s, 1 at %s, then STATUS bit 24 0", name,
+             offsets_of(outcome, first, 0), offsets_of(outcome, first, 1));
+  endtask
+
+  // Only the offsets next to a change put the access in the cycle of the count. The counters of one
+  // kind (the nine drop counters, which share an incrementer, or FRAGMENTS and DATAGRAMS) differ
+  // only in the latency from the fragments to the count, so FRAGMENTS and size are swept over all
+  // SWEEP_OFFSETS offsets and every other counter over two offsets either side of each change. Its
+  // read change is found by search, and its clear window is placed by the distance between the
+  // read and clear changes that the full sweep of its kind found.
+  int clear_shift[2];
+
+  task automatic sweep_narrow(input int counter);
+    int last_full;
+    int first_one;
+    find_fill(counter, last_full);
+    sweep_read(counter, last_full - NARROW_OFFSETS / 2 + 1, NARROW_OFFSETS, last_full);
+    sweep_clear(counter, last_full + clear_shift[counter >= FRAGMENTS] - NARROW_OFFSETS / 2, NARROW_OFFSETS,
+                first_one);
+  endtask
+
   initial begin
     logic [31:0] value;
-    bit outcome[SWEEP_OFFSETS];
+    logic [31:0] status;
+    int last_full;
     int first_one;
 
     #(RESET_LENGTH);
@@ -445,6 +642,9 @@
     access(0, REG_ID, 0, value);
     if (value !== BLOCK_ID)
       fail($sformatf("ID read 0x%08h, expected 0x%08h", value, BLOCK_ID));
+    read_status(value);
+    if (value !== STATUS_RESET)
+      fail($sformatf("STATUS read 0x%08h after reset, expected 0x%08h", value, STATUS_RESET));
 
     // no timeout or pressure reclaim unless a test asks for it
     write_register(REG_CONTROL, 0);
@@ -486,11 +686,17 @@
     expect_counter(PRESSURE, FULL, "after two more reclaims at 0xffffffff");
     write_register(REG_WATERMARK, 16);
     write_register(REG_CONTROL, 0);
+    read_status(value);
+    check_status(value, 1, "with pressure at 0xffffffff");
     $display("saturate pressure: 0xfffffffd, then 0xfffffffe and 0xffffffff after one and two reclaims, 0xffffffff after two more");
 
     fill_set();
     saturate(SET_FULL);
 
+    // STATUS ignores a write, which clears no counter
+    read_status(status);
+    write_register(REG_STATUS, 0);
+    expect_status(status[23:0], "after a write of 0 to STATUS");
     for (int counter = 0; counter < COUNTERS; counter++)
       expect_counter(counter, FULL, "before the core reset");
 
@@ -503,7 +709,11 @@
     access(0, REG_CONTROL, 0, value);
     if (value !== CONTROL_RESET)
       fail($sformatf("CONTROL read 0x%08h after a core reset, expected 0x%08h", value, CONTROL_RESET));
-    $display("core reset: the eleven full counters read 0, FRAGMENTS first in the first reg_clk cycle after the reset");
+    read_status(value);
+    if (value !== STATUS_RESET)
+      fail($sformatf("STATUS read 0x%08h after a core reset, expected 0x%08h", value, STATUS_RESET));
+    $display("core reset: the eleven full counters read 0, FRAGMENTS first in the first reg_clk cycle after the reset, and STATUS 0x%08h",
+             STATUS_RESET);
     wait_ready();
     write_register(REG_CONTROL, 0);
 
@@ -514,56 +724,47 @@
       preload(counter, FULL - 1);
       provoke_counts(counter, 1);
       expect_counter(counter, FULL, "after one count from 0xfffffffe");
+      read_status(status);
+      check_status(status, 1, {"with ", counter_names[counter], " at 0xffffffff"});
       write_register(counter_address(counter), 32'h1234_5678);
       expect_counter(counter, 0, "after a write at 0xffffffff");
+      expect_status(status[23:0], {"after a clear of ", counter_names[counter]});
       provoke_counts(counter, 1);
       expect_counter(counter, 1, "after one count from a clear");
-      $display("clear %s: a write at 0xffffffff gave 0, then one count 1", counter_names[counter]);
+      $display("clear %s: a write at 0xffffffff gave 0 and STATUS bit 24 0, then one count 1", counter_names[counter]);
     end
 
-    // a read in the cycle of the count that fills FRAGMENTS
-    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
-      preload(FRAGMENTS, FULL - 1);
-      meet(0, FRAGMENTS, FIRST_OFFSET + index, FRAGMENTS, -1, value);
-      if (value !== FULL - 1 && value !== FULL)
-        fail($sformatf("FRAGMENTS read 0x%08h as it filled (offset %0d), expected 0xfffffffe or 0xffffffff",
-                       value, FIRST_OFFSET + index));
-      outcome[index] = value === FULL;
-      settle();
-      expect_counter(FRAGMENTS, FULL, $sformatf("after a read as it filled (offset %0d)", FIRST_OFFSET + index));
-    end
-    if (offsets_of(outcome, 0) == "none" || offsets_of(outcome, 1) == "none")
-      fail("the reads as FRAGMENTS filled all fell on one side of the count");
-    $display("read as FRAGMENTS filled: 0xfffffffe at offsets %s, 0xffffffff at %s", offsets_of(outcome, 0),
-             offsets_of(outcome, 1));
-
-    // a clear in the cycle of a count at 0xFFFFFFFF
-    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
-      preload(SIZE, FULL - 1);
-      provoke_counts(SIZE, 1);
-      meet(1, SIZE, FIRST_OFFSET + index, SIZE, -1, value);
-      settle();
-      read_counter(SIZE, value);
-      if (value !== 0 && value !== 1)
-        fail($sformatf("size read 0x%08h after a clear met its count at 0xffffffff (offset %0d), expected 0 or 1",
-                       value, FIRST_OFFSET + index));
-      outcome[index] = value === 1;
-    end
-    first_one = -1;
-    for (int index = SWEEP_OFFSETS - 1; index >= 0; index--)
-      if (outcome[index])
-        first_one = index;
-    if (offsets_of(outcome, 0) == "none" || first_one < 0)
-      fail("the clears of the full size counter all fell on one side of its count");
-    $display("clear as size counted at 0xffffffff: 0 at offsets %s, 1 at %s", offsets_of(outcome, 0),
-             offsets_of(outcome, 1));
+    // two full counters, cleared one at a time
+    preload(SIZE, FULL - 1);
+    preload(DATAGRAMS, FULL - 1);
+    provoke_counts(SIZE, 1);
+    provoke_counts(DATAGRAMS, 1);
+    expect_counter(SIZE, FULL, "after one count from 0xfffffffe");
+    expect_counter(DATAGRAMS, FULL, "after one count from 0xfffffffe");
+    read_status(status);
+    check_status(status, 1, "with size and DATAGRAMS at 0xffffffff");
+    write_register(counter_address(SIZE), 0);
+    expect_counter(SIZE, 0, "after a write at 0xffffffff");
+    expect_status(status[23:0], "after a clear of size with DATAGRAMS at 0xffffffff");
+    write_register(counter_address(DATAGRAMS), 0);
+    expect_counter(DATAGRAMS, 0, "after a write at 0xffffffff");
+    expect_status(status[23:0], "after a clear of DATAGRAMS, the last full counter");
+    $display("clear of two full counters: STATUS bit 24 1 after the first clear, 0 after the second");
+
+    // full sweeps of one counter of each kind
+    sweep_read(FRAGMENTS, FIRST_OFFSET, SWEEP_OFFSETS, last_full);
+    sweep_clear(FRAGMENTS, FIRST_OFFSET, SWEEP_OFFSETS, first_one);
+    clear_shift[1] = first_one - last_full;
+    sweep_read(SIZE, FIRST_OFFSET, SWEEP_OFFSETS, last_full);
+    sweep_clear(SIZE, FIRST_OFFSET, SWEEP_OFFSETS, first_one);
+    clear_shift[0] = first_one - last_full;
 
     // size at 0xFFFFFFFF and overlap below it drop back to back while holes is cleared
     // the clear meets the size drop where the sweep above changed from 0 to 1, and the overlap drop,
     // one fragment slot later, up to two offsets lower, so the window must reach three below it
-    if (first_one < 3)
+    if (first_one - FIRST_OFFSET < 3)
       fail($sformatf("the clear met the size count at offset %0d, too close to the first offset %0d",
-                     FIRST_OFFSET + first_one, FIRST_OFFSET));
+                     first_one, FIRST_OFFSET));
     for (int index = 0; index < SWEEP_OFFSETS; index++) begin
       string when;
       when = $sformatf("(offset %0d)", FIRST_OFFSET + index);
@@ -571,7 +772,7 @@
       preload(OVERLAP, FULL - 3);
       preload(HOLES, FULL - 2);
       provoke_counts(SIZE, 1);
-      meet(1, HOLES, FIRST_OFFSET + index, SIZE, OVERLAP, value);
+      meet(1, counter_address(HOLES), FIRST_OFFSET + index, SIZE, OVERLAP, value);
       settle();
       expect_counter(SIZE, FULL, {"after a drop at 0xffffffff beside an overlap drop and a clear of holes ", when});
       expect_counter(OVERLAP, FULL - 2, {"after a drop beside a full size counter and a clear of holes ", when});
@@ -579,6 +780,41 @@
     end
     $display("size drop at 0xffffffff, overlap drop from 0xfffffffc and clear of holes at offsets %0d to %0d: 0xffffffff, 0xfffffffd and 0",
              FIRST_OFFSET, FIRST_OFFSET + SWEEP_OFFSETS - 1);
+    write_register(counter_address(SIZE), 0);
+    expect_counter(SIZE, 0, "after a write at 0xffffffff");
+
+    // the other nine counters, each with its cause set up as for the saturation above
+    sweep_narrow(DATAGRAMS);
+    sweep_narrow(OVERLAP);
+    sweep_narrow(HOLES);
+
+    write_register(REG_QUOTA_LIMIT + 12'(4 * QUOTA_CLASS), 0);
+    sweep_narrow(QUOTA);
+    write_register(REG_QUOTA_LIMIT + 12'(4 * QUOTA_CLASS), 256);
+
+    write_register(REG_CAP, 0);
+    sweep_narrow(CAP);
+    write_register(REG_CAP, CAP_RESET);
+
+    write_register(REG_TICK, TICK_CYCLES);
+    write_register(REG_TIMEOUT, TIMEOUT_TICKS);
+    write_register(REG_CONTROL, 1);
+    sweep_narrow(TIMEOUT);
+    write_register(REG_CONTROL, 0);
+
+    fill_pool();
+    sweep_narrow(POOL);
+
+    // the pool's datagrams are reclaimed before the sweep, which then reclaims its own
+    write_register(REG_WATERMARK, 511);
+    write_register(REG_CONTROL, 2);
+    settle(256);
+    sweep_narrow(PRESSURE);
+    write_register(REG_WATERMARK, 16);
+    write_register(REG_CONTROL, 0);
+
+    fill_set();
+    sweep_narrow(SET_FULL);
 
     $display("BENCH PASS");
     $finish;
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
