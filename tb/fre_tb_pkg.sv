package fre_tb_pkg;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CONTROL   = 12'h004;
  localparam logic [11:0] REG_CAP       = 12'h010;
  localparam logic [31:0] BLOCK_ID      = 32'h46524501;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] CAP_RESET     = 32'd145;

  task automatic fail(input string reason);
    $error("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // xorshift32, so that every simulator draws the same sequence
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h9e3779b9 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
