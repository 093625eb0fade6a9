--- a/rtl/fre.sv
+++ b/rtl/fre.sv
@@ -68,6 +68,7 @@
   logic end_valid;
   logic [CTX_W-1:0] end_ctx;
   logic end_free;
+  logic reclaim_done;
   logic release_valid;
   logic [CTX_W-1:0] release_ctx;
   logic pool_low;
@@ -127,7 +128,7 @@
   logic verdict_start_bank;
   logic [PAGE_W-1:0] verdict_first_page;
   logic [PAGE_W-1:0] verdict_last_page;
-  logic [8:0] verdict_words;
+  logic [9:0] verdict_words;
   logic verdict_next_valid;
   logic [PAGE_W-1:0] verdict_next_page;
   logic verdict_next_bank;
@@ -437,9 +438,11 @@
     .end_valid       (end_valid),
     .end_ctx         (end_ctx),
     .end_free        (end_free),
+    .reclaim_done    (reclaim_done),
     .release_valid   (release_valid),
     .release_ctx     (release_ctx),
     .pool_low        (pool_low),
+    .splice_valid    (splice_valid),
     .timeout_enable  (timeout_enable),
     .pressure_enable (pressure_enable),
     .timeout_ticks   (timeout_ticks),
@@ -474,6 +477,7 @@
     .end_valid           (end_valid),
     .end_ctx             (end_ctx),
     .end_free            (end_free),
+    .reclaim_done        (reclaim_done),
     .done_valid          (done_valid),
     .done_ready          (done_ready),
     .done                (done),
--- a/rtl/fre_context.sv
+++ b/rtl/fre_context.sv
@@ -36,6 +36,7 @@
   output logic                end_valid,
   output logic [CTX_W-1:0]    end_ctx,
   output logic                end_free,
+  output logic                reclaim_done,
 
   // completions to the reader
   output logic                done_valid,
@@ -78,7 +79,7 @@
   output logic                verdict_start_bank,
   output logic [PAGE_W-1:0]   verdict_first_page,
   output logic [PAGE_W-1:0]   verdict_last_page,
-  output logic [8:0]          verdict_words,
+  output logic [9:0]          verdict_words,
   output logic                verdict_next_valid,
   output logic [PAGE_W-1:0]   verdict_next_page,
   output logic                verdict_next_bank,
@@ -133,7 +134,7 @@
     logic ipv6;
     logic [7:0] next_header;
     logic [5:0] header_bytes;
-    logic [8:0] words;
+    logic [9:0] words;
   } op_t;
 
   // last result, also the pending memory write
@@ -167,7 +168,7 @@
   logic d_head_insert;
   logic d_inner;
   logic d_start_bank;
-  logic [8:0] d_words;
+  logic [9:0] d_words;
   logic [PAGE_W:0] d_need;
   logic [PAGE_W-1:0] d_pred_page;
   logic d_closing;
@@ -353,7 +354,7 @@
   assign overlap_bad = fits == 4'b0000;
   assign holes_bad = (hole_count == 3'd4) & left & right;
   assign chain_empty = c_state.charged == '0;
-  assign need = 9'(({1'b0, c_op.words} + 10'd1) >> 1);
+  assign need = 9'(({1'b0, c_op.words} + 11'd1) >> 1);
 
   always_comb begin
     if (size_bad) begin
@@ -880,10 +881,12 @@
     if (reset) begin
       retire_valid <= 1'b0;
       end_valid <= 1'b0;
+      reclaim_done <= 1'b0;
       drop_valid <= 1'b0;
     end else begin
       retire_valid <= (d_fire & is_fragment & ~accept) | report;
       end_valid <= (d_fire & ends) | (report & report_done);
+      reclaim_done <= d_fire & is_reclaim;
       drop_valid <= d_fire & (ends | is_set_full);
     end
   end
--- a/rtl/fre_in_port.sv
+++ b/rtl/fre_in_port.sv
@@ -166,10 +166,10 @@
 
   // descriptor fields from the first word
   logic [3:0] ihl;
-  logic [8:0] payload_words;
+  logic [9:0] payload_words;
 
   assign ihl = head.data[3:0];
