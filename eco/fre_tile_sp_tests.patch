--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,9 @@
 WORD_OUT_CYCLES = 5
 FLUSH_OUT_CYCLES = 6
 
+# read latency limit of the specification, in cycles from a granted page read to the word at the output
+READ_LATENCY_CYCLES = 6
+
 
 class Case:
     """One case file, written while the model follows it."""
@@ -1349,6 +1352,155 @@
     return case.save()
 
 
+def link_worst_case():
+    case = Case("link_worst", 21, "the link table at its heaviest: one-word pages of one parity and one-page fragments "
+                "of many interleaved datagrams at full rate, then the free chain with spills, splices and refills at "
+                "the low mark")
+    rng = case.rng
+    used = set()
+    case.emit("start 100")
+    case.emit("pace 0 0")
+    case.comment("pressure reclaim off, since held and open datagrams take much of the pool")
+    case.write(REG_CONTROL, 0x1)
+
+    # a header word of 20 bytes and one payload word, then two payload words in every later fragment
+    def one_page(key, cls, count):
+        return datagram(rng, key, cls, False, 32 + 64 * (count - 1), [32 + 64 * index for index in range(count - 1)],
+                        header_bytes=20)
+
+    # a header word of 32 bytes and one payload word, then one payload word in every later fragment
+    def one_word(key, cls, count):
+        return datagram(rng, key, cls, False, 32 * count, even_cuts(32 * count, 32), header_bytes=32)
+
+    def three_words(key, cls, count):
+        return datagram(rng, key, cls, False, 64 + 96 * (count - 1), [64 + 96 * index for index in range(count - 1)],
+                        header_bytes=32)
+
+    def interleave(datagrams):
+        return [fragment for row in zip(*datagrams) for fragment in row]
+
+    def traffic(groups, first_class):
+        return [interleave([one_page(new_key(rng, used), first_class + index, 6) for index in range(4)])
+                for _ in range(groups)]
+
+    def send(fragments, expect=("accepted", "complete"), prompt=False):
+        for fragment in fragments:
+            result = case.send(fragment, drain_on_doubt=False, pause=False)
+            if result not in expect:
+                raise AssertionError(f"link_worst: key {fragment.key:012x} offset {fragment.offset} gave {result}")
+            if prompt:
+                case.model.release_sent()
+
+    def drop(fragment):
+        case.send(fragment, expect="overlap", drain_on_doubt=False, pause=False)
+
+    # the fresh-page counter hands out pages in order, so a datagram of one-word fragments sent alone takes pages of
+    # both parities in turn, and the queued writes drain on the macro that its walk leaves free. Two such datagrams
+    # sent in turn take pages of one parity each, and the walk of either needs one macro in every cycle. Those two
+    # readouts are measured without a bar, because the writes of that macro must then hold either stream.
+    case.comment("three datagrams of 62 one-word fragments behind a header fragment, one sent alone and two in turn, "
+                 "each completed and read a page per cycle while one-page fragments arrive at full rate")
+    alternate = one_word(new_key(rng, used), 50, 64)
+    one_parity = [one_word(new_key(rng, used), 51 + index, 64) for index in range(2)]
+    send(alternate[:-1])
+    send(interleave([item[:-1] for item in one_parity]))
+    # as for the readout of one-word fills in the workload: a word out and a word in every cycle of the readout, and
+    # a fragment every two cycles
+    readouts = [("alternate_pages", alternate, "500 1000 1000"), ("one_parity_1", one_parity[0], "0 0 0"),
+                ("one_parity_2", one_parity[1], "0 0 0")]
+    for name, item, bars in readouts:
+        case.emit(f"readout {name} {bars} -")
+        send(item[-1:], expect=("complete",), prompt=True)
+        for fragments in traffic(3, 2):
+            send(fragments, prompt=True)
+        case.drain()
+
+    case.comment("read latency of one datagram into an idle block")
+    fragments = one_page(new_key(rng, used), 1, 5)
+    send(fragments[:-1])
+    case.drain()
+    case.emit(f"measure idle_block {READ_LATENCY_CYCLES}")
+    send(fragments[-1:], expect=("complete",))
+    case.drain()
+
+    # the block takes a fragment every two cycles and a word in and a word out in every cycle. Every fragment here has
+    # two words, so a window of 2,000 cycles takes exactly 1,000 fragments and 2,000 words and sends 2,000 words, a bar
+    # of 500 fragments, 1,000 words in and 1,000 words out per 1,000 cycles. The bench rounds a rate down, so one
+    # cycle lost on either stream gives 999 words or 499 fragments and fails the run.
+    case.comment("phase interleaved_64: eight and then nine datagrams of four one-page fragments, each set sent as "
+                 "A1, B1, C1 and so on")
+    eight = interleave([one_page(0xb00000000000 + index, 2 + index, 4) for index in range(8)])
+    nine = interleave([one_page(0xb00000000008 + index, 10 + index, 4) for index in range(9)])
+    case.emit("window interleaved_64 1000 2000 1000 1000 500 -")
+    repeated(case, 26, 17, eight + nine)
+
+    # with no datagram to read, a page taken comes from the queue, the fresh-page counter or, once the counter is
+    # spent, the free chain. The 284 pages below are more than a full queue of 16 and the counter's 256 together.
+    case.comment("a datagram of 140 pages dropped for overlap, its chain spliced onto the free chain")
+    spent = datagram(rng, new_key(rng, used), 20, False, 224 + 256 * 35, [224 + 256 * index for index in range(35)],
+                     header_bytes=20)
+    send(spent[:-1])
+    drop(spent[1])
+    case.wait(DROP_RELEASE_CYCLES)
+
+    case.comment("output held under nine datagrams of 16 pages, then released with no input, so that the freed "
+                 "pages fill the queue and spill onto the free chain")
+    case.emit("hold 1")
+    for _ in range(3):
+        send(interleave([one_page(new_key(rng, used), 21 + index, 16) for index in range(3)]))
+    case.emit("hold 0")
+    case.drain()
+
+    case.comment("a datagram of a header fragment and 139 one-word fragments, read a page per cycle while one-page "
+                 "fragments of four datagrams at a time arrive at full rate, its pages spill, and an overlap drops an "
+                 "open datagram")
+    victim = one_page(new_key(rng, used), 24, 3)
+    send(victim[:2])
+    long = one_word(new_key(rng, used), 25, 140)
+    send(long[:-1])
+    case.emit("readout chain_pages 0 0 0 -")
+    send(long[-1:], expect=("complete",), prompt=True)
+    for group, fragments in enumerate(traffic(5, 26)):
+        if group == 1:
+            fragments.insert(9, victim[0])
+        for fragment in fragments:
+            if fragment is victim[0]:
+                drop(fragment)
+            else:
+                send([fragment], prompt=True)
+    case.drain()
+
+    case.comment("two open datagrams of 54 three-word fragments, sent in turn with nothing to read, so that the queue "
+                 "falls to the low mark and every page comes from the free chain")
+    open_pair = [three_words(new_key(rng, used), 40 + index, 55) for index in range(2)]
+    case.emit("window refill_paced 60 320 0 0 0 -")
+    send(interleave([item[:-1] for item in open_pair]))
+    case.comment("at the low mark, an overlap drops one of them and the other completes, and it is read while "
+                 "one-page fragments arrive at full rate, one datagram with an inner fill")
+    drop(open_pair[0][1])
+    send(open_pair[1][-1:], expect=("complete",))
+    fill = one_page(new_key(rng, used), 43, 4)
+    send(fill[:1])
+    for group, fragments in enumerate(traffic(5, 44)):
+        if group == 2:
+            fragments[4:4] = [fill[2], fill[1], fill[3]]
+        send(fragments)
+    case.drain()
+
+    case.comment("read latency of a datagram of one-word pages into an idle block, its pages from the free chain")
+    ones = datagram(rng, new_key(rng, used), 30, False, 32 * 39 + 64, [32 * index for index in range(1, 40)],
+                    header_bytes=32)
+    send(ones[:-1])
+    case.drain()
+    case.emit(f"measure free_chain {READ_LATENCY_CYCLES}")
+    send(ones[-1:], expect=("complete",))
+    case.drain()
+
+    case.read_counters([1, 2, 20, 21, 22, 23, 24, 25, 26, 30, 40, 41, 43, 44, 50, 51, 52])
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
 def sweep_case():
     case = Case("sweep", 15, "both resets at their minimum length from a random start, and in each cycle of a register transfer")
     rng = case.rng
