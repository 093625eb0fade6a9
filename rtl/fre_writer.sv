module fre_writer
  import fre_pkg::*;
#(
  parameter int QUEUE_WORDS = 20,
  parameter int RECORDS = 8,
  parameter int LINKS = 4,
  parameter int HURRY = 12
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 next_phase,
  output logic                 prefer_valid,
  output logic                 prefer_bank,

  // words from the input port
  input  logic                 word_valid,
  output logic                 word_ready,
  input  stream_word_t         word,

  // page buffer write side
  output logic                 page_write_enable,
  output logic [PAGE_W-1:0]    page_write_page,
  output logic [WORD_BITS-1:0] page_write_data,

  // verdicts from the context engine, one per fragment in input order
  input  logic                 verdict_valid,
  output logic                 verdict_ready,
  input  logic                 verdict_discard,
  input  logic                 verdict_start_bank,
  input  logic [PAGE_W-1:0]    verdict_first_page,
  input  logic [PAGE_W-1:0]    verdict_last_page,
  input  logic [8:0]           verdict_words,
  input  logic                 verdict_next_valid,
  input  logic [PAGE_W-1:0]    verdict_next_page,
  input  logic                 verdict_next_bank,
  input  logic                 succ_late_valid,
  input  logic [PAGE_W-1:0]    succ_late_page,
  input  logic                 succ_late_bank,
  input  logic                 verdict_pred_valid,
  input  logic [PAGE_W-1:0]    verdict_pred_page,
  input  logic [PAGE_W-1:0]    pending_query_page,
  output logic                 pending_query_hit,
  output logic [PAGE_W-1:0]    pending_query_next_page,
  output logic                 pending_query_next_bank,
  output logic                 frag_done_valid,
  input  logic                 frag_done_ready,

  // start bank of each page, for the reader
  input  logic [PAGE_W-1:0]    bank_query_page,
  output logic                 bank_query_start,

  // pages and link entries through the page manager
  input  logic [PAGE_W-1:0]    writer_page,
  input  logic                 writer_page_valid,
  output logic                 writer_take,
  output logic                 writer_link_valid,
  input  logic                 writer_link_ready,
  output logic [PAGE_W-1:0]    writer_link_page,
  output link_entry_t          writer_link_entry,
  output logic                 writer_link_write_own,
  output logic                 writer_link_write_next
);

  localparam int WORD_PTR_W = $clog2(QUEUE_WORDS);
  localparam int RECORD_PTR_W = $clog2(RECORDS);
  localparam int LINK_PTR_W = $clog2(LINKS);

  function automatic logic [WORD_PTR_W-1:0] word_step(logic [WORD_PTR_W-1:0] pointer, logic [1:0] amount);
    logic [WORD_PTR_W:0] sum;
    sum = {1'b0, pointer} + (WORD_PTR_W + 1)'(amount);
    if (sum >= (WORD_PTR_W + 1)'(QUEUE_WORDS)) begin
      sum = sum - (WORD_PTR_W + 1)'(QUEUE_WORDS);
    end
    return sum[WORD_PTR_W-1:0];
  endfunction

  // word queue
  logic [WORD_BITS-1:0] word_data [QUEUE_WORDS];
  logic [4:0] word_bytes [QUEUE_WORDS];
  logic [WORD_PTR_W-1:0] word_head;
  logic [WORD_PTR_W-1:0] word_tail;
  logic [WORD_PTR_W:0] word_count;
  logic word_accept;

  // the second word of a page whose first word went into one bank must go into the other. When
  // that bank is taken, the word is parked and the head moves on, and it is written from its
  // queue slot once its bank comes, so that a break in the reader's bank order costs no cycle
  typedef struct packed {
    logic [WORD_PTR_W-1:0] slot;
    logic [WORD_PTR_W-1:0] last_slot;
    logic [PAGE_W-1:0] page;
    logic bank;
    logic first;
    logic last_page;
    logic two_words;
    logic [PAGE_W-1:0] next_page;
    logic next_bank;
    logic [RECORD_PTR_W-1:0] record;
  } parked_t;

  parked_t parked [2];
  logic [1:0] parked_valid;
  logic [WORD_PTR_W:0] parked_span;
  logic [WORD_PTR_W:0] occupancy;

  // slots from the oldest parked word to the head stay taken until that word is written
  always_comb begin
    if (~parked_valid[0]) begin
      parked_span = '0;
    end else if (word_head >= parked[0].slot) begin
      parked_span = (WORD_PTR_W + 1)'(word_head - parked[0].slot);
    end else begin
      parked_span = (WORD_PTR_W + 1)'(word_head) + (WORD_PTR_W + 1)'(QUEUE_WORDS) - (WORD_PTR_W + 1)'(parked[0].slot);
    end
  end

  assign occupancy = word_count + parked_span;
  assign word_ready = occupancy != (WORD_PTR_W + 1)'(QUEUE_WORDS);
  assign word_accept = word_valid & word_ready;

  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_word
    logic entry_clk;
    logic [WORD_BITS-1:0] data;
    logic [4:0] bytes;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_accept & (word_tail == WORD_PTR_W'(i))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= word.data;
      bytes <= word.bytes[4:0];
    end

    assign word_data[i] = data;
    assign word_bytes[i] = bytes;
  end

  // link entry queue, up to two pushes per cycle
  logic [PAGE_W-1:0] link_page [LINKS];
  logic [16:0] link_fields [LINKS];
  logic [LINKS-1:0] link_own;
  logic [LINKS-1:0] link_next;
  logic [LINKS-1:0] link_report;
  logic [RECORD_PTR_W-1:0] link_record [LINKS];
  logic [LINK_PTR_W-1:0] link_head;
  logic [LINK_PTR_W-1:0] link_tail;
  logic [LINK_PTR_W:0] link_count;
  logic [LINK_PTR_W:0] link_space;
  logic link_pop;

  assign link_space = (LINK_PTR_W + 1)'(LINKS) - link_count;

  // fragment records
  typedef struct packed {
    logic discard;
    logic start_bank;
    logic [PAGE_W-1:0] first_page;
    logic [PAGE_W-1:0] last_page;
    logic [8:0] last_word;
    logic [7:0] last_index;
  } record_t;

  record_t records [RECORDS];
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_passed;
  logic [RECORDS-1:0] record_done;
  logic [RECORD_PTR_W-1:0] record_write;
  logic [RECORD_PTR_W-1:0] record_head;
  logic [RECORD_PTR_W-1:0] record_free;
  logic [RECORD_PTR_W:0] record_count;
  logic [RECORD_PTR_W:0] record_unpassed;
  logic verdict_push;
  record_t verdict_record;

  // a verdict may add the predecessor's link write, so it needs two free link slots
  assign verdict_ready = (record_count != (RECORD_PTR_W + 1)'(RECORDS))
                       & (link_count <= (LINK_PTR_W + 1)'(LINKS - 2));
  assign verdict_push = verdict_valid & verdict_ready;

  always_comb begin
    verdict_record.discard = verdict_discard;
    verdict_record.start_bank = verdict_start_bank;
    verdict_record.first_page = verdict_first_page;
    verdict_record.last_page = verdict_last_page;
    verdict_record.last_word = verdict_words - 9'd1;
    verdict_record.last_index = 8'((verdict_words - 9'd1) >> 1);
  end

  // a predecessor write whose page is the last page of a record not yet written goes into that
  // record's next-page fields instead of the link table, which saves a link write
  logic [RECORDS-1:0] record_last_pushed;
  logic [RECORDS-1:0] merge_hit;
  logic merge;
  logic last_push_now;
  logic [RECORD_PTR_W-1:0] push_record;
  logic [RECORDS-1:0] next_valid_q;
  logic [PAGE_W-1:0] next_page_q [RECORDS];
  logic [RECORDS-1:0] next_bank_q;

  assign last_push_now = page_push & page_last;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      merge_hit[i] = record_valid[i] & ~records[i].discard & ~record_last_pushed[i]
                   & ~(last_push_now & (push_record == RECORD_PTR_W'(i)))
                   & (records[i].last_page == verdict_pred_page);
    end
  end

  assign merge = verdict_pred_valid & ~verdict_discard & (merge_hit != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_last_pushed <= '0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (verdict_push & (record_write == RECORD_PTR_W'(i))) begin
          record_last_pushed[i] <= 1'b0;
        end else if (last_push_now & (push_record == RECORD_PTR_W'(i))) begin
          record_last_pushed[i] <= 1'b1;
        end
      end
    end
  end

  // the successor of an inner fill can follow its verdict by a cycle, into the newest record
  logic [RECORD_PTR_W-1:0] late_record;
  logic [PAGE_W-1:0] next_page_now [RECORDS];
  logic [RECORDS-1:0] next_bank_now;

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      late_record <= record_write;
    end
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_next
    logic next_clk;
    logic merge_here;
    logic late_here;

    assign merge_here = verdict_push & merge & merge_hit[i];
    assign late_here = succ_late_valid & (late_record == RECORD_PTR_W'(i));

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((verdict_push & (record_write == RECORD_PTR_W'(i))) | merge_here | late_here),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    logic stored_valid;
    logic [PAGE_W-1:0] stored_page;
    logic stored_bank;

    always_ff @(posedge next_clk) begin
      if (merge_here) begin
        stored_valid <= 1'b1;
        stored_page <= verdict_first_page;
        stored_bank <= verdict_start_bank;
      end else if (late_here) begin
        stored_page <= succ_late_page;
        stored_bank <= succ_late_bank;
      end else begin
        stored_valid <= verdict_next_valid;
        stored_page <= verdict_next_page;
        stored_bank <= verdict_next_bank;
      end
    end

    assign next_valid_q[i] = stored_valid;
    assign next_page_q[i] = stored_page;
    assign next_bank_q[i] = stored_bank;
    assign next_page_now[i] = late_here ? succ_late_page : stored_page;
    assign next_bank_now[i] = late_here ? succ_late_bank : stored_bank;
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic entry_clk;
    record_t stored;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (verdict_push & (record_write == RECORD_PTR_W'(i))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= verdict_record;
    end

    assign records[i] = stored;
  end

  // head word and the word behind it
  record_t head;
  record_t behind;
  logic [8:0] offset;
  logic head_known;
  logic behind_known;
  logic head_final;
  logic [7:0] page_index;
  logic [7:0] last_index;
  logic on_first;
  logic on_last;
  logic head_middle;
  logic next_is_last;
  logic next_middle;
  logic head_bank;
  logic head_forced;
  logic head_one_word;
  logic head_pair;
  logic hurry;
  logic write_bank;

  assign head = records[record_head];
  assign behind = records[record_head + RECORD_PTR_W'(1)];
  assign head_known = (record_unpassed != '0) & (word_count != '0);
  assign behind_known = head_final ? (record_unpassed >= (RECORD_PTR_W + 1)'(2)) : 1'b1;
  assign head_final = offset == head.last_word;
  assign page_index = offset[8:1];
  assign last_index = head.last_index;
  assign on_first = page_index == 8'd0;
  assign on_last = page_index == last_index;
  assign head_middle = ~on_first & ~on_last;
  assign next_is_last = (page_index + 8'd1) == last_index;
  assign next_middle = ~on_last & ~next_is_last;
  assign write_bank = next_phase;

  // the verdict's start bank is a plan. With the queue nearly full, a page's first word to be
  // written takes whichever bank the writer owns, and its other word must then go to the other
  // bank, so head_pair holds that bank for the head word. A one-word fragment keeps its plan,
  // because one-word fragments placed by the writer's phase can fill a chain in one bank, and the
  // reader then keeps that bank for the whole run
  assign hurry = occupancy >= (WORD_PTR_W + 1)'(HURRY);
  assign head_forced = offset[0];
  assign head_one_word = head.last_word == 9'd0;
  assign head_bank = head_forced ? head_pair : head.start_bank ^ offset[0];

  // middle pages come through a one-page prefetch
  logic [PAGE_W-1:0] prefetch;
  logic prefetch_valid;
  logic [PAGE_W-1:0] middle_current;
  logic middle_current_valid;
  logic [PAGE_W-1:0] middle_next;
  logic middle_next_valid;
  logic [PAGE_W:0] middle_owed;
  logic use_current;
  logic use_next;
  logic [PAGE_W-1:0] head_page;
  logic head_page_ok;
  logic [PAGE_W-1:0] next_page;
  logic next_page_ok;

  assign use_current = head_known & ~head.discard & head_middle & ~middle_current_valid;
  assign use_next = head_known & ~head.discard & next_middle & ~middle_next_valid & ~use_current;

  always_comb begin
    if (on_first) begin
      head_page = head.first_page;
    end else if (on_last) begin
      head_page = head.last_page;
    end else if (middle_current_valid) begin
      head_page = middle_current;
    end else begin
      head_page = prefetch;
    end
  end

  assign head_page_ok = ~head_middle | middle_current_valid | prefetch_valid;

  // bank of the oldest word, asked for when the reader wants none
  assign prefer_valid = parked_valid[0] | (head_known & ~head.discard & head_page_ok);
  assign prefer_bank = parked_valid[0] ? parked[0].bank : head_bank;

  always_comb begin
    if (next_is_last) begin
      next_page = head.last_page;
    end else if (middle_next_valid) begin
      next_page = middle_next;
    end else begin
      next_page = prefetch;
    end
  end

  assign next_page_ok = next_is_last | middle_next_valid | (prefetch_valid & ~use_current);


  // choice of the word written in the next cycle
  logic finish;
  logic pop_discard;
  logic take_head;
  logic take_behind;
  logic park0_fits;
  logic park1_fits;
  logic park_write;
  logic park_index;
  parked_t park_out;
  logic park_other_valid;
  parked_t park_other;
  logic same_page_behind;
  logic [8:0] behind_offset;
  logic [8:0] behind_last;
  logic behind_bank;
  logic behind_finishes;
  logic behind_one_word;
  logic [PAGE_W-1:0] behind_page;
  logic behind_page_ok;
  logic [WORD_PTR_W-1:0] behind_slot;

  // a parked word whose bank has come goes first
  assign park0_fits = parked_valid[0] & (parked[0].bank == write_bank);
  assign park1_fits = parked_valid[1] & (parked[1].bank == write_bank);
  assign park_write = (park0_fits | park1_fits) & (link_space >= (LINK_PTR_W + 1)'(2));
  assign park_index = ~park0_fits;
  assign park_out = parked[park_index];
  assign park_other_valid = parked_valid[~park_index];
  assign park_other = parked[~park_index];

  assign same_page_behind = ~offset[0] & ~head_final;
  assign finish = offset[0] | head_final;
  assign pop_discard = head_known & head.discard & ~park_write;
  assign take_head = ~park_write & head_known & ~head.discard & head_page_ok
                   & ((head_bank == write_bank) | (hurry & ~head_forced & ~head_one_word))
                   & (~finish | ((on_last | next_page_ok) & (link_space >= (LINK_PTR_W + 1)'(2))));

  assign behind_slot = word_step(word_head, 2'd1);
  assign behind_offset = head_final ? 9'd0 : offset + 9'd1;
  assign behind_last = head_final ? behind.last_word : head.last_word;
  assign behind_bank = (head_final ? behind.start_bank : head.start_bank) ^ behind_offset[0];
  assign behind_finishes = (behind_offset == behind_last) & ~behind_offset[0];
  assign behind_one_word = head_final & (behind.last_word == 9'd0);

  always_comb begin
    if (head_final) begin
      behind_page = behind.first_page;
      behind_page_ok = 1'b1;
    end else if (~offset[0]) begin
      behind_page = head_page;
      behind_page_ok = head_page_ok;
    end else begin
      behind_page = next_page;
      behind_page_ok = next_page_ok;
    end
  end

  // the word behind goes when the head can't, and the head is parked. The word behind may
  // finish only the last page of the head's own fragment
  assign take_behind = ~park_write & ~take_head & ~pop_discard & ~parked_valid[1] & head_known
                     & ~head.discard & head_page_ok & (on_last | ~same_page_behind | next_page_ok)
                     & (word_count >= (WORD_PTR_W + 1)'(2)) & behind_known
                     & ~(head_final ? behind.discard : head.discard)
                     & ((behind_bank == write_bank) | (hurry & ~behind_one_word)) & behind_page_ok
                     & (~behind_finishes | (~head_final & (link_space >= (LINK_PTR_W + 1)'(2))));

  // advance of the head
  logic advance;
  logic [1:0] advance_words;
  logic cross_second;
  logic passes;
  logic [8:0] new_offset;
  logic page_move;

  assign advance = take_head | pop_discard | take_behind;
  assign advance_words = take_behind ? 2'd2 : 2'd1;
  assign cross_second = take_behind & ~head_final & ((offset + 9'd1) == head.last_word);
  assign passes = advance & (head_final | cross_second);

  always_comb begin
    if (take_behind) begin
      new_offset = head_final ? 9'd1 : (cross_second ? 9'd0 : offset + 9'd2);
    end else begin
      new_offset = head_final ? 9'd0 : offset + 9'd1;
    end
  end

  assign page_move = advance & ~passes & (new_offset[8:1] != page_index);

  // the count is formed from the registers first and the decision selects late
  logic [WORD_PTR_W:0] word_count_in;
  logic [WORD_PTR_W:0] word_count_next;

  assign word_count_in = word_count + (WORD_PTR_W + 1)'(word_accept);

  always_comb begin
    if (~advance) begin
      word_count_next = word_count_in;
    end else if (take_behind) begin
      word_count_next = word_count_in - (WORD_PTR_W + 1)'(2);
    end else begin
      word_count_next = word_count_in - (WORD_PTR_W + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
      offset <= '0;
      record_head <= '0;
    end else begin
      if (word_accept) begin
        word_tail <= word_step(word_tail, 2'd1);
      end
      word_count <= word_count_next;
      if (advance) begin
        word_head <= word_step(word_head, advance_words);
        offset <= new_offset;
        if (passes) begin
          record_head <= record_head + RECORD_PTR_W'(1);
        end
      end
    end
  end

  // bank owed by the head word once the first word of its page is written
  always_ff @(posedge clk) begin
    if ((take_head & same_page_behind) | (take_behind & ~same_page_behind)) begin
      head_pair <= ~write_bank;
    end
  end

  // parked words, oldest first
  parked_t park_new;

  always_comb begin
    park_new.slot = word_head;
    park_new.last_slot = same_page_behind ? behind_slot : word_head;
    park_new.page = head_page;
    park_new.bank = same_page_behind ? ~write_bank : head_bank;
    park_new.first = ~offset[0] & head_final;
    park_new.last_page = on_last;
    park_new.two_words = head.last_word[0];
    park_new.next_page = next_page;
    park_new.next_bank = head.start_bank;
    park_new.record = record_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_valid <= '0;
    end else if (park_write) begin
      parked_valid <= {1'b0, park_index | parked_valid[1]};
    end else if (take_behind) begin
      parked_valid <= {parked_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (park_write & ~park_index) begin
      parked[0] <= parked[1];
    end else if (take_behind & ~parked_valid[0]) begin
      parked[0] <= park_new;
    end
    if (take_behind & parked_valid[0]) begin
      parked[1] <= park_new;
    end
  end

  // page buffer write in the next cycle
  logic [WORD_PTR_W-1:0] write_slot;
  logic write_first;
  logic write_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_write_enable <= 1'b0;
    end else begin
      page_write_enable <= take_head | take_behind | park_write;
    end
  end

  always_ff @(posedge clk) begin
    write_first <= (take_head & ~head_forced) | take_behind | (park_write & park_out.first);
    write_start <= write_bank ^ (~park_write & (take_head ? offset[0] : behind_offset[0]));
  end

  // start bank of every page, set by the first of its words to be written
  logic [(1 << PAGE_W)-1:0] start_banks;

  always_ff @(posedge clk) begin
    if (page_write_enable & write_first) begin
      start_banks[page_write_page] <= write_start;
    end
  end

  assign bank_query_start = start_banks[bank_query_page];

  always_ff @(posedge clk) begin
    page_write_page <= park_write ? park_out.page : take_head ? head_page : behind_page;
    write_slot <= park_write ? park_out.slot : take_head ? word_head : behind_slot;
  end

  // slots beyond the queue are never addressed; reading them as zero keeps the data path free of x
  assign page_write_data = (write_slot < WORD_PTR_W'(QUEUE_WORDS)) ? word_data[write_slot] : '0;

  // middle page registers
  logic consume;
  logic [PAGE_W:0] verdict_middle;
  logic [PAGE_W:0] middle_added;

  assign verdict_middle = (verdict_words >= 9'd5) ? 9'((verdict_words - 9'd1) >> 1) - 9'd1 : 9'd0;

  // a verdict's middle pages are counted a cycle later, off the engine's decision path
  always_ff @(posedge clk) begin
    if (reset) begin
      middle_added <= '0;
    end else begin
      middle_added <= (verdict_push & ~verdict_discard) ? verdict_middle : '0;
    end
  end

  assign consume = prefetch_valid & (use_current | use_next) & ~passes;
  assign writer_take = ~prefetch_valid & ((middle_owed != '0) | (middle_added != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
      middle_current_valid <= 1'b0;
      middle_next_valid <= 1'b0;
      middle_owed <= '0;
    end else begin
      prefetch_valid <= (prefetch_valid & ~consume) | (writer_take & writer_page_valid);
      middle_owed <= middle_owed + middle_added - 9'(writer_take & writer_page_valid);
      if (passes) begin
        middle_current_valid <= 1'b0;
        middle_next_valid <= 1'b0;
      end else if (page_move) begin
        middle_current_valid <= use_next ? prefetch_valid : middle_next_valid;
        middle_next_valid <= 1'b0;
      end else begin
        if (use_current & prefetch_valid) begin
          middle_current_valid <= 1'b1;
        end
        if (use_next & prefetch_valid) begin
          middle_next_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writer_take & writer_page_valid) begin
      prefetch <= writer_page;
    end
    if (page_move) begin
      middle_current <= use_next ? prefetch : middle_next;
    end else if (use_current & prefetch_valid) begin
      middle_current <= prefetch;
    end
    if (use_next & prefetch_valid & ~page_move) begin
      middle_next <= prefetch;
    end
  end

  // link entries: the finished page, and the predecessor's next page at a verdict
  logic [4:0] finish_bytes;
  logic page_push;
  logic page_last;
  link_entry_t page_entry;
  link_entry_t pred_entry;
  logic pred_push;
  logic [1:0] link_pushes;

  logic [WORD_PTR_W-1:0] finish_slot;

  logic push_report;

  assign finish_slot = park_write ? park_out.last_slot : take_behind ? behind_slot : word_head;
  assign finish_bytes = (finish_slot < WORD_PTR_W'(QUEUE_WORDS)) ? word_bytes[finish_slot] : 5'd0;
  assign page_push = (take_head & finish) | (take_behind & behind_finishes) | park_write;
  assign page_last = park_write ? park_out.last_page : (take_behind | on_last);
  assign push_record = park_write ? park_out.record : record_head;

  // the push that completes a fragment carries its report: the one at which the head passes the
  // fragment with none of its words parked, or the last of its parked words once passed
  assign push_report = park_write
                     ? record_passed[park_out.record] & ~(park_other_valid & (park_other.record == park_out.record))
                     : passes & ~take_behind & ~(parked_valid[0] & (parked[0].record == record_head))
                       & ~(parked_valid[1] & (parked[1].record == record_head));

  always_comb begin
    page_entry = '0;
    page_entry.last_bytes = finish_bytes;
    if (page_last) begin
      page_entry.has_next = next_valid_q[push_record];
      page_entry.next_page = next_page_now[push_record];
      page_entry.next_bank = next_bank_now[push_record];
      page_entry.two_words = park_write ? park_out.two_words : head.last_word[0];
      page_entry.fragment_end = 1'b1;
    end else begin
      page_entry.has_next = 1'b1;
      page_entry.next_page = park_write ? park_out.next_page : next_page;
      page_entry.next_bank = park_write ? park_out.next_bank : head.start_bank;
      page_entry.two_words = 1'b1;
    end
    pred_entry = '0;
    pred_entry.has_next = 1'b1;
    pred_entry.next_page = verdict_first_page;
    pred_entry.next_bank = verdict_start_bank;
  end

  assign pred_push = verdict_push & verdict_pred_valid & ~verdict_discard & ~merge;
  assign link_pushes = 2'(page_push) + 2'(pred_push);
  assign link_pop = (link_count != '0) & writer_link_ready;

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic first_hit;
    logic second_hit;
    logic use_page;
    logic entry_clk;
    logic [PAGE_W-1:0] page;
    logic [16:0] fields;
    logic own;
    logic next;
    logic report;
    logic [RECORD_PTR_W-1:0] record;

    assign first_hit = (link_pushes != 2'd0) & (link_tail == LINK_PTR_W'(i));
    assign second_hit = (link_pushes == 2'd2) & ((link_tail + LINK_PTR_W'(1)) == LINK_PTR_W'(i));
    assign use_page = page_push & first_hit;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_hit | second_hit),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // a last page without a known successor leaves its next-page fields to the successor's verdict
    always_ff @(posedge entry_clk) begin
      if (use_page) begin
        page <= park_write ? park_out.page : take_head ? head_page : behind_page;
        fields <= page_entry[16:0];
        own <= 1'b1;
        next <= ~page_last | next_valid_q[push_record];
        report <= push_report;
      end else begin
        page <= verdict_pred_page;
        fields <= pred_entry[16:0];
        own <= 1'b0;
        next <= 1'b1;
        report <= 1'b0;
      end
      record <= push_record;
    end

    assign link_page[i] = page;
    assign link_fields[i] = fields;
    assign link_own[i] = own;
    assign link_next[i] = next;
    assign link_report[i] = report;
    assign link_record[i] = record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_head <= '0;
      link_tail <= '0;
      link_count <= '0;
    end else begin
      link_tail <= link_tail + LINK_PTR_W'(link_pushes);
      link_head <= link_head + LINK_PTR_W'(link_pop);
      link_count <= link_count + (LINK_PTR_W + 1)'(link_pushes) - (LINK_PTR_W + 1)'(link_pop);
    end
  end

  assign writer_link_valid = link_count != '0;
  assign writer_link_page = link_page[link_head];
  assign writer_link_entry = {14'd0, link_fields[link_head]};
  assign writer_link_write_own = link_own[link_head];
  assign writer_link_write_next = link_next[link_head];

  // records are freed in order, and a stored fragment is reported as its record is freed, once the
  // last link write of the fragment has been made; a parked word can complete a fragment after
  // a later one
  logic [RECORD_PTR_W:0] reports_pending;
  logic report_made;
  logic report_taken;
  logic free_record;
  logic free_done;

  assign report_made = link_pop & link_report[link_head];
  assign free_done = record_done[record_free] | (report_made & (link_record[link_head] == record_free));
  assign free_record = record_valid[record_free]
                     & (records[record_free].discard ? record_passed[record_free] : free_done);
  assign report_taken = frag_done_valid & frag_done_ready;
  assign frag_done_valid = reports_pending != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reports_pending <= '0;
    end else begin
      reports_pending <= reports_pending + (RECORD_PTR_W + 1)'(free_record & ~records[record_free].discard)
                       - (RECORD_PTR_W + 1)'(report_taken);
    end
  end

  // record bookkeeping

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      record_passed <= '0;
      record_done <= '0;
      record_write <= '0;
      record_free <= '0;
      record_count <= '0;
      record_unpassed <= '0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (verdict_push & (record_write == RECORD_PTR_W'(i))) begin
          record_valid[i] <= 1'b1;
          record_passed[i] <= 1'b0;
          record_done[i] <= 1'b0;
        end else begin
          if (free_record & (record_free == RECORD_PTR_W'(i))) begin
            record_valid[i] <= 1'b0;
          end
          if (passes & (record_head == RECORD_PTR_W'(i))) begin
            record_passed[i] <= 1'b1;
          end
          if (report_made & (link_record[link_head] == RECORD_PTR_W'(i))) begin
            record_done[i] <= 1'b1;
          end
        end
      end
      if (verdict_push) begin
        record_write <= record_write + RECORD_PTR_W'(1);
      end
      if (free_record) begin
        record_free <= record_free + RECORD_PTR_W'(1);
      end
      record_count <= record_count + (RECORD_PTR_W + 1)'(verdict_push) - (RECORD_PTR_W + 1)'(free_record);
      record_unpassed <= record_unpassed + (RECORD_PTR_W + 1)'(verdict_push) - (RECORD_PTR_W + 1)'(passes);
    end
  end

  // next-page fields of a last page that are still on their way to the link table, newest first:
  // a record whose last page is not yet queued, else the newest queued write of those fields
  always_comb begin
    pending_query_hit = 1'b0;
    pending_query_next_page = '0;
    pending_query_next_bank = 1'b0;
    for (int age = 0; age < LINKS; age++) begin
      if ((LINK_PTR_W + 1)'(age) < link_count) begin
        if (link_next[link_head + LINK_PTR_W'(age)]
            & (link_page[link_head + LINK_PTR_W'(age)] == pending_query_page)) begin
          pending_query_hit = 1'b1;
          pending_query_next_page = link_fields[link_head + LINK_PTR_W'(age)][8:1];
          pending_query_next_bank = link_fields[link_head + LINK_PTR_W'(age)][9];
        end
      end
    end
    for (int i = 0; i < RECORDS; i++) begin
      if (record_valid[i] & ~records[i].discard & ~record_last_pushed[i] & next_valid_q[i]
          & (records[i].last_page == pending_query_page)) begin
        pending_query_hit = 1'b1;
        pending_query_next_page = next_page_now[i];
        pending_query_next_bank = next_bank_now[i];
      end
    end
  end

endmodule