-  assign payload_words = head.length[13:5] + {8'd0, head.length[4:0] != 5'd0};
+  assign payload_words = {1'b0, head.length[13:5]} + {9'd0, head.length[4:0] != 5'd0};
 
   always_comb begin
     desc.key = head.key;
@@ -190,7 +190,7 @@
         desc.header_words = (ihl > 4'd8) ? 2'd2 : 2'd1;
       end
     end
-    desc.words = payload_words + {7'd0, desc.header_words};
+    desc.words = payload_words + {8'd0, desc.header_words};
   end
 
   assign word.data = head.data;
--- a/rtl/fre_lookup.sv
+++ b/rtl/fre_lookup.sv
@@ -26,9 +26,11 @@
   input  logic                  end_valid,
   input  logic [CTX_W-1:0]      end_ctx,
   input  logic                  end_free,
+  input  logic                  reclaim_done,
   input  logic                  release_valid,
   input  logic [CTX_W-1:0]      release_ctx,
   input  logic                  pool_low,
+  input  logic                  splice_valid,
 
   input  logic                  timeout_enable,
   input  logic                  pressure_enable,
@@ -184,38 +186,39 @@
   // decision
   logic [SETS-1:0][WAYS-1:0] tag_valid;
   logic [WAYS-1:0]           set_valid;
-  logic [SET_W-1:0]          end_set;
-  logic [1:0]                end_way;
   logic [WAYS-1:0]           hit_ways;
-  logic [WAYS-1:0]           victim_ways;
   logic [WAYS-1:0]           ending_ways;
   logic                      hit;
   logic                      set_full;
   logic [CTX_W-1:0]          hit_ctx;
   logic [1:0]                free_way;
-  logic                      victim_here;
   logic                      ending_here;
   logic                      spare_valid;
   logic [CTX_W-1:0]          spare_ctx;
   logic [FLIGHTS-1:0]        flight_valid;
   logic                      flight_full;
-  logic                      reclaim_busy;
-  logic [CTX_W-1:0]          reclaim_busy_ctx;
   logic                      slot_open;
   logic                      frag_ready;
   logic                      frag_issue;
   logic                      reclaim_issue;
   logic [CTX_W-1:0]          reclaim_ctx;
   cause_t                    reclaim_cause;
-  logic                      context_short;
-  logic                      context_wait;
+  logic                      engine_end;
+  logic                      close_valid;
+  logic [CTX_W-1:0]          close_ctx;
+  logic                      close_free;
+  logic [SET_W-1:0]          close_set;
+  logic [1:0]                close_way;
+  logic                      set_flight;
+  logic                      context_none;
+  logic                      refuse;
+  logic                      contexts_full;
 
   assign hit_ways = s2_match & set_valid;
   assign hit = hit_ways != '0;
   assign set_full = set_valid == '1;
 
   for (genvar w = 0; w < WAYS; w++) begin : g_way
-    assign victim_ways[w] = set_valid[w] && s2_ctx[w] == reclaim_busy_ctx;
     assign ending_ways[w] = set_valid[w] && s2_ctx[w] == end_ctx;
   end
 
@@ -232,28 +235,43 @@
         free_way = 2'(w);
   end
 
-  // a set with a reclaim in flight waits for its end, and a hit on a datagram that ends
-  // in this cycle waits one slot, because that end does not see this fragment in flight
-  assign victim_here = reclaim_busy && victim_ways != '0;
-  assign ending_here = end_valid && (hit_ways & ending_ways) != '0;
+  // a hit on a datagram that ends in this cycle waits one slot, because that end does not see
+  // this fragment in flight
+  assign ending_here = engine_end && (hit_ways & ending_ways) != '0;
   assign flight_full = flight_valid == '1;
 
+  // a full set waits while a fragment of one of its datagrams is in flight, because that
+  // fragment may drop its datagram and free the way
+  always_comb begin
+    set_flight = 1'b0;
+    for (int w = 0; w < WAYS; w++) begin
+      for (int j = 0; j < FLIGHTS; j++)
+        set_flight = set_flight || (flight_valid[j] && flight_ctx[j] == s2_ctx[w]);
+      set_flight = set_flight || (act_fragment && admit_ctx == s2_ctx[w]);
+    end
+  end
+
+  // with both reclaims off and every context open with nothing in flight, no context can come
+  // free, so a new datagram is refused instead of holding the input for good
+  assign context_none = !timeout_enable && !pressure_enable && !spare_valid
+                     && open_datagrams == 8'(CONTEXTS) && flight_valid == '0 && !act_fragment
+                     && !act_allocate && !engine_end;
+  assign refuse = !hit && (set_full || context_none);
+
   assign slot_open = read_slot && (!admit_valid || admit_ready);
-  assign frag_ready = s2_valid && !victim_here && !ending_here && !flight_full && (hit || set_full || spare_valid);
+  assign frag_ready = s2_valid && !ending_here && !flight_full && !(!hit && set_full && set_flight)
+                   && (hit || set_full || spare_valid || context_none);
   assign frag_issue = slot_open && !reclaim_issue && frag_ready;
-  assign context_short = s2_valid && !victim_here && !hit && !set_full && !spare_valid;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       s2_valid <= 1'b0;
-      context_wait <= 1'b0;
       act_fragment <= 1'b0;
       act_allocate <= 1'b0;
     end else begin
       s2_valid <= s1_move || (s2_valid && !frag_issue);
-      context_wait <= context_short;
-      act_fragment <= frag_issue && (hit || !set_full);
-      act_allocate <= frag_issue && !hit && !set_full;
+      act_fragment <= frag_issue && !refuse;
+      act_allocate <= frag_issue && !hit && !refuse;
     end
   end
 
@@ -272,7 +290,7 @@
     logic ended;
 
     assign opened = act_allocate && s2_set == live_set && act_way == 2'(w);
-    assign ended = end_valid && end_set == live_set && end_way == 2'(w);
+    assign ended = close_valid && close_set == live_set && close_way == 2'(w);
     assign live_next[w] = (tag_valid[live_set][w] && !ended) || opened;
   end
 
@@ -305,10 +323,10 @@
       admit_allocated <= 1'b0;
     end else if (frag_issue) begin
       admit_valid <= 1'b1;
-      admit_kind <= hit || !set_full ? ADMIT_FRAGMENT : ADMIT_DROP;
-      admit_cause <= hit || !set_full ? CAUSE_NONE : CAUSE_SET_FULL;
+      admit_kind <= refuse ? ADMIT_DROP : ADMIT_FRAGMENT;
+      admit_cause <= refuse ? CAUSE_SET_FULL : CAUSE_NONE;
       admit_ctx <= hit ? hit_ctx : spare_ctx;
-      admit_allocated <= !hit && !set_full;
+      admit_allocated <= !hit && !refuse;
     end else if (admit_ready) begin
       admit_valid <= 1'b0;
     end
@@ -374,14 +392,21 @@
     assign place[i] = row;
   end
 
-  assign {end_set, end_way} = place[end_ctx];
+  // a reclaim closes its datagram in the lookup as it is issued, so that its way and context
+  // are free at once, and the end that the context engine reports for it later is dropped. No
+  // reclaim is issued in a cycle with an end, so the two share the place read
+  assign engine_end = end_valid && !reclaim_done;
+  assign close_valid = reclaim_issue || engine_end;
+  assign close_ctx = end_valid ? end_ctx : reclaim_ctx;
+  assign close_free = reclaim_issue || end_free;
+  assign {close_set, close_way} = place[close_ctx];
 
   // tag valid bits
   logic [SETS*WAYS-1:0] valid_set_mask;
   logic [SETS*WAYS-1:0] valid_clear_mask;
 
   assign valid_set_mask = act_allocate ? (SETS*WAYS)'(1) << {s2_set, act_way} : '0;
-  assign valid_clear_mask = end_valid ? (SETS*WAYS)'(1) << {end_set, end_way} : '0;
+  assign valid_clear_mask = close_valid ? (SETS*WAYS)'(1) << {close_set, close_way} : '0;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -402,7 +427,7 @@
 
   for (genvar j = 0; j < FLIGHTS; j++) begin : g_flight
     assign retire_match[j] = flight_valid[j] && flight_ctx[j] == retire_ctx;
-    assign end_flight[j] = flight_valid[j] && flight_ctx[j] == end_ctx;
+    assign end_flight[j] = flight_valid[j] && flight_ctx[j] == close_ctx;
     assign release_flight[j] = flight_valid[j] && flight_ctx[j] == release_ctx;
     assign drain_flight[j] = flight_valid[j] && flight_ctx[j] == scan_ctx;
   end
@@ -432,7 +457,7 @@
   logic                     scan_busy;
 
   // a context leaves only when the in-flight table, including this cycle's insert, holds none of it
-  assign end_busy = end_flight != '0 || (act_fragment && admit_ctx == end_ctx);
+  assign end_busy = end_flight != '0 || (act_fragment && admit_ctx == close_ctx);
   assign release_busy = release_flight != '0 || (act_fragment && admit_ctx == release_ctx);
   assign scan_busy = drain_flight != '0 || (act_fragment && admit_ctx == scan_ctx);
 
@@ -443,7 +468,7 @@
     logic drain_here;
 
     assign allocate_here = act_allocate && admit_ctx == CTX_W'(i);
-    assign end_here = end_valid && end_ctx == CTX_W'(i);
+    assign end_here = close_valid && close_ctx == CTX_W'(i);
     assign release_here = release_valid && release_ctx == CTX_W'(i);
     assign drain_here = !scan_busy && scan_ctx == CTX_W'(i);
     assign open_contexts[i] = ctx_state[i] == CTX_OPEN;
@@ -459,7 +484,7 @@
               ctx_state[i] <= CTX_OPEN;
           end
           CTX_OPEN: begin
-            if (end_here && !end_free)
+            if (end_here && !close_free)
               ctx_state[i] <= CTX_HELD;
             else if (end_here)
               ctx_state[i] <= end_busy ? CTX_DRAIN : CTX_FREE;
@@ -507,13 +532,15 @@
     end
   end
 
+  assign contexts_full = !node_any[1];
+
   // open datagram count
   always_ff @(posedge clk) begin
     if (reset)
       open_datagrams <= '0;
-    else if (act_allocate && !end_valid)
+    else if (act_allocate && !close_valid)
       open_datagrams <= open_datagrams + 1'b1;
-    else if (end_valid && !act_allocate)
+    else if (close_valid && !act_allocate)
       open_datagrams <= open_datagrams - 1'b1;
   end
 
@@ -531,8 +558,8 @@
     .touch_valid   (act_fragment),
     .touch_ctx     (admit_ctx),
     .open_contexts (open_contexts),
-    .end_valid     (end_valid),
-    .end_ctx       (end_ctx),
+    .end_valid     (close_valid),
+    .end_ctx       (close_ctx),
     .victim_valid  (victim_valid),
     .victim_ctx    (victim_ctx)
   );
@@ -547,8 +574,8 @@
     .stamp_valid    (act_allocate),
     .stamp_ctx      (admit_ctx),
     .open_contexts  (open_contexts),
-    .end_valid      (end_valid),
-    .end_ctx        (end_ctx),
+    .end_valid      (close_valid),
+    .end_ctx        (close_ctx),
     .scan_ctx       (scan_ctx),
     .expired_valid  (expired_valid),
     .expired_ctx    (expired_ctx),
@@ -564,7 +591,8 @@
     .timeout_enable  (timeout_enable),
     .pressure_enable (pressure_enable),
     .pool_low        (pool_low),
-    .context_wanted  (context_wait && s2_valid && !spare_valid),
+    .splice_valid    (splice_valid),
+    .contexts_full   (contexts_full),
     .expired_valid   (expired_valid),
     .expired_ctx     (expired_ctx),
     .expired_taken   (expired_taken),
@@ -572,19 +600,19 @@
     .victim_ctx      (victim_ctx),
     .flight_valid    (flight_valid),
     .flight_ctx      (flight_ctx),
+    .insert_valid    (act_fragment),
+    .insert_ctx      (admit_ctx),
     .end_valid       (end_valid),
-    .end_ctx         (end_ctx),
+    .reclaim_done    (reclaim_done),
     .reclaim_issue   (reclaim_issue),
     .reclaim_ctx     (reclaim_ctx),
-    .reclaim_cause   (reclaim_cause),
-    .busy            (reclaim_busy),
-    .busy_ctx        (reclaim_busy_ctx)
+    .reclaim_cause   (reclaim_cause)
   );
 
   // interface rules of the context engine and the reader
   always_ff @(posedge clk) begin
     if (!reset) begin
-      if (end_valid)
+      if (engine_end)
         assert (ctx_state[end_ctx] == CTX_OPEN);
       if (release_valid)
         assert (ctx_state[release_ctx] == CTX_HELD);
--- a/rtl/fre_pkg.sv
+++ b/rtl/fre_pkg.sv
@@ -41,7 +41,7 @@
     logic [7:0] next_header;
     logic [5:0] header_bytes;
     logic [1:0] header_words;
-    logic [8:0] words;
+    logic [9:0] words;
   } frag_desc_t;
 
   // one word on a stream
--- a/rtl/fre_reclaim.sv
+++ b/rtl/fre_reclaim.sv
@@ -10,7 +10,8 @@
   input  logic                           timeout_enable,
   input  logic                           pressure_enable,
   input  logic                           pool_low,
-  input  logic                           context_wanted,
+  input  logic                           splice_valid,
+  input  logic                           contexts_full,
 
   input  logic                           expired_valid,
   input  logic [CTX_W-1:0]               expired_ctx,
@@ -20,48 +21,69 @@
 
   input  logic [FLIGHTS-1:0]             flight_valid,
   input  logic [FLIGHTS-1:0][CTX_W-1:0]  flight_ctx,
+  input  logic                           insert_valid,
+  input  logic [CTX_W-1:0]               insert_ctx,
   input  logic                           end_valid,
-  input  logic [CTX_W-1:0]               end_ctx,
+  input  logic                           reclaim_done,
 
   output logic                           reclaim_issue,
   output logic [CTX_W-1:0]               reclaim_ctx,
-  output cause_t                         reclaim_cause,
-  output logic                           busy,
-  output logic [CTX_W-1:0]               busy_ctx
+  output cause_t                         reclaim_cause
 );
 
