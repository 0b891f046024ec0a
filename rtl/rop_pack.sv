// FP16 results to stored slot

module rop_pack (
  input logic [1:0] format,
  input logic [63:0] result,
  input logic [95:0] fixed,
  input logic [63:0] stored,
  input logic [3:0] write,
  output logic [63:0] packed_slot
);

  import rop_pkg::*;

  logic [31:0] to_rgba8;
  logic [31:0] to_rgb10a2;
  logic [31:0] to_r11g11b10;
  logic [63:0] value;
  logic [63:0] field_mask;

  // Convert RGBA8 fields
  for (genvar channel = 0; channel < 4; channel++) begin : gen_rgba8
    rop_lane_unorm_pack #(
      .BITS(8)
    ) u_unorm8 (
      .value(result[16*channel +: 16]),
      .fixed(fixed[24*channel +: 24]),
      .code(to_rgba8[8*channel +: 8])
    );
  end

  // Convert RGB10A2 fields
  for (genvar channel = 0; channel < 3; channel++) begin : gen_rgb10
    rop_lane_unorm_pack #(
      .BITS(10)
    ) u_unorm10 (
      .value(result[16*channel +: 16]),
      .fixed(fixed[24*channel +: 24]),
      .code(to_rgb10a2[10*channel +: 10])
    );
  end

  rop_lane_unorm_pack #(
    .BITS(2)
  ) u_unorm2 (
    .value(result[63:48]),
    .fixed(fixed[95:72]),
    .code(to_rgb10a2[31:30])
  );

  // Convert R11G11B10 fields
  rop_lane_float_pack #(
    .MANTISSA(6)
  ) u_red (
    .value(result[15:0]),
    .code(to_r11g11b10[10:0])
  );

  rop_lane_float_pack #(
    .MANTISSA(6)
  ) u_green (
    .value(result[31:16]),
    .code(to_r11g11b10[21:11])
  );

  rop_lane_float_pack #(
    .MANTISSA(5)
  ) u_blue (
    .value(result[47:32]),
    .code(to_r11g11b10[31:22])
  );

  // Select format and field mask
  always_comb begin
    value = result;
    field_mask = {{16{write[3]}}, {16{write[2]}}, {16{write[1]}}, {16{write[0]}}};

    unique case (format)
      FMT_RGBA8_UNORM: begin
        value = {32'd0, to_rgba8};
        field_mask = {32'd0, {8{write[3]}}, {8{write[2]}}, {8{write[1]}}, {8{write[0]}}};
      end
      FMT_RGB10A2_UNORM: begin
        value = {32'd0, to_rgb10a2};
        field_mask = {32'd0, {2{write[3]}}, {10{write[2]}}, {10{write[1]}}, {10{write[0]}}};
      end
      FMT_R11G11B10_FLOAT: begin
        value = {32'd0, to_r11g11b10};
        field_mask = {32'd0, {10{write[2]}}, {11{write[1]}}, {11{write[0]}}};
      end
      default: begin
      end
    endcase
  end

  // Merge with stored bits
  assign packed_slot = (value & field_mask) | (stored & ~field_mask);

endmodule
