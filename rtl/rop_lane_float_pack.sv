// FP16 to unsigned small float

module rop_lane_float_pack #(
  parameter int MANTISSA = 6
) (
  input logic [15:0] value,
  output logic [MANTISSA+4:0] code
);

  localparam int DROPPED = 10 - MANTISSA;

  logic [MANTISSA+4:0] kept;
  logic round_up;

  // Round off low mantissa bits
  assign kept = value[14:DROPPED];
  assign round_up = value[DROPPED-1] & ((|value[DROPPED-2:0]) | kept[0]);

  // Map NaN, negatives and infinity
  always_comb begin
    if ((&value[14:10]) && (|value[9:0])) begin
      code = {5'h1F, 1'b1, (MANTISSA - 1)'(0)};
    end else if (value[15]) begin
      code = '0;
    end else if (&value[14:10]) begin
      code = {5'h1F, MANTISSA'(0)};
    end else begin
      code = kept + (MANTISSA + 5)'(round_up);
    end
  end

endmodule
