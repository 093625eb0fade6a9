module fre_context
  import fre_pkg::*;
#(
  parameter int PENDING = 8,
  parameter int DONE_HOLD = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // admissions from the lookup
  input  logic                admit_valid,
  output logic                admit_ready,
  input  admit_t              admit,

  // state and hole memories
  output logic                state_enable,
  output logic                state_write,
  output logic [6:0]          state_address,
  output logic [63:0]         state_write_data,
  input  logic [63:0]         state_read_data,
  output logic                hole_lo_enable,
  output logic                hole_lo_write,
  output logic [6:0]          hole_lo_address,
  output logic [63:0]         hole_lo_write_data,
  input  logic [63:0]         hole_lo_read_data,
  output logic                hole_hi_enable,
  output logic                hole_hi_write,
  output logic [6:0]          hole_hi_address,
  output logic [63:0]         hole_hi_write_data,
  input  logic [63:0]         hole_hi_read_data,

  // to the lookup
  output logic                retire_valid,
  output logic [CTX_W-1:0]    retire_ctx,
  output logic                end_valid,
  output logic [CTX_W-1:0]    end_ctx,
  output logic                end_free,

  // completions to the reader
  output logic                done_valid,
  input  logic                done_ready,
  output done_desc_t          done,

  // counter events
  output logic                drop_valid,
  output cause_t              drop_cause,

  // page manager
  output logic [CLASS_W-1:0]  quota_class,
  output logic [PAGE_W:0]     check_pages,
  output logic [PAGE_W:0]     check_charged,
  input  logic                check_pool_ok,
  input  logic                check_quota_ok,
  input  logic                check_cap_ok,
  output logic                commit_valid,
  output logic [PAGE_W:0]     commit_pages,
  output logic                splice_valid,
  input  logic                splice_ready,
  output logic [PAGE_W-1:0]   splice_head,
  output logic [PAGE_W-1:0]   splice_tail,
  output logic [CLASS_W-1:0]  splice_cls,
  output logic [PAGE_W:0]     splice_pages,
  input  logic [PAGE_W-1:0]   engine_page0,
  input  logic [PAGE_W-1:0]   engine_page1,
  input  logic [1:0]          engine_page_count,
  output logic [1:0]          engine_take,
  input  logic                page_hold,
  output logic                succ_read_valid,
  output logic [PAGE_W-1:0]   succ_read_page,
  input  logic                succ_read_grant,
  input  link_entry_t         link_response_entry,

  // writer
  output logic                verdict_valid,
  input  logic                verdict_ready,
  output logic                verdict_discard,
  output logic                verdict_start_bank,
  output logic [PAGE_W-1:0]   verdict_first_page,
  output logic [PAGE_W-1:0]   verdict_last_page,
  output logic [8:0]          verdict_words,
  output logic                verdict_next_valid,
  output logic [PAGE_W-1:0]   verdict_next_page,
  output logic                verdict_next_bank,
  output logic                succ_late_valid,
  output logic [PAGE_W-1:0]   succ_late_page,
  output logic                succ_late_bank,
  output logic                verdict_pred_valid,
  output logic [PAGE_W-1:0]   verdict_pred_page,
  output logic [PAGE_W-1:0]   pending_query_page,
  input  logic                pending_query_hit,
  input  logic [PAGE_W-1:0]   pending_query_next_page,
  input  logic                pending_query_next_bank,
  input  logic                frag_done_valid,
  output logic                frag_done_ready
);

  typedef struct packed {
    logic open;
    logic [13:0] total;
    logic [PAGE_W-1:0] head_page;
    logic head_bank;
    logic [PAGE_W-1:0] tail_page;
    logic tail_bank;
    logic [PAGE_W:0] charged;
    logic [CLASS_W-1:0] cls;
    logic [5:0] header_bytes;
    logic [7:0] next_header;
    logic [1:0] reserved;
  } state_t;

  // start and stop in 8-byte units, stop = OPEN while the total is unknown
  typedef struct packed {
    logic valid;
    logic [10:0] start;
    logic [10:0] stop;
    logic [PAGE_W-1:0] page_before;
    logic bank_before;
  } hole_t;

  localparam logic [10:0] OPEN = 11'h7FF;

  // what the engine keeps of an admission
  typedef struct packed {
    admit_kind_t kind;
    cause_t cause;
    logic [CTX_W-1:0] ctx;
    logic allocated;
    logic [CLASS_W-1:0] cls;
    logic [12:0] offset;
    logic [13:0] length;
    logic more;
    logic ipv6;
    logic [7:0] next_header;
    logic [5:0] header_bytes;
    logic [8:0] words;
  } op_t;

  // last result, also the pending memory write
  logic r_valid;
  logic r_dirty;
  logic [CTX_W-1:0] r_ctx;
  state_t r_state;
  hole_t [3:0] r_holes;

  // stages B, C and D
  logic b_valid;
  op_t b_op;
  logic c_valid;
  op_t c_op;
  op_t admit_op;
  state_t c_state;
  hole_t [3:0] c_holes;
  logic d_valid;
  logic d_fire;
  logic c_advance;

  // stage D registers
  admit_kind_t d_kind;
  cause_t d_admit_cause;
  cause_t d_cause;
  logic [CTX_W-1:0] d_ctx;
  logic d_closed;
  logic d_full;
  logic d_empty;
  logic d_append;
  logic d_head_insert;
  logic d_inner;
  logic d_start_bank;
  logic [8:0] d_words;
  logic [PAGE_W:0] d_need;
  logic [PAGE_W-1:0] d_pred_page;
  logic d_closing;
  logic d_touch_next;
  logic [CLASS_W-1:0] d_cls;
  logic d_ipv6;
  state_t d_state;
  hole_t [3:0] d_holes;
  logic [3:0] d_right_slot;

  // memory port: one read per admission, the last result written in a free cycle.
  // the result may still wait for its write when the next read of its context is made,
  // so B takes it instead of the read data, and C takes every later result for its
  // context while it waits.
  logic admit_take;
  logic memory_read;
  logic memory_write;

  assign admit_ready = ~b_valid & ~(c_valid & d_valid) & ~page_hold;
  assign admit_take = admit_valid & admit_ready;
  assign memory_read = admit_take & (admit.kind != ADMIT_DROP);
  assign memory_write = r_dirty & ~memory_read;

  assign state_enable = memory_read | memory_write;
  assign state_write = memory_write;
  assign state_address = memory_read ? admit.ctx : r_ctx;
  assign state_write_data = r_state;
  assign hole_lo_enable = state_enable;
  assign hole_lo_write = memory_write;
  assign hole_lo_address = state_address;
  assign hole_lo_write_data = r_holes[1:0];
  assign hole_hi_enable = state_enable;
  assign hole_hi_write = memory_write;
  assign hole_hi_address = state_address;
  assign hole_hi_write_data = r_holes[3:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= admit_take;
      if (b_valid) begin
        c_valid <= 1'b1;
      end else if (c_advance) begin
        c_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    admit_op.kind = admit.kind;
    admit_op.cause = admit.cause;
    admit_op.ctx = admit.ctx;
    admit_op.allocated = admit.allocated;
    admit_op.cls = admit.desc.cls;
    admit_op.offset = admit.desc.offset;
    admit_op.length = admit.desc.length;
    admit_op.more = admit.desc.more;
    admit_op.ipv6 = admit.desc.ipv6;
    admit_op.next_header = admit.desc.next_header;
    admit_op.header_bytes = admit.desc.header_bytes;
    admit_op.words = admit.desc.words;
  end

  // fragment end, computed in B so that C starts from registers
  logic [16:0] b_end_bytes;
  logic [13:0] c_end_bytes;
  logic [10:0] c_end_units;
  logic c_size_bad;

  assign b_end_bytes = {1'b0, b_op.offset, 3'b000} + 17'(b_op.length);

  always_ff @(posedge clk) begin
    if (admit_take) begin
      b_op <= admit_op;
    end
    if (b_valid) begin
      c_end_bytes <= b_end_bytes[13:0];
      c_end_units <= b_end_bytes[13:3] + 11'(|b_end_bytes[2:0]);
      c_size_bad <= b_end_bytes > 17'(MAX_BYTES);
      c_op <= b_op;
    end
  end

  // content of the context in C
  state_t fresh_state;
  hole_t [3:0] fresh_holes;
  state_t result_state;
  hole_t [3:0] result_holes;
  logic result_load;

  always_comb begin
    fresh_state = '0;
    fresh_state.open = 1'b1;
    fresh_state.cls = b_op.cls;
    fresh_holes = '0;
    fresh_holes[0].valid = 1'b1;
    fresh_holes[0].stop = OPEN;
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      if (b_op.allocated) begin
        c_state <= fresh_state;
        c_holes <= fresh_holes;
      end else if (result_load & (d_ctx == b_op.ctx)) begin
        c_state <= result_state;
        c_holes <= result_holes;
      end else if (r_valid & (r_ctx == b_op.ctx)) begin
        c_state <= r_state;
        c_holes <= r_holes;
      end else begin
        c_state <= state_read_data;
        c_holes <= {hole_hi_read_data, hole_lo_read_data};
      end
    end else if (result_load & ~c_op.allocated & (d_ctx == c_op.ctx)) begin
      c_state <= result_state;
      c_holes <= result_holes;
    end
  end

  // stage C: checks against the newest state of the context
  logic [13:0] end_bytes;
  logic [10:0] start_units;
  logic [10:0] end_units;
  logic size_bad;
  logic [3:0] hole_open;
  logic [3:0] fits;
  logic [3:0] left_part;
  logic [3:0] right_part;
  logic [3:0] free_slot;
  logic left;
  logic right;
  logic [2:0] hole_count;
  logic overlap_bad;
  logic holes_bad;
  hole_t selected;
  logic selected_open;
  logic chain_empty;
  logic [PAGE_W:0] need;
  cause_t c_cause;

  assign end_bytes = c_end_bytes;
  assign size_bad = c_size_bad;
  assign start_units = c_op.offset[10:0];
  assign end_units = c_end_units;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hole_open[i] = c_holes[i].stop == OPEN;
      fits[i] = c_holes[i].valid
              & (c_holes[i].start <= start_units)
              & (hole_open[i] | (end_units <= c_holes[i].stop))
              & (c_op.more ? (c_op.length[2:0] == 3'd0) : hole_open[i]);
      left_part[i] = c_holes[i].start < start_units;
      right_part[i] = c_op.more & (hole_open[i] | (end_units < c_holes[i].stop));
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < 4; i++) begin
      if (fits[i]) begin
        selected = selected | c_holes[i];
      end
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = 3; i >= 0; i--) begin
      if (~c_holes[i].valid) begin
        free_slot = 4'b0001 << i;
      end
    end
  end

  assign selected_open = |(fits & hole_open);
  assign left = |(fits & left_part);
  assign right = |(fits & right_part);
  assign hole_count = 3'(c_holes[0].valid) + 3'(c_holes[1].valid) + 3'(c_holes[2].valid) + 3'(c_holes[3].valid);
  assign overlap_bad = fits == 4'b0000;
  assign holes_bad = (hole_count == 3'd4) & left & right;
  assign chain_empty = c_state.charged == '0;
  assign need = 9'(({1'b0, c_op.words} + 10'd1) >> 1);

  always_comb begin
    if (size_bad) begin
      c_cause = CAUSE_SIZE;
    end else if (overlap_bad) begin
      c_cause = CAUSE_OVERLAP;
    end else if (holes_bad) begin
      c_cause = CAUSE_HOLES;
    end else if (~check_pool_ok) begin
      c_cause = CAUSE_POOL;
    end else if (~check_quota_ok) begin
      c_cause = CAUSE_QUOTA;
    end else if (~check_cap_ok) begin
      c_cause = CAUSE_CAP;
    end else begin
      c_cause = CAUSE_NONE;
    end
  end

  // new holes, the right part still waiting for the page before it
  hole_t left_hole;
  hole_t right_hole;
  hole_t [3:0] c_new_holes;
  logic [3:0] c_right_slot;

  always_comb begin
    left_hole = selected;
    left_hole.stop = start_units;
    right_hole = '0;
    right_hole.valid = 1'b1;
    right_hole.start = end_units;
    right_hole.stop = selected_open ? OPEN : selected.stop;
    for (int i = 0; i < 4; i++) begin
      c_new_holes[i] = c_holes[i];
      c_right_slot[i] = 1'b0;
      if (fits[i]) begin
        if (left) begin
          c_new_holes[i] = left_hole;
        end else if (right) begin
          c_new_holes[i] = right_hole;
          c_right_slot[i] = 1'b1;
        end else begin
          c_new_holes[i].valid = 1'b0;
        end
      end else if (left & right & free_slot[i]) begin
        c_new_holes[i] = right_hole;
        c_right_slot[i] = 1'b1;
      end
    end
  end

  assign check_pages = need;
  assign check_charged = c_state.charged;
  assign c_advance = c_valid & ~d_valid;

  // class for the page manager's quota adder: the commit's in D, else the check's in C
  logic [CLASS_W-1:0] d_cls_next;
  logic d_valid_next;
  logic [CLASS_W-1:0] c_op_next_cls;

  assign d_valid_next = c_advance | (d_valid & ~d_fire);
  assign d_cls_next = c_advance ? ((c_op.kind == ADMIT_FRAGMENT) ? c_op.cls : c_state.cls) : d_cls;
  assign c_op_next_cls = b_valid ? b_op.cls : c_op.cls;

  always_ff @(posedge clk) begin
    quota_class <= d_valid_next ? d_cls_next : c_op_next_cls;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (c_advance) begin
      d_valid <= 1'b1;
    end else if (d_fire) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c_advance) begin
      d_kind <= c_op.kind;
      d_admit_cause <= c_op.cause;
      d_cause <= c_cause;
      d_ctx <= c_op.ctx;
      d_closed <= ~c_op.allocated & ~c_state.open;
      d_full <= ~c_op.allocated & c_state.open & (hole_count == 3'd0);
      d_empty <= chain_empty;
      d_append <= ~chain_empty & selected_open;
      d_head_insert <= ~chain_empty & ~selected_open & (selected.start == '0);
      d_inner <= ~chain_empty & ~selected_open & (selected.start != '0);
      d_touch_next <= left & ~right;
      if (selected_open) begin
        d_start_bank <= ~c_state.tail_bank;
      end else if (selected.start == '0) begin
        d_start_bank <= c_state.head_bank ^ c_op.words[0];
      end else begin
        d_start_bank <= ~selected.bank_before;
      end
      d_words <= c_op.words;
      d_need <= need;
      d_pred_page <= selected_open ? c_state.tail_page : selected.page_before;
      d_closing <= (hole_count == 3'd1) & ~left & ~right;
      d_cls <= d_cls_next;
      d_ipv6 <= c_op.ipv6;
      d_state <= c_state;
      if (~c_op.more) begin
        d_state.total <= end_bytes[13:0];
      end
      if (c_op.offset == '0) begin
        d_state.header_bytes <= c_op.header_bytes;
        d_state.next_header <= c_op.next_header;
      end
      d_holes <= c_new_holes;
      d_right_slot <= c_right_slot;
    end
  end

  // pending fragments, stored by the writer but not yet reported
  logic [PENDING-1:0] pend_valid;
  logic [CTX_W-1:0] pend_ctx [PENDING];
  logic [PENDING-1:0] pend_closes;
  logic [PENDING-1:0] pend_discard;
  logic [PENDING-1:0] pend_release;
  logic [PAGE_W-1:0] pend_head [PENDING];
  logic [PAGE_W-1:0] pend_tail [PENDING];
  logic [CLASS_W-1:0] pend_cls [PENDING];
  logic [PAGE_W:0] pend_pages [PENDING];
  logic [PENDING-1:0] pend_match;
  logic [PENDING-1:0] pend_youngest;
  logic has_pending;

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      pend_match[i] = pend_valid[i] & (pend_ctx[i] == d_ctx);
    end
    pend_youngest = '0;
    for (int i = 0; i < PENDING; i++) begin
      if (pend_match[i]) begin
        pend_youngest = PENDING'(1) << i;
      end
    end
  end

  assign has_pending = pend_match != '0;

  // stage D: decision
  logic is_fragment;
  logic is_reclaim;
  logic is_set_full;
  logic stale;
  logic accept;
  logic drop;
  logic ends;
  logic release_needed;
  logic release_now;
  logic start_bank;
  logic head_bank_hint;
  logic last_bank;
  logic [PAGE_W-1:0] first_page;
  logic [PAGE_W-1:0] last_page;
  logic two_pages;
  logic done_hold_full;
  logic splice_busy;
  logic done_busy;

  // successor of an inner fill: from the writer when its next-page fields are still on the way,
  // else read from the link table, whose response is used in the cycle it arrives
  typedef enum logic [1:0] {
    SUCC_IDLE,
    SUCC_WAIT,
    SUCC_HAVE
  } succ_state_t;

  succ_state_t succ_state;
  logic [PAGE_W-1:0] succ_held_page;
  logic succ_held_bank;
  logic succ_known;
  logic [PAGE_W-1:0] succ_page;
  logic succ_bank;
  logic succ_late;

  always_comb begin
    succ_known = 1'b1;
    succ_page = succ_held_page;
    succ_bank = succ_held_bank;
    if (succ_state == SUCC_WAIT) begin
      succ_page = link_response_entry.next_page;
      succ_bank = link_response_entry.next_bank;
    end else if (succ_state == SUCC_IDLE) begin
      succ_known = pending_query_hit;
      succ_page = pending_query_next_page;
      succ_bank = pending_query_next_bank;
    end
  end

  assign is_fragment = d_kind == ADMIT_FRAGMENT;
  assign is_reclaim = d_kind == ADMIT_RECLAIM;
  assign is_set_full = d_kind == ADMIT_DROP;
  assign stale = d_closed | (d_full & ~has_pending);
  assign accept = is_fragment & ~stale & (d_cause == CAUSE_NONE);
  assign drop = is_fragment & ~stale & (d_cause != CAUSE_NONE);
  assign ends = drop | (is_reclaim & ~stale);
  assign release_needed = ends & (d_state.charged != '0);
  assign release_now = release_needed & ~has_pending;
  assign two_pages = d_need >= 9'd2;
  // an inner fill that meets only its successor ends in the bank before the successor's first word
  always_comb begin
    if (d_empty) begin
      start_bank = head_bank_hint;
    end else if (d_inner & d_touch_next) begin
      start_bank = succ_bank ^ d_words[0];
    end else begin
      start_bank = d_start_bank;
    end
  end
  assign last_bank = start_bank ^ ~d_words[0];
  assign first_page = engine_page0;
  assign last_page = two_pages ? engine_page1 : engine_page0;

  always_comb begin
    d_fire = d_valid;
    if ((is_fragment | is_set_full) & ~verdict_ready) begin
      d_fire = 1'b0;
    end
    if (accept) begin
      if (engine_page_count < (two_pages ? 2'd2 : 2'd1)) begin
        d_fire = 1'b0;
      end
      if (pend_valid[PENDING-1]) begin
        d_fire = 1'b0;
      end
      if (d_closing & done_hold_full) begin
        d_fire = 1'b0;
      end
      if (d_inner & ~succ_known & ~succ_late) begin
        d_fire = 1'b0;
      end
    end
    if (release_now & splice_busy) begin
      d_fire = 1'b0;
    end
  end

  assign pending_query_page = d_pred_page;
  assign succ_read_page = d_pred_page;
  assign succ_read_valid = d_valid & d_inner & accept & (succ_state == SUCC_IDLE) & ~pending_query_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      succ_state <= SUCC_IDLE;
    end else if (d_fire) begin
      succ_state <= SUCC_IDLE;
    end else if (succ_read_valid & succ_read_grant) begin
      succ_state <= SUCC_WAIT;
    end else if (succ_state == SUCC_WAIT) begin
      succ_state <= SUCC_HAVE;
    end
  end

  always_ff @(posedge clk) begin
    if (succ_state == SUCC_WAIT) begin
      succ_held_page <= link_response_entry.next_page;
      succ_held_bank <= link_response_entry.next_bank;
    end
  end

  // an inner fill whose start bank follows its predecessor doesn't wait for its successor: the
  // verdict goes out with the read granted, and the response follows it to the writer, which
  // writes the fill's last link entry no earlier than the cycle after
  logic succ_late_q;

  assign succ_late = d_inner & ~d_touch_next & succ_read_valid & succ_read_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      succ_late_q <= 1'b0;
    end else begin
      succ_late_q <= d_fire & succ_late;
    end
  end

  assign succ_late_valid = succ_late_q;
  assign succ_late_page = link_response_entry.next_page;
  assign succ_late_bank = link_response_entry.next_bank;

  // writer, page manager and memory result
  assign verdict_valid = d_fire & (is_fragment | is_set_full);
  assign verdict_discard = ~accept;
  assign verdict_start_bank = start_bank;
  assign verdict_first_page = first_page;
  assign verdict_last_page = last_page;
  assign verdict_words = d_words;
  assign verdict_next_valid = d_head_insert | d_inner;
  assign verdict_next_page = d_head_insert ? d_state.head_page : succ_page;
  assign verdict_next_bank = d_head_insert ? d_state.head_bank : succ_bank;
  assign verdict_pred_valid = d_append | d_inner;
  assign verdict_pred_page = d_pred_page;

  assign engine_take = (d_fire & accept) ? (two_pages ? 2'd2 : 2'd1) : 2'd0;
  assign commit_valid = d_fire & accept;
  assign commit_pages = d_need;

  state_t new_state;
  hole_t [3:0] new_holes;

  always_comb begin
    new_state = d_state;
    new_state.open = 1'b1;
    new_state.charged = d_state.charged + d_need;
    new_state.reserved = '0;
    if (d_empty | d_head_insert) begin
      new_state.head_page = first_page;
      new_state.head_bank = start_bank;
    end
    if (d_empty | d_append) begin
      new_state.tail_page = last_page;
      new_state.tail_bank = last_bank;
    end
    new_holes = d_holes;
    for (int i = 0; i < 4; i++) begin
      if (d_right_slot[i]) begin
        new_holes[i].page_before = last_page;
        new_holes[i].bank_before = last_bank;
      end
    end
  end

  // a new datagram starts in the bank after the last word of the fragment accepted before it,
  // which continues the writer's sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      head_bank_hint <= 1'b0;
    end else if (d_fire & accept) begin
      head_bank_hint <= ~last_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_dirty <= 1'b0;
    end else if (result_load) begin
      r_valid <= 1'b1;
      r_dirty <= 1'b1;
    end else if (memory_write) begin
      r_dirty <= 1'b0;
    end
  end

  assign result_load = d_fire & (accept | ends);
  assign result_state = accept ? new_state : '0;
  assign result_holes = accept ? new_holes : '0;

  always_ff @(posedge clk) begin
    if (result_load) begin
      r_ctx <= d_ctx;
      r_state <= result_state;
      r_holes <= result_holes;
    end
  end

  // completions wait here until the closing fragment is stored
  done_desc_t hold [DONE_HOLD];
  logic [$clog2(DONE_HOLD):0] hold_count;
  logic [$clog2(DONE_HOLD)-1:0] hold_read;
  logic [$clog2(DONE_HOLD)-1:0] hold_write;
  logic hold_push;
  logic hold_pop;
  done_desc_t hold_entry;

  assign done_hold_full = hold_count == ($clog2(DONE_HOLD) + 1)'(DONE_HOLD);
  assign hold_push = d_fire & accept & d_closing;

  always_comb begin
    hold_entry.ctx = d_ctx;
    hold_entry.head_page = new_state.head_page;
    hold_entry.pages = new_state.charged;
    hold_entry.payload_bytes = d_state.total;
    hold_entry.header_bytes = d_state.header_bytes;
    hold_entry.cls = d_cls;
    hold_entry.ipv6 = d_ipv6;
    hold_entry.next_header = d_state.next_header;
  end

  for (genvar i = 0; i < DONE_HOLD; i++) begin : g_hold
    logic entry_clk;
    done_desc_t stored;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_push & (hold_write == i)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= hold_entry;
    end

    assign hold[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      hold_read <= '0;
      hold_write <= '0;
    end else begin
      hold_count <= hold_count + ($clog2(DONE_HOLD) + 1)'(hold_push) - ($clog2(DONE_HOLD) + 1)'(hold_pop);
      if (hold_push) begin
        hold_write <= hold_write + 1'b1;
      end
      if (hold_pop) begin
        hold_read <= hold_read + 1'b1;
      end
    end
  end

  // reports from the writer; a decision in D takes the cycle
  logic report;
  logic report_done;

  assign splice_busy = splice_valid;
  assign done_busy = done_valid;
  assign report_done = pend_closes[0] & ~pend_discard[0];
  assign frag_done_ready = ~d_fire & pend_valid[0]
                         & (~report_done | ~done_busy)
                         & (~pend_release[0] | ~splice_busy);
  assign report = frag_done_valid & frag_done_ready;
  assign hold_pop = report & pend_closes[0];

  // pending list: push at an accept, marks at a drop, pop at a report
  logic pend_push;
  logic pend_mark;
  logic [PENDING-1:0] pend_slot;

  assign pend_push = d_fire & accept;
  assign pend_mark = d_fire & ends;

  always_comb begin
    pend_slot = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (~pend_valid[i]) begin
        pend_slot = PENDING'(1) << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_valid <= '0;
    end else if (report) begin
      pend_valid <= pend_valid >> 1;
    end else if (pend_push) begin
      pend_valid <= pend_valid | pend_slot;
    end
  end

  for (genvar i = 0; i < PENDING; i++) begin : g_pend
    logic [CTX_W-1:0] ctx;
    logic closes;
    logic discard;
    logic release_flag;
    logic [PAGE_W-1:0] head;
    logic [PAGE_W-1:0] tail;
    logic [CLASS_W-1:0] cls;
    logic [PAGE_W:0] pages;
    logic shift_in;

    assign shift_in = report & (i < PENDING - 1);

    always_ff @(posedge clk) begin
      if (reset) begin
        discard <= 1'b0;
        release_flag <= 1'b0;
      end else if (report) begin
        if (i < PENDING - 1) begin
          discard <= pend_discard[(i + 1) % PENDING];
          release_flag <= pend_release[(i + 1) % PENDING];
        end
      end else if (pend_push & pend_slot[i]) begin
        discard <= 1'b0;
        release_flag <= 1'b0;
      end else if (pend_mark & pend_match[i]) begin
        discard <= 1'b1;
        if (release_needed & pend_youngest[i]) begin
          release_flag <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (shift_in) begin
        ctx <= pend_ctx[(i + 1) % PENDING];
        closes <= pend_closes[(i + 1) % PENDING];
        head <= pend_head[(i + 1) % PENDING];
        tail <= pend_tail[(i + 1) % PENDING];
        cls <= pend_cls[(i + 1) % PENDING];
        pages <= pend_pages[(i + 1) % PENDING];
      end else if (~report & pend_push & pend_slot[i]) begin
        ctx <= d_ctx;
        closes <= d_closing;
      end else if (~report & pend_mark & pend_youngest[i]) begin
        head <= d_state.head_page;
        tail <= d_state.tail_page;
        cls <= d_cls;
        pages <= d_state.charged;
      end
    end

    assign pend_ctx[i] = ctx;
    assign pend_closes[i] = closes;
    assign pend_discard[i] = discard;
    assign pend_release[i] = release_flag;
    assign pend_head[i] = head;
    assign pend_tail[i] = tail;
    assign pend_cls[i] = cls;
    assign pend_pages[i] = pages;
  end

  // outputs to the lookup, counters, reader and page manager
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      end_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      retire_valid <= (d_fire & is_fragment & ~accept) | report;
      end_valid <= (d_fire & ends) | (report & report_done);
      drop_valid <= d_fire & (ends | is_set_full);
    end
  end

  always_ff @(posedge clk) begin
    retire_ctx <= report ? pend_ctx[0] : d_ctx;
    end_ctx <= report ? pend_ctx[0] : d_ctx;
    end_free <= ~report;
    drop_cause <= is_fragment ? d_cause : d_admit_cause;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else if (report & report_done) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report & report_done) begin
      done <= hold[hold_read];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      splice_valid <= 1'b0;
    end else if ((d_fire & release_now) | (report & pend_release[0])) begin
      splice_valid <= 1'b1;
    end else if (splice_ready) begin
      splice_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report & pend_release[0]) begin
      splice_head <= pend_head[0];
      splice_tail <= pend_tail[0];
      splice_cls <= pend_cls[0];
      splice_pages <= pend_pages[0];
    end else if (d_fire & release_now) begin
      splice_head <= d_state.head_page;
      splice_tail <= d_state.tail_page;
      splice_cls <= d_cls;
      splice_pages <= d_state.charged;
    end
  end

endmodule
