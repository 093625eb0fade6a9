`timescale 1ns / 1ps

module fre_xcheck_tb;
  import fre_tb_pkg::*;

  localparam realtime PERIOD = 1.176;
  localparam realtime REG_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int SETTLE_CYCLES = 1;
  localparam int CHECK_CYCLES = 400;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_first;
  logic         out_last;
  logic         out_hdr;
  logic [5:0]   out_bytes;
  logic [5:0]   out_class;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  bit checking = 0;

  fre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (256'd0),
    .in_first    (1'b0),
    .in_last     (1'b0),
    .in_hdr      (1'b0),
    .in_bytes    (6'd0),
    .in_key      (48'd0),
    .in_class    (6'd0),
    .in_offset   (13'd0),
    .in_length   (14'd0),
    .in_more     (1'b0),
    .in_ipv6     (1'b0),
    .in_next_hdr (8'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_hdr     (out_hdr),
    .out_bytes   (out_bytes),
    .out_class   (out_class),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  fre_tb_reg_master u_master (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .checking     (checking),
    .core_blocked (1'b0)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(negedge clk) begin
    if (checking && $isunknown({in_ready, out_valid, out_first, out_last, out_hdr}))
      fail($sformatf("control output unknown after reset at %0t: in_ready %b out_valid %b out_first %b out_last %b out_hdr %b",
                     $realtime, in_ready, out_valid, out_first, out_last, out_hdr));
  end

  initial begin
    logic [31:0] value;
    bit done;
    #(RESET_LENGTH);
    rst_n = 1;
    reg_rst_n = 1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1;
    u_master.access(0, REG_ID, 0, value, done);
    if (!done || value !== BLOCK_ID)
      fail($sformatf("ID read 0x%08h after reset, expected 0x%08h", value, BLOCK_ID));
    repeat (CHECK_CYCLES) @(negedge clk);
    $display("control outputs known for %0d cycles after reset", CHECK_CYCLES);
    $display("BENCH PASS");
    $finish;
  end

endmodule
