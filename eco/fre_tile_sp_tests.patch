--- a/model/fre_model.py
+++ b/model/fre_model.py
@@ -11,7 +11,10 @@
 outcome that depends on that timing raises Ambiguous, and the case generator
 then inserts a drain. Timeouts are applied only through expire(), after a wait
 that outlasts every timeout, and pressure reclaims only through
-pressure_reclaim().
+pressure_reclaim(), except where every one of CONTEXTS contexts holds an open
+datagram: a new datagram is then dropped for set_full with both reclaims off,
+and with the pressure reclaim on, the least recently used datagram is reclaimed
+as soon as a new datagram takes the last free context.
 """
 
 import argparse
@@ -54,6 +57,9 @@
 # cycles after a fragment-caused drop by which its pages and class charge are surely back
 DROP_RELEASE_CYCLES = 64
 
+# most datagrams held at once, where every context holds one
+CONTEXTS = 128
+
 
 class Ambiguous(Exception):
     """The outcome depends on timing that the model does not see."""
@@ -357,7 +363,11 @@
                 raise Ambiguous("a way may or may not have been freed by a timeout")
             if len(same_set) < WAYS <= len(same_set) + self.completing.count(index):
                 raise Ambiguous("a way may still be held by a datagram whose last fragment is being stored")
-            if len(same_set) >= WAYS:
+            # every context holds an open datagram: with both reclaims off nothing can free one
+            no_context = len(self.open) >= CONTEXTS
+            if no_context and (self.timeout_enable or self.pressure_enable):
+                raise Ambiguous("no context is free until a reclaim")
+            if len(same_set) >= WAYS or no_context:
                 self.fragments += 1
                 self.serial += 1
                 self.drops["set_full"] += 1
@@ -369,6 +379,7 @@
         if not cause and guard and self.pressure_enable:
             if self.free_pages()[0] - fragment.pages() < self.registers[REG_WATERMARK]:
                 raise Ambiguous("the pressure reclaim may run")
+        reclaim = not cause and fragment.key not in self.open and self._takes_last_context()
         self.fragments += 1
         self.serial += 1
         self.open[fragment.key] = datagram
@@ -376,13 +387,27 @@
             self._drop(datagram, cause, now)
             return cause
         self._accept(datagram, fragment)
+        result = "accepted"
         if datagram.total is not None and not datagram.holes:
             del self.open[datagram.key]
             self._release(datagram, True)
             self.completing.append(datagram.key % SETS)
             self.outputs.append((datagram.cls, datagram.output_words(), datagram.key))
-            return "complete"
-        return "accepted"
+            result = "complete"
+        if reclaim:
+            self._drop(min(self.open.values(), key=lambda item: item.last_use), "pressure")
+        return result
+
+    def _takes_last_context(self):
+        """A new datagram takes the last free context, so the pressure reclaim follows at once."""
+        if not self.pressure_enable:
+            return False
+        taken = len(self.open) + 1
+        if taken < CONTEXTS <= taken + self.unreleased_contexts:
+            raise Ambiguous("a context may still be held, and the pressure reclaim may follow")
+        if taken >= CONTEXTS and any(item.doomed for item in self.open.values()):
+            raise Ambiguous("a context may have been freed by a timeout")
+        return taken >= CONTEXTS
 
     def behind_last(self, last, duplicate, now=None):
         """The last missing fragment, and right behind it a duplicate that finds it still being stored.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,25 @@
 WORD_OUT_CYCLES = 5
 FLUSH_OUT_CYCLES = 6
 
+# read latency limit of the specification, in cycles from a granted page read to the word at the output
+READ_LATENCY_CYCLES = 6
+
+# link_worst: words out and in per 1,000 cycles that the derivative reaches where its walk reads pages of one
+# parity, each the floor of its lowest figure, so that a slower walk fails. The pairs' bar is the lowest figure
+# of any pair size from 1 to 86 one-word fragments, the most that the pool allows, which is reached at 86
+ONE_PARITY_1_BARS = (802, 950)
+ONE_PARITY_2_BARS = (844, 974)
+CHAIN_PAGES_BARS = (927, 947)
+PAIR_SIZES = (40, 60, 80, 86)
+PAIR_BARS = (669, 1000)
+
+# no_reclaim: cycles in which the nine fragments behind the full block must be taken; at one fragment every two
+# cycles they need about 20
+NO_RECLAIM_CYCLES = 200
+
+# long_fragment: cycles over the fragment's own words in which the datagram behind it must be taken
+LONG_FRAGMENT_SLACK = 16
+
 
 class Case:
     """One case file, written while the model follows it."""
