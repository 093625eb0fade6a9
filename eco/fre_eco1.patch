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
--- /dev/null
+++ b/tb/fre_saturation_tb.sv
@@ -0,0 +1,587 @@
+`timescale 1ns / 1ps
+
+module fre_saturation_tb;
+  import fre_tb_pkg::*;
+
+  localparam longint PERIOD_PS = 1176;
+  localparam realtime PERIOD = PERIOD_PS / 1000.0;
+  localparam realtime REG_PERIOD = 10.0;
+  localparam realtime REG_PHASE = 3.3;
+  localparam realtime RESET_LENGTH = 40.0;
+  localparam realtime ACK_SEEN_AFTER_RESET = 25.0 + REG_PERIOD / 2.0;
+  localparam realtime PRELOAD_STEP = 0.001;
+  localparam realtime WATCHDOG = 60000.0;
+  localparam int SETTLE_CYCLES = 64;
+  localparam int READY_CYCLES = 2000;
+
+  localparam logic [31:0] FULL = 32'hFFFF_FFFF;
+
+  // counters: the nine drop causes in register order, then FRAGMENTS and DATAGRAMS
+  localparam int OVERLAP = 0;
+  localparam int HOLES = 1;
+  localparam int SIZE = 2;
+  localparam int QUOTA = 3;
+  localparam int CAP = 4;
+  localparam int SET_FULL = 5;
+  localparam int POOL = 6;
+  localparam int TIMEOUT = 7;
+  localparam int PRESSURE = 8;
+  localparam int FRAGMENTS = 9;
+  localparam int DATAGRAMS = 10;
+  localparam int COUNTERS = 11;
+
+  localparam logic [11:0] REG_TIMEOUT = 12'h008;
+  localparam logic [11:0] REG_TICK = 12'h00C;
+  localparam logic [11:0] REG_WATERMARK = 12'h014;
+  localparam logic [11:0] REG_QUOTA_LIMIT = 12'h100;
+
+  // traffic
+  localparam logic [5:0] FULL_SET = 6'd9;
+  localparam logic [5:0] QUOTA_CLASS = 6'd5;
+  localparam int TICK_CYCLES = 256;
+  localparam int TIMEOUT_TICKS = 2;
+  localparam int TIMEOUT_WAIT = (TIMEOUT_TICKS + 1) * TICK_CYCLES + 128;
+
+  // sweeps of a register access against a count, in clk cycles
+  localparam int FIRST_OFFSET = -12;
+  localparam int SWEEP_OFFSETS = 18;
+
+  string counter_names[COUNTERS] = '{"overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout",
+                                     "pressure", "FRAGMENTS", "DATAGRAMS"};
+
+  logic clk = 0;
+  logic reg_clk = 0;
+  logic rst_n = 0;
+  logic reg_rst_n = 0;
+
+  logic         in_valid = 0;
+  logic         in_ready;
+  logic [255:0] in_data = '0;
+  logic         in_first = 0;
+  logic         in_last = 0;
+  logic         in_hdr = 0;
+  logic [5:0]   in_bytes = '0;
+  logic [47:0]  in_key = '0;
+  logic [5:0]   in_class = '0;
+  logic [12:0]  in_offset = '0;
+  logic [13:0]  in_length = '0;
+  logic         in_more = 0;
+  logic         out_valid;
+  logic [255:0] out_data;
+  logic         out_first;
+  logic         out_last;
+  logic         out_hdr;
+  logic [5:0]   out_bytes;
+  logic [5:0]   out_class;
+  logic         reg_req;
+  logic         reg_ack;
+  logic         reg_write;
+  logic [11:0]  reg_addr;
+  logic [31:0]  reg_wdata;
+  logic [31:0]  reg_rdata;
+  logic [15:0]  scan_out;
+  bit checking = 0;
+  bit core_blocked = 0;
+
+  fre dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .in_valid    (in_valid),
+    .in_ready    (in_ready),
+    .in_data     (in_data),
+    .in_first    (in_first),
+    .in_last     (in_last),
+    .in_hdr      (in_hdr),
+    .in_bytes    (in_bytes),
+    .in_key      (in_key),
+    .in_class    (in_class),
+    .in_offset   (in_offset),
+    .in_length   (in_length),
+    .in_more     (in_more),
+    .in_ipv6     (1'b0),
+    .in_next_hdr (8'd0),
+    .out_valid   (out_valid),
+    .out_ready   (1'b1),
+    .out_data    (out_data),
+    .out_first   (out_first),
+    .out_last    (out_last),
+    .out_hdr     (out_hdr),
+    .out_bytes   (out_bytes),
+    .out_class   (out_class),
+    .reg_clk     (reg_clk),
+    .reg_rst_n   (reg_rst_n),
+    .reg_req     (reg_req),
+    .reg_ack     (reg_ack),
+    .reg_write   (reg_write),
+    .reg_addr    (reg_addr),
+    .reg_wdata   (reg_wdata),
+    .reg_rdata   (reg_rdata),
+    .scan_en     (1'b0),
+    .scan_in     (16'd0),
+    .scan_out    (scan_out)
+  );
+
+  fre_tb_reg_master u_master (
+    .reg_clk      (reg_clk),
+    .reg_rst_n    (reg_rst_n),
+    .reg_req      (reg_req),
+    .reg_write    (reg_write),
+    .reg_addr     (reg_addr),
+    .reg_wdata    (reg_wdata),
+    .reg_ack      (reg_ack),
+    .reg_rdata    (reg_rdata),
+    .checking     (checking),
+    .core_blocked (core_blocked)
+  );
+
+  // clocks and watchdog
+  always #(PERIOD / 2.0) clk = ~clk;
+
+  initial begin
+    #(REG_PHASE);
+    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
+  end
+
+  initial begin
+    #(WATCHDOG);
+    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG));
+  end
+
+  int datagrams_out = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && out_valid === 1'b1 && out_last === 1'b1)
+      datagrams_out <= datagrams_out + 1;
+  end
+
+  // counter preload, the only write that does not go through the ports
+  logic [31:0] preload_value;
+
+`ifdef SATURATION_NETLIST
+  // a counter bit is a scan flop with QN alone, whose model keeps its state in a primitive. The
+  // bit's complement is clocked in through the model's internal data and clock nets, and the release
+  // hands both nets back to the cell's inputs while the counter's gated clock is low.
+`define COUNTER_FLOP(register, index) dut.\u_regs.``register``[``index``]$_SDFF_PP0_ .flop
+`define PRELOAD_BIT(register, index) \
+    force `COUNTER_FLOP(register, index).int_fwire_d = ~preload_value[index]; \
+    force `COUNTER_FLOP(register, index).delayed_CLK = 1'b0; \
+    #(PRELOAD_STEP) force `COUNTER_FLOP(register, index).delayed_CLK = 1'b1; \
+    #(PRELOAD_STEP) release `COUNTER_FLOP(register, index).delayed_CLK; \
+    release `COUNTER_FLOP(register, index).int_fwire_d;
+`define PRELOAD(register) begin \
+    `PRELOAD_BIT(register, 0) `PRELOAD_BIT(register, 1) `PRELOAD_BIT(register, 2) `PRELOAD_BIT(register, 3) \
+    `PRELOAD_BIT(register, 4) `PRELOAD_BIT(register, 5) `PRELOAD_BIT(register, 6) `PRELOAD_BIT(register, 7) \
+    `PRELOAD_BIT(register, 8) `PRELOAD_BIT(register, 9) `PRELOAD_BIT(register, 10) `PRELOAD_BIT(register, 11) \
+    `PRELOAD_BIT(register, 12) `PRELOAD_BIT(register, 13) `PRELOAD_BIT(register, 14) `PRELOAD_BIT(register, 15) \
+    `PRELOAD_BIT(register, 16) `PRELOAD_BIT(register, 17) `PRELOAD_BIT(register, 18) `PRELOAD_BIT(register, 19) \
+    `PRELOAD_BIT(register, 20) `PRELOAD_BIT(register, 21) `PRELOAD_BIT(register, 22) `PRELOAD_BIT(register, 23) \
+    `PRELOAD_BIT(register, 24) `PRELOAD_BIT(register, 25) `PRELOAD_BIT(register, 26) `PRELOAD_BIT(register, 27) \
+    `PRELOAD_BIT(register, 28) `PRELOAD_BIT(register, 29) `PRELOAD_BIT(register, 30) `PRELOAD_BIT(register, 31) \
+  end
+`else
+`define PRELOAD(register) begin \
+    force dut.u_regs.register = preload_value; \
+    #(PRELOAD_STEP) release dut.u_regs.register; \
+  end
+`endif
+
+  task automatic preload(input int counter, input logic [31:0] value);
+    @(negedge clk);
+    preload_value = value;
+    case (counter)
+      OVERLAP: `PRELOAD(g_drop[0].count)
+      HOLES: `PRELOAD(g_drop[1].count)
+      SIZE: `PRELOAD(g_drop[2].count)
+      QUOTA: `PRELOAD(g_drop[3].count)
+      CAP: `PRELOAD(g_drop[4].count)
+      SET_FULL: `PRELOAD(g_drop[5].count)
+      POOL: `PRELOAD(g_drop[6].count)
+      TIMEOUT: `PRELOAD(g_drop[7].count)
+      PRESSURE: `PRELOAD(g_drop[8].count)
+      FRAGMENTS: `PRELOAD(fragment_count)
+      DATAGRAMS: `PRELOAD(datagram_count)
+      default: fail($sformatf("no counter %0d", counter));
+    endcase
+  endtask
+
+  // register port
+  function automatic logic [11:0] counter_address(input int counter);
+    return counter < FRAGMENTS ? 12'h020 + 12'(4 * counter) : 12'h060 + 12'(4 * (counter - FRAGMENTS));
+  endfunction
+
+  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                        output logic [31:0] result);
+    bit done;
+    u_master.access(write, address, data, result, done);
+    if (!done)
+      fail($sformatf("%s of 0x%03h was abandoned", write ? "write" : "read", address));
+  endtask
+
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] ignored;
+    access(1, address, data, ignored);
+  endtask
+
+  task automatic read_counter(input int counter, output logic [31:0] value);
+    access(0, counter_address(counter), 0, value);
+  endtask
+
+  task automatic expect_counter(input int counter, input logic [31:0] expected, input string when);
+    logic [31:0] value;
+    read_counter(counter, value);
+    if (value !== expected)
+      fail($sformatf("%s read 0x%08h %s, expected 0x%08h", counter_names[counter], value, when, expected));
+  endtask
+
+  task automatic settle(input int cycles = SETTLE_CYCLES);
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  // fragment input
+  logic [41:0] serial = 42'h100;
+
+  function automatic logic [47:0] new_key(input logic [5:0] set);
+    serial++;
+    return {serial, set};
+  endfunction
+
+  function automatic logic [5:0] any_set();
+    return 6'd16 + 6'(serial % 48);
+  endfunction
+
+  task automatic wait_ready();
+    int cycles;
+    cycles = 0;
+    while (in_ready !== 1'b1) begin
+      @(negedge clk);
+      if (++cycles > READY_CYCLES)
+        fail($sformatf("in_ready low for %0d cycles", cycles));
+    end
+  endtask
+
+  // words change on a falling clk edge, and a fragment that follows another starts in the next cycle
+  realtime aligned_at = -1.0;
+
+  // payload from in_offset in 8-byte units, after a 20-byte IPv4 header word where asked
+  task automatic send(input logic [47:0] key, input logic [5:0] class_id, input int offset, input int length,
+                      input bit more, input bit header = 0);
+    int payload_words;
+    int words;
+    payload_words = (length + 31) / 32;
+    words = payload_words + header;
+    if ($realtime != aligned_at)
+      @(negedge clk);
+    for (int index = 0; index < words; index++) begin
+      in_valid = 1;
+      in_first = index == 0;
+      in_last = index == words - 1;
+      in_hdr = header && index == 0;
+      in_key = key;
+      in_class = class_id;
+      in_offset = 13'(offset);
+      in_length = 14'(length);
+      in_more = more;
+      if (in_hdr) begin
+        in_bytes = 6'd20;
+        in_data = '0;
+        in_data[7:0] = 8'h45;
+        in_data[31:16] = {8'(20 + length), 8'h00};
+        in_data[71:64] = 8'd64;
+        in_data[79:72] = 8'd17;
+      end else begin
+        in_bytes = index == words - 1 ? 6'(length - 32 * (payload_words - 1)) : 6'd32;
+        in_data = {8{32'(serial) ^ 32'(index)}};
+      end
+      wait_ready();
+      @(negedge clk);
+      in_valid = 0;
+      in_first = 0;
+      in_last = 0;
+    end
+    aligned_at = $realtime;
+  endtask
+
+  // one count of a counter, once its cause has been set up
+  task automatic provoke(input int counter);
+    logic [47:0] key;
+    int sent;
+    int cycles;
+    key = new_key(counter == SET_FULL ? FULL_SET : any_set());
+    case (counter)
+      OVERLAP, FRAGMENTS: send(key, 0, 1, 5, 1);
+      HOLES: begin
+        for (int offset = 1; offset <= 7; offset += 2)
+          send(key, 0, offset, 8, 1);
+      end
+      SIZE: send(key, 0, 1151, 16, 1);
+      QUOTA: send(key, QUOTA_CLASS, 1, 8, 1);
+      CAP, SET_FULL, TIMEOUT, PRESSURE: send(key, 0, 1, 8, 1);
+      POOL: send(key, 3, 1, 96, 1);
+      DATAGRAMS: begin
+        sent = datagrams_out;
+        send(key, 0, 0, 8, 0, 1);
+        cycles = 0;
+        while (datagrams_out == sent) begin
+          @(negedge clk);
+          if (++cycles > READY_CYCLES)
+            fail("a complete datagram was not sent");
+        end
+      end
+      default: fail($sformatf("no counter %0d", counter));
+    endcase
+  endtask
+
+  task automatic provoke_counts(input int counter, input int count);
+    repeat (count)
+      provoke(counter);
+    settle(counter == TIMEOUT ? TIMEOUT_WAIT : SETTLE_CYCLES);
+  endtask
+
+  task automatic saturate(input int counter);
+    preload(counter, FULL - 2);
+    provoke_counts(counter, 1);
+    expect_counter(counter, FULL - 1, "after one count from 0xfffffffd");
+    provoke_counts(counter, 1);
+    expect_counter(counter, FULL, "after two counts from 0xfffffffd");
+    provoke_counts(counter, 2);
+    expect_counter(counter, FULL, "after two more counts at 0xffffffff");
+    $display("saturate %s: 0xfffffffd, then 0xfffffffe and 0xffffffff after one and two counts, 0xffffffff after two more",
+             counter_names[counter]);
+  endtask
+
+  // four open datagrams in one set
+  task automatic fill_set();
+    for (int way = 0; way < 4; way++)
+      send(new_key(FULL_SET), 0, 1, 8, 1);
+    settle();
+  endtask
+
+  // open datagrams of 144 and 111 pages, which leave one page unreserved
+  task automatic fill_pool();
+    send(new_key(any_set()), 1, 1, 287 * 32, 1);
+    send(new_key(any_set()), 2, 1, 222 * 32, 1);
+    settle();
+  endtask
+
+  task automatic core_reset();
+    rst_n = 0;
+    fork
+      begin
+        #(ACK_SEEN_AFTER_RESET);
+        if (!rst_n)
+          core_blocked = 1;
+      end
+    join_none
+    #(RESET_LENGTH);
+    rst_n = 1;
+    fork
+      begin
+        repeat (3) @(posedge clk);
+        core_blocked = 0;
+      end
+    join_none
+  endtask
+
+  // the request is raised on a falling reg_clk edge, and the first word of the fragments is taken
+  // offset clk cycles after the first rising clk edge that follows the reg_clk edge sampling the
+  // request. The access and the counts then meet in the same cycles whatever the phase of the
+  // two clocks, and each offset moves the counts by exactly one cycle.
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  task automatic meet(input bit write, input int target, input int offset, input int first, input int second,
+                      output logic [31:0] result);
+    longint sample_ps;
+    longint launch_ps;
+    @(negedge reg_clk);
+    sample_ps = now_ps() + longint'(2.5 * REG_PERIOD * 1000.0);
+    launch_ps = PERIOD_PS * ((sample_ps - PERIOD_PS / 2) / PERIOD_PS + 1 + offset);
+    fork
+      begin
+        repeat (2) @(negedge reg_clk);
+        access(write, counter_address(target), 0, result);
+      end
+      begin
+        #((launch_ps - PERIOD_PS / 4 - now_ps()) / 1000.0);
+        @(negedge clk);
+        aligned_at = $realtime;
+        provoke(first);
+        if (second >= 0)
+          provoke(second);
+      end
+    join
+  endtask
+
+  function automatic string offsets_of(input bit outcome[SWEEP_OFFSETS], input bit which);
+    string text;
+    int from;
+    text = "";
+    from = -1;
+    for (int index = 0; index <= SWEEP_OFFSETS; index++) begin
+      if (index < SWEEP_OFFSETS && outcome[index] == which) begin
+        if (from < 0)
+          from = index;
+      end else if (from >= 0) begin
+        text = {text, text == "" ? "" : ", ", from == index - 1 ? $sformatf("%0d", FIRST_OFFSET + from)
+                                                               : $sformatf("%0d to %0d", FIRST_OFFSET + from, FIRST_OFFSET + index - 1)};
+        from = -1;
+      end
+    end
+    return text == "" ? "none" : text;
+  endfunction
+
+  initial begin
+    logic [31:0] value;
+    bit outcome[SWEEP_OFFSETS];
+    int first_one;
+
+    #(RESET_LENGTH);
+    rst_n = 1;
+    reg_rst_n = 1;
+    @(negedge clk);
+    checking = 1;
+    wait_ready();
+    access(0, REG_ID, 0, value);
+    if (value !== BLOCK_ID)
+      fail($sformatf("ID read 0x%08h, expected 0x%08h", value, BLOCK_ID));
+
+    // no timeout or pressure reclaim unless a test asks for it
+    write_register(REG_CONTROL, 0);
+
+    // every counter up to 0xFFFFFFFF and past it
+    saturate(FRAGMENTS);
+    saturate(DATAGRAMS);
+    saturate(OVERLAP);
+    saturate(HOLES);
+    saturate(SIZE);
+
+    write_register(REG_QUOTA_LIMIT + 12'(4 * QUOTA_CLASS), 0);
+    saturate(QUOTA);
+    write_register(REG_QUOTA_LIMIT + 12'(4 * QUOTA_CLASS), 256);
+
+    write_register(REG_CAP, 0);
+    saturate(CAP);
+    write_register(REG_CAP, CAP_RESET);
+
+    write_register(REG_TICK, TICK_CYCLES);
+    write_register(REG_TIMEOUT, TIMEOUT_TICKS);
+    write_register(REG_CONTROL, 1);
+    saturate(TIMEOUT);
+    write_register(REG_CONTROL, 0);
+
+    fill_pool();
+    saturate(POOL);
+
+    // the pool's two datagrams go first: the oldest below the watermark, the other once it is raised
+    preload(PRESSURE, FULL - 2);
+    write_register(REG_CONTROL, 2);
+    settle(256);
+    expect_counter(PRESSURE, FULL - 1, "after the reclaim of the oldest datagram from 0xfffffffd");
+    write_register(REG_WATERMARK, 511);
+    settle(256);
+    expect_counter(PRESSURE, FULL, "after the reclaim of the second datagram");
+    provoke_counts(PRESSURE, 2);
+    settle(256);
+    expect_counter(PRESSURE, FULL, "after two more reclaims at 0xffffffff");
+    write_register(REG_WATERMARK, 16);
+    write_register(REG_CONTROL, 0);
+    $display("saturate pressure: 0xfffffffd, then 0xfffffffe and 0xffffffff after one and two reclaims, 0xffffffff after two more");
+
+    fill_set();
+    saturate(SET_FULL);
+
+    for (int counter = 0; counter < COUNTERS; counter++)
+      expect_counter(counter, FULL, "before the core reset");
+
+    // core reset of the full counters, and a read in the first reg_clk cycle after it
+    core_reset();
+    @(negedge reg_clk);
+    expect_counter(FRAGMENTS, 0, "in the first access after a core reset");
+    for (int counter = 0; counter < COUNTERS; counter++)
+      expect_counter(counter, 0, "after a core reset");
+    access(0, REG_CONTROL, 0, value);
+    if (value !== CONTROL_RESET)
+      fail($sformatf("CONTROL read 0x%08h after a core reset, expected 0x%08h", value, CONTROL_RESET));
+    $display("core reset: the eleven full counters read 0, FRAGMENTS first in the first reg_clk cycle after the reset");
+    wait_ready();
+    write_register(REG_CONTROL, 0);
+
+    // a write clears a full counter, and the counter counts on from 0
+    for (int pick = 0; pick < 3; pick++) begin
+      int counter;
+      counter = pick == 0 ? SIZE : pick == 1 ? FRAGMENTS : DATAGRAMS;
+      preload(counter, FULL - 1);
+      provoke_counts(counter, 1);
+      expect_counter(counter, FULL, "after one count from 0xfffffffe");
+      write_register(counter_address(counter), 32'h1234_5678);
+      expect_counter(counter, 0, "after a write at 0xffffffff");
+      provoke_counts(counter, 1);
+      expect_counter(counter, 1, "after one count from a clear");
+      $display("clear %s: a write at 0xffffffff gave 0, then one count 1", counter_names[counter]);
+    end
+
+    // a read in the cycle of the count that fills FRAGMENTS
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      preload(FRAGMENTS, FULL - 1);
+      meet(0, FRAGMENTS, FIRST_OFFSET + index, FRAGMENTS, -1, value);
+      if (value !== FULL - 1 && value !== FULL)
+        fail($sformatf("FRAGMENTS read 0x%08h as it filled (offset %0d), expected 0xfffffffe or 0xffffffff",
+                       value, FIRST_OFFSET + index));
+      outcome[index] = value === FULL;
+      settle();
+      expect_counter(FRAGMENTS, FULL, $sformatf("after a read as it filled (offset %0d)", FIRST_OFFSET + index));
+    end
+    if (offsets_of(outcome, 0) == "none" || offsets_of(outcome, 1) == "none")
+      fail("the reads as FRAGMENTS filled all fell on one side of the count");
+    $display("read as FRAGMENTS filled: 0xfffffffe at offsets %s, 0xffffffff at %s", offsets_of(outcome, 0),
+             offsets_of(outcome, 1));
+
+    // a clear in the cycle of a count at 0xFFFFFFFF
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      preload(SIZE, FULL - 1);
+      provoke_counts(SIZE, 1);
+      meet(1, SIZE, FIRST_OFFSET + index, SIZE, -1, value);
+      settle();
+      read_counter(SIZE, value);
+      if (value !== 0 && value !== 1)
+        fail($sformatf("size read 0x%08h after a clear met its count at 0xffffffff (offset %0d), expected 0 or 1",
+                       value, FIRST_OFFSET + index));
+      outcome[index] = value === 1;
+    end
+    first_one = -1;
+    for (int index = SWEEP_OFFSETS - 1; index >= 0; index--)
+      if (outcome[index])
+        first_one = index;
+    if (offsets_of(outcome, 0) == "none" || first_one < 0)
+      fail("the clears of the full size counter all fell on one side of its count");
+    $display("clear as size counted at 0xffffffff: 0 at offsets %s, 1 at %s", offsets_of(outcome, 0),
+             offsets_of(outcome, 1));
+
+    // size at 0xFFFFFFFF and overlap below it drop back to back while holes is cleared
+    // the clear meets the size drop where the sweep above changed from 0 to 1, and the overlap drop,
+    // one fragment slot later, up to two offsets lower, so the window must reach three below it
+    if (first_one < 3)
+      fail($sformatf("the clear met the size count at offset %0d, too close to the first offset %0d",
+                     FIRST_OFFSET + first_one, FIRST_OFFSET));
+    for (int index = 0; index < SWEEP_OFFSETS; index++) begin
+      string when;
+      when = $sformatf("(offset %0d)", FIRST_OFFSET + index);
+      preload(SIZE, FULL - 1);
+      preload(OVERLAP, FULL - 3);
+      preload(HOLES, FULL - 2);
+      provoke_counts(SIZE, 1);
+      meet(1, HOLES, FIRST_OFFSET + index, SIZE, OVERLAP, value);
+      settle();
+      expect_counter(SIZE, FULL, {"after a drop at 0xffffffff beside an overlap drop and a clear of holes ", when});
+      expect_counter(OVERLAP, FULL - 2, {"after a drop beside a full size counter and a clear of holes ", when});
+      expect_counter(HOLES, 0, {"after a clear beside a size and an overlap drop ", when});
+    end
+    $display("size drop at 0xffffffff, overlap drop from 0xfffffffc and clear of holes at offsets %0d to %0d: 0xffffffff, 0xfffffffd and 0",
+             FIRST_OFFSET, FIRST_OFFSET + SWEEP_OFFSETS - 1);
+
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
