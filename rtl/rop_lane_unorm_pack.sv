// FP16 to UNORM field

module rop_lane_unorm_pack #(
  parameter int BITS = 8
) (
  input logic [15:0] value,
  input logic [23:0] fixed,
  output logic [BITS-1:0] code
);

  logic [BITS+23:0] product;
  logic [BITS-1:0] whole;
  logic sticky;
  logic round_up;

  // Scale by 2^BITS - 1
  assign product = {fixed, BITS'(0)} - (BITS + 24)'(fixed);

  // Round to nearest even. Take the sticky bit from fixed, whose low bits are
  // zero exactly when those of the product are, since 2^BITS - 1 is odd.
  assign whole = product[BITS+23:24];
  assign sticky = |fixed[22:0];
  assign round_up = product[23] & (sticky | whole[0]);

  // Clamp to the code range
  always_comb begin
    if (value[15] || ((&value[14:10]) && (|value[9:0])) || (value[14:0] == 15'd0)) begin
      code = '0;
    end else if (value[14:10] >= 5'd15) begin
      code = '1;
    end else begin
      code = whole + BITS'(round_up);
    end
  end

endmodule