@@ -1349,6 +1368,402 @@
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
+    # sent in turn take pages of one parity each, and the walk of either needs one macro in every cycle, so the writes
+    # of that macro must then hold either stream. Those readouts are barred at the derivative's own figures.
+    case.comment("three datagrams of 62 one-word fragments behind a header fragment, one sent alone and two in turn, "
+                 "each completed and read a page per cycle while one-page fragments arrive at full rate")
+    alternate = one_word(new_key(rng, used), 50, 64)
+    one_parity = [one_word(new_key(rng, used), 51 + index, 64) for index in range(2)]
+    send(alternate[:-1])
+    send(interleave([item[:-1] for item in one_parity]))
+    # as for the readout of one-word fills in the workload: a word out and a word in every cycle of the readout, and
+    # a fragment every two cycles
+    readouts = [("alternate_pages", alternate, "500 1000 1000"),
+                ("one_parity_1", one_parity[0], f"0 {ONE_PARITY_1_BARS[0]} {ONE_PARITY_1_BARS[1]}"),
+                ("one_parity_2", one_parity[1], f"0 {ONE_PARITY_2_BARS[0]} {ONE_PARITY_2_BARS[1]}")]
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
+    case.emit(f"readout chain_pages 0 {CHAIN_PAGES_BARS[0]} {CHAIN_PAGES_BARS[1]} -")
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
+
+    # a core reset before each pair restarts the fresh-page counter, so that the pair's pages alternate in parity
+    # between its two datagrams. A datagram's pages return only once it has been read out, so both datagrams and
+    # the traffic that covers the first one's readout must fit the pool together; with n one-word fragments that is
+    # 2 * (n + 2) pages and 5 for each datagram of traffic, which holds up to n = 86.
+    for count in PAIR_SIZES:
+        case.comment(f"core reset, then two datagrams of a header fragment and {count} one-word fragments sent in "
+                     "turn, each completed and read while datagrams of five two-word fragments arrive at full rate")
+        case.emit("reset core 100 0")
+        case.wait(1000)
+        case.section()
+        # the reset's own reads of ID and CONTROL end first
+        case.wait(500)
+        case.write(REG_CONTROL, 0x1)
+        pair = [datagram(rng, new_key(rng, used), 53 + index, False, 32 * (count + 2), even_cuts(32 * (count + 2), 32),
+                         header_bytes=20) for index in range(2)]
+        send(interleave([item[:-1] for item in pair]))
+        for name, item in zip(("x", "y"), pair):
+            case.emit(f"readout one_parity_{count}_{name} 0 {PAIR_BARS[0]} {PAIR_BARS[1]} -")
+            send(item[-1:], expect=("complete",))
+            # ten words each, enough for half as many cycles again as the readout's words and 20 more
+            for _ in range(-(-(3 * (count + 3) // 2 + 20) // 10)):
+                send(datagram(rng, new_key(rng, used), 55, False, 288, [32, 96, 160, 224], header_bytes=20))
+            case.drain()
+        case.read_counters([53, 54, 55])
+
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+def set_full_after_drop_case():
+    case = Case("set_full_after_drop", 22, "a new datagram that meets the drop of a datagram in its full set takes the freed "
+                "way")
+    rng = case.rng
+    used = set()
+    case.emit("start 100")
+    case.emit("pace 0 0")
+
+    def send(fragment, expect):
+        case.send(fragment, expect=expect, drain_on_doubt=False, pause=False)
+
+    # at 0 makes the cycle of the next fragment's first word cycle 0
+    start = [0]
+
+    def offer(cycle, fragment, expect=None):
+        case.emit(f"at {cycle}")
+        if cycle == 0:
+            start[0] = case.clock
+        case.clock = max(case.clock, start[0] + cycle)
+        send(fragment, expect)
+
+    # cycle, key, class, IPv6, offset in 8-byte units, payload bytes, in_more
+    rows = [(0, 0x4d560e5385f0, 43, True, 0, 8, 1), (9, 0x15a8706ddeef, 28, False, 3, 8, 1),
+            (10, 0x4d560e5385f0, 43, True, 1, 5, 0), (12, 0xacf03ecc446f, 27, False, 0, 8, 1),
+            (16, 0x636fcd9f062f, 14, False, 1, 8, 1), (18, 0xacf03ecc446f, 27, False, 10, 72, 1),
+            (22, 0x636fcd9f062f, 14, False, 7, 7, 0), (23, 0xacf03ecc446f, 27, False, 5, 40, 1),
+            (25, 0x15a8706ddeef, 28, False, 8, 8, 1), (26, 0xca6b1d981130, 21, True, 0, 16, 1),
+            (30, 0xca6b1d981130, 21, True, 30, 2, 0), (31, 0xacf03ecc446f, 27, False, 1, 32, 1),
+            (32, 0x636fcd9f062f, 14, False, 2, 8, 1), (33, 0x15a8706ddeef, 28, False, 7, 8, 1),
+            (34, 0xe97dd031bdb0, 24, True, 3, 32, 1), (36, 0xe97dd031fdb0, 44, False, 1151, 137, 1),
+            (46, 0x75d1bfa74670, 61, False, 0, 24, 1), (48, 0xb224c05759f0, 16, True, 0, 186, 0)]
+    case.comment("18 fragments on an idle block, each offered from its cycle: a fragment past the size limit drops a "
+                 "new datagram of set 48, two new datagrams of the set follow, and the second must take a free way")
+    for cycle, key, cls, ipv6, offset, length, more in rows:
+        header = b""
+        if offset == 0:
+            header = ipv6_header(rng, length) if ipv6 else ipv4_header(rng, 20, length)
+        fragment = Fragment(key, cls, offset, case.junk(length), bool(more), ipv6, rng.choice([6, 17, 58]), header)
+        if key == 0xb224c05759f0:
+            # the 13-byte datagram of the set completed with a one-word fragment at cycle 10, so its way is free
+            case.model.completing.remove(0x4d560e5385f0 % SETS)
+        offer(cycle, fragment)
+    case.read(drop_address("set_full"))
+    case.read(drop_address("size"))
+    case.read_counters([14, 16, 21, 24, 27, 28, 43, 44, 61])
+
+    for delay in (2, 3, 4, 5):
+        set_index = 40 + delay
+        case.comment(f"four datagrams open in set {set_index}, then a duplicate drops the first of them and a new "
+                     f"datagram of the set follows {delay} cycles behind the duplicate's first word")
+        held = [datagram(rng, new_key(rng, used, set_index), 10 + index, False, 64, [32], header_bytes=20)
+                for index in range(4)]
+        for fragments in held:
+            send(fragments[0], "accepted")
+        case.wait(DROP_RELEASE_CYCLES)
+        newcomer = datagram(rng, new_key(rng, used, set_index), 14, False, 64, [32], header_bytes=20)
+        offer(0, held[0][0], "overlap")
+        offer(delay, newcomer[0], "accepted")
+        send(newcomer[1], "complete")
+        # a newcomer that waits in the lookup is checked later, so the reads follow the release bound
+        case.wait(DROP_RELEASE_CYCLES)
+        case.read(drop_address("set_full"))
+        case.read(drop_address("overlap"))
+        case.read_counters([10, 11, 12, 13, 14])
+
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
+def no_reclaim_case():
+    case = Case("no_reclaim", 23, "every context holds an open datagram and both reclaims are off: a new datagram is "
+                "dropped for set_full and the input goes on")
+    rng = case.rng
+    used = set()
+    case.emit("start 100")
+    case.emit("pace 0 0")
+    case.comment("timeout and pressure reclaims off")
+    case.write(REG_CONTROL, 0x0)
+
+    case.comment("128 datagrams opened by a first fragment each, two in every set")
+    held = [datagram(rng, new_key(rng, used, index % SETS), index % 32, False, 64, [32], header_bytes=20)
+            for index in range(128)]
+    for fragments in held:
+        case.send(fragments[0], guard=False, expect="accepted", drain_on_doubt=False)
+    case.wait(DROP_RELEASE_CYCLES)
+
+    case.comment("the first fragment of a new datagram in a set with free ways, then the last fragments of eight "
+                 "open datagrams, at full rate")
+    case.emit(f"within no_reclaim 9 {NO_RECLAIM_CYCLES}")
+    newcomer = datagram(rng, new_key(rng, used), 40, False, 64, [32], header_bytes=20)
+    case.send(newcomer[0], guard=False, expect="set_full", drain_on_doubt=False)
+    for fragments in held[:8]:
+        case.send(fragments[1], guard=False, expect="complete", drain_on_doubt=False)
+    case.read(drop_address("set_full"))
+    case.read_counters(range(32))
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
+def long_fragment_case():
+    case = Case("long_fragment", 24, "fragments of 513 and 514 words whose end lies past the size limit, each dropped "
+                "while the input takes all its words, and an ordinary datagram behind each")
+    rng = case.rng
+    used = set()
+    case.emit("start 100")
+    case.emit("pace 0 0")
+
+    # name, IPv6, payload bytes, in_more; in_length reaches 16,383 in 14 bits
+    shapes = [("ipv4_16353", False, 16353, False), ("ipv4_16383", False, 16383, False),
+              ("ipv6_16321", True, 16321, False), ("ipv6_16383", True, 16383, False),
+              ("ipv4_16376_more", False, 16376, True)]
+    for index, (name, ipv6, length, more) in enumerate(shapes):
+        header = ipv6_header(rng, length) if ipv6 else ipv4_header(rng, 20, length)
+        long = Fragment(new_key(rng, used), 1 + index, 0, case.junk(length), more, ipv6, 17, header)
+        words = len(long.words())
+        case.comment(f"{name}: {words} words at offset 0 with in_more {int(more)}, then a datagram of two fragments")
+        ordinary = datagram(rng, new_key(rng, used), 10 + index, False, 96, [32], header_bytes=20)
+        case.emit(f"within {name} 2 {words + LONG_FRAGMENT_SLACK}")
+        case.send(long, expect="size", drain_on_doubt=False, pause=False)
+        case.send(ordinary[0], expect="accepted", drain_on_doubt=False)
+        case.send(ordinary[1], expect="complete", drain_on_doubt=False)
+        case.read(drop_address("size"))
+        case.read(REG_FRAGMENTS)
+        case.read_counters([1 + index, 10 + index])
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
+def pressure_flood_case():
+    case = Case("pressure_flood", 25, "the pressure reclaim with no context free: 128 open datagrams, then 40 new "
+                "datagrams back to back, each taking the context of the least recently used one")
+    rng = case.rng
+    used = set()
+    case.emit("start 100")
+    case.emit("pace 0 0")
+    case.comment("pressure reclaim on, timeouts off")
+    case.write(REG_CONTROL, 0x2)
+
+    case.comment("128 datagrams opened by a first fragment each, two in every set; the last takes the last free "
+                 "context, and the oldest is reclaimed")
+    held = [datagram(rng, new_key(rng, used, index % SETS), index % 32, False, 96, [32, 64], header_bytes=20)
+            for index in range(128)]
+    for fragments in held:
+        case.send(fragments[0], guard=False, expect="accepted", drain_on_doubt=False)
+    case.wait(DROP_RELEASE_CYCLES)
+
+    # a fragment every two cycles and two cycles of held input for each reclaim
+    flood = 40
+    case.comment(f"{flood} one-word fragments of new datagrams back to back, each followed by a reclaim")
+    case.emit(f"within pressure_flood {flood} {flood * 2 + flood * 2}")
+    for index in range(flood):
+        fragment = datagram(rng, new_key(rng, used, index % SETS), 32 + index % 32, False, 96, [32, 64],
+                            header_bytes=20)[1]
+        case.send(fragment, guard=False, expect="accepted", drain_on_doubt=False)
+    case.read_counters(range(64))
+
+    # the reclaims took the oldest datagrams in the order in which they were opened
+    assert held[flood + 1][0].key in case.model.open and held[flood][0].key not in case.model.open
+    case.comment("the oldest datagram left completes, and the last fragment of the youngest one reclaimed opens a "
+                 "datagram of its own")
+    case.send(held[flood + 1][1], guard=False, expect="accepted", drain_on_doubt=False)
+    case.send(held[flood + 1][2], guard=False, expect="complete", drain_on_doubt=False)
+    case.drain()
+    case.send(held[flood][2], guard=False, expect="accepted", drain_on_doubt=False)
+    case.read_counters(range(64))
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
+def random_order_case():
+    case = Case("random_order", 26, "datagrams of three to five fragments in random orders at full rate, ten draws "
+                "with a window each")
+    rng = case.rng
+    case.emit("start 100")
+    case.emit("pace 0 0")
+
+    # whole 32-byte payload words and a header of one or two full words, as in the workload's phase shuffled
+    for draw in range(10):
+        body = []
+        for index in range(16):
+            ipv6 = rng.random() < 0.3
+            header_words = 2 if ipv6 else 1
+            sizes = [rng.randint(2, 5) for _ in range(rng.randint(3, 5))]
+            sizes[0] = max(sizes[0], header_words + 1)
+            payload_words = [sizes[0] - header_words, *sizes[1:]]
+            cuts = [32 * sum(payload_words[:place]) for place in range(1, len(payload_words))]
+            key = 0x710000000000 + (draw << 24) + index
+            fragments = datagram(rng, key, 8 + draw, ipv6, 32 * sum(payload_words), cuts, header_bytes=32)
+            rng.shuffle(fragments)
+            body.extend(fragments)
+        words = sum(len(fragment.words()) for fragment in body)
+        name = f"random_order_{draw + 1}"
+        case.comment(f"phase {name}: 16 datagrams of {words} words in a new draw of orders")
+        case.emit(f"window {name} 300 2000 1000 0 0 -")
+        repeated(case, -(-2600 // words), 16, body)
+
+    # the traffic again datagram after datagram, each in an order of its own, with ten windows of 2,000 cycles
+    # once the block has filled; the datagrams of a stretch of 64 use 64 sets, so a set never holds two of them
+    case.comment("phase random_order_stream: 1,600 datagrams, each in an order of its own")
+    stream = []
+    for index in range(1600):
+        ipv6 = rng.random() < 0.3
+        header_words = 2 if ipv6 else 1
+        sizes = [rng.randint(2, 5) for _ in range(rng.randint(3, 5))]
+        sizes[0] = max(sizes[0], header_words + 1)
+        payload_words = [sizes[0] - header_words, *sizes[1:]]
+        cuts = [32 * sum(payload_words[:place]) for place in range(1, len(payload_words))]
+        fragments = datagram(rng, 0x720000000000 + index, 18, ipv6, 32 * sum(payload_words), cuts, header_bytes=32)
+        rng.shuffle(fragments)
+        stream.extend(fragments)
+    for window in range(10):
+        case.emit(f"window random_order_stream_{window + 1} {1000 + 2000 * window} 2000 1000 0 0 -")
+    for fragment in stream:
+        case.send(fragment, drain_on_doubt=False, pause=False, prompt=True)
+    case.drain()
+
+    case.read_counters(range(8, 18))
+    case.emit(f"limit {40 * case.clock + 100000}")
+    return case.save()
+
+
 def sweep_case():
     case = Case("sweep", 15, "both resets at their minimum length from a random start, and in each cycle of a register transfer")
     rng = case.rng
@@ -1392,6 +1807,12 @@
         "reverse": reverse_case,
         "long_readout": long_readout_case,
         "schedule": schedule_case,
+        "link_worst": link_worst_case,
+        "set_full_after_drop": set_full_after_drop_case,
+        "no_reclaim": no_reclaim_case,
+        "long_fragment": long_fragment_case,
+        "pressure_flood": pressure_flood_case,
+        "random_order": random_order_case,
     }
     for name in arguments.names or makers:
         path = makers[name]()
--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -7,7 +7,7 @@
   typedef enum int {
     CMD_FRAG, CMD_GAP, CMD_PACE, CMD_HOLD, CMD_WRITE, CMD_READ, CMD_DRAIN, CMD_WAIT, CMD_LOOP, CMD_END,
     CMD_WINDOW, CMD_MEASURE, CMD_SPAN, CMD_RESET, CMD_SECTION, CMD_SWEEP, CMD_FINISH, CMD_READOUT, CMD_CUT, CMD_STRAY,
-    CMD_BESIDE, CMD_CLEARED, CMD_COUNTED, CMD_FOLLOW
+    CMD_BESIDE, CMD_CLEARED, CMD_COUNTED, CMD_FOLLOW, CMD_WITHIN, CMD_AT
   } command_kind_t;
 
   typedef struct packed {
@@ -229,22 +229,23 @@
           void'($sscanf(line, "%s %d", op, field[0]));
           command.kind = CMD_FOLLOW;
         end
-        "gap", "hold", "drain", "wait", "span", "pace": begin
+        "gap", "hold", "drain", "wait", "span", "pace", "at": begin
           void'($sscanf(line, "%s %d %d", op, field[0], field[1]));
           command.kind = (op == "gap") ? CMD_GAP : (op == "hold") ? CMD_HOLD : (op == "drain") ? CMD_DRAIN :
-                         (op == "wait") ? CMD_WAIT : (op == "span") ? CMD_SPAN : CMD_PACE;
+                         (op == "wait") ? CMD_WAIT : (op == "span") ? CMD_SPAN : (op == "at") ? CMD_AT : CMD_PACE;
         end
         "loop": begin
           void'($sscanf(line, "%s %d %h", op, field[0], key));
           command.kind = CMD_LOOP;
         end
-        "window", "measure", "readout": begin
+        "window", "measure", "readout", "within": begin
           roles = "-";
           if (op == "readout")
             void'($sscanf(line, "%s %s %d %d %d %s", op, which, field[0], field[1], field[2], roles));
           else
             void'($sscanf(line, "%s %s %d %d %d %d %d %s", op, which, field[0], field[1], field[2], field[3], field[4], roles));
-          command.kind = (op == "window") ? CMD_WINDOW : (op == "measure") ? CMD_MEASURE : CMD_READOUT;
+          command.kind = (op == "window") ? CMD_WINDOW : (op == "measure") ? CMD_MEASURE :
+                         (op == "within") ? CMD_WITHIN : CMD_READOUT;
           names.push_back(which);
           field[6] = names.size() - 1;
           for (int index = 0; index < roles.len(); index++)
@@ -280,7 +281,7 @@
       endcase
       if (op inside {"frag", "read", "write", "gap", "hold", "drain", "wait", "span", "pace", "loop", "window", "measure",
                      "reset", "end", "section", "sweep", "finish", "readout", "cut", "stray", "beside", "cleared",
-                     "counted", "follow"}) begin
+                     "counted", "follow", "within", "at"}) begin
         command.key = key;
         command.a = field[0];
         command.b = field[1];
@@ -308,6 +309,7 @@
   int section = 0;
   int pc = 0;
   string measure_name = "";
+  int measure_limit = 0;
   bit trace = 0;
   int cut_words = 0;
   int cut_length = 0;
@@ -325,6 +327,20 @@
   string figure_fragments_phase = "";
   string misses[$];
 
+  // a bound on the cycles in which the next fragments are taken
+  bit within_open = 0;
+  string within_name = "";
+  int within_count = 0;
+  int within_cycles = 0;
+  int within_taken = 0;
+  longint within_first = 0;
+  longint within_words = 0;
+
+  // at 0 takes the cycle of the next fragment's first word as cycle 0, and at N offers the next fragment from
+  // cycle N on
+  bit origin_pending = 0;
+  longint origin_cycle = 0;
+
   function automatic int unsigned draw();
     random_state = next_random(random_state);
     return random_state;
@@ -397,6 +413,12 @@
           beside_taken.push_back(cycle + 1);
         if (readouts_open > 0)
           readout_fragments.push_back(cycle);
+        if (within_open)
+          within_take();
+        if (origin_pending) begin
+          origin_cycle = cycle;
+          origin_pending = 0;
+        end
         if (span_limit > 0) begin
           if (!first_seen.exists(key))
             first_seen[key] = cycle;
@@ -490,6 +512,56 @@
     end
   endtask
 
+  function automatic void within_take();
+    if (within_taken == 0)
+      within_first = cycle;
+    within_taken++;
+    if (within_taken < within_count)
+      return;
+    within_open = 0;
+    $display("within %s: %0d fragments taken in %0d cycles from the first one's first word (at most %0d)",
+             within_name, within_count, cycle - within_first, within_cycles);
+  endfunction
+
+  // fragments are taken at falling edges, so at a rising edge that still reads the last cycle of the bound no
+  // later fragment can meet it. The run fails at once, since an input that has stopped cannot end it.
+  task automatic within_watch();
+    wait (within_taken > 0 || !within_open);
+    forever begin
+      @(posedge clk);
+      if (!within_open)
+        return;
+      if (cycle - within_first >= within_cycles)
+        fail($sformatf("within %s: %0d of %0d fragments (%0d words) taken in %0d cycles from the first one's first word",
+                       within_name, within_taken, within_count, words_in - within_words, within_cycles));
+    end
+  endtask
+
+  string cause_names[9] = '{"overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout", "pressure"};
+
+  function automatic string register_name(input logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    if (word >= 12'h020 && word < 12'h044)
+      return $sformatf("DROPS %s", cause_names[(word - 12'h020) / 4]);
+    if (word >= 12'h100 && word < 12'h200)
+      return $sformatf("QUOTA_LIMIT %0d", (word - 12'h100) / 4);
+    if (word >= 12'h200 && word < 12'h300)
+      return $sformatf("QUOTA_USED %0d", (word - 12'h200) / 4);
+    case (word)
+      12'h000: return "ID";
+      12'h004: return "CONTROL";
+      12'h008: return "TIMEOUT";
+      12'h00c: return "TICK";
+      12'h010: return "CAP";
+      12'h014: return "WATERMARK";
+      12'h018: return "STATUS";
+      12'h060: return "FRAGMENTS";
+      12'h064: return "DATAGRAMS";
+      default: return "unlisted";
+    endcase
+  endfunction
+
   task automatic drain(input int count);
     int quiet;
     longint since;
@@ -859,7 +931,7 @@
         CMD_FRAG: begin
           send_fragment(command, key_offset);
           if (measure_name != "" && !core_reset_seen) begin
-            u_monitor.measure(measure_name, last_word_in);
+            u_monitor.measure(measure_name, last_word_in, measure_limit);
             measure_name = "";
           end
         end
@@ -877,8 +949,9 @@
           register_access(0, command.a[11:0], 0, value);
           @(negedge clk);
           if (value !== command.b && value !== command.c)
-            fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h%s (cycle %0d)", command.a[11:0], value,
-                           command.b, command.c != command.b ? $sformatf(" or 0x%08h", command.c) : "", cycle));
+            fail($sformatf("register 0x%03h (%s) read 0x%08h, expected 0x%08h%s (cycle %0d)", command.a[11:0],
+                           register_name(command.a[11:0]), value, command.b,
+                           command.c != command.b ? $sformatf(" or 0x%08h", command.c) : "", cycle));
         end
         CMD_DRAIN: drain(command.a);
         CMD_WAIT: idle_cycles(command.a);
@@ -959,7 +1032,29 @@
                    value, fragments_in - cleared_maybe, fragments_in - cleared_surely);
         end
         CMD_FOLLOW: u_monitor.follow(command.a);
-        CMD_MEASURE: measure_name = names[command.g];
+        CMD_AT: begin
+          if (command.a == 0)
+            origin_pending = 1;
+          while (!origin_pending && cycle < origin_cycle + command.a && !core_reset_seen)
+            idle_cycles(1);
+        end
+        CMD_WITHIN: begin
+          if (within_open)
+            fail($sformatf("within %s: the bound of %s is still open", names[command.g], within_name));
+          within_name = names[command.g];
+          within_count = command.a;
+          within_cycles = command.b;
+          within_taken = 0;
+          within_words = words_in;
+          within_open = 1;
+          fork
+            within_watch();
+          join_none
+        end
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
 
