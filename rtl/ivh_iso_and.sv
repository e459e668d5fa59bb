// Isolation clamp to 0, one kit AND2 cell kept through synthesis.
module ivh_iso_and (
  input  logic data_in,
  input  logic clamp_open,    // 0 forces the output low
  output logic data_out
);

  (* dont_touch = "true" *)
  AND2x2_ASAP7_75t_R u_and (
    .A(data_in),
    .B(clamp_open),
    .Y(data_out)
  );

endmodule
