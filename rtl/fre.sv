module fre
  import fre_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // fragment input
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_hdr,
  input  logic [5:0]   in_bytes,
  input  logic [47:0]  in_key,
  input  logic [5:0]   in_class,
  input  logic [12:0]  in_offset,
  input  logic [13:0]  in_length,
  input  logic         in_more,
  input  logic         in_ipv6,
  input  logic [7:0]   in_next_hdr,

  // reassembled output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         out_hdr,
  output logic [5:0]   out_bytes,
  output logic [5:0]   out_class,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // unit wiring
  logic desc_valid;
  logic desc_ready;
  frag_desc_t desc;
  logic word_valid;
  logic word_ready;
  stream_word_t word;
  logic fragment_pulse;
  logic tag_enable;
  logic tag_write;
  logic [SET_W-1:0] tag_address;
  logic [WAYS*64-1:0] tag_write_data;
  logic [WAYS*64-1:0] tag_read_data;
  logic admit_valid;
  logic admit_ready;
  admit_t admit;
  logic retire_valid;
  logic [CTX_W-1:0] retire_ctx;
  logic end_valid;
  logic [CTX_W-1:0] end_ctx;
  logic end_free;
  logic release_valid;
  logic [CTX_W-1:0] release_ctx;
  logic pool_low;
  logic timeout_enable;
  logic pressure_enable;
  logic [STAMP_W-1:0] timeout_ticks;
  logic [23:0] tick_cycles;
  logic [7:0] open_datagrams;
  logic state_enable;
  logic state_write;
  logic [6:0] state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;
  logic hole_lo_enable;
  logic hole_lo_write;
  logic [6:0] hole_lo_address;
  logic [63:0] hole_lo_write_data;
  logic [63:0] hole_lo_read_data;
  logic hole_hi_enable;
  logic hole_hi_write;
  logic [6:0] hole_hi_address;
  logic [63:0] hole_hi_write_data;
  logic [63:0] hole_hi_read_data;
  logic done_valid;
  logic done_ready;
  done_desc_t done;
  logic drop_valid;
  cause_t drop_cause;
  logic [CLASS_W-1:0] quota_class;
  logic [PAGE_W:0] check_pages;
  logic [PAGE_W:0] check_charged;
  logic check_pool_ok;
  logic check_quota_ok;
  logic check_cap_ok;
  logic commit_valid;
  logic [PAGE_W:0] commit_pages;
  logic splice_valid;
  logic splice_ready;
  logic [PAGE_W-1:0] splice_head;
  logic [PAGE_W-1:0] splice_tail;
  logic [CLASS_W-1:0] splice_cls;
  logic [PAGE_W:0] splice_pages;
  logic [PAGE_W-1:0] engine_page0;
  logic [PAGE_W-1:0] engine_page1;
  logic [1:0] engine_page_count;
  logic [1:0] engine_take;
  logic page_hold;
  logic succ_read_valid;
  logic [PAGE_W-1:0] succ_read_page;
  logic succ_read_grant;
  link_entry_t link_response_entry;
  logic [PAGE_W-1:0] bank_query_page;
  logic bank_query_start;
  logic verdict_valid;
  logic verdict_ready;
  logic verdict_discard;
  logic verdict_start_bank;
  logic [PAGE_W-1:0] verdict_first_page;
  logic [PAGE_W-1:0] verdict_last_page;
  logic [8:0] verdict_words;
  logic verdict_next_valid;
  logic [PAGE_W-1:0] verdict_next_page;
  logic verdict_next_bank;
  logic succ_late_valid;
  logic [PAGE_W-1:0] succ_late_page;
  logic succ_late_bank;
  logic verdict_pred_valid;
  logic [PAGE_W-1:0] verdict_pred_page;
  logic [PAGE_W-1:0] pending_query_page;
  logic pending_query_hit;
  logic [PAGE_W-1:0] pending_query_next_page;
  logic pending_query_next_bank;
  logic frag_done_valid;
  logic frag_done_ready;
  logic link_read_enable;
  logic [6:0] link_read_address;
  logic [63:0] link_read_data;
  logic link_write_enable;
  logic [6:0] link_write_address;
  logic [63:0] link_write_mask;
  logic [63:0] link_write_data;
  logic link_request_valid;
  logic [PAGE_W-1:0] link_request_page;
  logic link_request_grant;
  logic page_free_valid;
  logic [PAGE_W-1:0] page_free_page;
  logic page_free_linked;
  logic [CLASS_W-1:0] release_cls;
  logic [PAGE_W:0] release_pages;
  logic [8:0] cap_pages;
  logic [8:0] watermark_pages;
  logic [5:0] quota_select;
  logic quota_write;
  logic [8:0] quota_write_data;
  logic [8:0] quota_limit_read;
  logic [8:0] quota_used_read;
  logic [8:0] unreserved_pages;
  logic [PAGE_W-1:0] writer_page;
  logic writer_page_valid;
  logic writer_take;
  logic writer_link_valid;
  logic writer_link_ready;
  logic [PAGE_W-1:0] writer_link_page;
  link_entry_t writer_link_entry;
  logic writer_link_write_own;
  logic writer_link_write_next;
  logic page_write_enable;
  logic [PAGE_W-1:0] page_write_page;
  logic [WORD_BITS-1:0] page_write_data;
  logic page_read_enable;
  logic [PAGE_W-1:0] page_read_page;
  logic credit_return;
  logic r1_valid;
  logic [WORD_BITS-1:0] r1_data;
  logic r1_first;
  logic r1_header;
  logic [1:0] r1_rotate;
  logic r1_emit;
  logic r1_last;
  logic r1_split;
  logic [5:0] r1_bytes;
  logic [CLASS_W-1:0] r1_class;
  logic [15:0] r1_length;
  logic r1_ipv6;
  logic [7:0] r1_next_header;
  logic r2_valid;
  logic r2_first;
  logic [WORD_BITS-1:0] r2_data;
  logic r3_valid;
  logic [WORD_BITS-1:0] r3_data;
  logic r3_first;
  logic r3_last;
  logic r3_header;
  logic [5:0] r3_bytes;
  logic [CLASS_W-1:0] r3_class;
  logic r4_valid;
  logic [WORD_BITS-1:0] r4_data;
  logic r4_first;
  logic r4_last;
  logic r4_header;
  logic [5:0] r4_bytes;
  logic [CLASS_W-1:0] r4_class;
  logic datagram_pulse;
  logic access_valid;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic access_done;
  logic [31:0] access_read_data;

  // resets
  logic core_reset;
  logic reg_reset;

  fre_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset)
  );

  fre_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .reset_n_async (reg_rst_n),
    .reset         (reg_reset)
  );

  // bank ownership: the writer owns bank phase, the reader the other. The reader names the bank
  // of the word that it tries next, so that a chain whose banks don't alternate costs it no
  // cycle, and the writer takes the other bank; an idle reader leaves the choice to the writer.
  // The reader is never overruled, because a lost read can't be made up at full rate, while the
  // writer's queue and its parked words absorb the cycles in which its next word needs that bank.
  logic phase;
  logic next_phase;
  logic reader_want_valid;
  logic reader_want_bank;
  logic writer_prefer_valid;
  logic writer_prefer_bank;

  always_comb begin
    if (reader_want_valid)
      next_phase = ~reader_want_bank;
    else if (writer_prefer_valid)
      next_phase = writer_prefer_bank;
    else
      next_phase = ~phase;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      phase <= 1'b0;
    else
      phase <= next_phase;
  end

  // tag memory
  fre_sram_tag u_tag (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // context memories
  fre_sram_context u_state (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  fre_sram_context u_hole_lo (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (hole_lo_enable),
    .write      (hole_lo_write),
    .address    (hole_lo_address),
    .write_data (hole_lo_write_data),
    .read_data  (hole_lo_read_data)
  );

  fre_sram_context u_hole_hi (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (hole_hi_enable),
    .write      (hole_hi_write),
    .address    (hole_hi_address),
    .write_data (hole_hi_write_data),
    .read_data  (hole_hi_read_data)
  );

  // link table
  fre_sram_link u_link (
    .clk           (clk),
    .test_enable    (scan_en),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address),
    .read_data     (link_read_data),
    .write_enable  (link_write_enable),
    .write_address (link_write_address),
    .write_mask    (link_write_mask),
    .write_data    (link_write_data)
  );

  // page buffer banks
  logic         bank0_enable;
  logic         bank0_write;
  logic [7:0]   bank0_address;
  logic [255:0] page_read_data0;
  logic         bank1_enable;
  logic         bank1_write;
  logic [7:0]   bank1_address;
  logic [255:0] page_read_data1;

  assign bank0_enable = phase ? page_read_enable : page_write_enable;
  assign bank0_write = ~phase & page_write_enable;
  assign bank0_address = phase ? page_read_page : page_write_page;
  assign bank1_enable = phase ? page_write_enable : page_read_enable;
  assign bank1_write = phase & page_write_enable;
  assign bank1_address = phase ? page_write_page : page_read_page;

  fre_sram_page u_page_b0_lo (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (page_write_data[127:0]),
    .read_data  (page_read_data0[127:0])
  );

  fre_sram_page u_page_b0_hi (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (page_write_data[255:128]),
    .read_data  (page_read_data0[255:128])
  );

  fre_sram_page u_page_b1_lo (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (page_write_data[127:0]),
    .read_data  (page_read_data1[127:0])
  );

  fre_sram_page u_page_b1_hi (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (page_write_data[255:128]),
    .read_data  (page_read_data1[255:128])
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // units
  fre_in_port u_in_port (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_hdr         (in_hdr),
    .in_bytes       (in_bytes),
    .in_key         (in_key),
    .in_class       (in_class),
    .in_offset      (in_offset),
    .in_length      (in_length),
    .in_more        (in_more),
    .in_ipv6        (in_ipv6),
    .in_next_hdr    (in_next_hdr),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word           (word),
    .fragment_pulse (fragment_pulse)
  );

  fre_lookup u_lookup (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_address     (tag_address),
    .tag_write_data  (tag_write_data),
    .tag_read_data   (tag_read_data),
    .admit_valid     (admit_valid),
    .admit_ready     (admit_ready),
    .admit           (admit),
    .retire_valid    (retire_valid),
    .retire_ctx      (retire_ctx),
    .end_valid       (end_valid),
    .end_ctx         (end_ctx),
    .end_free        (end_free),
    .release_valid   (release_valid),
    .release_ctx     (release_ctx),
    .pool_low        (pool_low),
    .timeout_enable  (timeout_enable),
    .pressure_enable (pressure_enable),
    .timeout_ticks   (timeout_ticks),
    .tick_cycles     (tick_cycles),
    .open_datagrams  (open_datagrams)
  );

  fre_context u_context (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .admit_valid         (admit_valid),
    .admit_ready         (admit_ready),
    .admit               (admit),
    .state_enable        (state_enable),
    .state_write         (state_write),
    .state_address       (state_address),
    .state_write_data    (state_write_data),
    .state_read_data     (state_read_data),
    .hole_lo_enable      (hole_lo_enable),
    .hole_lo_write       (hole_lo_write),
    .hole_lo_address     (hole_lo_address),
    .hole_lo_write_data  (hole_lo_write_data),
    .hole_lo_read_data   (hole_lo_read_data),
    .hole_hi_enable      (hole_hi_enable),
    .hole_hi_write       (hole_hi_write),
    .hole_hi_address     (hole_hi_address),
    .hole_hi_write_data  (hole_hi_write_data),
    .hole_hi_read_data   (hole_hi_read_data),
    .retire_valid        (retire_valid),
    .retire_ctx          (retire_ctx),
    .end_valid           (end_valid),
    .end_ctx             (end_ctx),
    .end_free            (end_free),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done                (done),
    .drop_valid          (drop_valid),
    .drop_cause          (drop_cause),
    .quota_class         (quota_class),
    .check_pages         (check_pages),
    .check_charged       (check_charged),
    .check_pool_ok       (check_pool_ok),
    .check_quota_ok      (check_quota_ok),
    .check_cap_ok        (check_cap_ok),
    .commit_valid        (commit_valid),
    .commit_pages        (commit_pages),
    .splice_valid        (splice_valid),
    .splice_ready        (splice_ready),
    .splice_head         (splice_head),
    .splice_tail         (splice_tail),
    .splice_cls          (splice_cls),
    .splice_pages        (splice_pages),
    .engine_page0        (engine_page0),
    .engine_page1        (engine_page1),
    .engine_page_count   (engine_page_count),
    .engine_take         (engine_take),
    .page_hold           (page_hold),
    .succ_read_valid     (succ_read_valid),
    .succ_read_page      (succ_read_page),
    .succ_read_grant     (succ_read_grant),
    .link_response_entry (link_response_entry),
    .verdict_valid       (verdict_valid),
    .verdict_ready       (verdict_ready),
    .verdict_discard     (verdict_discard),
    .verdict_start_bank  (verdict_start_bank),
    .verdict_first_page  (verdict_first_page),
    .verdict_last_page   (verdict_last_page),
    .verdict_words       (verdict_words),
    .verdict_next_valid  (verdict_next_valid),
    .verdict_next_page   (verdict_next_page),
    .verdict_next_bank   (verdict_next_bank),
    .succ_late_valid     (succ_late_valid),
    .succ_late_page      (succ_late_page),
    .succ_late_bank      (succ_late_bank),
    .verdict_pred_valid  (verdict_pred_valid),
    .verdict_pred_page   (verdict_pred_page),
    .pending_query_page  (pending_query_page),
    .pending_query_hit   (pending_query_hit),
    .pending_query_next_page (pending_query_next_page),
    .pending_query_next_bank (pending_query_next_bank),
    .frag_done_valid     (frag_done_valid),
    .frag_done_ready     (frag_done_ready)
  );

  fre_pages u_pages (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .link_read_enable       (link_read_enable),
    .link_read_address      (link_read_address),
    .link_read_data         (link_read_data),
    .link_write_enable      (link_write_enable),
    .link_write_address     (link_write_address),
    .link_write_mask        (link_write_mask),
    .link_write_data        (link_write_data),
    .link_request_valid     (link_request_valid),
    .link_request_page      (link_request_page),
    .link_request_grant     (link_request_grant),
    .link_response_entry    (link_response_entry),
    .page_free_valid        (page_free_valid),
    .page_free_page         (page_free_page),
    .page_free_linked       (page_free_linked),
    .release_valid          (release_valid),
    .release_cls            (release_cls),
    .release_pages          (release_pages),
    .pool_low               (pool_low),
    .cap_pages              (cap_pages),
    .watermark_pages        (watermark_pages),
    .quota_select           (quota_select),
    .quota_write            (quota_write),
    .quota_write_data       (quota_write_data),
    .quota_limit_read       (quota_limit_read),
    .quota_used_read        (quota_used_read),
    .unreserved_pages       (unreserved_pages),
    .quota_class            (quota_class),
    .check_pages            (check_pages),
    .check_charged          (check_charged),
    .check_pool_ok          (check_pool_ok),
    .check_quota_ok         (check_quota_ok),
    .check_cap_ok           (check_cap_ok),
    .commit_valid           (commit_valid),
    .commit_pages           (commit_pages),
    .splice_valid           (splice_valid),
    .splice_ready           (splice_ready),
    .splice_head            (splice_head),
    .splice_tail            (splice_tail),
    .splice_cls             (splice_cls),
    .splice_pages           (splice_pages),
    .engine_page0           (engine_page0),
    .engine_page1           (engine_page1),
    .engine_page_count      (engine_page_count),
    .engine_take            (engine_take),
    .writer_page            (writer_page),
    .writer_page_valid      (writer_page_valid),
    .writer_take            (writer_take),
    .page_hold              (page_hold),
    .succ_read_valid        (succ_read_valid),
    .succ_read_page         (succ_read_page),
    .succ_read_grant        (succ_read_grant),
    .writer_link_valid      (writer_link_valid),
    .writer_link_ready      (writer_link_ready),
    .writer_link_page       (writer_link_page),
    .writer_link_entry      (writer_link_entry),
    .writer_link_write_own  (writer_link_write_own),
    .writer_link_write_next (writer_link_write_next)
  );

  fre_writer u_writer (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .next_phase             (next_phase),
    .prefer_valid           (writer_prefer_valid),
    .prefer_bank            (writer_prefer_bank),
    .word_valid             (word_valid),
    .word_ready             (word_ready),
    .word                   (word),
    .page_write_enable      (page_write_enable),
    .page_write_page        (page_write_page),
    .page_write_data        (page_write_data),
    .verdict_valid          (verdict_valid),
    .verdict_ready          (verdict_ready),
    .verdict_discard        (verdict_discard),
    .verdict_start_bank     (verdict_start_bank),
    .verdict_first_page     (verdict_first_page),
    .verdict_last_page      (verdict_last_page),
    .verdict_words          (verdict_words),
    .verdict_next_valid     (verdict_next_valid),
    .verdict_next_page      (verdict_next_page),
    .verdict_next_bank      (verdict_next_bank),
    .succ_late_valid        (succ_late_valid),
    .succ_late_page         (succ_late_page),
    .succ_late_bank         (succ_late_bank),
    .verdict_pred_valid     (verdict_pred_valid),
    .verdict_pred_page      (verdict_pred_page),
    .pending_query_page     (pending_query_page),
    .pending_query_hit      (pending_query_hit),
    .pending_query_next_page (pending_query_next_page),
    .pending_query_next_bank (pending_query_next_bank),
    .frag_done_valid        (frag_done_valid),
    .frag_done_ready        (frag_done_ready),
    .bank_query_page        (bank_query_page),
    .bank_query_start       (bank_query_start),
    .writer_page            (writer_page),
    .writer_page_valid      (writer_page_valid),
    .writer_take            (writer_take),
    .writer_link_valid      (writer_link_valid),
    .writer_link_ready      (writer_link_ready),
    .writer_link_page       (writer_link_page),
    .writer_link_entry      (writer_link_entry),
    .writer_link_write_own  (writer_link_write_own),
    .writer_link_write_next (writer_link_write_next)
  );

  fre_reader u_reader (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .phase               (phase),
    .want_valid          (reader_want_valid),
    .want_bank           (reader_want_bank),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done                (done),
    .link_request_valid  (link_request_valid),
    .link_request_page   (link_request_page),
    .link_request_grant  (link_request_grant),
    .link_response_entry (link_response_entry),
    .bank_query_page     (bank_query_page),
    .bank_query_start    (bank_query_start),
    .page_free_valid     (page_free_valid),
    .page_free_page      (page_free_page),
    .page_free_linked    (page_free_linked),
    .release_valid       (release_valid),
    .release_ctx         (release_ctx),
    .release_cls         (release_cls),
    .release_pages       (release_pages),
    .page_read_enable    (page_read_enable),
    .page_read_page      (page_read_page),
    .page_read_data0     (page_read_data0),
    .page_read_data1     (page_read_data1),
    .credit_return       (credit_return),
    .r1_valid            (r1_valid),
    .r1_data             (r1_data),
    .r1_first            (r1_first),
    .r1_header           (r1_header),
    .r1_rotate           (r1_rotate),
    .r1_emit             (r1_emit),
    .r1_last             (r1_last),
    .r1_split            (r1_split),
    .r1_bytes            (r1_bytes),
    .r1_class            (r1_class),
    .r1_length           (r1_length),
    .r1_ipv6             (r1_ipv6),
    .r1_next_header      (r1_next_header)
  );

  fre_realign u_realign (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .r1_valid  (r1_valid),
    .r1_data   (r1_data),
    .r1_first  (r1_first),
    .r1_header (r1_header),
    .r1_rotate (r1_rotate),
    .r1_emit   (r1_emit),
    .r1_last   (r1_last),
    .r1_split  (r1_split),
    .r1_bytes  (r1_bytes),
    .r1_class  (r1_class),
    .r2_valid  (r2_valid),
    .r2_first  (r2_first),
    .r2_data   (r2_data),
    .r3_valid  (r3_valid),
    .r3_data   (r3_data),
    .r3_first  (r3_first),
    .r3_last   (r3_last),
    .r3_header (r3_header),
    .r3_bytes  (r3_bytes),
    .r3_class  (r3_class)
  );

  fre_header u_header (
    .clk            (clk),
    .r1_valid       (r1_valid),
    .r1_first       (r1_first),
    .r1_length      (r1_length),
    .r1_ipv6        (r1_ipv6),
    .r1_next_header (r1_next_header),
    .r2_valid       (r2_valid),
    .r2_first       (r2_first),
    .r2_data        (r2_data),
    .r3_valid       (r3_valid),
    .r3_data        (r3_data),
    .r3_first       (r3_first),
    .r3_last        (r3_last),
    .r3_header      (r3_header),
    .r3_bytes       (r3_bytes),
    .r3_class       (r3_class),
    .r4_valid       (r4_valid),
    .r4_data        (r4_data),
    .r4_first       (r4_first),
    .r4_last        (r4_last),
    .r4_header      (r4_header),
    .r4_bytes       (r4_bytes),
    .r4_class       (r4_class)
  );

  fre_out_port u_out_port (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .r4_valid       (r4_valid),
    .r4_data        (r4_data),
    .r4_first       (r4_first),
    .r4_last        (r4_last),
    .r4_header      (r4_header),
    .r4_bytes       (r4_bytes),
    .r4_class       (r4_class),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_hdr        (out_hdr),
    .out_bytes      (out_bytes),
    .out_class      (out_class),
    .credit_return  (credit_return),
    .datagram_pulse (datagram_pulse)
  );

  fre_regs u_regs (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .drop_valid        (drop_valid),
    .drop_cause        (drop_cause),
    .fragment_pulse    (fragment_pulse),
    .datagram_pulse    (datagram_pulse),
    .unreserved_pages  (unreserved_pages),
    .open_datagrams    (open_datagrams),
    .timeout_enable    (timeout_enable),
    .pressure_enable   (pressure_enable),
    .timeout_ticks     (timeout_ticks),
    .tick_cycles       (tick_cycles),
    .cap_pages         (cap_pages),
    .watermark_pages   (watermark_pages),
    .quota_select      (quota_select),
    .quota_write       (quota_write),
    .quota_write_data  (quota_write_data),
    .quota_limit_read  (quota_limit_read),
    .quota_used_read   (quota_used_read)
  );

  fre_reg_bridge u_bridge (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

endmodule
