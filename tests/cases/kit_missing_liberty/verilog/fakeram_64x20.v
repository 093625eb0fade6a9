module fakeram_64x20 (input clk);
endmodule
