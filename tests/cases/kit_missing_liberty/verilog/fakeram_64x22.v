module fakeram_64x22 (input clk);
endmodule