@@ -1392,6 +1544,7 @@
         "reverse": reverse_case,
         "long_readout": long_readout_case,
         "schedule": schedule_case,
+        "link_worst": link_worst_case,
     }
     for name in arguments.names or makers:
         path = makers[name]()
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -308,6 +308,7 @@
   int section = 0;
   int pc = 0;
   string measure_name = "";
+  int measure_limit = 0;
   bit trace = 0;
   int cut_words = 0;
   int cut_length = 0;
@@ -859,7 +860,7 @@
         CMD_FRAG: begin
           send_fragment(command, key_offset);
           if (measure_name != "" && !core_reset_seen) begin
-            u_monitor.measure(measure_name, last_word_in);
+            u_monitor.measure(measure_name, last_word_in, measure_limit);
             measure_name = "";
           end
         end
@@ -959,7 +960,10 @@
                    value, fragments_in - cleared_maybe, fragments_in - cleared_surely);
         end
         CMD_FOLLOW: u_monitor.follow(command.a);
-        CMD_MEASURE: measure_name = names[command.g];
+        CMD_MEASURE: begin
+          measure_name = names[command.g];
+          measure_limit = command.a;
+        end
         CMD_SPAN: begin
           if (span_limit > 0)
             $display("span: fragments of one key at most %0d cycles apart, limit %0d", span_longest, span_limit);
--- a/tb/fre_tb_monitor.sv
+++ b/tb/fre_tb_monitor.sv
@@ -72,6 +72,7 @@
   longint last_word_time = 0;
   int measure_latency = -1;
   int measure_gap = 0;
+  int measure_limit = 0;
   bit measure_done = 0;
 
   initial out_ready = 0;
@@ -160,9 +161,11 @@
     held_valid = 0;
   endfunction
 
-  function automatic void measure(input string name, input longint from);
+  // a limit above 0 bounds the read latency, the first word's delay less GRANT_DELAY
+  function automatic void measure(input string name, input longint from, input int limit = 0);
     measure_name = name;
     measure_from = from;
+    measure_limit = limit;
     measuring = 1;
     measure_done = 0;
     measure_latency = -1;
@@ -257,6 +260,13 @@
       if (measure_gap > WORD_GAP_LIMIT)
         fail($sformatf("latency %s: gap of %0d cycles between two words of one datagram, over %0d",
                        measure_name, measure_gap, WORD_GAP_LIMIT));
+      if (measure_limit > 0) begin
+        $display("latency %s: read latency %0d cycles, at most %0d", measure_name, measure_latency - GRANT_DELAY,
+                 measure_limit);
+        if (measure_latency - GRANT_DELAY > measure_limit)
+          fail($sformatf("latency %s: read latency of %0d cycles, over %0d", measure_name,
+                         measure_latency - GRANT_DELAY, measure_limit));
+      end
     end
   endtask
 
