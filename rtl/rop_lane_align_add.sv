// Product alignment and sum

module rop_lane_align_add (
  input logic [35:0] larger,
  input logic [35:0] smaller,
  input logic [5:0] distance,
  input logic signed [7:0] larger_exponent,
  input logic larger_sign,
  input logic smaller_sign,
  input logic [5:0] smaller_trailing,
  input logic smaller_zero,
  output logic [38:0] sum,
  output logic sign,
  output logic [5:0] limit,
  output logic tiny
);

  logic [37:0] larger_window;
  logic subtract;
  logic [37:0] far_shifted;
  logic sticky;
  logic [37:0] far_aligned;
  logic [38:0] far_sum;
  logic [37:0] near_aligned;
  logic [38:0] near_forward;
  logic [37:0] near_reverse;
  logic near;
  logic signed [8:0] limit_full;

  // Add two guard bits
  assign larger_window = {larger, 2'b00};
  assign subtract = larger_sign ^ smaller_sign;

  // Add on the far path, whose result is never negative. Bits shifted past
  // the guard bits are folded into the lowest bit, which then lies far below
  // the rounding point. They are nonzero exactly when the smaller product has
  // fewer trailing zeros than the shift drops, which needs no OR tree.
  assign far_shifted = {smaller, 2'b00} >> distance;
  assign sticky = ~smaller_zero & ({1'b0, smaller_trailing} + 7'd2 < {1'b0, distance});
  assign far_aligned = {far_shifted[37:1], far_shifted[0] | sticky};
  assign far_sum = subtract ? {1'b0, larger_window} - {1'b0, far_aligned} : {1'b0, larger_window} + {1'b0, far_aligned};

  // Subtract on the near path
  assign near_aligned = distance[0] ? {1'b0, smaller, 1'b0} : {smaller, 2'b00};
  assign near_forward = {1'b0, larger_window} - {1'b0, near_aligned};
  assign near_reverse = near_aligned - larger_window;
  assign near = subtract & (distance <= 6'd1);

  always_comb begin
    if (near && near_forward[38]) begin
      sum = {1'b0, near_reverse};
      sign = smaller_sign;
    end else if (near) begin
      sum = near_forward;
      sign = larger_sign;
    end else begin
      sum = far_sum;
      sign = larger_sign;
    end
  end

  // Find the denormal shift limit. A sum whose limit is negative lies below
  // 2^-25 and rounds to zero whatever its bits.
  assign limit_full = $signed({larger_exponent[7], larger_exponent}) + 9'sd61;
  assign tiny = limit_full[8];
  assign limit = limit_full[5:0];

endmodule
