module fre_realign
  import fre_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // R1 word from the reader
  input  logic                 r1_valid,
  input  logic [WORD_BITS-1:0] r1_data,
  input  logic                 r1_first,
  input  logic                 r1_header,
  input  logic [1:0]           r1_rotate,
  input  logic                 r1_emit,
  input  logic                 r1_last,
  input  logic                 r1_split,
  input  logic [5:0]           r1_bytes,
  input  logic [CLASS_W-1:0]   r1_class,

  // R2 word, for the header checksum
  output logic                 r2_valid,
  output logic                 r2_first,
  output logic [WORD_BITS-1:0] r2_data,

  // R3 word to the header rewrite
  output logic                 r3_valid,
  output logic [WORD_BITS-1:0] r3_data,
  output logic                 r3_first,
  output logic                 r3_last,
  output logic                 r3_header,
  output logic [5:0]           r3_bytes,
  output logic [CLASS_W-1:0]   r3_class
);

  // R2 lane rotation
  logic r2_header;
  logic [1:0] r2_rotate;
  logic r2_emit;
  logic r2_last;
  logic r2_split;
  logic [5:0] r2_bytes;
  logic [CLASS_W-1:0] r2_class;
  logic [WORD_BITS-1:0] rotated;
  logic r2_clk;

  always_comb begin
    case (r1_rotate)
      2'd1: rotated = {r1_data[191:0], r1_data[255:192]};
      2'd2: rotated = {r1_data[127:0], r1_data[255:128]};
      2'd3: rotated = {r1_data[63:0], r1_data[255:64]};
      default: rotated = r1_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_first <= r1_first;
    r2_header <= r1_header;
    r2_rotate <= r1_rotate;
    r2_emit <= r1_emit;
    r2_last <= r1_last;
    r2_split <= r1_split;
    r2_bytes <= r1_bytes;
    r2_class <= r1_class;
  end

  fre_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_data <= rotated;
  end

  // R3 merge with the lanes left over from earlier words
  logic [191:0] pending;
  logic flush;
  logic [5:0] flush_bytes;
  logic [WORD_BITS-1:0] merged;
  logic emit_now;
  logic r3_load;
  logic pending_load;
  logic r3_clk;
  logic pending_clk;

  // a flush takes lanes 0 to 2 from the pending register, lane 3 carries no valid byte
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (flush || lane < int'(r2_rotate)) begin
        merged[lane*64 +: 64] = pending[lane*64 +: 64];
      end else begin
        merged[lane*64 +: 64] = r2_data[lane*64 +: 64];
      end
    end
    merged[255:192] = r2_data[255:192];
  end

  assign emit_now = r2_valid & r2_emit;
  assign r3_load = emit_now | flush;
  assign pending_load = r2_valid & ~r2_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      r3_valid <= r3_load;
      flush <= r2_valid & r2_split;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid & r2_split) begin
      flush_bytes <= r2_bytes;
    end
    if (r3_load) begin
      r3_first <= r2_first & ~flush;
      r3_header <= r2_header & ~flush;
      r3_last <= flush | (r2_last & ~r2_split);
      if (flush) begin
        r3_bytes <= flush_bytes;
      end else if (r2_split) begin
        r3_bytes <= 6'd32;
      end else begin
        r3_bytes <= r2_bytes;
      end
      if (!flush) begin
        r3_class <= r2_class;
      end
    end
  end

  fre_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r3_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  fre_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_data <= merged;
  end

  always_ff @(posedge pending_clk) begin
    pending <= r2_emit ? r2_data[191:0] : merged[191:0];
  end

endmodule
