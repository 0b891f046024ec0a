// Clamp on inverted nets

module rop_eco_clamp_inverted (
  input logic unorm,
  input logic [15:0] value_n,
  output logic [15:0] clamped_n
);

  logic [15:0] clamped;

  // Scan flops give their value inverted, on QN
  rop_lane_clamp u_clamp (
    .unorm(unorm),
    .value(~value_n),
    .clamped(clamped)
  );

  assign clamped_n = ~clamped;

endmodule
