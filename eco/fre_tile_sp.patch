--- a/model/fre_model.py
+++ b/model/fre_model.py
@@ -27,7 +27,7 @@
 MAX_BYTES = 9216
 CONTEXTS_LOWEST = 96
 # bits 7:0 are the revision: 0x01 in releases 1.3 to 1.5, 0x02 from release 1.6
-BLOCK_ID = 0x46524502
+BLOCK_ID = 0x46524503
 # statistics counters stop at this value instead of wrapping
 COUNTER_MAX = 0xFFFFFFFF
 
--- a/rtl/fre.sv
+++ b/rtl/fre.sv
@@ -142,15 +142,19 @@
   logic pending_query_next_bank;
   logic frag_done_valid;
   logic frag_done_ready;
-  logic link_read_enable;
-  logic [6:0] link_read_address;
-  logic [63:0] link_read_data;
-  logic link_write_enable;
-  logic [6:0] link_write_address;
-  logic [63:0] link_write_mask;
-  logic [63:0] link_write_data;
+  logic link_even_enable;
+  logic link_even_write;
+  logic [6:0] link_even_address;
+  logic [9:0] link_even_write_data;
+  logic [9:0] link_even_read_data;
+  logic link_odd_enable;
+  logic link_odd_write;
+  logic [6:0] link_odd_address;
+  logic [9:0] link_odd_write_data;
+  logic [9:0] link_odd_read_data;
   logic link_request_valid;
   logic [PAGE_W-1:0] link_request_page;
+  logic link_request_urgent;
   logic link_request_grant;
   logic page_free_valid;
   logic [PAGE_W-1:0] page_free_page;
@@ -304,17 +308,25 @@
     .read_data  (hole_hi_read_data)
   );
 
-  // link table
-  fre_sram_link u_link (
-    .clk           (clk),
-    .test_enable    (scan_en),
-    .read_enable   (link_read_enable),
-    .read_address  (link_read_address),
-    .read_data     (link_read_data),
-    .write_enable  (link_write_enable),
-    .write_address (link_write_address),
-    .write_mask    (link_write_mask),
-    .write_data    (link_write_data)
+  // link table, by page parity
+  fre_sram_link u_link_even (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (link_even_enable),
+    .write       (link_even_write),
+    .address     (link_even_address),
+    .write_data  (link_even_write_data),
+    .read_data   (link_even_read_data)
+  );
+
+  fre_sram_link u_link_odd (
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (link_odd_enable),
+    .write       (link_odd_write),
+    .address     (link_odd_address),
+    .write_data  (link_odd_write_data),
+    .read_data   (link_odd_read_data)
   );
 
   // page buffer banks
@@ -517,15 +529,19 @@
     .clk                    (clk),
     .reset                  (core_reset),
     .scan_en                (scan_en),
-    .link_read_enable       (link_read_enable),
-    .link_read_address      (link_read_address),
-    .link_read_data         (link_read_data),
-    .link_write_enable      (link_write_enable),
-    .link_write_address     (link_write_address),
-    .link_write_mask        (link_write_mask),
-    .link_write_data        (link_write_data),
+    .link_even_enable       (link_even_enable),
+    .link_even_write        (link_even_write),
+    .link_even_address      (link_even_address),
+    .link_even_write_data   (link_even_write_data),
+    .link_even_read_data    (link_even_read_data),
+    .link_odd_enable        (link_odd_enable),
+    .link_odd_write         (link_odd_write),
+    .link_odd_address       (link_odd_address),
+    .link_odd_write_data    (link_odd_write_data),
+    .link_odd_read_data     (link_odd_read_data),
     .link_request_valid     (link_request_valid),
     .link_request_page      (link_request_page),
+    .link_request_urgent    (link_request_urgent),
     .link_request_grant     (link_request_grant),
     .link_response_entry    (link_response_entry),
     .page_free_valid        (page_free_valid),
@@ -635,6 +651,7 @@
     .done                (done),
     .link_request_valid  (link_request_valid),
     .link_request_page   (link_request_page),
+    .link_request_urgent (link_request_urgent),
     .link_request_grant  (link_request_grant),
     .link_response_entry (link_response_entry),
     .bank_query_page     (bank_query_page),
--- a/rtl/fre_pages.sv
+++ b/rtl/fre_pages.sv
@@ -8,18 +8,22 @@
   input  logic                reset,
   input  logic                scan_en,
 
-  // link register file
-  output logic                link_read_enable,
-  output logic [6:0]          link_read_address,
-  input  logic [63:0]         link_read_data,
-  output logic                link_write_enable,
-  output logic [6:0]          link_write_address,
-  output logic [63:0]         link_write_mask,
-  output logic [63:0]         link_write_data,
+  // link macros, next-page fields of the even and the odd pages
+  output logic                link_even_enable,
+  output logic                link_even_write,
+  output logic [6:0]          link_even_address,
+  output logic [9:0]          link_even_write_data,
+  input  logic [9:0]          link_even_read_data,
+  output logic                link_odd_enable,
+  output logic                link_odd_write,
+  output logic [6:0]          link_odd_address,
+  output logic [9:0]          link_odd_write_data,
+  input  logic [9:0]          link_odd_read_data,
 
   // reader
   input  logic                link_request_valid,
   input  logic [PAGE_W-1:0]   link_request_page,
+  input  logic                link_request_urgent,
   output logic                link_request_grant,
   output link_entry_t         link_response_entry,
   input  logic                page_free_valid,
@@ -83,13 +87,8 @@
 );
 
   localparam int POINTER_W = $clog2(QUEUE_DEPTH);
