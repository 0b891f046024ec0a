// Blend factor decode

module rop_lane_factor_decode #(
  parameter bit ALPHA = 1'b0
) (
  input logic [4:0] code,
  input logic dual_source,
  input logic [15:0] source,
  input logic [15:0] source_alpha,
  input logic [15:0] constant,
  input logic [15:0] constant_alpha,
  input logic [15:0] source1,
  input logic [15:0] source1_alpha,
  output logic [15:0] value,
  output logic from_destination,
  output logic destination_alpha,
  output logic invert,
  output logic saturate
);

  import rop_pkg::*;

  localparam logic [15:0] FP16_ZERO = 16'h0000;
  localparam logic [15:0] FP16_ONE = 16'h3C00;

  // Pick the factor operand
  always_comb begin
    value = FP16_ZERO;
    from_destination = 1'b0;
    destination_alpha = 1'b0;
    invert = 1'b0;
    saturate = 1'b0;

    unique case (code)
      BF_ONE: begin
        value = FP16_ONE;
      end
      BF_SRC_COLOR, BF_INV_SRC_COLOR: begin
        value = source;
        invert = code == BF_INV_SRC_COLOR;
      end
      BF_SRC_ALPHA, BF_INV_SRC_ALPHA: begin
        value = source_alpha;
        invert = code == BF_INV_SRC_ALPHA;
      end
      BF_DST_ALPHA, BF_INV_DST_ALPHA: begin
        from_destination = 1'b1;
        destination_alpha = 1'b1;
        invert = code == BF_INV_DST_ALPHA;
      end
      BF_DST_COLOR, BF_INV_DST_COLOR: begin
        from_destination = 1'b1;
        invert = code == BF_INV_DST_COLOR;
      end
      BF_SRC_ALPHA_SAT: begin
        // Start as 1 - Ad, which the channel swaps for As when As is smaller
        if (ALPHA) begin
          value = FP16_ONE;
        end else begin
          value = source_alpha;
          from_destination = 1'b1;
          destination_alpha = 1'b1;
          invert = 1'b1;
          saturate = 1'b1;
        end
      end
      BF_CONSTANT_COLOR, BF_INV_CONSTANT_COLOR: begin
        value = constant;
        invert = code == BF_INV_CONSTANT_COLOR;
      end
      BF_CONSTANT_ALPHA, BF_INV_CONSTANT_ALPHA: begin
        value = constant_alpha;
        invert = code == BF_INV_CONSTANT_ALPHA;
      end
      BF_SRC1_COLOR, BF_INV_SRC1_COLOR: begin
        if (dual_source) begin
          value = source1;
          invert = code == BF_INV_SRC1_COLOR;
        end
      end
      BF_SRC1_ALPHA, BF_INV_SRC1_ALPHA: begin
        if (dual_source) begin
          value = source1_alpha;
          invert = code == BF_INV_SRC1_ALPHA;
        end
      end
      default: begin
        value = FP16_ZERO;
      end
    endcase
  end

endmodule
