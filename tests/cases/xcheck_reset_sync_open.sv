// fre_reset_sync with its reset input left open, which the four-state check must refuse
module fre_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b0;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