-  // candidates with a fragment in flight or ending now wait
+  // candidates with a fragment in flight or entering the table now wait
   logic [FLIGHTS-1:0] expired_flight;
   logic [FLIGHTS-1:0] victim_flight;
+  logic               take_expired;
   logic               expired_ready;
   logic               victim_ready;
-  logic               pressure;
+  logic [2:0]         outstanding;
+  logic               idle;
+  logic               splice_seen;
+  logic               pool_go;
 
   for (genvar j = 0; j < FLIGHTS; j++) begin : g_flight
     assign expired_flight[j] = flight_valid[j] && flight_ctx[j] == expired_ctx;
     assign victim_flight[j] = flight_valid[j] && flight_ctx[j] == victim_ctx;
   end
 
-  assign expired_ready = timeout_enable && expired_valid && expired_flight == '0 && !(end_valid && end_ctx == expired_ctx);
-  assign victim_ready = victim_valid && victim_flight == '0 && !(end_valid && end_ctx == victim_ctx);
-  assign pressure = pressure_enable && (pool_low || context_wanted);
-
-  // timeouts first, one reclaim outstanding
-  assign reclaim_issue = slot_open && !busy && (expired_ready || (pressure && victim_ready));
-  assign reclaim_ctx = expired_ready ? expired_ctx : victim_ctx;
-  assign reclaim_cause = expired_ready ? CAUSE_TIMEOUT : CAUSE_PRESSURE;
-  assign expired_taken = reclaim_issue && expired_ready;
+  assign expired_ready = expired_flight == '0 && !(insert_valid && insert_ctx == expired_ctx);
+  assign victim_ready = victim_valid && victim_flight == '0 && !(insert_valid && insert_ctx == victim_ctx);
 
