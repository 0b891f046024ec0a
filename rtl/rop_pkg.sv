// Render output merger package

package rop_pkg;

  // Block sizes
  localparam int LANES = 2;
  localparam int TARGETS = 8;
  localparam int QUEUE_DEPTH = 64;
  localparam int DRAIN_FIFO_DEPTH = 10;
  localparam int CLK_CHAINS = 7;
  localparam int SCAN_CHAINS = CLK_CHAINS + 1;

  // Pixel pipeline timing, in core clocks after issue
  localparam int LANE_LATENCY = 10;
  localparam int WORD1_READ_OFFSET = 2;
  localparam int WRITE_OFFSET = 13;

  // Quad header fields
  localparam int HEADER_BITS = 48;
  localparam int HDR_TARGET_LSB = 0;
  localparam int HDR_COVERAGE_LSB = 3;
  localparam int HDR_BANK_LSB = 7;
  localparam int HDR_LINE_LSB = 9;
  localparam int HDR_TOKEN_LSB = 16;

  // Surface formats
  localparam logic [1:0] FMT_RGBA8_UNORM = 2'd0;
  localparam logic [1:0] FMT_RGB10A2_UNORM = 2'd1;
  localparam logic [1:0] FMT_R11G11B10_FLOAT = 2'd2;
  localparam logic [1:0] FMT_RGBA16_FLOAT = 2'd3;

  // Blend factors; codes 19 to 31 read as zero
  localparam logic [4:0] BF_ZERO = 5'd0;
  localparam logic [4:0] BF_ONE = 5'd1;
  localparam logic [4:0] BF_SRC_COLOR = 5'd2;
  localparam logic [4:0] BF_INV_SRC_COLOR = 5'd3;
  localparam logic [4:0] BF_SRC_ALPHA = 5'd4;
  localparam logic [4:0] BF_INV_SRC_ALPHA = 5'd5;
  localparam logic [4:0] BF_DST_ALPHA = 5'd6;
  localparam logic [4:0] BF_INV_DST_ALPHA = 5'd7;
  localparam logic [4:0] BF_DST_COLOR = 5'd8;
  localparam logic [4:0] BF_INV_DST_COLOR = 5'd9;
  localparam logic [4:0] BF_SRC_ALPHA_SAT = 5'd10;
  localparam logic [4:0] BF_CONSTANT_COLOR = 5'd11;
  localparam logic [4:0] BF_INV_CONSTANT_COLOR = 5'd12;
  localparam logic [4:0] BF_CONSTANT_ALPHA = 5'd13;
  localparam logic [4:0] BF_INV_CONSTANT_ALPHA = 5'd14;
  localparam logic [4:0] BF_SRC1_COLOR = 5'd15;
  localparam logic [4:0] BF_INV_SRC1_COLOR = 5'd16;
  localparam logic [4:0] BF_SRC1_ALPHA = 5'd17;
  localparam logic [4:0] BF_INV_SRC1_ALPHA = 5'd18;

  // Blend operations; codes 5 to 7 act as add
  localparam logic [2:0] BOP_ADD = 3'd0;
  localparam logic [2:0] BOP_SUBTRACT = 3'd1;
  localparam logic [2:0] BOP_REV_SUBTRACT = 3'd2;
  localparam logic [2:0] BOP_MIN = 3'd3;
  localparam logic [2:0] BOP_MAX = 3'd4;

  // Canonical FP16 NaN
  localparam logic [15:0] FP16_NAN = 16'h7E00;

  // State of one render target
  typedef struct packed {
    logic [63:0] constant_color;
    logic [3:0] write_mask;
    logic bound;
    logic blend_enable;
    logic [1:0] format;
    logic [2:0] color_op;
    logic [4:0] color_src_factor;
    logic [4:0] color_dst_factor;
    logic [2:0] alpha_op;
    logic [4:0] alpha_src_factor;
    logic [4:0] alpha_dst_factor;
  } target_state_t;

  localparam int TARGET_STATE_BITS = $bits(target_state_t);

endpackage
