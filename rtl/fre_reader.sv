module fre_reader
  import fre_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 phase,
  output logic                 want_valid,
  output logic                 want_bank,

  // completed datagrams from the context engine
  input  logic                 done_valid,
  output logic                 done_ready,
  input  done_desc_t           done,

  // link reads through the page manager
  output logic                 link_request_valid,
  output logic [PAGE_W-1:0]    link_request_page,
  input  logic                 link_request_grant,
  input  link_entry_t          link_response_entry,

  // start bank of a page, as the writer placed it
  output logic [PAGE_W-1:0]    bank_query_page,
  input  logic                 bank_query_start,

  // pages and datagrams given back
  output logic                 page_free_valid,
  output logic [PAGE_W-1:0]    page_free_page,
  output logic                 page_free_linked,
  output logic                 release_valid,
  output logic [CTX_W-1:0]     release_ctx,
  output logic [CLASS_W-1:0]   release_cls,
  output logic [PAGE_W:0]      release_pages,

  // page buffer read side
  output logic                 page_read_enable,
  output logic [PAGE_W-1:0]    page_read_page,
  input  logic [WORD_BITS-1:0] page_read_data0,
  input  logic [WORD_BITS-1:0] page_read_data1,

  // output queue credits
  input  logic                 credit_return,

  // R1 word to the realignment
  output logic                 r1_valid,
  output logic [WORD_BITS-1:0] r1_data,
  output logic                 r1_first,
  output logic                 r1_header,
  output logic [1:0]           r1_rotate,
  output logic                 r1_emit,
  output logic                 r1_last,
  output logic                 r1_split,
  output logic [5:0]           r1_bytes,
  output logic [CLASS_W-1:0]   r1_class,
  output logic [15:0]          r1_length,
  output logic                 r1_ipv6,
  output logic [7:0]           r1_next_header
);

  // completion queue
  // deep enough that datagrams completing behind a long readout keep the input at full rate
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  done_desc_t queue [QUEUE_DEPTH];
  logic [QUEUE_W:0] queue_write;
  logic [QUEUE_W:0] queue_read;
  logic [QUEUE_W:0] queue_walk;
  logic queue_push;
  done_desc_t reading;
  done_desc_t walking;

  assign done_ready = (queue_write - queue_read) != (QUEUE_W + 1)'(QUEUE_DEPTH);
  assign queue_push = done_valid & done_ready;
  assign reading = queue[queue_read[QUEUE_W-1:0]];
  assign walking = queue[queue_walk[QUEUE_W-1:0]];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write[QUEUE_W-1:0] == i)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    done_desc_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= done;
    end

    assign queue[i] = stored;
  end

  // page records, written at the link request and filled by its response
  localparam int SLOTS = 4;

  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic bank;
    logic first;
    logic last;
    logic filled;
    logic two_words;
    logic fragment_end;
    logic [4:0] last_bytes;
  } page_record_t;

  page_record_t slots [SLOTS];
  logic [1:0] slot_write;
  logic [1:0] slot_read;
  logic [2:0] slot_count;
  logic slot_push;
  logic slot_pop;

  // chain walk
  logic [PAGE_W:0] walk_left;
  logic [PAGE_W-1:0] walk_page;
  logic response_due;
  logic [1:0] response_slot;
  logic walk_start;
  logic walk_last;
  logic [PAGE_W-1:0] request_page;
  logic request_bank;

  assign walk_start = (walk_left == '0) & (queue_walk != queue_write);
  assign walk_last = walk_start ? (walking.pages == 9'd1) : (walk_left == 9'd1);
  assign link_request_valid = (walk_start | (walk_left != '0)) & (slot_count != 3'(SLOTS));

  // the next page comes straight from the response, so that the walk keeps one page per cycle
  always_comb begin
    if (walk_start) begin
      request_page = walking.head_page;
    end else if (response_due) begin
      request_page = link_response_entry.next_page;
    end else begin
      request_page = walk_page;
    end
  end

  assign bank_query_page = request_page;
  assign request_bank = bank_query_start;

  assign link_request_page = request_page;
  assign slot_push = link_request_valid & link_request_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_left <= '0;
      queue_walk <= '0;
      response_due <= 1'b0;
    end else begin
      if (slot_push) begin
        walk_left <= (walk_start ? walking.pages : walk_left) - 9'd1;
        if (walk_start) begin
          queue_walk <= queue_walk + 1'b1;
        end
      end
      response_due <= slot_push;
    end
  end

  always_ff @(posedge clk) begin
    response_slot <= slot_write;
    if (response_due) begin
      walk_page <= link_response_entry.next_page;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_push & (slot_write == i)) begin
        slots[i].page <= request_page;
        slots[i].bank <= request_bank;
        slots[i].first <= walk_start;
        slots[i].last <= walk_last;
        slots[i].filled <= 1'b0;
      end else if (response_due & (response_slot == i)) begin
        slots[i].filled <= 1'b1;
        slots[i].two_words <= link_response_entry.two_words;
        slots[i].fragment_end <= link_response_entry.fragment_end;
        slots[i].last_bytes <= link_response_entry.last_bytes;
      end
    end
  end

  // word schedule
  page_record_t current;
  logic word_index;
  logic [1:0] header_left;
  logic [1:0] align;
  logic gap;
  logic [2:0] credits;

  logic first_word;
  logic is_header;
  logic page_last_word;
  logic [4:0] bytes_minus_one;
  logic [1:0] lanes_minus_one;
  logic [2:0] lane_sum;
  logic final_word;
  logic emit;
  logic split;
  logic [1:0] cost;
  logic [2:0] available;
  logic issue;

  assign current = slots[slot_read];
  assign first_word = current.first & ~word_index;
  assign is_header = first_word | (header_left != 2'd0);

  // the first page of a datagram always holds two words, so its first word needs no link entry yet
  assign page_last_word = word_index | (~first_word & ~current.two_words);
  assign bytes_minus_one = current.last_bytes - 5'd1;
  assign lanes_minus_one = (page_last_word & current.fragment_end) ? bytes_minus_one[4:3] : 2'd3;
  assign lane_sum = {1'b0, align} + {1'b0, lanes_minus_one} + 3'd1;
  assign final_word = current.last & page_last_word;
  assign emit = is_header | lane_sum[2] | final_word;
  assign split = final_word & ~is_header & (lane_sum > 3'd4);
  assign cost = split ? 2'd2 : {1'b0, emit};
  assign available = credits + {2'b00, credit_return};

  // a word held back by credits claims its bank only in the cycle after a read, when a credit
  // is due soon, so that a stalled output keeps the writer out of a bank for one cycle at most
  logic word_ready;
  logic ready_but_bank;
  logic held_by_credit;
  logic issued;

  assign word_ready = (slot_count != 3'd0) & (current.filled | first_word) & ~gap;
  assign ready_but_bank = word_ready & (available >= {1'b0, cost});
  assign held_by_credit = word_ready & (available < {1'b0, cost});
  assign issue = ready_but_bank & ((current.bank ^ word_index) != phase);

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  // bank of the word tried in the next cycle, which sets the next cycle's phase
  page_record_t following;

  assign following = slots[slot_read + 2'd1];

  always_comb begin
    want_valid = 1'b0;
    want_bank = 1'b0;
    if (issue & ~page_last_word) begin
      want_valid = 1'b1;
      want_bank = ~current.bank;
    end else if (issue) begin
      if (slot_count >= 3'd2) begin
        want_valid = 1'b1;
        want_bank = following.bank;
      end else if (slot_push) begin
        want_valid = 1'b1;
        want_bank = request_bank;
      end
    end else if (ready_but_bank | (held_by_credit & issued)) begin
      want_valid = 1'b1;
      want_bank = current.bank ^ word_index;
    end else if ((slot_count == 3'd0) & slot_push) begin
      want_valid = 1'b1;
      want_bank = request_bank;
    end
  end

  assign page_read_enable = issue;
  assign page_read_page = current.page;
  assign slot_pop = issue & page_last_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
      word_index <= 1'b0;
      header_left <= '0;
      align <= '0;
      gap <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (slot_push) begin
        slot_write <= slot_write + 2'd1;
      end
      if (slot_pop) begin
        slot_read <= slot_read + 2'd1;
      end
      slot_count <= slot_count + {2'b00, slot_push} - {2'b00, slot_pop};
      if (issue) begin
        word_index <= ~page_last_word;
        if (first_word) begin
          header_left <= (reading.header_bytes > 6'd32) ? 2'd1 : 2'd0;
        end else if (is_header) begin
          header_left <= header_left - 2'd1;
        end
        if (final_word) begin
          align <= 2'd0;
          queue_read <= queue_read + 1'b1;
        end else if (!is_header) begin
          align <= lane_sum[1:0];
        end
      end
      gap <= issue & split;
      credits <= available - (issue ? {1'b0, cost} : 3'd0);
    end
  end

  // byte count of the word that this read completes
  logic [5:0] word_bytes;

  always_comb begin
    if (is_header) begin
      if (first_word) begin
        word_bytes = (reading.header_bytes > 6'd32) ? 6'd32 : reading.header_bytes;
      end else begin
        word_bytes = reading.header_bytes - 6'd32;
      end
    end else if (final_word) begin
      word_bytes = {reading.payload_bytes[4:0] == 5'd0, reading.payload_bytes[4:0]};
    end else begin
      word_bytes = 6'd32;
    end
  end

  // R0 tags, then R1 with the captured word
  logic read_valid;
  logic read_first;
  logic read_header;
  logic [1:0] read_rotate;
  logic read_emit;
  logic read_last;
  logic read_split;
  logic [5:0] read_bytes;
  logic [CLASS_W-1:0] read_class;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      r1_valid <= 1'b0;
      page_free_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      r1_valid <= read_valid;
      page_free_valid <= slot_pop;
      release_valid <= issue & final_word;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= first_word;
    read_header <= is_header;
    read_rotate <= align;
    read_emit <= emit;
    read_last <= final_word;
    read_split <= split;
    read_bytes <= word_bytes;
    read_class <= reading.cls;
    r1_first <= read_first;
    r1_header <= read_header;
    r1_rotate <= read_rotate;
    r1_emit <= read_emit;
    r1_last <= read_last;
    r1_split <= read_split;
    r1_bytes <= read_bytes;
    r1_class <= read_class;
    page_free_page <= current.page;
    page_free_linked <= ~current.first;
    release_ctx <= reading.ctx;
    release_cls <= reading.cls;
    release_pages <= reading.pages;
  end

  // taken a cycle after the read, which is safe because the first word never ends a datagram
  always_ff @(posedge clk) begin
    if (read_valid & read_first) begin
      r1_length <= reading.ipv6 ? {2'b00, reading.payload_bytes}
                                : {2'b00, reading.payload_bytes} + {10'd0, reading.header_bytes};
      r1_ipv6 <= reading.ipv6;
      r1_next_header <= reading.next_header;
    end
  end

  // the bank read in the previous cycle
  logic capture_clk;
  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= ~phase;
  end

  fre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    r1_data <= read_bank ? page_read_data1 : page_read_data0;
  end

endmodule
