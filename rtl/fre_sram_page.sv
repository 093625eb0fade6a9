module fre_sram_page (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // the macro's clock runs only in cycles that access it, since an idle edge draws the macro's full
  // clock power and does nothing; the gate ignores reset, as a macro has nothing to reset
  logic macro_clk;

  fre_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