-  localparam int SPLICE_WAIT = 8;
   localparam int COUNT_W = POINTER_W + 1;
 
-  // next-page fields and the page's own fields of an entry, for masked writes
-  localparam logic [31:0] NEXT_FIELDS = 32'h0000_03FF;
-  localparam logic [31:0] OWN_FIELDS = 32'h0001_FC00;
-
   // free-page queue
   logic [PAGE_W-1:0] queue [QUEUE_DEPTH];
   logic [POINTER_W-1:0] queue_head;
@@ -110,14 +109,14 @@
   logic [8:0] quota_used [CLASSES];
   logic [8:0] quota_limit [CLASSES];
 
-  // read port
+  // link macro requests and grants
   logic low;
   logic refill_request;
   logic grant_refill;
   logic grant_reader;
   logic grant_succ;
-  logic [PAGE_W-1:0] read_page;
-  logic response_half;
+  logic [PAGE_W-1:0] response_page;
+  logic [PAGE_W-1:0] refill_next;
   link_entry_t response_entry;
 
   // queue pops and pushes
@@ -133,12 +132,12 @@
   logic [PAGE_W-1:0] pull_page;
   logic [1:0] push_count;
 
-  // write port
+  // chain writes and the writer's writes
   logic chain_empty;
   logic spill_write;
   logic splice_try;
   logic splice_write;
-  logic writer_wins;
+  logic [PAGE_W-1:0] splice_target;
   logic splice_go;
 
   // credits
@@ -243,109 +242,298 @@
     end
   end
 
