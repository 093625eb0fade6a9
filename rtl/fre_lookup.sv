module fre_lookup
  import fre_pkg::*;
#(
  parameter int FLIGHTS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  frag_desc_t            desc,

  output logic                  tag_enable,
  output logic                  tag_write,
  output logic [SET_W-1:0]      tag_address,
  output logic [WAYS*64-1:0]    tag_write_data,
  input  logic [WAYS*64-1:0]    tag_read_data,

  output logic                  admit_valid,
  input  logic                  admit_ready,
  output admit_t                admit,

  input  logic                  retire_valid,
  input  logic [CTX_W-1:0]      retire_ctx,
  input  logic                  end_valid,
  input  logic [CTX_W-1:0]      end_ctx,
  input  logic                  end_free,
  input  logic                  release_valid,
  input  logic [CTX_W-1:0]      release_ctx,
  input  logic                  pool_low,

  input  logic                  timeout_enable,
  input  logic                  pressure_enable,
  input  logic [STAMP_W-1:0]    timeout_ticks,
  input  logic [23:0]           tick_cycles,

  output logic [7:0]            open_datagrams
);

  localparam int KEY_W = 48;
  localparam int TAG_W = KEY_W - SET_W;
  localparam int SPAN = 1 << CTX_W;

  localparam logic [1:0] CTX_FREE = 2'd0;
  localparam logic [1:0] CTX_OPEN = 2'd1;
  localparam logic [1:0] CTX_HELD = 2'd2;
  localparam logic [1:0] CTX_DRAIN = 2'd3;

  // two-cycle fragment slot, read and decide, then compare and write. An idle lookup keeps the
  // read half for one more cycle when a descriptor arrives in it, so that the descriptor is read
  // at once instead of a cycle later
  logic read_slot;
  logic slot_stretch;

  always_ff @(posedge clk) begin
    if (reset)
      read_slot <= 1'b1;
    else
      read_slot <= !read_slot || slot_stretch;
  end

  // stage 1, descriptor and tag read
  logic       s1_valid;
  logic       s1_read;
  logic       s1_move;
  logic       s1_load;
  logic       s1_clk;
  frag_desc_t s1_desc;
  logic       s2_valid;

  // a descriptor that finds stage 1 busy waits in a holding register, so that one that arrives
  // in the wrong half of a slot does not hold the input
  logic       hold_valid;
  logic       hold_load;
  logic       hold_clk;
  frag_desc_t hold_desc;
  logic       s1_free;
  logic       desc_take;

  assign s1_move = !read_slot && s1_read && !s2_valid;
  assign s1_free = !s1_valid || s1_move;
  assign desc_ready = !hold_valid;
  assign desc_take = desc_valid && desc_ready;
  assign s1_load = s1_free && (hold_valid || desc_take);
  assign slot_stretch = read_slot && s1_load && !s1_valid && !s2_valid && !reclaim_issue;
  assign hold_load = desc_take && !s1_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !s1_free);
      s1_valid <= s1_load || (s1_valid && !s1_move);
      s1_read <= read_slot && s1_valid;
    end
  end

  fre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_desc <= desc;
  end

  fre_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_desc <= hold_valid ? hold_desc : desc;
  end

  // stage 2, tag compare
  frag_desc_t                  s2_desc;
  logic [WAYS-1:0]             s2_match;
  logic [WAYS-1:0][TAG_W-1:0]  s2_tag;
  logic [WAYS-1:0][CTX_W-1:0]  s2_ctx;
  logic                        s2_clk;
  logic [SET_W-1:0]            s1_set;
  logic [SET_W-1:0]            s2_set;
  logic [TAG_W-1:0]            s1_key_tag;
  logic [TAG_W-1:0]            s2_key_tag;

  assign s1_set = s1_desc.key[SET_W-1:0];
  assign s2_set = s2_desc.key[SET_W-1:0];
  assign s1_key_tag = s1_desc.key[KEY_W-1:SET_W];
  assign s2_key_tag = s2_desc.key[KEY_W-1:SET_W];

  // the tag write of the previous decision lands in this compare cycle, after the read,
  // so the way it writes is taken from stage 2 instead of the read word
  logic                        act_fragment;
  logic                        act_allocate;
  logic [1:0]                  act_way;
  logic                        forward_set;
  logic                        forward_match;
  logic [WAYS-1:0]             next_match;
  logic [WAYS-1:0][TAG_W-1:0]  next_tag;
  logic [WAYS-1:0][CTX_W-1:0]  next_ctx;
  logic [CTX_W-1:0]            admit_ctx;

  assign forward_set = act_allocate && s2_set == s1_set;
  assign forward_match = s2_key_tag == s1_key_tag;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic             forward;
    logic [TAG_W-1:0] read_tag;
    logic [CTX_W-1:0] read_ctx;

    assign read_tag = tag_read_data[w*64+SET_W +: TAG_W];
    assign read_ctx = tag_read_data[w*64+KEY_W +: CTX_W];
    assign forward = forward_set && act_way == 2'(w);
    assign next_match[w] = forward ? forward_match : read_tag == s1_key_tag;
    assign next_tag[w] = forward ? s2_key_tag : read_tag;
    assign next_ctx[w] = forward ? admit_ctx : read_ctx;
  end

  fre_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_desc <= s1_desc;
    s2_match <= next_match;
    s2_tag <= next_tag;
    s2_ctx <= next_ctx;
  end

  // decision
  logic [SETS-1:0][WAYS-1:0] tag_valid;
  logic [WAYS-1:0]           set_valid;
  logic [SET_W-1:0]          end_set;
  logic [1:0]                end_way;
  logic [WAYS-1:0]           hit_ways;
  logic [WAYS-1:0]           victim_ways;
  logic [WAYS-1:0]           ending_ways;
  logic                      hit;
  logic                      set_full;
  logic [CTX_W-1:0]          hit_ctx;
  logic [1:0]                free_way;
  logic                      victim_here;
  logic                      ending_here;
  logic                      spare_valid;
  logic [CTX_W-1:0]          spare_ctx;
  logic [FLIGHTS-1:0]        flight_valid;
  logic                      flight_full;
  logic                      reclaim_busy;
  logic [CTX_W-1:0]          reclaim_busy_ctx;
  logic                      slot_open;
  logic                      frag_ready;
  logic                      frag_issue;
  logic                      reclaim_issue;
  logic [CTX_W-1:0]          reclaim_ctx;
  cause_t                    reclaim_cause;
  logic                      context_short;
  logic                      context_wait;

  assign hit_ways = s2_match & set_valid;
  assign hit = hit_ways != '0;
  assign set_full = set_valid == '1;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign victim_ways[w] = set_valid[w] && s2_ctx[w] == reclaim_busy_ctx;
    assign ending_ways[w] = set_valid[w] && s2_ctx[w] == end_ctx;
  end

  always_comb begin
    hit_ctx = '0;
    for (int w = 0; w < WAYS; w++)
      hit_ctx = hit_ctx | (hit_ways[w] ? s2_ctx[w] : '0);
  end

  always_comb begin
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (!set_valid[w])
        free_way = 2'(w);
  end

  // a set with a reclaim in flight waits for its end, and a hit on a datagram that ends
  // in this cycle waits one slot, because that end does not see this fragment in flight
  assign victim_here = reclaim_busy && victim_ways != '0;
  assign ending_here = end_valid && (hit_ways & ending_ways) != '0;
  assign flight_full = flight_valid == '1;

  assign slot_open = read_slot && (!admit_valid || admit_ready);
  assign frag_ready = s2_valid && !victim_here && !ending_here && !flight_full && (hit || set_full || spare_valid);
  assign frag_issue = slot_open && !reclaim_issue && frag_ready;
  assign context_short = s2_valid && !victim_here && !hit && !set_full && !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      context_wait <= 1'b0;
      act_fragment <= 1'b0;
      act_allocate <= 1'b0;
    end else begin
      s2_valid <= s1_move || (s2_valid && !frag_issue);
      context_wait <= context_short;
      act_fragment <= frag_issue && (hit || !set_full);
      act_allocate <= frag_issue && !hit && !set_full;
    end
  end

  always_ff @(posedge clk) begin
    act_way <= free_way;
  end

  // valid bits of the stage 2 set, kept up to date with this cycle's opening and end
  logic [SET_W-1:0] live_set;
  logic [WAYS-1:0]  live_next;

  assign live_set = s1_move ? s1_set : s2_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_live
    logic opened;
    logic ended;

    assign opened = act_allocate && s2_set == live_set && act_way == 2'(w);
    assign ended = end_valid && end_set == live_set && end_way == 2'(w);
    assign live_next[w] = (tag_valid[live_set][w] && !ended) || opened;
  end

  always_ff @(posedge clk) begin
    if (reset)
      set_valid <= '0;
    else
      set_valid <= live_next;
  end

  // admission output
  admit_kind_t admit_kind;
  cause_t      admit_cause;
  logic        admit_allocated;
  frag_desc_t  admit_desc;
  logic        admit_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_valid <= 1'b0;
      admit_kind <= ADMIT_FRAGMENT;
      admit_cause <= CAUSE_NONE;
      admit_ctx <= '0;
      admit_allocated <= 1'b0;
    end else if (reclaim_issue) begin
      admit_valid <= 1'b1;
      admit_kind <= ADMIT_RECLAIM;
      admit_cause <= reclaim_cause;
      admit_ctx <= reclaim_ctx;
      admit_allocated <= 1'b0;
    end else if (frag_issue) begin
      admit_valid <= 1'b1;
      admit_kind <= hit || !set_full ? ADMIT_FRAGMENT : ADMIT_DROP;
      admit_cause <= hit || !set_full ? CAUSE_NONE : CAUSE_SET_FULL;
      admit_ctx <= hit ? hit_ctx : spare_ctx;
      admit_allocated <= !hit && !set_full;
    end else if (admit_ready) begin
      admit_valid <= 1'b0;
    end
  end

  fre_clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (frag_issue),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    admit_desc <= s2_desc;
  end

  assign admit = '{
    kind:      admit_kind,
    cause:     admit_cause,
    ctx:       admit_ctx,
    allocated: admit_allocated,
    desc:      admit_desc
  };

  // tag macro, read in the decision cycle, written in the cycle after
  assign tag_enable = (read_slot && s1_valid) || act_allocate;
  assign tag_write = act_allocate;
  assign tag_address = read_slot ? s1_set : s2_set;

  always_comb begin
    tag_write_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (act_way == 2'(w)) begin
        tag_write_data[w*64 +: KEY_W] = s2_desc.key;
        tag_write_data[w*64+KEY_W +: CTX_W] = admit_ctx;
      end else begin
        tag_write_data[w*64 +: KEY_W] = {s2_tag[w], s2_set};
        tag_write_data[w*64+KEY_W +: CTX_W] = s2_ctx[w];
      end
    end
  end

  // set and way of each context
  logic [SET_W+1:0] place [CONTEXTS];

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_place
    logic             place_clk;
    logic [SET_W+1:0] row;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (act_allocate && admit_ctx == CTX_W'(i)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      row <= {s2_set, act_way};
    end

    assign place[i] = row;
  end

  assign {end_set, end_way} = place[end_ctx];

  // tag valid bits
  logic [SETS*WAYS-1:0] valid_set_mask;
  logic [SETS*WAYS-1:0] valid_clear_mask;

  assign valid_set_mask = act_allocate ? (SETS*WAYS)'(1) << {s2_set, act_way} : '0;
  assign valid_clear_mask = end_valid ? (SETS*WAYS)'(1) << {end_set, end_way} : '0;

  always_ff @(posedge clk) begin
    if (reset)
      tag_valid <= '0;
    else
      tag_valid <= (tag_valid & ~valid_clear_mask) | valid_set_mask;
  end

  // fragments in flight, from admission to retire
  logic [FLIGHTS-1:0][CTX_W-1:0] flight_ctx;
  logic [FLIGHTS-1:0]            retire_match;
  logic [FLIGHTS-1:0]            retire_pick;
  logic [FLIGHTS-1:0]            insert_pick;
  logic [FLIGHTS-1:0]            end_flight;
  logic [FLIGHTS-1:0]            release_flight;
  logic [FLIGHTS-1:0]            drain_flight;
  logic [CTX_W-1:0]              scan_ctx;

  for (genvar j = 0; j < FLIGHTS; j++) begin : g_flight
    assign retire_match[j] = flight_valid[j] && flight_ctx[j] == retire_ctx;
    assign end_flight[j] = flight_valid[j] && flight_ctx[j] == end_ctx;
    assign release_flight[j] = flight_valid[j] && flight_ctx[j] == release_ctx;
    assign drain_flight[j] = flight_valid[j] && flight_ctx[j] == scan_ctx;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FLIGHTS; j++)
      if (act_fragment && insert_pick[j])
        flight_ctx[j] <= admit_ctx;
  end

  assign retire_pick = retire_match & ~(retire_match - 1'b1);
  assign insert_pick = ~flight_valid & (flight_valid + 1'b1);

  always_ff @(posedge clk) begin
    if (reset)
      flight_valid <= '0;
    else
      flight_valid <= (flight_valid & ~(retire_valid ? retire_pick : '0)) | (act_fragment ? insert_pick : '0);
  end

  // context states
  logic [1:0]               ctx_state [CONTEXTS];
  logic [CONTEXTS-1:0]      open_contexts;
  logic [CONTEXTS-1:0]      free_contexts;
  logic                     end_busy;
  logic                     release_busy;
  logic                     scan_busy;

  // a context leaves only when the in-flight table, including this cycle's insert, holds none of it
  assign end_busy = end_flight != '0 || (act_fragment && admit_ctx == end_ctx);
  assign release_busy = release_flight != '0 || (act_fragment && admit_ctx == release_ctx);
  assign scan_busy = drain_flight != '0 || (act_fragment && admit_ctx == scan_ctx);

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_state
    logic allocate_here;
    logic end_here;
    logic release_here;
    logic drain_here;

    assign allocate_here = act_allocate && admit_ctx == CTX_W'(i);
    assign end_here = end_valid && end_ctx == CTX_W'(i);
    assign release_here = release_valid && release_ctx == CTX_W'(i);
    assign drain_here = !scan_busy && scan_ctx == CTX_W'(i);
    assign open_contexts[i] = ctx_state[i] == CTX_OPEN;
    assign free_contexts[i] = ctx_state[i] == CTX_FREE && !allocate_here;

    always_ff @(posedge clk) begin
      if (reset) begin
        ctx_state[i] <= CTX_FREE;
      end else begin
        case (ctx_state[i])
          CTX_FREE: begin
            if (allocate_here)
              ctx_state[i] <= CTX_OPEN;
          end
          CTX_OPEN: begin
            if (end_here && !end_free)
              ctx_state[i] <= CTX_HELD;
            else if (end_here)
              ctx_state[i] <= end_busy ? CTX_DRAIN : CTX_FREE;
          end
          CTX_HELD: begin
            if (release_here)
              ctx_state[i] <= release_busy ? CTX_DRAIN : CTX_FREE;
          end
          default: begin
            if (drain_here)
              ctx_state[i] <= CTX_FREE;
          end
        endcase
      end
    end
  end

  // spare context, the lowest free one, found by a tree of pairs
  logic [SPAN-1:0]              free_span;
  logic [2*SPAN-1:1]            node_any;
  logic [2*SPAN-1:1][CTX_W-1:0] node_ctx;

  assign free_span = SPAN'(free_contexts);

  always_comb begin
    node_any = '0;
    node_ctx = '0;
    for (int i = 0; i < SPAN; i++) begin
      node_any[SPAN+i] = free_span[i];
      node_ctx[SPAN+i] = CTX_W'(i);
    end
    for (int n = SPAN - 1; n >= 1; n--) begin
      node_any[n] = node_any[2*n] || node_any[2*n+1];
      node_ctx[n] = node_any[2*n] ? node_ctx[2*n] : node_ctx[2*n+1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
      spare_ctx <= '0;
    end else begin
      spare_valid <= node_any[1];
      spare_ctx <= node_ctx[1];
    end
  end

  // open datagram count
  always_ff @(posedge clk) begin
    if (reset)
      open_datagrams <= '0;
    else if (act_allocate && !end_valid)
      open_datagrams <= open_datagrams + 1'b1;
    else if (end_valid && !act_allocate)
      open_datagrams <= open_datagrams - 1'b1;
  end

  // LRU list, timeout scan and reclaim
  logic             victim_valid;
  logic [CTX_W-1:0] victim_ctx;
  logic             expired_valid;
  logic [CTX_W-1:0] expired_ctx;
  logic             expired_taken;

  fre_lru u_lru (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .touch_valid   (act_fragment),
    .touch_ctx     (admit_ctx),
    .open_contexts (open_contexts),
    .end_valid     (end_valid),
    .end_ctx       (end_ctx),
    .victim_valid  (victim_valid),
    .victim_ctx    (victim_ctx)
  );

  fre_timeout u_timeout (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .timeout_enable (timeout_enable),
    .timeout_ticks  (timeout_ticks),
    .tick_cycles    (tick_cycles),
    .stamp_valid    (act_allocate),
    .stamp_ctx      (admit_ctx),
    .open_contexts  (open_contexts),
    .end_valid      (end_valid),
    .end_ctx        (end_ctx),
    .scan_ctx       (scan_ctx),
    .expired_valid  (expired_valid),
    .expired_ctx    (expired_ctx),
    .expired_taken  (expired_taken)
  );

  fre_reclaim #(
    .FLIGHTS (FLIGHTS)
  ) u_reclaim (
    .clk             (clk),
    .reset           (reset),
    .slot_open       (slot_open),
    .timeout_enable  (timeout_enable),
    .pressure_enable (pressure_enable),
    .pool_low        (pool_low),
    .context_wanted  (context_wait && s2_valid && !spare_valid),
    .expired_valid   (expired_valid),
    .expired_ctx     (expired_ctx),
    .expired_taken   (expired_taken),
    .victim_valid    (victim_valid),
    .victim_ctx      (victim_ctx),
    .flight_valid    (flight_valid),
    .flight_ctx      (flight_ctx),
    .end_valid       (end_valid),
    .end_ctx         (end_ctx),
    .reclaim_issue   (reclaim_issue),
    .reclaim_ctx     (reclaim_ctx),
    .reclaim_cause   (reclaim_cause),
    .busy            (reclaim_busy),
    .busy_ctx        (reclaim_busy_ctx)
  );

  // interface rules of the context engine and the reader
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (end_valid)
        assert (ctx_state[end_ctx] == CTX_OPEN);
      if (release_valid)
        assert (ctx_state[release_ctx] == CTX_HELD);
      if (retire_valid)
        assert (retire_match != '0);
    end
  end

endmodule
