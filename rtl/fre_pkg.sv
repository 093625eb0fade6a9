package fre_pkg;

  // sizes
  localparam int CONTEXTS = 128;
  localparam int CTX_W = 7;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int PAGES = 256;
  localparam int PAGE_W = 8;
  localparam int CLASSES = 64;
  localparam int CLASS_W = 6;
  localparam int WORD_BITS = 256;
  localparam int MAX_BYTES = 9216;
  localparam int UNIT_W = 11;
  localparam int STAMP_W = 8;

  // drop and reclaim causes, also the counter order
  typedef enum logic [3:0] {
    CAUSE_NONE     = 4'd0,
    CAUSE_OVERLAP  = 4'd1,
    CAUSE_HOLES    = 4'd2,
    CAUSE_SIZE     = 4'd3,
    CAUSE_QUOTA    = 4'd4,
    CAUSE_CAP      = 4'd5,
    CAUSE_SET_FULL = 4'd6,
    CAUSE_POOL     = 4'd7,
    CAUSE_TIMEOUT  = 4'd8,
    CAUSE_PRESSURE = 4'd9,
    CAUSE_STALE    = 4'd10
  } cause_t;

  // fragment descriptor, from the input port to the lookup
  typedef struct packed {
    logic [47:0] key;
    logic [CLASS_W-1:0] cls;
    logic [12:0] offset;
    logic [13:0] length;
    logic more;
    logic ipv6;
    logic [7:0] next_header;
    logic [5:0] header_bytes;
    logic [1:0] header_words;
    logic [8:0] words;
  } frag_desc_t;

  // one word on a stream
  typedef struct packed {
    logic [WORD_BITS-1:0] data;
    logic [5:0] bytes;
    logic first;
    logic last;
    logic header;
  } stream_word_t;

  // admission result, from the lookup to the context engine
  typedef enum logic [1:0] {
    ADMIT_FRAGMENT = 2'd0,
    ADMIT_DROP     = 2'd1,
    ADMIT_RECLAIM  = 2'd2
  } admit_kind_t;

  typedef struct packed {
    admit_kind_t kind;
    cause_t cause;
    logic [CTX_W-1:0] ctx;
    logic allocated;
    frag_desc_t desc;
  } admit_t;

  // link table entry, one 32-bit half of a register file row
  typedef struct packed {
    logic [13:0] unused;
    logic fragment_end;
    logic [4:0] last_bytes;
    logic two_words;
    logic next_bank;
    logic [PAGE_W-1:0] next_page;
    logic has_next;
  } link_entry_t;

  // completed datagram, from the context engine to the reader
  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [PAGE_W-1:0] head_page;
    logic [PAGE_W:0] pages;
    logic [13:0] payload_bytes;
    logic [5:0] header_bytes;
    logic [CLASS_W-1:0] cls;
    logic ipv6;
    logic [7:0] next_header;
  } done_desc_t;

endpackage