+  // a held timeout goes first, once every reclaim before it has been carried out. A pool reclaim
+  // also waits for them and for the credit of their pages, a cycle after the splice is taken. A
+  // context reclaim can follow at once, because the lookup frees the context at the issue. No
+  // reclaim goes out in a cycle that brings an end, which the lookup takes alone
+  assign idle = outstanding == '0;
+  assign take_expired = timeout_enable && expired_valid;
+  assign pool_go = pool_low && idle && !splice_valid && !splice_seen;
+  assign reclaim_issue = slot_open && !end_valid
+                      && (take_expired ? expired_ready && idle
+                                       : victim_ready && pressure_enable && (pool_go || contexts_full));
+  assign reclaim_ctx = take_expired ? expired_ctx : victim_ctx;
+  assign reclaim_cause = take_expired ? CAUSE_TIMEOUT : CAUSE_PRESSURE;
+  assign expired_taken = reclaim_issue && take_expired;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      outstanding <= '0;
+    else if (reclaim_issue && !reclaim_done)
+      outstanding <= outstanding + 1'b1;
+    else if (reclaim_done && !reclaim_issue)
+      outstanding <= outstanding - 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      splice_seen <= 1'b0;
+    else
+      splice_seen <= splice_valid;
+  end
+
+  // context reclaims go at most every second cycle and each is carried out within a few cycles
   always_ff @(posedge clk) begin
