module fre_pages
  import fre_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int QUEUE_LOW = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // link register file
  output logic                link_read_enable,
  output logic [6:0]          link_read_address,
  input  logic [63:0]         link_read_data,
  output logic                link_write_enable,
  output logic [6:0]          link_write_address,
  output logic [63:0]         link_write_mask,
  output logic [63:0]         link_write_data,

  // reader
  input  logic                link_request_valid,
  input  logic [PAGE_W-1:0]   link_request_page,
  output logic                link_request_grant,
  output link_entry_t         link_response_entry,
  input  logic                page_free_valid,
  input  logic [PAGE_W-1:0]   page_free_page,
  input  logic                page_free_linked,
  input  logic                release_valid,
  input  logic [CLASS_W-1:0]  release_cls,
  input  logic [PAGE_W:0]     release_pages,

  // lookup and registers
  output logic                pool_low,
  input  logic [8:0]          cap_pages,
  input  logic [8:0]          watermark_pages,
  input  logic [5:0]          quota_select,
  input  logic                quota_write,
  input  logic [8:0]          quota_write_data,
  output logic [8:0]          quota_limit_read,
  output logic [8:0]          quota_used_read,
  output logic [8:0]          unreserved_pages,

  // reservation from the context engine
  input  logic [CLASS_W-1:0]  quota_class,
  input  logic [PAGE_W:0]     check_pages,
  input  logic [PAGE_W:0]     check_charged,
  output logic                check_pool_ok,
  output logic                check_quota_ok,
  output logic                check_cap_ok,
  input  logic                commit_valid,
  input  logic [PAGE_W:0]     commit_pages,

  // chains of dropped datagrams
  input  logic                splice_valid,
  output logic                splice_ready,
  input  logic [PAGE_W-1:0]   splice_head,
  input  logic [PAGE_W-1:0]   splice_tail,
  input  logic [CLASS_W-1:0]  splice_cls,
  input  logic [PAGE_W:0]     splice_pages,

  // pages for the context engine and the writer
  output logic [PAGE_W-1:0]   engine_page0,
  output logic [PAGE_W-1:0]   engine_page1,
  output logic [1:0]          engine_page_count,
  input  logic [1:0]          engine_take,
  output logic [PAGE_W-1:0]   writer_page,
  output logic                writer_page_valid,
  input  logic                writer_take,
  output logic                page_hold,

  // successor read of an inner hole fill
  input  logic                succ_read_valid,
  input  logic [PAGE_W-1:0]   succ_read_page,
  output logic                succ_read_grant,

  // link entries from the writer
  input  logic                writer_link_valid,
  output logic                writer_link_ready,
  input  logic [PAGE_W-1:0]   writer_link_page,
  input  link_entry_t         writer_link_entry,
  input  logic                writer_link_write_own,
  input  logic                writer_link_write_next
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int SPLICE_WAIT = 8;
  localparam int COUNT_W = POINTER_W + 1;

  // next-page fields and the page's own fields of an entry, for masked writes
  localparam logic [31:0] NEXT_FIELDS = 32'h0000_03FF;
  localparam logic [31:0] OWN_FIELDS = 32'h0001_FC00;

  // free-page queue
  logic [PAGE_W-1:0] queue [QUEUE_DEPTH];
  logic [POINTER_W-1:0] queue_head;
  logic [POINTER_W-1:0] queue_tail;
  logic [COUNT_W-1:0] queue_count;

  // fresh pages and the free chain
  logic [PAGE_W:0] fresh_next;
  logic fresh_left;
  logic [PAGE_W-1:0] chain_head;
  logic [PAGE_W-1:0] chain_tail;
  logic [PAGE_W:0] chain_count;
  logic refill_due;
  logic [PAGE_W-1:0] refill_page;

  // pool and quotas
  logic [PAGE_W:0] charged;
  logic [8:0] quota_used [CLASSES];
  logic [8:0] quota_limit [CLASSES];

  // read port
  logic low;
  logic refill_request;
  logic grant_refill;
  logic grant_reader;
  logic grant_succ;
  logic [PAGE_W-1:0] read_page;
  logic response_half;
  link_entry_t response_entry;

  // queue pops and pushes
  logic writer_pop;
  logic [1:0] pop_count;
  logic spill;
  logic push_free;
  logic pull_allowed;
  logic pull_refill;
  logic pull_fresh;
  logic pull_single;
  logic pull;
  logic [PAGE_W-1:0] pull_page;
  logic [1:0] push_count;

  // write port
  logic chain_empty;
  logic spill_write;
  logic splice_try;
  logic splice_write;
  logic writer_wins;
  logic splice_go;

  // credits
  logic credit_valid;
  logic [CLASS_W-1:0] credit_cls;
  logic [PAGE_W:0] credit_pages;

  assign low = queue_count < COUNT_W'(QUEUE_LOW);
  assign fresh_left = ~fresh_next[PAGE_W];
  assign chain_empty = chain_count == '0;

  // pops: the writer takes the head, the engine the pages behind it
  assign writer_page = queue[queue_head];
  assign writer_page_valid = queue_count != '0;
  assign writer_pop = writer_take & writer_page_valid;
  assign engine_page0 = queue[queue_head + POINTER_W'(writer_pop)];
  assign engine_page1 = queue[queue_head + POINTER_W'(writer_pop) + POINTER_W'(1)];

  always_comb begin
    if (queue_count - COUNT_W'(writer_pop) >= COUNT_W'(2)) begin
      engine_page_count = 2'd2;
    end else begin
      engine_page_count = 2'(queue_count - COUNT_W'(writer_pop));
    end
  end

  assign pop_count = 2'(writer_pop) + engine_take;

  // a freed page whose chain predecessor was the page freed just before, and is the free chain's
  // tail, is already named by the tail's entry, so its spill needs no write
  logic tail_freed_last;
  logic spill_follows;

  assign spill_follows = page_free_linked & tail_freed_last;

  // pushes: a freed page always, and one pulled page when there is room
  // a freed page that follows the spilled tail goes on spilling at no cost while the queue is at
  // least half full, so that a datagram read out into a full queue costs one write
  assign spill = page_free_valid
               & ((queue_count == COUNT_W'(QUEUE_DEPTH))
                  | (spill_follows & (queue_count >= COUNT_W'(QUEUE_DEPTH / 2))));
  assign push_free = page_free_valid & ~spill;
  // refills stop at half the queue so that freed pages find room and are not spilled
  assign pull_allowed = queue_count < COUNT_W'(QUEUE_DEPTH / 2);

  assign refill_request = ~fresh_left & (chain_count >= 9'd2) & ~refill_due & pull_allowed;
  assign pull_refill = refill_due;
  assign pull_fresh = ~refill_due & fresh_left & pull_allowed;
  assign pull_single = ~refill_due & ~fresh_left & pull_allowed & (chain_count == 9'd1) & ~splice_valid;
  assign pull = pull_refill | pull_fresh | pull_single;

  always_comb begin
    if (pull_refill) begin
      pull_page = refill_page;
    end else if (pull_fresh) begin
      pull_page = fresh_next[PAGE_W-1:0];
    end else begin
      pull_page = chain_head;
    end
  end

  assign push_count = 2'(push_free) + 2'(pull);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic write_free;
    logic write_pull;
    logic entry_clk;

    assign write_free = push_free & (queue_tail == POINTER_W'(i));
    assign write_pull = pull & ((queue_tail + POINTER_W'(push_free)) == POINTER_W'(i));

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_free | write_pull),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [PAGE_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_free ? page_free_page : pull_page;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      fresh_next <= '0;
    end else begin
      queue_head <= queue_head + POINTER_W'(pop_count);
      queue_tail <= queue_tail + POINTER_W'(push_count);
      queue_count <= queue_count + COUNT_W'(push_count) - COUNT_W'(pop_count);
      if (pull_fresh) begin
        fresh_next <= fresh_next + 9'd1;
      end
    end
  end

  // read port: the reader first, refills first below the low mark
  // the engine's successor read goes ahead of the reader, whose walk runs up to four pages ahead
  // of its reads
  always_comb begin
    grant_refill = 1'b0;
    grant_reader = 1'b0;
    grant_succ = 1'b0;
    if (low & refill_request) begin
      grant_refill = 1'b1;
    end else if (succ_read_valid) begin
      grant_succ = 1'b1;
    end else if (link_request_valid) begin
      grant_reader = 1'b1;
    end else if (refill_request) begin
      grant_refill = 1'b1;
    end
  end

  always_comb begin
    if (grant_refill) begin
      read_page = chain_head;
    end else if (grant_reader) begin
      read_page = link_request_page;
    end else begin
      read_page = succ_read_page;
    end
  end

  assign link_request_grant = grant_reader;
  assign succ_read_grant = grant_succ;
  assign link_read_enable = grant_refill | grant_reader | grant_succ;
  assign link_read_address = read_page[PAGE_W-1:1];

  always_ff @(posedge clk) begin
    response_half <= read_page[0];
    refill_page <= chain_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_due <= 1'b0;
    end else begin
      refill_due <= grant_refill;
    end
  end

  assign response_entry = response_half ? link_read_data[62:32] : link_read_data[30:0];
  assign link_response_entry = response_entry;

  logic splice_aged;
  logic [3:0] splice_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_freed_last <= 1'b0;
    end else if (page_free_valid | splice_go) begin
      tail_freed_last <= spill & ~splice_go;
    end
  end

  // a splice that has waited SPLICE_WAIT cycles goes ahead of the writer
  always_ff @(posedge clk) begin
    if (reset | ~splice_valid | splice_go) begin
      splice_wait <= '0;
    end else if (~splice_aged) begin
      splice_wait <= splice_wait + 4'd1;
    end
  end

  assign splice_aged = splice_wait == 4'(SPLICE_WAIT);

  // write port: spills first, then the writer, splices first below the low mark or once aged; a
  // splice behind a spill that needs no write is joined to the spilled page
  assign spill_write = spill & ~chain_empty & ~spill_follows;
  assign splice_try = splice_valid & ~spill_write & ~release_valid;
  assign splice_write = ~chain_empty | spill;
  assign writer_wins = writer_link_valid & ~spill_write & ~((low | splice_aged) & splice_try & splice_write);
  assign splice_go = splice_try & ~(splice_write & writer_wins);
  assign splice_ready = splice_go;
  assign writer_link_ready = writer_wins;

  always_comb begin
    link_entry_t next_entry;
    logic [PAGE_W-1:0] target;
    logic [31:0] half_mask;
    logic [31:0] half_data;

    next_entry = '0;
    next_entry.has_next = 1'b1;
    next_entry.next_page = spill_write ? page_free_page : splice_head;
    if (writer_wins) begin
      target = writer_link_page;
      half_data = {1'b0, writer_link_entry};
      half_mask = (writer_link_write_own ? OWN_FIELDS : 32'h0) | (writer_link_write_next ? NEXT_FIELDS : 32'h0);
    end else begin
      target = (spill & ~spill_write) ? page_free_page : chain_tail;
      half_data = {1'b0, next_entry};
      half_mask = NEXT_FIELDS;
    end
    link_write_enable = writer_wins | spill_write | (splice_go & splice_write);
    link_write_address = target[PAGE_W-1:1];
    link_write_data = {half_data, half_data};
    link_write_mask = target[0] ? {half_mask, 32'h0} : {32'h0, half_mask};
  end

  // free chain
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_count <= '0;
    end else begin
      chain_count <= chain_count
                   - 9'(pull_refill) - 9'(pull_single)
                   + 9'(spill)
                   + (splice_go ? splice_pages : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pull_refill) begin
      chain_head <= response_entry.next_page;
    end else if (chain_empty & spill) begin
      chain_head <= page_free_page;
    end else if (chain_empty & splice_go) begin
      chain_head <= splice_head;
    end
    if (splice_go) begin
      chain_tail <= splice_tail;
    end else if (spill) begin
      chain_tail <= page_free_page;
    end
  end

  assign page_hold = low & (~chain_empty | refill_due);

  // pool reservation; credits take effect a cycle later, which only delays a release
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= release_valid | splice_go;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      credit_cls <= release_cls;
      credit_pages <= release_pages;
    end else begin
      credit_cls <= splice_cls;
      credit_pages <= splice_pages;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      charged <= '0;
    end else begin
      charged <= charged
               + (commit_valid ? commit_pages : 9'd0)
               - (credit_valid ? credit_pages : 9'd0);
    end
  end

  assign unreserved_pages = 9'(PAGES) - charged;
  assign pool_low = unreserved_pages < watermark_pages;

  // quotas: the engine's class and the credited class each have one adder
  logic [8:0] class_used;
  logic [8:0] class_limit;
  logic [8:0] credit_used;
  logic same_class;
  logic [8:0] commit_value;
  logic [8:0] credit_value;
  logic [9:0] quota_sum;
  logic [9:0] cap_sum;

  assign class_used = quota_used[quota_class];
  assign class_limit = quota_limit[quota_class];
  assign credit_used = quota_used[credit_cls];
  assign same_class = commit_valid & credit_valid & (credit_cls == quota_class);
  assign commit_value = class_used + commit_pages - (same_class ? credit_pages : 9'd0);
  assign credit_value = credit_used - credit_pages;

  assign quota_sum = {1'b0, class_used} + {1'b0, check_pages};
  assign cap_sum = {1'b0, check_charged} + {1'b0, check_pages};
  assign check_quota_ok = quota_sum <= {1'b0, class_limit};
  assign check_pool_ok = check_pages <= unreserved_pages;
  assign check_cap_ok = cap_sum <= {1'b0, cap_pages};

  for (genvar i = 0; i < CLASSES; i++) begin : g_quota
    logic commit_hit;
    logic credit_hit;
    logic limit_hit;
    logic used_clk;
    logic limit_clk;

    assign commit_hit = commit_valid & (quota_class == CLASS_W'(i));
    assign credit_hit = credit_valid & (credit_cls == CLASS_W'(i)) & ~same_class;
    assign limit_hit = quota_write & (quota_select == CLASS_W'(i));

    fre_clock_gate u_used_gate (
      .clk         (clk),
      .enable      (commit_hit | credit_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (used_clk)
    );

    fre_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    logic [8:0] used;
    logic [8:0] limit;

    always_ff @(posedge used_clk) begin
      if (reset) begin
        used <= '0;
      end else begin
        used <= commit_hit ? commit_value : credit_value;
      end
    end

    always_ff @(posedge limit_clk) begin
      if (reset) begin
        limit <= 9'(PAGES);
      end else begin
        limit <= quota_write_data;
      end
    end

    assign quota_used[i] = used;
    assign quota_limit[i] = limit;
  end

  assign quota_limit_read = quota_limit[quota_select];
  assign quota_used_read = quota_used[quota_select];

endmodule
