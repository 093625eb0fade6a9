module fre_out_port
  import fre_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // R4 word from the header rewrite
  input  logic                 r4_valid,
  input  logic [WORD_BITS-1:0] r4_data,
  input  logic                 r4_first,
  input  logic                 r4_last,
  input  logic                 r4_header,
  input  logic [5:0]           r4_bytes,
  input  logic [CLASS_W-1:0]   r4_class,

  // reassembled output
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [255:0]         out_data,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_hdr,
  output logic [5:0]           out_bytes,
  output logic [5:0]           out_class,

  output logic                 credit_return,
  output logic                 datagram_pulse
);

  typedef struct packed {
    logic [WORD_BITS-1:0] data;
    logic [5:0] bytes;
    logic first;
    logic last;
    logic header;
    logic [CLASS_W-1:0] cls;
  } out_word_t;

  // the output and skid registers hold two of the credited words, the queue the rest
  localparam int QUEUE_DEPTH = CREDITS - 2;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  out_word_t incoming;
  out_word_t queue [QUEUE_DEPTH];
  out_word_t skid;
  out_word_t port;
  out_word_t upstream;
  logic [POINTER_W-1:0] queue_write;
  logic [POINTER_W-1:0] queue_read;
  logic [POINTER_W:0] queue_count;
  logic skid_valid;
  logic port_valid;

  assign incoming.data = r4_data;
  assign incoming.bytes = r4_bytes;
  assign incoming.first = r4_first;
  assign incoming.last = r4_last;
  assign incoming.header = r4_header;
  assign incoming.cls = r4_class;

  // credit queue
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic upstream_valid;

  assign queue_empty = queue_count == '0;
  assign upstream_valid = ~queue_empty | r4_valid;
  assign upstream = queue_empty ? incoming : queue[queue_read];
  assign queue_pop = ~queue_empty & ~skid_valid;
  assign queue_push = r4_valid & ~(queue_empty & ~skid_valid);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    fre_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == POINTER_W'(i))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    out_word_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[i] = stored;
  end

  // out_ready drives only the port and skid registers
  logic port_free;
  logic stage_take;
  logic port_load;
  logic skid_load;

  // low from the first cycle of a reset, before the registers have cleared
  assign out_valid = port_valid & ~reset;
  assign port_free = ~port_valid | out_ready;
  assign stage_take = upstream_valid & ~skid_valid;
  assign port_load = port_free & (skid_valid | stage_take);
  assign skid_load = stage_take & ~port_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      skid_valid <= 1'b0;
      port_valid <= 1'b0;
      credit_return <= 1'b0;
      datagram_pulse <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (POINTER_W + 1)'(queue_push) - (POINTER_W + 1)'(queue_pop);
      skid_valid <= skid_load | (skid_valid & ~port_free);
      if (port_free) begin
        port_valid <= skid_valid | stage_take;
      end
      credit_return <= out_valid & out_ready;
      datagram_pulse <= out_valid & out_ready & out_last;
    end
  end

  logic port_clk;
  logic skid_clk;

  fre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  fre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port <= skid_valid ? skid : upstream;
  end

  always_ff @(posedge skid_clk) begin
    skid <= upstream;
  end

  assign out_data = port.data;
  // the port register has no reset, so the flags are held low while no word is valid
  assign out_first = port.first & port_valid;
  assign out_last = port.last & port_valid;
  assign out_hdr = port.header & port_valid;
  assign out_bytes = port.bytes;
  assign out_class = port.cls;

  // every word that arrives holds a credit, so the queue never overflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && !queue_pop && queue_count == (POINTER_W + 1)'(QUEUE_DEPTH)));
    end
  end

endmodule