-    if (reset) begin
-      busy <= 1'b0;
-      busy_ctx <= '0;
-    end else if (reclaim_issue) begin
-      busy <= 1'b1;
-      busy_ctx <= reclaim_ctx;
-    end else if (end_valid && end_ctx == busy_ctx) begin
-      busy <= 1'b0;
-    end
+    if (!reset)
+      assert (!(outstanding == '1 && reclaim_issue));
   end
 
 endmodule
--- a/rtl/fre_writer.sv
+++ b/rtl/fre_writer.sv
@@ -4,7 +4,8 @@
   parameter int QUEUE_WORDS = 20,
   parameter int RECORDS = 8,
   parameter int LINKS = 4,
-  parameter int HURRY = 12
+  parameter int HURRY = 12,
+  parameter int PARKS = 4
 ) (
   input  logic                 clk,
   input  logic                 reset,
@@ -30,7 +31,7 @@
   input  logic                 verdict_start_bank,
   input  logic [PAGE_W-1:0]    verdict_first_page,
   input  logic [PAGE_W-1:0]    verdict_last_page,
-  input  logic [8:0]           verdict_words,
+  input  logic [9:0]           verdict_words,
   input  logic                 verdict_next_valid,
   input  logic [PAGE_W-1:0]    verdict_next_page,
   input  logic                 verdict_next_bank,
@@ -99,8 +100,8 @@
     logic [RECORD_PTR_W-1:0] record;
   } parked_t;
 
-  parked_t parked [2];
-  logic [1:0] parked_valid;
+  parked_t parked [PARKS];
+  logic [PARKS-1:0] parked_valid;
   logic [WORD_PTR_W:0] parked_span;
   logic [WORD_PTR_W:0] occupancy;
 
@@ -162,8 +163,8 @@
     logic start_bank;
     logic [PAGE_W-1:0] first_page;
     logic [PAGE_W-1:0] last_page;
-    logic [8:0] last_word;
-    logic [7:0] last_index;
+    logic [9:0] last_word;
+    logic [8:0] last_index;
   } record_t;
 
   record_t records [RECORDS];
