module fre (clk, address, read_data);
  input clk;
  input [7:0] address;
  output [255:0] read_data;

  fakeram7_256x256 u_page_b0 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(256'd0),
    .rd_out(read_data)
  );
endmodule
