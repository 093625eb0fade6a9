module fre_lru
  import fre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                touch_valid,
  input  logic [CTX_W-1:0]    touch_ctx,

  input  logic [CONTEXTS-1:0] open_contexts,
  input  logic                end_valid,
  input  logic [CTX_W-1:0]    end_ctx,

  output logic                victim_valid,
  output logic [CTX_W-1:0]    victim_ctx
);

  // list order, the head is the most recent context
  logic [CTX_W-1:0] head;
  logic [CTX_W-1:0] tail;
  logic [CTX_W:0]   members;
  logic [CTX_W-1:0] cursor;
  logic [CTX_W-1:0] newer [CONTEXTS];
  logic [CTX_W-1:0] older [CONTEXTS];

  // contexts are allocated lowest first, so the list holds exactly contexts 0 to members - 1
  logic             fresh;
  logic             at_head;
  logic             at_tail;
  logic             move;
  logic [CTX_W-1:0] read_newer;
  logic [CTX_W-1:0] read_older;

  assign fresh = {1'b0, touch_ctx} == members;
  assign at_head = !fresh && touch_ctx == head;
  assign at_tail = touch_ctx == tail;
  assign move = touch_valid && !fresh && !at_head;
  assign read_older = older[touch_ctx];

  // the cursor shares this read port and steps only between touches
  assign read_newer = newer[touch_valid ? touch_ctx : cursor];

  // second cycle of a touch
  logic             link_valid;
  logic             link_first;
  logic [CTX_W-1:0] link_ctx;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_ctx <= '0;
    end else begin
      link_valid <= touch_valid && !at_head;
      link_first <= members == '0;
      link_ctx <= touch_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      members <= '0;
    else if (touch_valid && fresh)
      members <= members + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else if (link_valid) begin
      head <= link_ctx;
      if (link_first)
        tail <= link_ctx;
    end else if (move && at_tail) begin
      tail <= read_newer;
    end
  end

  // pointer writes, unlink in the first cycle and link at the head in the second
  logic             pointer_write;
  logic [CTX_W-1:0] older_row;
  logic [CTX_W-1:0] older_data;
  logic [CTX_W-1:0] newer_row;
  logic [CTX_W-1:0] newer_data;

  assign pointer_write = (link_valid && !link_first) || (move && !at_tail);
  assign older_row = link_valid ? link_ctx : read_newer;
  assign older_data = link_valid ? head : read_older;
  assign newer_row = link_valid ? head : read_older;
  assign newer_data = link_valid ? link_ctx : read_newer;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_row
    logic             older_clk;
    logic             newer_clk;
    logic [CTX_W-1:0] older_entry;
    logic [CTX_W-1:0] newer_entry;

    fre_clock_gate u_older_gate (
      .clk         (clk),
      .enable      (pointer_write && older_row == CTX_W'(i)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (older_clk)
    );

    fre_clock_gate u_newer_gate (
      .clk         (clk),
      .enable      (pointer_write && newer_row == CTX_W'(i)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (newer_clk)
    );

    always_ff @(posedge older_clk) begin
      older_entry <= older_data;
    end

    always_ff @(posedge newer_clk) begin
      newer_entry <= newer_data;
    end

    assign older[i] = older_entry;
    assign newer[i] = newer_entry;
  end

  // victim cursor
  // every context from the tail up to the cursor is closed, and a context opens only
  // through a touch, which takes it to the head, so the cursor never moves back
  logic cursor_open;
  logic cursor_step;

  assign cursor_open = open_contexts[cursor];
  assign cursor_step = !touch_valid && members != '0 && !cursor_open && cursor != head;

  always_ff @(posedge clk) begin
    if (reset)
      cursor <= '0;
    else if ((move && touch_ctx == cursor) || cursor_step)
      cursor <= read_newer;
  end

  // registered, so a context that ends or is touched in this cycle is left out
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_valid <= 1'b0;
      victim_ctx <= '0;
    end else begin
      victim_valid <= members != '0 && cursor_open && !(end_valid && end_ctx == cursor) && !(touch_valid && touch_ctx == cursor);
      victim_ctx <= cursor;
    end
  end

  // touches come from decisions, which are two cycles apart
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(touch_valid && link_valid));
      assert (!(touch_valid && {1'b0, touch_ctx} > members));
    end
  end

endmodule
