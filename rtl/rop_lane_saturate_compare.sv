// Source alpha saturate choice

module rop_lane_saturate_compare (
  input logic [15:0] source_alpha,
  input logic [15:0] destination_alpha,
  output logic pick_source
);

  logic source_sign;
  logic source_nan;
  logic source_infinity;
  logic [4:0] source_exponent;
  logic [39:0] source_fixed;
  logic destination_sign;
  logic destination_nan;
  logic destination_infinity;
  logic [4:0] destination_exponent;
  logic [39:0] destination_fixed;
  logic [42:0] source_term;
  logic [42:0] destination_term;
  logic [42:0] slack;

  // Classify both operands
  assign source_sign = source_alpha[15];
  assign source_nan = (&source_alpha[14:10]) & (|source_alpha[9:0]);
  assign source_infinity = (&source_alpha[14:10]) & ~(|source_alpha[9:0]);
  assign destination_sign = destination_alpha[15];
  assign destination_nan = (&destination_alpha[14:10]) & (|destination_alpha[9:0]);
  assign destination_infinity = (&destination_alpha[14:10]) & ~(|destination_alpha[9:0]);

  // Place values on a 2^-24 grid
  assign source_exponent = (source_alpha[14:10] == 5'd0) ? 5'd0 : source_alpha[14:10] - 5'd1;
  assign source_fixed = {29'd0, source_alpha[14:10] != 5'd0, source_alpha[9:0]} << source_exponent;
  assign destination_exponent = (destination_alpha[14:10] == 5'd0) ? 5'd0 : destination_alpha[14:10] - 5'd1;
  assign destination_fixed = {29'd0, destination_alpha[14:10] != 5'd0, destination_alpha[9:0]} << destination_exponent;

  // Compute 1 - As - Ad
  assign source_term = source_sign ? {3'b000, source_fixed} : -{3'b000, source_fixed};
  assign destination_term = destination_sign ? {3'b000, destination_fixed} : -{3'b000, destination_fixed};
  assign slack = (43'd1 << 24) + source_term + destination_term;

  // Keep a NaN operand, so that the factor comes out NaN. On a tie take As,
  // which puts As = -0 below the +0 of 1 - 1.
  always_comb begin
    if (source_nan) begin
      pick_source = 1'b1;
    end else if (destination_nan) begin
      pick_source = 1'b0;
    end else if (source_infinity && source_sign) begin
      pick_source = 1'b1;
    end else if (destination_infinity && !destination_sign) begin
      pick_source = 1'b0;
    end else if (source_infinity) begin
      pick_source = 1'b0;
    end else if (destination_infinity) begin
      pick_source = 1'b1;
    end else begin
      pick_source = ~slack[42];
    end
  end

endmodule
