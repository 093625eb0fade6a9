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

endmodule
