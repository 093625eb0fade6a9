module fre (clk, address);
  input clk;
  input [7:0] address;

  fakeram_256x128 u_page_0 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_1 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_2 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_3 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_4 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_5 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_6 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_7 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_8 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_9 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
  fakeram_256x128 u_page_10 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'd0),
    .rd_out()
  );
endmodule
