// Blend channel datapath

module rop_blend_channel (
  input logic clk,
  input logic scan_en,
  input logic [8:2] load,
  input logic [15:0] source,
  input logic [15:0] destination,
  input logic [15:0] destination_alpha,
  input logic [15:0] source_factor_value,
  input logic source_factor_from_destination,
  input logic source_factor_destination_alpha,
  input logic source_factor_invert,
  input logic source_factor_saturate,
  input logic [15:0] destination_factor_value,
  input logic destination_factor_from_destination,
  input logic destination_factor_destination_alpha,
  input logic destination_factor_invert,
  input logic destination_factor_saturate,
  input logic [2:0] operation,
  input logic blend_enable,
  input logic [15:0] saturate_source_alpha,
  input logic saturate_pick_source,
  output logic [15:0] result,
  output logic [23:0] fixed
);

  import rop_pkg::*;

  localparam logic [15:0] FP16_ONE = 16'h3C00;

  // Hold term 0 (source) and term 1 (destination)
  typedef struct packed {
    logic [15:0] operand;
    logic [15:0] factor;
    logic invert;
    logic saturate;
    logic [4:0] unit_position;
    logic below_unit;
    logic [15:0] scaled;
  } prepared_t;

  typedef struct packed {
    logic sign;
    logic [10:0] significand;
    logic signed [6:0] exponent;
    logic is_nan;
    logic is_infinity;
  } operand_t;

  typedef struct packed {
    logic sign;
    logic [24:0] significand;
    logic signed [6:0] exponent;
    logic is_nan;
    logic is_infinity;
  } factor_t;

  typedef struct packed {
    logic force_nan;
    logic force_infinity;
    logic infinity_sign;
    logic zero_sign;
  } special_t;

  typedef struct packed {
    logic [10:0] operand;
    logic [24:0] factor;
    logic [4:0] factor_zeros;
    logic signed [7:0] exponent;
    logic sign;
    logic zero;
    logic [3:0] operand_trailing;
    logic [4:0] factor_trailing;
  } term_t;

  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
    logic signed [7:0] exponent;
    logic sign;
    logic zero;
    logic [5:0] trailing;
  } product_t;

  typedef struct packed {
    prepared_t [1:0] term;
  } stage2_t;

  typedef struct packed {
    operand_t [1:0] operand;
    factor_t [1:0] factor;
  } stage3_t;

  typedef struct packed {
    term_t [1:0] term;
    special_t special;
  } stage4_t;

  typedef struct packed {
    product_t [1:0] product;
    special_t special;
  } stage5_t;

  typedef struct packed {
    logic [35:0] larger;
    logic [35:0] smaller;
    logic [5:0] distance;
    logic signed [7:0] larger_exponent;
    logic larger_sign;
    logic smaller_sign;
    logic [5:0] smaller_trailing;
    logic smaller_zero;
    special_t special;
  } stage6_t;

  typedef struct packed {
    logic [38:0] sum;
    logic sign;
    logic [5:0] limit;
    logic tiny;
    special_t special;
  } stage7_t;

  typedef struct packed {
    logic [11:0] kept;
    logic sticky;
    logic [5:0] exponent_base;
    logic zero;
    logic sign;
    logic tiny;
    special_t special;
  } stage8_t;

  stage2_t stage2_next;
  stage2_t stage2;
  stage3_t stage3_next;
  stage3_t stage3;
  stage4_t stage4_next;
  stage4_t stage4;
  stage5_t stage5_next;
  stage5_t stage5;
  stage6_t stage6_next;
  stage6_t stage6;
  stage7_t stage7_next;
  stage7_t stage7;
  stage8_t stage8_next;
  stage8_t stage8;

  // Select operands and factors (stage 2)

  logic [15:0] source_factor;
  logic [15:0] destination_factor;
  logic [15:0] source_key;
  logic [15:0] destination_key;
  logic source_below;
  logic either_nan;
  logic [15:0] chosen;
  logic [15:0] term_operand [2];
  logic [15:0] term_factor [2];
  logic [1:0] term_invert;
  logic [1:0] term_saturate;
  logic [4:0] unit_position [2];
  logic [1:0] below_unit;
  logic [15:0] scaled [2];

  // Read destination factors
  always_comb begin
    if (source_factor_from_destination) begin
      source_factor = source_factor_destination_alpha ? destination_alpha : destination;
    end else begin
      source_factor = source_factor_value;
    end

    if (destination_factor_from_destination) begin
      destination_factor = destination_factor_destination_alpha ? destination_alpha : destination;
    end else begin
      destination_factor = destination_factor_value;
    end
  end

  // Compare for minimum and maximum
  assign source_key = source[15] ? {1'b0, ~source[14:0]} : {1'b1, source[14:0]};
  assign destination_key = destination[15] ? {1'b0, ~destination[14:0]} : {1'b1, destination[14:0]};
  assign source_below = source_key < destination_key;
  assign either_nan = ((&source[14:10]) & (|source[9:0])) | ((&destination[14:10]) & (|destination[9:0]));

  always_comb begin
    if (either_nan) begin
      chosen = FP16_NAN;
    end else if ((operation == BOP_MIN) == source_below) begin
      chosen = source;
    end else begin
      chosen = destination;
    end
  end

  // Bypass, minimum and maximum send one operand times 1 through the adder.
  // The other term is a zero of the same sign, so that a -0 result stays -0.
  always_comb begin
    if (!blend_enable) begin
      term_operand[0] = source;
      term_operand[1] = {source[15], 15'd0};
      term_factor[0] = FP16_ONE;
      term_factor[1] = FP16_ONE;
      term_invert = 2'b00;
      term_saturate = 2'b00;
    end else if (operation == BOP_MIN || operation == BOP_MAX) begin
      term_operand[0] = chosen;
      term_operand[1] = {chosen[15], 15'd0};
      term_factor[0] = FP16_ONE;
      term_factor[1] = FP16_ONE;
      term_invert = 2'b00;
      term_saturate = 2'b00;
    end else begin
      term_operand[0] = {source[15] ^ (operation == BOP_REV_SUBTRACT), source[14:0]};
      term_operand[1] = {destination[15] ^ (operation == BOP_SUBTRACT), destination[14:0]};
      term_factor[0] = source_factor;
      term_factor[1] = destination_factor;
      term_invert = {destination_factor_invert, source_factor_invert};
      term_saturate = {destination_factor_saturate, source_factor_saturate};
    end
  end

  // Prepare one-minus operands
  for (genvar index = 0; index < 2; index++) begin : gen_prepare
    rop_lane_factor_prepare u_prepare (
      .value(term_factor[index]),
      .unit_position(unit_position[index]),
      .below_unit(below_unit[index]),
      .scaled(scaled[index])
    );
  end

  // Collect the stage 2 register
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      stage2_next.term[index].operand = term_operand[index];
      stage2_next.term[index].factor = term_factor[index];
      stage2_next.term[index].invert = term_invert[index];
      stage2_next.term[index].saturate = term_saturate[index];
      stage2_next.term[index].unit_position = unit_position[index];
      stage2_next.term[index].below_unit = below_unit[index];
      stage2_next.term[index].scaled = scaled[index];
    end
  end

  rop_gated_register #(
    .WIDTH($bits(stage2_t))
  ) u_stage2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[2]),
    .d(stage2_next),
    .q(stage2)
  );

  // Decode operands and factors (stage 3)

  for (genvar index = 0; index < 2; index++) begin : gen_stage3
    rop_fp16_operand u_operand (
      .value(stage2.term[index].operand),
      .sign(stage3_next.operand[index].sign),
      .significand(stage3_next.operand[index].significand),
      .exponent(stage3_next.operand[index].exponent),
      .is_nan(stage3_next.operand[index].is_nan),
      .is_infinity(stage3_next.operand[index].is_infinity)
    );

    rop_blend_factor u_factor (
      .value(stage2.term[index].factor),
      .invert(stage2.term[index].invert),
      .unit_position(stage2.term[index].unit_position),
      .below_unit(stage2.term[index].below_unit),
      .scaled(stage2.term[index].scaled),
      .swap(stage2.term[index].saturate & saturate_pick_source),
      .swap_value(saturate_source_alpha),
      .sign(stage3_next.factor[index].sign),
      .significand(stage3_next.factor[index].significand),
      .exponent(stage3_next.factor[index].exponent),
      .is_nan(stage3_next.factor[index].is_nan),
      .is_infinity(stage3_next.factor[index].is_infinity)
    );
  end

  rop_gated_register #(
    .WIDTH($bits(stage3_t))
  ) u_stage3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[3]),
    .d(stage3_next),
    .q(stage3)
  );

  // Count zeros and classify (stage 4)

  logic [4:0] factor_zeros [2];
  logic [3:0] operand_trailing [2];
  logic [4:0] factor_trailing [2];
  logic [1:0] operand_special;
  logic [1:0] factor_special;
  logic [1:0] operand_zero;
  logic [1:0] factor_zero;
  logic [1:0] term_nan;
  logic [1:0] term_infinity;

  for (genvar index = 0; index < 2; index++) begin : gen_counts
    rop_lane_leading_zeros #(
      .WIDTH(25)
    ) u_factor_zeros (
      .value(stage3.factor[index].significand),
      .count(factor_zeros[index])
    );

    rop_lane_trailing_zeros #(
      .WIDTH(11)
    ) u_operand_trailing (
      .value(stage3.operand[index].significand),
      .count(operand_trailing[index])
    );

    rop_lane_trailing_zeros #(
      .WIDTH(25)
    ) u_factor_trailing (
      .value(stage3.factor[index].significand),
      .count(factor_trailing[index])
    );
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      operand_special[index] = stage3.operand[index].is_nan | stage3.operand[index].is_infinity;
      factor_special[index] = stage3.factor[index].is_nan | stage3.factor[index].is_infinity;
      operand_zero[index] = (stage3.operand[index].significand == '0) & ~operand_special[index];
      factor_zero[index] = (stage3.factor[index].significand == '0) & ~factor_special[index];

      // Add product exponents
      stage4_next.term[index].operand = stage3.operand[index].significand;
      stage4_next.term[index].factor = stage3.factor[index].significand;
      stage4_next.term[index].factor_zeros = factor_zeros[index];
      stage4_next.term[index].exponent = {stage3.operand[index].exponent[6], stage3.operand[index].exponent} + {stage3.factor[index].exponent[6], stage3.factor[index].exponent} - {3'b000, factor_zeros[index]};
      stage4_next.term[index].sign = stage3.operand[index].sign ^ stage3.factor[index].sign;
      stage4_next.term[index].zero = operand_zero[index] | factor_zero[index];
      stage4_next.term[index].operand_trailing = operand_trailing[index];
      stage4_next.term[index].factor_trailing = factor_trailing[index];

      // Flag NaN and infinite terms
      term_nan[index] = stage3.operand[index].is_nan | stage3.factor[index].is_nan | (stage3.operand[index].is_infinity & factor_zero[index]) | (operand_zero[index] & stage3.factor[index].is_infinity);
      term_infinity[index] = (stage3.operand[index].is_infinity | stage3.factor[index].is_infinity) & ~term_nan[index];
    end

    // Combine term specials
    stage4_next.special.force_nan = (|term_nan) | ((&term_infinity) & (stage4_next.term[0].sign ^ stage4_next.term[1].sign));
    stage4_next.special.force_infinity = |term_infinity;
    stage4_next.special.infinity_sign = term_infinity[0] ? stage4_next.term[0].sign : stage4_next.term[1].sign;

    // Take the AND of the term signs as the sign of an exact zero sum. Two -0
    // terms give -0, and terms that cancel have opposite signs, so they give +0.
    stage4_next.special.zero_sign = stage4_next.term[0].sign & stage4_next.term[1].sign;
  end

  rop_gated_register #(
    .WIDTH($bits(stage4_t))
  ) u_stage4 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[4]),
    .d(stage4_next),
    .q(stage4)
  );

  // Multiply (stage 5)

  for (genvar index = 0; index < 2; index++) begin : gen_multiply
    rop_lane_multiply u_multiply (
      .operand(stage4.term[index].operand),
      .factor(stage4.term[index].factor << stage4.term[index].factor_zeros),
      .sum(stage5_next.product[index].sum),
      .carry(stage5_next.product[index].carry)
    );

    assign stage5_next.product[index].exponent = stage4.term[index].exponent;
    assign stage5_next.product[index].sign = stage4.term[index].sign;
    assign stage5_next.product[index].zero = stage4.term[index].zero;
    assign stage5_next.product[index].trailing = 6'(stage4.term[index].operand_trailing) + 6'(stage4.term[index].factor_trailing) + 6'(stage4.term[index].factor_zeros);
  end

  assign stage5_next.special = stage4.special;

  rop_gated_register #(
    .WIDTH($bits(stage5_t))
  ) u_stage5 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[5]),
    .d(stage5_next),
    .q(stage5)
  );

  // Sum and order products (stage 6)

  rop_lane_order u_order (
    .first_sum(stage5.product[0].sum),
    .first_carry(stage5.product[0].carry),
    .first_exponent(stage5.product[0].exponent),
    .first_sign(stage5.product[0].sign),
    .first_zero(stage5.product[0].zero),
    .first_trailing(stage5.product[0].trailing),
    .second_sum(stage5.product[1].sum),
    .second_carry(stage5.product[1].carry),
    .second_exponent(stage5.product[1].exponent),
    .second_sign(stage5.product[1].sign),
    .second_zero(stage5.product[1].zero),
    .second_trailing(stage5.product[1].trailing),
    .larger(stage6_next.larger),
    .smaller(stage6_next.smaller),
    .distance(stage6_next.distance),
    .larger_exponent(stage6_next.larger_exponent),
    .larger_sign(stage6_next.larger_sign),
    .smaller_sign(stage6_next.smaller_sign),
    .smaller_trailing(stage6_next.smaller_trailing),
    .smaller_zero(stage6_next.smaller_zero)
  );

  assign stage6_next.special = stage5.special;

  rop_gated_register #(
    .WIDTH($bits(stage6_t))
  ) u_stage6 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[6]),
    .d(stage6_next),
    .q(stage6)
  );

  // Align and add (stage 7)

  rop_lane_align_add u_align_add (
    .larger(stage6.larger),
    .smaller(stage6.smaller),
    .distance(stage6.distance),
    .larger_exponent(stage6.larger_exponent),
    .larger_sign(stage6.larger_sign),
    .smaller_sign(stage6.smaller_sign),
    .smaller_trailing(stage6.smaller_trailing),
    .smaller_zero(stage6.smaller_zero),
    .sum(stage7_next.sum),
    .sign(stage7_next.sign),
    .limit(stage7_next.limit),
    .tiny(stage7_next.tiny)
  );

  assign stage7_next.special = stage6.special;

  rop_gated_register #(
    .WIDTH($bits(stage7_t))
  ) u_stage7 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[7]),
    .d(stage7_next),
    .q(stage7)
  );

  // Normalize (stage 8)

  rop_lane_normalize u_normalize (
    .sum(stage7.sum),
    .limit(stage7.limit),
    .kept(stage8_next.kept),
    .sticky(stage8_next.sticky),
    .exponent_base(stage8_next.exponent_base),
    .zero(stage8_next.zero)
  );

  assign stage8_next.sign = stage7.sign;
  assign stage8_next.tiny = stage7.tiny;
  assign stage8_next.special = stage7.special;

  rop_gated_register #(
    .WIDTH($bits(stage8_t))
  ) u_stage8 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load[8]),
    .d(stage8_next),
    .q(stage8)
  );

  // Round (stage 9, registered by the lane)

  rop_lane_round u_round (
    .kept(stage8.kept),
    .sticky(stage8.sticky),
    .exponent_base(stage8.exponent_base),
    .sign(stage8.sign),
    .zero(stage8.zero),
    .tiny(stage8.tiny),
    .force_nan(stage8.special.force_nan),
    .force_infinity(stage8.special.force_infinity),
    .infinity_sign(stage8.special.infinity_sign),
    .zero_sign(stage8.special.zero_sign),
    .result(result),
    .fixed(fixed)
  );

endmodule
