module fre_in_port
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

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

  // descriptor to the lookup
  output logic         desc_valid,
  input  logic         desc_ready,
  output frag_desc_t   desc,

  // words to the writer
  output logic         word_valid,
  input  logic         word_ready,
  output stream_word_t word,

  output logic         fragment_pulse
);

  typedef struct packed {
    logic [WORD_BITS-1:0] data;
    logic [5:0] bytes;
    logic first;
    logic last;
    logic header;
    logic [47:0] key;
    logic [CLASS_W-1:0] cls;
    logic [12:0] offset;
    logic [13:0] length;
    logic more;
    logic ipv6;
    logic [7:0] next_header;
  } entry_t;

  entry_t incoming;
  entry_t head;
  entry_t skid;
  logic head_valid;
  logic skid_valid;
  logic ready_q;
  logic word_sent;
  logic desc_sent;

  assign incoming.data = in_data;
  assign incoming.bytes = in_bytes;
  assign incoming.first = in_first;
  assign incoming.last = in_last;
  assign incoming.header = in_hdr;
  assign incoming.key = in_key;
  assign incoming.cls = in_class;
  assign incoming.offset = in_offset;
  assign incoming.length = in_length;
  assign incoming.more = in_more;
  assign incoming.ipv6 = in_ipv6;
  assign incoming.next_header = in_next_hdr;

  // fork of the head entry
  logic word_done;
  logic desc_done;
  logic pop;

  assign word_valid = head_valid & ~word_sent;
  assign desc_valid = head_valid & head.first & ~desc_sent;
  assign word_done = word_sent | word_ready;
  assign desc_done = ~head.first | desc_sent | desc_ready;
  assign pop = head_valid & word_done & desc_done;

  // skid buffer
  logic accept;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;

  // between fragments a word without in_first is taken and dropped, which clears the rest of a
  // fragment cut off by a reset
  logic between;
  logic stray;

  assign stray = between & ~in_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      between <= 1'b1;
    end else if (accept) begin
      between <= in_last;
    end
  end

  // low from the first cycle of a reset, before the registers have cleared
  assign in_ready = ready_q & ~reset;
  assign accept = in_valid & ready_q & ~stray;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;
  assign skid_valid_next = skid_load | (skid_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      word_sent <= 1'b0;
      desc_sent <= 1'b0;
      fragment_pulse <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
      if (pop) begin
        word_sent <= 1'b0;
        desc_sent <= 1'b0;
      end else begin
        word_sent <= word_sent | (word_valid & word_ready);
        desc_sent <= desc_sent | (desc_valid & desc_ready);
      end
      fragment_pulse <= accept & in_first;
    end
  end

  logic head_clk;
  logic skid_clk;

  fre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // descriptor fields from the first word
  logic [3:0] ihl;
  logic [8:0] payload_words;

  assign ihl = head.data[3:0];
  assign payload_words = head.length[13:5] + {8'd0, head.length[4:0] != 5'd0};

  always_comb begin
    desc.key = head.key;
    desc.cls = head.cls;
    desc.offset = head.offset;
    desc.length = head.length;
    desc.more = head.more;
    desc.ipv6 = head.ipv6;
    desc.next_header = head.next_header;
    desc.header_bytes = 6'd0;
    desc.header_words = 2'd0;
    if (head.header) begin
      if (head.ipv6) begin
        desc.header_bytes = 6'd40;
        desc.header_words = 2'd2;
      end else begin
        desc.header_bytes = {ihl, 2'b00};
        desc.header_words = (ihl > 4'd8) ? 2'd2 : 2'd1;
      end
    end
    desc.words = payload_words + {7'd0, desc.header_words};
  end

  assign word.data = head.data;
  assign word.bytes = head.bytes;
  assign word.first = head.first;
  assign word.last = head.last;
  assign word.header = head.header;

endmodule
