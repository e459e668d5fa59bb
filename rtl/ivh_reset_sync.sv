// Reset synchronizer giving an active-high synchronous reset.
module ivh_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // No ASAP7 scan flop has an asynchronous reset, so both assertion and
  // release of the reset go through the two stages.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
