module fre_sram_link (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // each of the macro's clocks runs only in cycles that use it, since an idle edge draws the macro's
  // full clock power and does nothing; the gates ignore reset, as a macro has nothing to reset
  logic read_clk;

  fre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  logic write_clk;

  fre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
