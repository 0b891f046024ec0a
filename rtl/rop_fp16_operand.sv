// FP16 operand normalize

module rop_fp16_operand (
  input logic [15:0] value,
  output logic sign,
  output logic [10:0] significand,
  output logic signed [6:0] exponent,
  output logic is_nan,
  output logic is_infinity
);

  logic [10:0] raw_significand;
  logic [3:0] leading_zeros;
  logic [4:0] biased;

  assign sign = value[15];
  assign is_nan = (&value[14:10]) & (|value[9:0]);
  assign is_infinity = (&value[14:10]) & ~(|value[9:0]);

  // Normalize denormals
  assign raw_significand = {value[14:10] != 5'd0, value[9:0]};

  rop_lane_leading_zeros #(
    .WIDTH(11)
  ) u_leading_zeros (
    .value(raw_significand),
    .count(leading_zeros)
  );

  assign significand = raw_significand << leading_zeros;

  // Give the weight of the LSB
  assign biased = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];
  assign exponent = $signed({2'b00, biased}) - 7'sd25 - $signed({3'b000, leading_zeros});

endmodule
