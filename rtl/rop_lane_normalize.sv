// Sum normalize

module rop_lane_normalize (
  input logic [38:0] sum,
  input logic [5:0] limit,
  output logic [11:0] kept,
  output logic sticky,
  output logic [5:0] exponent_base,
  output logic zero
);

  logic [5:0] leading_zeros;
  logic [5:0] trailing_zeros;
  logic [5:0] full_shift;
  logic [5:0] shift;
  logic [49:0] shifted;

  rop_lane_leading_zeros #(
    .WIDTH(39)
  ) u_leading_zeros (
    .value(sum),
    .count(leading_zeros)
  );

  rop_lane_trailing_zeros #(
    .WIDTH(39)
  ) u_trailing_zeros (
    .value(sum),
    .count(trailing_zeros)
  );

  // Shift up to the denormal limit
  assign full_shift = leading_zeros + 6'd11;
  assign shift = (full_shift < limit) ? full_shift : limit;
  assign shifted = {11'd0, sum} << shift;
  assign kept = shifted[49:38];
  assign exponent_base = limit - shift;
  assign zero = leading_zeros == 6'd39;

  // Derive the sticky bit from the trailing zeros, so it does not wait for the
  // shift
  assign sticky = ~zero & ({1'b0, trailing_zeros} + {1'b0, shift} <= 7'd37);

endmodule
