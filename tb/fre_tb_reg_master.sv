module fre_tb_reg_master
  import fre_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        checking,
  input  logic        core_blocked
);

  bit busy = 0;
  int requests = 0;
  realtime request_time = 0;
  realtime acknowledge_time = 0;
  int reset_edges = 0;
  logic ack_before = 0;
  logic req_at_edge = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // one four-phase transfer; abandoned (done low) when reg_rst_n falls on it
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit done);
    int cycles;
    while (busy)
      @(negedge reg_clk);
    busy = 1;
    done = 0;
    result = '0;

    cycles = 0;
    while (reg_ack !== 1'b0 || !reg_rst_n) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 2000)
        fail($sformatf("register port: reg_ack still high %0d reg_clk cycles before a request", cycles));
    end

    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    request_time = $realtime;
    requests++;

    cycles = 0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        reg_req = 0;
        busy = 0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (cycles > 2000)
        fail($sformatf("register port: no reg_ack for %s of 0x%03h after %0d reg_clk cycles",
                       write ? "a write" : "a read", address, cycles));
    end
    result = reg_rdata;
    acknowledge_time = $realtime;
    done = 1;
    reg_req = 0;
    reg_write = $urandom_range(1);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;

    cycles = 0;
    while (reg_ack !== 1'b0 && reg_rst_n) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 2000)
        fail($sformatf("register port: reg_ack did not fall after the request for 0x%03h", address));
    end
    busy = 0;
  endtask

  always @(posedge reg_clk) begin
    req_at_edge <= reg_req;
    if (!reg_rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  // protocol checks, sampled between edges
  always @(negedge reg_clk) begin
    if (checking) begin
      if (reg_rst_n && $isunknown(reg_ack))
        fail("reg_ack is unknown after reset");
      if (!reg_rst_n && reset_edges >= 3 && reg_ack !== 1'b0)
        fail("reg_ack is high while the register port is in reset");
      if (reg_rst_n && reg_ack === 1'b1 && ack_before === 1'b0 && !req_at_edge)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b1 && ack_before === 1'b0 && core_blocked)
        fail("reg_ack rose while the core was in reset");
    end
    ack_before <= reg_ack;
  end

endmodule
