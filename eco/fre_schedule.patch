--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,6 +14,11 @@
 # cycles between the first and a later fragment of one datagram in the timeout run
 TIMEOUT_SPAN = 600
 
+# read pipeline of the plan: a word leaves 5 cycles after the read that completes it, the flush word of a
+# datagram 6 cycles after the read of the final word
+WORD_OUT_CYCLES = 5
+FLUSH_OUT_CYCLES = 6
+
 
 class Case:
     """One case file, written while the model follows it."""
@@ -1292,6 +1297,58 @@
     return case.save()
 
 
+def schedule_case():
+    case = Case("schedule", 19, "the cycle of a counter clear beside the traffic, and the datagram behind a flush word")
+    rng = case.rng
+    used = set()
+    case.emit("start 100")
+    case.emit("pace 0 0")
+
+    # edge 0 of the accesses below then finds the register port out of reset
+    case.read(REG_ID)
+
+    case.comment("FRAGMENTS cleared beside two-word fragments at full rate, each clear read back against its clk edge")
+
+    def traffic(count):
+        for _ in range(count):
+            for fragment in datagram(rng, new_key(rng, used), 38, False, 288, [32, 96, 160, 224], header_bytes=20):
+                case.send(fragment, prompt=True)
+
+    for _ in range(6):
+        case.emit(f"beside {REG_FRAGMENTS:03x} 1 0 0 0")
+        traffic(6)
+        case.emit(f"counted {REG_FRAGMENTS:03x}")
+        case.write(REG_FRAGMENTS, 0)
+    case.drain()
+
+    # the datagram behind is complete before the final read of the one ahead, and nothing follows it, so the
+    # writer names no bank. Its first word is read 1 cycle after a final word that leaves one output word,
+    # whose read named that word's bank, and 3 cycles after a flush: the cycle without a read names no bank
+    # on either side, the banks swap, and the word waits a cycle for its bank
+    next_read = {False: 1, True: 3}
+    last_out = {False: WORD_OUT_CYCLES, True: FLUSH_OUT_CYCLES}
+    shapes = [(8, 1, 8), (6, 2, 8), (10, 1, 24), (7, 3, 40), (12, 2, 56), (9, 1, 96), (6, 1, 16), (11, 2, 64)]
+    for flush in (False, True):
+        kind = "two output words" if flush else "one output word"
+        case.comment(f"a final word that leaves {kind}, and a datagram of one fragment right behind it")
+        for index, (full_words, last_words, behind) in enumerate(shapes):
+            # one lane of 8 bytes left from the first fragment takes a final word of four lanes over four
+            first_bytes = 32 * full_words + (8 if flush else 0)
+            total = first_bytes + 32 * last_words
+            ahead = datagram(rng, new_key(rng, used), 20 + index, False, total, [first_bytes], header_bytes=20)
+            last = datagram(rng, new_key(rng, used), 30 + index, index % 2 == 1, behind, [],
+                            header_bytes=20 + 4 * (index % 4))
+            case.emit(f"follow {next_read[flush] + WORD_OUT_CYCLES - last_out[flush]}")
+            for fragment in ahead:
+                case.send(fragment)
+            case.send(last[0], expect="complete")
+            case.drain()
+
+    case.read_counters([38] + list(range(20, 38)))
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
 def sweep_case():
     case = Case("sweep", 15, "both resets at their minimum length from a random start, and in each cycle of a register transfer")
     rng = case.rng
@@ -1334,6 +1391,7 @@
         "ages": ages_case,
         "reverse": reverse_case,
         "long_readout": long_readout_case,
+        "schedule": schedule_case,
     }
     for name in arguments.names or makers:
         path = makers[name]()
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -7,7 +7,7 @@
   typedef enum int {
     CMD_FRAG, CMD_GAP, CMD_PACE, CMD_HOLD, CMD_WRITE, CMD_READ, CMD_DRAIN, CMD_WAIT, CMD_LOOP, CMD_END,
     CMD_WINDOW, CMD_MEASURE, CMD_SPAN, CMD_RESET, CMD_SECTION, CMD_SWEEP, CMD_FINISH, CMD_READOUT, CMD_CUT, CMD_STRAY,
-    CMD_BESIDE, CMD_CLEARED
+    CMD_BESIDE, CMD_CLEARED, CMD_COUNTED, CMD_FOLLOW
   } command_kind_t;
 
   typedef struct packed {
@@ -221,6 +221,14 @@
           void'($sscanf(line, "%s %h", op, field[0]));
           command.kind = CMD_CLEARED;
         end
+        "counted": begin
+          void'($sscanf(line, "%s %h", op, field[0]));
+          command.kind = CMD_COUNTED;
+        end
+        "follow": begin
+          void'($sscanf(line, "%s %d", op, field[0]));
+          command.kind = CMD_FOLLOW;
+        end
         "gap", "hold", "drain", "wait", "span", "pace": begin
           void'($sscanf(line, "%s %d %d", op, field[0], field[1]));
           command.kind = (op == "gap") ? CMD_GAP : (op == "hold") ? CMD_HOLD : (op == "drain") ? CMD_DRAIN :
@@ -271,7 +279,8 @@
         default: ;
       endcase
       if (op inside {"frag", "read", "write", "gap", "hold", "drain", "wait", "span", "pace", "loop", "window", "measure",
-                     "reset", "end", "section", "sweep", "finish", "readout", "cut", "stray", "beside", "cleared"}) begin
+                     "reset", "end", "section", "sweep", "finish", "readout", "cut", "stray", "beside", "cleared",
+                     "counted", "follow"}) begin
         command.key = key;
         command.a = field[0];
         command.b = field[1];