-  // read port: the reader first, refills first below the low mark
-  // the engine's successor read goes ahead of the reader, whose walk runs up to four pages ahead
-  // of its reads
-  always_comb begin
-    grant_refill = 1'b0;
-    grant_reader = 1'b0;
-    grant_succ = 1'b0;
-    if (low & refill_request) begin
-      grant_refill = 1'b1;
-    end else if (succ_read_valid) begin
-      grant_succ = 1'b1;
-    end else if (link_request_valid) begin
-      grant_reader = 1'b1;
-    end else if (refill_request) begin
-      grant_refill = 1'b1;
+  // every next-page write, the writer's, a spill's and a splice's, waits in a queue from which each
+  // macro takes its oldest entry when no read needs it, and every read takes the newest queued entry
+  // of its page over the macro's row; a spill always finds room, because the writer and a splice
+  // leave the last two entries free and a queue with one entry left drains ahead of every read
+  localparam int WRITES = 8;
+  localparam int WRITE_PTR_W = $clog2(WRITES);
+
+  logic [WRITES-1:0] write_valid;
+  logic [PAGE_W-1:0] write_page [WRITES];
+  logic [9:0] write_fields [WRITES];
+  logic [WRITE_PTR_W:0] write_count;
+  logic write_room;
+  logic write_nearly_full;
+  logic write_blocked;
+  logic writer_push;
+  logic chain_push;
+  logic [PAGE_W-1:0] chain_page;
+  logic [9:0] chain_fields;
+  logic [1:0] drain_request;
+  logic [WRITE_PTR_W-1:0] drain_index [2];
+
+  assign write_room = write_count <= (WRITE_PTR_W + 1)'(WRITES - 3);
+  assign write_nearly_full = write_count >= (WRITE_PTR_W + 1)'(WRITES - 1);
+  assign write_blocked = ~write_room;
+
+  assign spill_write = spill & ~chain_empty & ~spill_follows;
+  assign splice_try = splice_valid & ~spill_write & ~release_valid;
+  assign splice_write = ~chain_empty | spill;
+  assign splice_target = (spill & ~spill_write) ? page_free_page : chain_tail;
+  assign splice_go = splice_try & (~splice_write | write_room);
+  assign splice_ready = splice_go;
+
+  assign writer_link_ready = writer_link_valid & (~writer_link_write_next | write_room);
+  assign writer_push = writer_link_ready & writer_link_write_next;
+  assign chain_push = spill_write | (splice_go & splice_write);
+  assign chain_page = spill_write ? chain_tail : splice_target;
+  assign chain_fields = {1'b0, spill_write ? page_free_page : splice_head, 1'b1};
+
+  always_comb begin
+    drain_request = '0;
+    drain_index[0] = '0;
+    drain_index[1] = '0;
+    for (int i = WRITES - 1; i >= 0; i--) begin
+      if (write_valid[i]) begin
+        drain_request[write_page[i][0]] = 1'b1;
+        drain_index[write_page[i][0]] = WRITE_PTR_W'(i);
+      end
     end
   end
 
+  // each link macro grants one request a cycle, in the order below; a refused request asks again in
+  // the next cycle, and the queue's drains rise as it fills
+  localparam int REQUESTS = 11;
+  localparam int DRAIN_FULL_EVEN = 0;
+  localparam int DRAIN_FULL_ODD = 1;
+  localparam int REFILL_LOW = 2;
+  localparam int SUCCESSOR = 3;
+  localparam int READER_URGENT = 4;
+  localparam int DRAIN_BLOCKED_EVEN = 5;
+  localparam int DRAIN_BLOCKED_ODD = 6;
+  localparam int READER = 7;
+  localparam int DRAIN_EVEN = 8;
+  localparam int DRAIN_ODD = 9;
+  localparam int REFILL = 10;
+
+  logic [REQUESTS-1:0] request;
+  logic [REQUESTS-1:0] request_parity;
+  logic [REQUESTS-1:0] granted;
+  logic [1:0] macro_busy;
+  logic [1:0] grant_drain;
+
+  // the successor read and the walk share the response, so the walk waits behind the successor read
+  always_comb begin
+    request = '0;
+    request[DRAIN_FULL_EVEN] = drain_request[0] & write_nearly_full;
+    request[DRAIN_FULL_ODD] = drain_request[1] & write_nearly_full;
+    request[REFILL_LOW] = refill_request & low;
+    request[SUCCESSOR] = succ_read_valid;
+    request[READER_URGENT] = link_request_valid & ~succ_read_valid & link_request_urgent;
+    request[DRAIN_BLOCKED_EVEN] = drain_request[0] & write_blocked;
+    request[DRAIN_BLOCKED_ODD] = drain_request[1] & write_blocked;
+    request[READER] = link_request_valid & ~succ_read_valid;
+    request[DRAIN_EVEN] = drain_request[0];
+    request[DRAIN_ODD] = drain_request[1];
+    request[REFILL] = refill_request;
+  end
+
   always_comb begin
