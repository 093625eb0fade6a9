module fre_header
  import fre_pkg::*;
(
  input  logic                 clk,

  // datagram fields with the first word at R1
  input  logic                 r1_valid,
  input  logic                 r1_first,
  input  logic [15:0]          r1_length,
  input  logic                 r1_ipv6,
  input  logic [7:0]           r1_next_header,

  // first header word at R2
  input  logic                 r2_valid,
  input  logic                 r2_first,
  input  logic [WORD_BITS-1:0] r2_data,

  // R3 word from the realignment
  input  logic                 r3_valid,
  input  logic [WORD_BITS-1:0] r3_data,
  input  logic                 r3_first,
  input  logic                 r3_last,
  input  logic                 r3_header,
  input  logic [5:0]           r3_bytes,
  input  logic [CLASS_W-1:0]   r3_class,

  // R4 word to the output port
  output logic                 r4_valid,
  output logic [WORD_BITS-1:0] r4_data,
  output logic                 r4_first,
  output logic                 r4_last,
  output logic                 r4_header,
  output logic [5:0]           r4_bytes,
  output logic [CLASS_W-1:0]   r4_class
);

  function automatic logic [15:0] add_ones(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // datagram fields
  logic [15:0] length_r2;
  logic ipv6_r2;
  logic [7:0] next_header_r2;
  logic [15:0] length_r3;
  logic ipv6_r3;
  logic [7:0] next_header_r3;

  always_ff @(posedge clk) begin
    if (r1_valid & r1_first) begin
      length_r2 <= r1_length;
      ipv6_r2 <= r1_ipv6;
      next_header_r2 <= r1_next_header;
    end
    if (r2_valid & r2_first) begin
      length_r3 <= length_r2;
      ipv6_r3 <= ipv6_r2;
      next_header_r3 <= next_header_r2;
    end
  end

  // checksum by RFC 1624 (section 3, equation 3) over total length and the flags word.
  // the flags term reduces to ~(old & 0x3fff), because only MF and the offset change.
  logic [15:0] old_length;
  logic [15:0] old_checksum;
  logic [15:0] old_offset;
  logic [15:0] sum_fixed;
  logic [15:0] sum_changed;

  assign old_length = {r2_data[23:16], r2_data[31:24]};
  assign old_offset = {2'b00, r2_data[53:48], r2_data[63:56]};
  assign old_checksum = {r2_data[87:80], r2_data[95:88]};

  always_ff @(posedge clk) begin
    if (r2_valid & r2_first) begin
      sum_fixed <= add_ones(~old_checksum, ~old_length);
      sum_changed <= add_ones(~old_offset, length_r2);
    end
  end

  // R4 rewrite of the first header word
  logic [15:0] checksum;

  assign checksum = ~add_ones(sum_fixed, sum_changed);

  always_comb begin
    r4_data = r3_data;
    if (r3_first) begin
      if (ipv6_r3) begin
        r4_data[39:32] = length_r3[15:8];
        r4_data[47:40] = length_r3[7:0];
        r4_data[55:48] = next_header_r3;
      end else begin
        r4_data[23:16] = length_r3[15:8];
        r4_data[31:24] = length_r3[7:0];
        r4_data[53:48] = 6'd0;
        r4_data[63:56] = 8'd0;
        r4_data[87:80] = checksum[15:8];
        r4_data[95:88] = checksum[7:0];
      end
    end
  end

  assign r4_valid = r3_valid;
  assign r4_first = r3_first;
  assign r4_last = r3_last;
  assign r4_header = r3_header;
  assign r4_bytes = r3_bytes;
  assign r4_class = r3_class;

endmodule
