// Round to FP16

module rop_lane_round (
  input logic [11:0] kept,
  input logic sticky,
  input logic [5:0] exponent_base,
  input logic sign,
  input logic zero,
  input logic tiny,
  input logic force_nan,
  input logic force_infinity,
  input logic infinity_sign,
  input logic zero_sign,
  output logic [15:0] result,
  output logic [23:0] fixed
);

  logic [6:0] exponent_field;
  logic round_up;
  logic [16:0] rounded;
  logic [11:0] significand;
  logic [6:0] fixed_shift;
  logic [24:0] fixed_full;
  logic overflow;

  // Form the exponent field
  assign exponent_field = 7'(exponent_base) + 7'(kept[11]);

  // Round to nearest even
  assign round_up = kept[0] & (sticky | kept[1]);
  assign rounded = {exponent_field, kept[10:1]} + 17'(round_up);
  assign overflow = rounded[16:10] >= 7'd31;

  always_comb begin
    if (force_nan) begin
      result = 16'h7E00;
    end else if (force_infinity) begin
      result = {infinity_sign, 15'h7C00};
    end else if (zero) begin
      result = {zero_sign, 15'd0};
    end else if (tiny) begin
      result = {sign, 15'd0};
    end else if (overflow) begin
      result = {sign, 15'h7C00};
    end else begin
      result = {sign, rounded[14:0]};
    end
  end

  // Place the result on a 2^-24 grid for the UNORM pack, which uses it only
  // below 1.0. The shift takes the exponent before rounding, which still holds
  // when the significand carries out to 2048.
  assign significand = {kept[11], kept[10:1]} + 12'(round_up);
  assign fixed_shift = (exponent_field == 7'd0) ? 7'd0 : exponent_field - 7'd1;
  assign fixed_full = 25'(significand) << fixed_shift[3:0];
  assign fixed = fixed_full[23:0];

endmodule
