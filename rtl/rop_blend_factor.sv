// Blend factor value

module rop_blend_factor (
  input logic [15:0] value,
  input logic invert,
  input logic [4:0] unit_position,
  input logic below_unit,
  input logic [15:0] scaled,
  input logic swap,
  input logic [15:0] swap_value,
  output logic sign,
  output logic [24:0] significand,
  output logic signed [6:0] exponent,
  output logic is_nan,
  output logic is_infinity
);

  logic [15:0] plain;
  logic [4:0] plain_biased;
  logic value_nan;
  logic value_infinity;
  logic [24:0] unit;
  logic [25:0] forward;
  logic [24:0] backward;
  logic [24:0] total;
  logic [4:0] biased;

  // Swap in As for saturate
  assign plain = swap ? swap_value : value;
  assign plain_biased = (plain[14:10] == 5'd0) ? 5'd1 : plain[14:10];

  assign value_nan = (&value[14:10]) & (|value[9:0]);
  assign value_infinity = (&value[14:10]) & ~(|value[9:0]);
  assign biased = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];

  // Subtract both ways and keep the one that does not borrow. For every
  // finite FP16 x, 1 - x fits in 25 significant bits.
  assign unit = below_unit ? (25'd1 << unit_position) : 25'd1;
  assign forward = {1'b0, unit} - {10'd0, scaled};
  assign backward = {9'd0, scaled} - unit;
  assign total = unit + {9'd0, scaled};

  always_comb begin
    if (!invert || swap) begin
      sign = plain[15];
      significand = {plain[14:10] != 5'd0, plain[9:0], 14'd0};
      exponent = $signed({2'b00, plain_biased}) - 7'sd39;
      is_nan = (&plain[14:10]) & (|plain[9:0]);
      is_infinity = (&plain[14:10]) & ~(|plain[9:0]);
    end else begin
      exponent = below_unit ? $signed({2'b00, biased}) - 7'sd25 : 7'sd0;
      is_nan = value_nan;
      is_infinity = value_infinity;
      if (value_infinity) begin
        sign = ~value[15];
        significand = total;
      end else if (value[15]) begin
        sign = 1'b0;
        significand = total;
      end else if (forward[25]) begin
        sign = 1'b1;
        significand = backward;
      end else begin
        sign = 1'b0;
        significand = forward[24:0];
      end
    end
  end

endmodule
