module fre_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  // the reset is asserted synchronously too, so assertion and release each take two edges
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
