// Crossing bus for the L3 data path, two register stages with no reset.
module ivh_l3_pipe
  import ivh_pkg::*;
(
  input  logic                clk,
  input  logic [L3_WIDTH-1:0] l3_in_data,
  output logic [L3_WIDTH-1:0] l3_out_data
);

  logic [L3_WIDTH-1:0] stage1;

  // No reset, so neither reset nor the power state ever disturbs the stream.
  always_ff @(posedge clk) begin
    stage1 <= l3_in_data;
    l3_out_data <= stage1;
  end

endmodule
