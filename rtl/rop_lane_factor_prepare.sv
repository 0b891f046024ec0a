// One-minus operand prepare

module rop_lane_factor_prepare (
  input logic [15:0] value,
  output logic [4:0] unit_position,
  output logic below_unit,
  output logic [15:0] scaled
);

  logic [4:0] biased;
  logic [10:0] significand;

  assign biased = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];
  assign significand = {value[14:10] != 5'd0, value[9:0]};

  // Line up 1 and x on the finer grid
  assign below_unit = biased <= 5'd25;
  assign unit_position = 5'd25 - biased;
  assign scaled = below_unit ? {5'd0, significand} : ({5'd0, significand} << (biased - 5'd25));

endmodule
