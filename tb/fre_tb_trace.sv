module fre_tb_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic [255:0] in_data,
  input logic         in_first,
  input logic         in_last,
  input logic         in_hdr,
  input logic [5:0]   in_bytes,
  input logic [47:0]  in_key,
  input logic [5:0]   in_class,
  input logic [12:0]  in_offset,
  input logic [13:0]  in_length,
  input logic         in_more,
  input logic         in_ipv6,
  input logic [7:0]   in_next_hdr,
  input logic         out_valid,
  input logic         out_ready,
  input logic [255:0] out_data,
  input logic         out_first,
  input logic         out_last,
  input logic         out_hdr,
  input logic [5:0]   out_bytes,
  input logic [5:0]   out_class,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_ack,
  input logic         reg_write,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [31:0]  reg_rdata,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  int core_file = 0;
  int reg_file = 0;
  longint core_cycles = 0;
  longint reg_cycles = 0;

  initial begin
    string path;
    path = "trace";
    void'($value$plusargs("port_trace=%s", path));
    core_file = $fopen({path, ".clk"}, "w");
    reg_file = $fopen({path, ".reg_clk"}, "w");
    if (core_file == 0 || reg_file == 0)
      $fatal(1, "trace: cannot write %s.clk and %s.reg_clk", path, path);
    $fdisplay(core_file, "ports rst_n:1 in_valid:1 in_ready:1 in_data:256 in_first:1 in_last:1 in_hdr:1 in_bytes:6 ",
              "in_key:48 in_class:6 in_offset:13 in_length:14 in_more:1 in_ipv6:1 in_next_hdr:8 out_valid:1 ",
              "out_ready:1 out_data:256 out_first:1 out_last:1 out_hdr:1 out_bytes:6 out_class:6 scan_en:1 ",
              "scan_in:16 scan_out:16");
    $fdisplay(reg_file, "ports reg_rst_n:1 reg_req:1 reg_ack:1 reg_write:1 reg_addr:12 reg_wdata:32 reg_rdata:32");
  end

  // values as the edge samples them, before the registers behind it update
  always @(posedge clk) begin
    $fdisplay(core_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              core_cycles, rst_n, in_valid, in_ready, in_data, in_first, in_last, in_hdr, in_bytes, in_key, in_class,
              in_offset, in_length, in_more, in_ipv6, in_next_hdr, out_valid, out_ready, out_data, out_first, out_last,
              out_hdr, out_bytes, out_class, scan_en, scan_in, scan_out);
    core_cycles++;
  end

  always @(posedge reg_clk) begin
    $fdisplay(reg_file, "%0d %h %h %h %h %h %h %h", reg_cycles, reg_rst_n, reg_req, reg_ack, reg_write, reg_addr,
              reg_wdata, reg_rdata);
    reg_cycles++;
  end

  // the count closes each trace, so that a trace cut short is told from a complete one
  final begin
    $fdisplay(core_file, "end %0d", core_cycles);
    $fdisplay(reg_file, "end %0d", reg_cycles);
    $fclose(core_file);
    $fclose(reg_file);
  end

endmodule

bind fre_tb fre_tb_trace u_trace (.*);
