// Product sum and ordering

module rop_lane_order (
  input logic [35:0] first_sum,
  input logic [35:0] first_carry,
  input logic signed [7:0] first_exponent,
  input logic first_sign,
  input logic first_zero,
  input logic [5:0] first_trailing,
  input logic [35:0] second_sum,
  input logic [35:0] second_carry,
  input logic signed [7:0] second_exponent,
  input logic second_sign,
  input logic second_zero,
  input logic [5:0] second_trailing,
  output logic [35:0] larger,
  output logic [35:0] smaller,
  output logic [5:0] distance,
  output logic signed [7:0] larger_exponent,
  output logic larger_sign,
  output logic smaller_sign,
  output logic [5:0] smaller_trailing,
  output logic smaller_zero
);

  localparam logic [8:0] FAR = 9'd38;

  logic [35:0] first_product;
  logic [35:0] second_product;
  logic signed [8:0] difference;
  logic [8:0] magnitude;
  logic first_larger;

  // Finish both products
  assign first_product = first_sum + first_carry;
  assign second_product = second_sum + second_carry;

  // Order by exponent alone, so the choice is ready before the adders finish.
  // Both products lie in [2^34, 2^36) times 2^exponent, so at a distance of
  // 0 or 1 the smaller side can still be larger, which the next stage handles.
  assign difference = $signed({first_exponent[7], first_exponent}) - $signed({second_exponent[7], second_exponent});
  assign first_larger = second_zero | (~first_zero & ~difference[8]);
  assign magnitude = first_larger ? difference : -difference;
  assign distance = (magnitude > FAR) ? FAR[5:0] : magnitude[5:0];

  assign larger = first_larger ? first_product : second_product;
  assign smaller = first_larger ? second_product : first_product;
  assign larger_exponent = first_larger ? first_exponent : second_exponent;
  assign larger_sign = first_larger ? first_sign : second_sign;
  assign smaller_sign = first_larger ? second_sign : first_sign;
  assign smaller_trailing = first_larger ? second_trailing : first_trailing;
  assign smaller_zero = first_larger ? second_zero : first_zero;

endmodule