-    if (grant_refill) begin
-      read_page = chain_head;
-    end else if (grant_reader) begin
-      read_page = link_request_page;
-    end else begin
-      read_page = succ_read_page;
+    request_parity = '0;
+    request_parity[DRAIN_FULL_EVEN] = 1'b0;
+    request_parity[DRAIN_FULL_ODD] = 1'b1;
+    request_parity[REFILL_LOW] = chain_head[0];
+    request_parity[SUCCESSOR] = succ_read_page[0];
+    request_parity[READER_URGENT] = link_request_page[0];
+    request_parity[DRAIN_BLOCKED_EVEN] = 1'b0;
+    request_parity[DRAIN_BLOCKED_ODD] = 1'b1;
+    request_parity[READER] = link_request_page[0];
+    request_parity[DRAIN_EVEN] = 1'b0;
+    request_parity[DRAIN_ODD] = 1'b1;
+    request_parity[REFILL] = chain_head[0];
+  end
+
+  always_comb begin
+    granted = '0;
+    macro_busy = '0;
+    for (int i = 0; i < REQUESTS; i++) begin
+      if (request[i] & ~macro_busy[request_parity[i]]) begin
+        granted[i] = 1'b1;
+        macro_busy[request_parity[i]] = 1'b1;
+      end
     end
   end
 
+  assign grant_refill = granted[REFILL_LOW] | granted[REFILL];
+  assign grant_succ = granted[SUCCESSOR];
+  assign grant_reader = granted[READER_URGENT] | granted[READER];
+  assign grant_drain[0] = granted[DRAIN_FULL_EVEN] | granted[DRAIN_BLOCKED_EVEN] | granted[DRAIN_EVEN];
+  assign grant_drain[1] = granted[DRAIN_FULL_ODD] | granted[DRAIN_BLOCKED_ODD] | granted[DRAIN_ODD];
+
   assign link_request_grant = grant_reader;
   assign succ_read_grant = grant_succ;
-  assign link_read_enable = grant_refill | grant_reader | grant_succ;
-  assign link_read_address = read_page[PAGE_W-1:1];
 
