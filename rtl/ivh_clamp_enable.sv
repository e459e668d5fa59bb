// Enable of one tile's clamps, registered beside them.
module ivh_clamp_enable (
  input  logic clk,
  input  logic reset_next,        // core reset of the next cycle
  input  logic clamp_open_next,   // D of the power controller's clamp_open
  input  logic test_mode,
  output logic clamp_enable
);

  // Synthesis keeps this register in every instance (flow/synth.tcl), since
  // the eight instances are identical and would otherwise be merged.
  logic open_state;

  always_ff @(posedge clk) begin
    open_state <= ~reset_next & clamp_open_next;
  end

  // Shift mode opens the clamps.
  assign clamp_enable = open_state | test_mode;

endmodule
