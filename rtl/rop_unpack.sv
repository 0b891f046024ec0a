// Stored slot to FP16 destination

module rop_unpack (
  input logic [1:0] format,
  input logic [63:0] stored,
  output logic [63:0] destination
);

  import rop_pkg::*;

  logic [63:0] from_rgba8;
  logic [63:0] from_rgb10a2;
  logic [63:0] from_r11g11b10;

  // Convert RGBA8 fields
  for (genvar channel = 0; channel < 4; channel++) begin : gen_rgba8
    rop_lane_unorm_unpack #(
      .BITS(8)
    ) u_unorm8 (
      .code(stored[8*channel +: 8]),
      .value(from_rgba8[16*channel +: 16])
    );
  end

  // Convert RGB10A2 fields
  for (genvar channel = 0; channel < 3; channel++) begin : gen_rgb10
    rop_lane_unorm_unpack #(
      .BITS(10)
    ) u_unorm10 (
      .code(stored[10*channel +: 10]),
      .value(from_rgb10a2[16*channel +: 16])
    );
  end

  rop_lane_unorm_unpack #(
    .BITS(2)
  ) u_unorm2 (
    .code(stored[31:30]),
    .value(from_rgb10a2[63:48])
  );

  // Widen R11G11B10 fields
  assign from_r11g11b10[15:0] = {1'b0, stored[10:0], 4'b0000};
  assign from_r11g11b10[31:16] = {1'b0, stored[21:11], 4'b0000};
  assign from_r11g11b10[47:32] = {1'b0, stored[31:22], 5'b00000};
  assign from_r11g11b10[63:48] = 16'h3C00;

  always_comb begin
    unique case (format)
      FMT_RGBA8_UNORM: destination = from_rgba8;
      FMT_RGB10A2_UNORM: destination = from_rgb10a2;
      FMT_R11G11B10_FLOAT: destination = from_r11g11b10;
      default: destination = stored;
    endcase
  end

endmodule