-  always_ff @(posedge clk) begin
-    response_half <= read_page[0];
-    refill_page <= chain_head;
+  // macro ports: a drained entry's row and fields, or the row that a granted read names
+  always_comb begin
+    logic [PAGE_W-1:0] page [2];
+
+    for (int m = 0; m < 2; m++) begin
+      page[m] = chain_head;
+      if (grant_drain[m]) begin
+        page[m] = write_page[drain_index[m]];
+      end else if (grant_succ & (succ_read_page[0] == 1'(m))) begin
+        page[m] = succ_read_page;
+      end else if (grant_reader & (link_request_page[0] == 1'(m))) begin
+        page[m] = link_request_page;
+      end
+    end
+
+    link_even_enable = macro_busy[0];
+    link_even_write = grant_drain[0];
+    link_even_address = page[0][PAGE_W-1:1];
+    link_even_write_data = write_fields[drain_index[0]];
+    link_odd_enable = macro_busy[1];
+    link_odd_write = grant_drain[1];
+    link_odd_address = page[1][PAGE_W-1:1];
+    link_odd_write_data = write_fields[drain_index[1]];
+  end
+
+  // drained entries leave the queue, the rest close up in age order, and new entries join behind
+  logic [WRITES-1:0] next_valid;
+  logic [PAGE_W-1:0] next_page [WRITES];
+  logic [9:0] next_fields [WRITES];
+  logic [WRITE_PTR_W:0] next_count;
+
+  always_comb begin
+    next_count = '0;
+    for (int i = 0; i < WRITES; i++) begin
+      next_page[i] = write_page[i];
+      next_fields[i] = write_fields[i];
+    end
+    for (int i = 0; i < WRITES; i++) begin
+      if (write_valid[i] & ~(grant_drain[write_page[i][0]] & (drain_index[write_page[i][0]] == WRITE_PTR_W'(i)))) begin
+        next_page[next_count[WRITE_PTR_W-1:0]] = write_page[i];
+        next_fields[next_count[WRITE_PTR_W-1:0]] = write_fields[i];
+        next_count = next_count + 1'b1;
+      end
+    end
+    if (chain_push) begin
+      next_page[next_count[WRITE_PTR_W-1:0]] = chain_page;
+      next_fields[next_count[WRITE_PTR_W-1:0]] = chain_fields;
+      next_count = next_count + 1'b1;
+    end
+    if (writer_push) begin
+      next_page[next_count[WRITE_PTR_W-1:0]] = writer_link_page;
+      next_fields[next_count[WRITE_PTR_W-1:0]] = writer_link_entry[9:0];
+      next_count = next_count + 1'b1;
+    end
+    for (int i = 0; i < WRITES; i++) begin
+      next_valid[i] = (WRITE_PTR_W + 1)'(i) < next_count;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      refill_due <= 1'b0;
+      write_valid <= '0;
+      write_count <= '0;
     end else begin
-      refill_due <= grant_refill;
+      write_valid <= next_valid;
+      write_count <= next_count;
     end
   end
 
-  assign response_entry = response_half ? link_read_data[62:32] : link_read_data[30:0];
-  assign link_response_entry = response_entry;
+  always_ff @(posedge clk) begin
+    write_page <= next_page;
+    write_fields <= next_fields;
+  end
 
-  logic splice_aged;
-  logic [3:0] splice_wait;
+  // a queued write of the page that a read names stands in for the macro's row in the response
+  logic [1:0] bypass_hit;
+  logic [9:0] bypass_fields [2];
+  logic [PAGE_W-1:0] bypass_page [2];
 
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      tail_freed_last <= 1'b0;
-    end else if (page_free_valid | splice_go) begin
-      tail_freed_last <= spill & ~splice_go;
+  assign bypass_page[0] = grant_succ ? succ_read_page : link_request_page;
+  assign bypass_page[1] = chain_head;
+
+  always_comb begin
+    for (int r = 0; r < 2; r++) begin
+      bypass_hit[r] = 1'b0;
+      bypass_fields[r] = write_fields[0];
+      for (int i = 0; i < WRITES; i++) begin
+        if (write_valid[i] & (write_page[i] == bypass_page[r])) begin
+          bypass_hit[r] = 1'b1;
+          bypass_fields[r] = write_fields[i];
+        end
+      end
     end
   end
 
-  // a splice that has waited SPLICE_WAIT cycles goes ahead of the writer
+  logic response_bypass;
+  logic [9:0] response_bypass_fields;
+  logic refill_bypass;
+  logic [PAGE_W-1:0] refill_bypass_fields;
+
   always_ff @(posedge clk) begin
-    if (reset | ~splice_valid | splice_go) begin
-      splice_wait <= '0;
-    end else if (~splice_aged) begin
-      splice_wait <= splice_wait + 4'd1;
+    response_bypass <= bypass_hit[0];
+    response_bypass_fields <= bypass_fields[0];
+    refill_bypass <= bypass_hit[1];
+    refill_bypass_fields <= bypass_fields[1][8:1];
+  end
+
+  // own fields of every page, written as the writer's entry leaves its queue
+  logic [6:0] own_fields [PAGES];
+
+  for (genvar i = 0; i < PAGES; i++) begin : g_own
+    logic own_clk;
+    logic [6:0] stored;
+
+    fre_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (writer_link_ready & writer_link_write_own & (writer_link_page == PAGE_W'(i))),
+      .reset       (reset),
+      .test_enable (scan_en),
+      .gated_clk   (own_clk)
+    );
+
+    always_ff @(posedge own_clk) begin
+      stored <= writer_link_entry[16:10];
     end
+
+    assign own_fields[i] = stored;
   end
 
-  assign splice_aged = splice_wait == 4'(SPLICE_WAIT);
+  // responses: the walk's or the successor read's entry, and the refill's next page, each from
+  // the macro of the page read in the cycle before
+  always_ff @(posedge clk) begin
+    response_page <= grant_succ ? succ_read_page : link_request_page;
+    refill_page <= chain_head;
+  end
 
-  // write port: spills first, then the writer, splices first below the low mark or once aged; a
-  // splice behind a spill that needs no write is joined to the spilled page
-  assign spill_write = spill & ~chain_empty & ~spill_follows;
-  assign splice_try = splice_valid & ~spill_write & ~release_valid;
-  assign splice_write = ~chain_empty | spill;
-  assign writer_wins = writer_link_valid & ~spill_write & ~((low | splice_aged) & splice_try & splice_write);
-  assign splice_go = splice_try & ~(splice_write & writer_wins);
-  assign splice_ready = splice_go;
-  assign writer_link_ready = writer_wins;
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      refill_due <= 1'b0;
+    end else begin
+      refill_due <= grant_refill;
+    end
+  end
+
+  always_comb begin
+    response_entry = '0;
+    if (response_bypass) begin
+      {response_entry.next_bank, response_entry.next_page, response_entry.has_next} = response_bypass_fields;
+    end else begin
+      {response_entry.next_bank, response_entry.next_page, response_entry.has_next}
+        = response_page[0] ? link_odd_read_data : link_even_read_data;
+    end
+    {response_entry.fragment_end, response_entry.last_bytes, response_entry.two_words} = own_fields[response_page];
+  end
 
+  assign link_response_entry = response_entry;
   always_comb begin
-    link_entry_t next_entry;
-    logic [PAGE_W-1:0] target;
-    logic [31:0] half_mask;
-    logic [31:0] half_data;
-
-    next_entry = '0;
-    next_entry.has_next = 1'b1;
-    next_entry.next_page = spill_write ? page_free_page : splice_head;
-    if (writer_wins) begin
-      target = writer_link_page;
-      half_data = {1'b0, writer_link_entry};
-      half_mask = (writer_link_write_own ? OWN_FIELDS : 32'h0) | (writer_link_write_next ? NEXT_FIELDS : 32'h0);
+    if (refill_bypass) begin
+      refill_next = refill_bypass_fields;
     end else begin
-      target = (spill & ~spill_write) ? page_free_page : chain_tail;
-      half_data = {1'b0, next_entry};
-      half_mask = NEXT_FIELDS;
-    end
-    link_write_enable = writer_wins | spill_write | (splice_go & splice_write);
-    link_write_address = target[PAGE_W-1:1];
-    link_write_data = {half_data, half_data};
-    link_write_mask = target[0] ? {half_mask, 32'h0} : {32'h0, half_mask};
+      refill_next = refill_page[0] ? link_odd_read_data[8:1] : link_even_read_data[8:1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tail_freed_last <= 1'b0;
+    end else if (page_free_valid | splice_go) begin
+      tail_freed_last <= spill & ~splice_go;
+    end
   end
 
   // free chain
@@ -362,7 +550,7 @@
 
   always_ff @(posedge clk) begin
     if (pull_refill) begin
-      chain_head <= response_entry.next_page;
+      chain_head <= refill_next;
     end else if (chain_empty & spill) begin
       chain_head <= page_free_page;
     end else if (chain_empty & splice_go) begin
--- a/rtl/fre_reader.sv
+++ b/rtl/fre_reader.sv
@@ -18,6 +18,7 @@
   // link reads through the page manager
   output logic                 link_request_valid,
   output logic [PAGE_W-1:0]    link_request_page,
+  output logic                 link_request_urgent,
   input  logic                 link_request_grant,
   input  link_entry_t          link_response_entry,
 
@@ -147,6 +148,9 @@
   assign request_bank = bank_query_start;
 
   assign link_request_page = request_page;
+
+  // with one record or none left ahead of the page reads, a refused link read costs output words
+  assign link_request_urgent = slot_count <= 3'd1;
   assign slot_push = link_request_valid & link_request_grant;
 
   always_ff @(posedge clk) begin
--- a/rtl/fre_regs.sv
+++ b/rtl/fre_regs.sv
@@ -40,7 +40,7 @@
 );
 
   // bits 7:0 are the revision: 0x01 in releases 1.3 to 1.5, 0x02 from release 1.6
-  localparam logic [31:0] ID_VALUE = 32'h4652_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4652_4503;
   localparam int DROP_COUNTERS = 9;
   localparam logic [9:0] DROPS_WORD = 10'h008;
 
--- a/rtl/fre_sram_link.sv
+++ b/rtl/fre_sram_link.sv
@@ -1,47 +1,37 @@
 module fre_sram_link (
-  input  logic        clk,
-  input  logic        test_enable,
-  input  logic        read_enable,
-  input  logic [6:0]  read_address,
-  output logic [63:0] read_data,
-  input  logic        write_enable,
-  input  logic [6:0]  write_address,
-  input  logic [63:0] write_mask,
-  input  logic [63:0] write_data
+  input  logic       clk,
+  input  logic       test_enable,
+  input  logic       enable,
+  input  logic       write,
+  input  logic [6:0] address,
+  input  logic [9:0] write_data,
+  output logic [9:0] read_data
 );
 
-  // each of the macro's clocks runs only in cycles that use it, since an idle edge draws the macro's
-  // full clock power and does nothing; the gates ignore reset, as a macro has nothing to reset
-  logic read_clk;
+  // the macro's clock runs only in cycles that use it, since an idle edge draws the macro's full
+  // clock power and does nothing; the gate ignores reset, as a macro has nothing to reset
+  logic macro_clk;
 
-  fre_clock_gate u_read_gate (
+  fre_clock_gate u_gate (
     .clk         (clk),
-    .enable      (read_enable),
+    .enable      (enable),
     .reset       (1'b0),
     .test_enable (test_enable),
-    .gated_clk   (read_clk)
+    .gated_clk   (macro_clk)
   );
 
-  logic write_clk;
+  // one entry's next-page fields in the low bits of a row; rows 128 to 255 are not used
+  logic [31:0] row_read;
 
-  fre_clock_gate u_write_gate (
-    .clk         (clk),
-    .enable      (write_enable),
-    .reset       (1'b0),
-    .test_enable (test_enable),
-    .gated_clk   (write_clk)
+  fakeram7_256x32 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in ({1'b0, address}),
+    .wd_in   ({22'd0, write_data}),
+    .rd_out  (row_read)
   );
 
-  fakeregfile_128x64 u_macro (
-    .rclk      (read_clk),
-    .ren_in    (read_enable),
-    .raddr_in  (read_address),
-    .rdata_out (read_data),
-    .wclk      (write_clk),
-    .wen_in    (write_enable),
-    .waddr_in  (write_address),
-    .wmask_in  (write_mask),
-    .wdata_in  (write_data)
-  );
+  assign read_data = row_read[9:0];
 
 endmodule
--- a/tb/fre_tb_pkg.sv
+++ b/tb/fre_tb_pkg.sv
@@ -3,7 +3,7 @@
   localparam logic [11:0] REG_ID        = 12'h000;
   localparam logic [11:0] REG_CONTROL   = 12'h004;
   localparam logic [11:0] REG_CAP       = 12'h010;
-  localparam logic [31:0] BLOCK_ID      = 32'h46524502;
+  localparam logic [31:0] BLOCK_ID      = 32'h46524503;
   localparam logic [31:0] CONTROL_RESET = 32'h3;
   localparam logic [31:0] CAP_RESET     = 32'd145;
 