@@ -188,8 +189,8 @@
     verdict_record.start_bank = verdict_start_bank;
     verdict_record.first_page = verdict_first_page;
     verdict_record.last_page = verdict_last_page;
-    verdict_record.last_word = verdict_words - 9'd1;
-    verdict_record.last_index = 8'((verdict_words - 9'd1) >> 1);
+    verdict_record.last_word = verdict_words - 10'd1;
+    verdict_record.last_index = 9'((verdict_words - 10'd1) >> 1);
   end
 
   // a predecessor write whose page is the last page of a record not yet written goes into that
@@ -304,12 +305,12 @@
   // head word and the word behind it
   record_t head;
   record_t behind;
-  logic [8:0] offset;
+  logic [9:0] offset;
   logic head_known;
   logic behind_known;
   logic head_final;
-  logic [7:0] page_index;
-  logic [7:0] last_index;
+  logic [8:0] page_index;
+  logic [8:0] last_index;
   logic on_first;
   logic on_last;
   logic head_middle;
@@ -327,12 +328,12 @@
   assign head_known = (record_unpassed != '0) & (word_count != '0);
   assign behind_known = head_final ? (record_unpassed >= (RECORD_PTR_W + 1)'(2)) : 1'b1;
   assign head_final = offset == head.last_word;
-  assign page_index = offset[8:1];
+  assign page_index = offset[9:1];
   assign last_index = head.last_index;
-  assign on_first = page_index == 8'd0;
+  assign on_first = page_index == 9'd0;
   assign on_last = page_index == last_index;
   assign head_middle = ~on_first & ~on_last;
-  assign next_is_last = (page_index + 8'd1) == last_index;
+  assign next_is_last = (page_index + 9'd1) == last_index;
   assign next_middle = ~on_last & ~next_is_last;
   assign write_bank = next_phase;
 
@@ -343,7 +344,7 @@
   // reader then keeps that bank for the whole run
   assign hurry = occupancy >= (WORD_PTR_W + 1)'(HURRY);
   assign head_forced = offset[0];
-  assign head_one_word = head.last_word == 9'd0;
+  assign head_one_word = head.last_word == 10'd0;
   assign head_bank = head_forced ? head_pair : head.start_bank ^ offset[0];
 
   // middle pages come through a one-page prefetch
@@ -400,16 +401,15 @@
   logic pop_discard;
   logic take_head;
   logic take_behind;
-  logic park0_fits;
-  logic park1_fits;
+  logic [PARKS-1:0] park_fits;
   logic park_write;
-  logic park_index;
+  logic [$clog2(PARKS)-1:0] park_index;
   parked_t park_out;
-  logic park_other_valid;
-  parked_t park_other;
+  logic park_other_same;
+  logic park_head_record;
   logic same_page_behind;
-  logic [8:0] behind_offset;
-  logic [8:0] behind_last;
+  logic [9:0] behind_offset;
+  logic [9:0] behind_last;
   logic behind_bank;
   logic behind_finishes;
   logic behind_one_word;
@@ -418,13 +418,30 @@
   logic [WORD_PTR_W-1:0] behind_slot;
 
   // a parked word whose bank has come goes first
-  assign park0_fits = parked_valid[0] & (parked[0].bank == write_bank);
-  assign park1_fits = parked_valid[1] & (parked[1].bank == write_bank);
-  assign park_write = (park0_fits | park1_fits) & (link_space >= (LINK_PTR_W + 1)'(2));
-  assign park_index = ~park0_fits;
+  for (genvar i = 0; i < PARKS; i++) begin : g_park_fits
+    assign park_fits[i] = parked_valid[i] & (parked[i].bank == write_bank);
+  end
+
+  assign park_write = (park_fits != '0) & (link_space >= (LINK_PTR_W + 1)'(2));
+
+  always_comb begin
+    park_index = '0;
+    for (int i = PARKS - 1; i >= 0; i--)
+      if (park_fits[i])
+        park_index = ($clog2(PARKS))'(i);
+  end
+
   assign park_out = parked[park_index];
-  assign park_other_valid = parked_valid[~park_index];
-  assign park_other = parked[~park_index];
+
+  always_comb begin
+    park_other_same = 1'b0;
+    park_head_record = 1'b0;
+    for (int i = 0; i < PARKS; i++) begin
+      park_other_same = park_other_same
+                      | (parked_valid[i] & (($clog2(PARKS))'(i) != park_index) & (parked[i].record == park_out.record));
+      park_head_record = park_head_record | (parked_valid[i] & (parked[i].record == record_head));
+    end
+  end
 
   assign same_page_behind = ~offset[0] & ~head_final;
   assign finish = offset[0] | head_final;
@@ -434,11 +451,11 @@
                    & (~finish | ((on_last | next_page_ok) & (link_space >= (LINK_PTR_W + 1)'(2))));
 
   assign behind_slot = word_step(word_head, 2'd1);
-  assign behind_offset = head_final ? 9'd0 : offset + 9'd1;
+  assign behind_offset = head_final ? 10'd0 : offset + 10'd1;
   assign behind_last = head_final ? behind.last_word : head.last_word;
   assign behind_bank = (head_final ? behind.start_bank : head.start_bank) ^ behind_offset[0];
   assign behind_finishes = (behind_offset == behind_last) & ~behind_offset[0];
-  assign behind_one_word = head_final & (behind.last_word == 9'd0);
+  assign behind_one_word = head_final & (behind.last_word == 10'd0);
 
   always_comb begin
     if (head_final) begin
@@ -455,7 +472,7 @@
 
   // the word behind goes when the head can't, and the head is parked. The word behind may
   // finish only the last page of the head's own fragment
-  assign take_behind = ~park_write & ~take_head & ~pop_discard & ~parked_valid[1] & head_known
+  assign take_behind = ~park_write & ~take_head & ~pop_discard & ~parked_valid[PARKS-1] & head_known
                      & ~head.discard & head_page_ok & (on_last | ~same_page_behind | next_page_ok)
                      & (word_count >= (WORD_PTR_W + 1)'(2)) & behind_known
                      & ~(head_final ? behind.discard : head.discard)
@@ -467,23 +484,23 @@
   logic [1:0] advance_words;
   logic cross_second;
   logic passes;
-  logic [8:0] new_offset;
+  logic [9:0] new_offset;
   logic page_move;
 
   assign advance = take_head | pop_discard | take_behind;
   assign advance_words = take_behind ? 2'd2 : 2'd1;
-  assign cross_second = take_behind & ~head_final & ((offset + 9'd1) == head.last_word);
+  assign cross_second = take_behind & ~head_final & ((offset + 10'd1) == head.last_word);
   assign passes = advance & (head_final | cross_second);
 
   always_comb begin
     if (take_behind) begin
-      new_offset = head_final ? 9'd1 : (cross_second ? 9'd0 : offset + 9'd2);
+      new_offset = head_final ? 10'd1 : (cross_second ? 10'd0 : offset + 10'd2);
     end else begin
-      new_offset = head_final ? 9'd0 : offset + 9'd1;
+      new_offset = head_final ? 10'd0 : offset + 10'd1;
     end
   end
 
-  assign page_move = advance & ~passes & (new_offset[8:1] != page_index);
+  assign page_move = advance & ~passes & (new_offset[9:1] != page_index);
 
   // the count is formed from the registers first and the decision selects late
   logic [WORD_PTR_W:0] word_count_in;
@@ -546,24 +563,25 @@
     park_new.record = record_head;
   end
 
+  // the entries stay packed at the low end in age order, so a written entry closes its gap
   always_ff @(posedge clk) begin
     if (reset) begin
       parked_valid <= '0;
     end else if (park_write) begin
-      parked_valid <= {1'b0, park_index | parked_valid[1]};
+      parked_valid <= parked_valid >> 1;
     end else if (take_behind) begin
-      parked_valid <= {parked_valid[0], 1'b1};
+      parked_valid <= {parked_valid[PARKS-2:0], 1'b1};
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (park_write & ~park_index) begin
-      parked[0] <= parked[1];
-    end else if (take_behind & ~parked_valid[0]) begin
-      parked[0] <= park_new;
-    end
-    if (take_behind & parked_valid[0]) begin
-      parked[1] <= park_new;
+  for (genvar i = 0; i < PARKS; i++) begin : g_parked
+    always_ff @(posedge clk) begin
+      if (park_write && ($clog2(PARKS))'(i) >= park_index) begin
+        if (i < PARKS - 1)
+          parked[i] <= parked[(i + 1) % PARKS];
+      end else if (take_behind && !parked_valid[i] && (i == 0 || parked_valid[(i + PARKS - 1) % PARKS])) begin
+        parked[i] <= park_new;
+      end
     end
   end
 
@@ -609,7 +627,7 @@
   logic [PAGE_W:0] verdict_middle;
   logic [PAGE_W:0] middle_added;
 
-  assign verdict_middle = (verdict_words >= 9'd5) ? 9'((verdict_words - 9'd1) >> 1) - 9'd1 : 9'd0;
+  assign verdict_middle = (verdict_words >= 10'd5) ? 9'((verdict_words - 10'd1) >> 1) - 9'd1 : 9'd0;
 
   // a verdict's middle pages are counted a cycle later, off the engine's decision path
   always_ff @(posedge clk) begin
@@ -685,9 +703,8 @@
   // the push that completes a fragment carries its report: the one at which the head passes the
   // fragment with none of its words parked, or the last of its parked words once passed
   assign push_report = park_write
-                     ? record_passed[park_out.record] & ~(park_other_valid & (park_other.record == park_out.record))
-                     : passes & ~take_behind & ~(parked_valid[0] & (parked[0].record == record_head))
-                       & ~(parked_valid[1] & (parked[1].record == record_head));
+                     ? record_passed[park_out.record] & ~park_other_same
+                     : passes & ~take_behind & ~park_head_record;
 
   always_comb begin
     page_entry = '0;