@@ -384,6 +393,8 @@
         if (trace)
           $display("trace: fragment %012h offset %0d accepted at cycle %0d", key, command.b, cycle);
         fragments_in++;
+        if (beside_busy)
+          beside_taken.push_back(cycle + 1);
         if (readouts_open > 0)
           readout_fragments.push_back(cycle);
         if (span_limit > 0) begin
@@ -432,6 +443,19 @@
   longint beside_from = 0;
   longint beside_to = 0;
 
+  // clk edges before the reg_clk edge that first samples a request (edge 0 of the access), and the clk
+  // edge at which each fragment was taken during the last access beside the traffic
+  longint request_edge = 0;
+  bit request_sampled = 0;
+  longint beside_edge = 0;
+  longint beside_taken[$];
+
+  always @(posedge reg_clk) begin
+    if (reg_req === 1'b1 && !request_sampled)
+      request_edge = cycle;
+    request_sampled = reg_req === 1'b1;
+  end
+
   task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] result, input bit beside = 0);
     bit done;
@@ -449,8 +473,10 @@
   task automatic beside_access(input command_t command);
     logic [31:0] value;
     beside_from = fragments_in;
+    beside_taken.delete();
     register_access(command.b[0], command.a[11:0], command.c, value, 1);
     beside_to = fragments_in;
+    beside_edge = request_edge;
     beside_busy = 0;
     if (command.b[0]) begin
       $display("beside: write 0x%08h to 0x%03h while fragments %0d to %0d were taken", command.c, command.a[11:0],
@@ -910,6 +936,29 @@
           $display("cleared: register 0x%03h read %0d, %0d to %0d fragments taken since the clear", command.a[11:0], value,
                    fragments_in - beside_to, fragments_in - beside_from);
         end
+        CMD_COUNTED: begin
+          // the clear of the last access beside the traffic: the access cycle starts 3 or 4 clk edges after
+          // edge 0, so a fragment taken at clk edge 1 or earlier is cleared, one taken at edge 3 or later is
+          // counted after the clear, and one taken at edge 2 may be either
+          longint cleared_surely;
+          longint cleared_maybe;
+          wait (!beside_busy);
+          cleared_surely = beside_from;
+          cleared_maybe = beside_from;
+          foreach (beside_taken[index]) begin
+            cleared_surely += (beside_taken[index] <= beside_edge + 1);
+            cleared_maybe += (beside_taken[index] <= beside_edge + 2);
+          end
+          register_access(0, command.a[11:0], 0, value);
+          @(negedge clk);
+          if (value < fragments_in - cleared_maybe || value > fragments_in - cleared_surely)
+            fail($sformatf("register 0x%03h read %0d after a clear %0d clk edges into the run, expected %0d to %0d (cycle %0d)",
+                           command.a[11:0], value, beside_edge, fragments_in - cleared_maybe,
+                           fragments_in - cleared_surely, cycle));
+          $display("counted: register 0x%03h read %0d, %0d to %0d fragments taken after the clear", command.a[11:0],
+                   value, fragments_in - cleared_maybe, fragments_in - cleared_surely);
+        end
+        CMD_FOLLOW: u_monitor.follow(command.a);
         CMD_MEASURE: measure_name = names[command.g];
         CMD_SPAN: begin
           if (span_limit > 0)
--- a/tb/fre_tb_monitor.sv
+++ b/tb/fre_tb_monitor.sv
@@ -62,6 +62,10 @@
   logic [255:0] held_data = '0;
   logic [8:0] held_flags = '0;
 
+  // the datagram after the next one starts a given number of cycles after the next one's last word
+  longint follow_after = -1;
+  int follow_cycles = 0;
+
   bit measuring = 0;
   string measure_name = "";
   longint measure_from = 0;
@@ -165,6 +169,11 @@
     measure_gap = 0;
   endfunction
 
+  function automatic void follow(input int cycles);
+    follow_after = datagrams_out + 1;
+    follow_cycles = cycles;
+  endfunction
+
   // where the output stands, for a failure message
   function automatic string pending();
     int dgram;
@@ -199,6 +208,14 @@
 
     words_out++;
     if (word_index == 0) begin
+      if (datagrams_out == follow_after) begin
+        if (cycle - end_cycle != follow_cycles)
+          fail($sformatf("first word %0d cycles after the last word of the datagram before it, expected %0d: %s",
+                         cycle - end_cycle, follow_cycles, describe(dgram, word_index)));
+        $display("follow: first word %0d cycles after the last word of the datagram before it (cycle %0d)",
+                 cycle - end_cycle, cycle);
+        follow_after = -1;
+      end
       start_cycle = cycle;
       datagram_starts++;
     end
