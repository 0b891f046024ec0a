// Blend lane

module rop_blend_lane (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic in_covered,
  input rop_pkg::target_state_t in_state,
  input logic in_dual_source,
  input logic [63:0] in_source0,
  input logic [63:0] in_source1,
  input logic [63:0] in_stored,
  output logic out_valid,
  output logic [63:0] out_packed
);

  import rop_pkg::*;

  // Carry slot, format and written channels
  typedef struct packed {
    logic [63:0] stored;
    logic [1:0] format;
    logic [3:0] active;
  } slot_t;

  typedef struct packed {
    logic [15:0] value;
    logic from_destination;
    logic destination_alpha;
    logic invert;
    logic saturate;
  } factor_select_t;

  typedef struct packed {
    factor_select_t source_factor;
    factor_select_t destination_factor;
    logic [2:0] operation;
    logic blend_enable;
  } control_t;

  logic [LANE_LATENCY:1] valid;
  slot_t slot_next;
  slot_t slot [1:LANE_LATENCY-1];
  logic [63:0] destination;
  logic [15:0] source_alpha;
  logic [15:0] destination_alpha;
  control_t control_next [4];
  control_t control [4];
  logic [15:0] channel_source [4];
  logic [15:0] channel_destination [4];
  logic saturate_pick_next;
  logic saturate_pick_source;
  logic [15:0] saturate_source_alpha;
  logic [63:0] result_next;
  logic [63:0] result;
  logic [95:0] fixed_next;
  logic [95:0] fixed;
  logic [63:0] packed_next;

  // Shift the stage valids. They are the only flops with a reset and stay
  // ungated, so no clock gate of the lane needs the reset in its enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LANE_LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LANE_LATENCY];

  // Unpack and decode (stage 1)

  rop_unpack u_unpack (
    .format(in_state.format),
    .stored(in_stored),
    .destination(destination)
  );

  // Mark written channels
  assign slot_next.stored = in_stored;
  assign slot_next.format = in_state.format;
  assign slot_next.active[2:0] = {3{in_covered}} & in_state.write_mask[2:0];
  assign slot_next.active[3] = in_covered & in_state.write_mask[3] & (in_state.format != FMT_R11G11B10_FLOAT);

  for (genvar channel = 0; channel < 4; channel++) begin : gen_decode
    localparam bit ALPHA = channel == 3;

    logic [4:0] source_code;
    logic [4:0] destination_code;

    assign source_code = ALPHA ? in_state.alpha_src_factor : in_state.color_src_factor;
    assign destination_code = ALPHA ? in_state.alpha_dst_factor : in_state.color_dst_factor;
    assign control_next[channel].operation = ALPHA ? in_state.alpha_op : in_state.color_op;
    assign control_next[channel].blend_enable = in_state.blend_enable;

    rop_lane_factor_decode #(
      .ALPHA(ALPHA)
    ) u_source_factor (
      .code(source_code),
      .dual_source(in_dual_source),
      .source(in_source0[16*channel +: 16]),
      .source_alpha(in_source0[63:48]),
      .constant(in_state.constant_color[16*channel +: 16]),
      .constant_alpha(in_state.constant_color[63:48]),
      .source1(in_source1[16*channel +: 16]),
      .source1_alpha(in_source1[63:48]),
      .value(control_next[channel].source_factor.value),
      .from_destination(control_next[channel].source_factor.from_destination),
      .destination_alpha(control_next[channel].source_factor.destination_alpha),
      .invert(control_next[channel].source_factor.invert),
      .saturate(control_next[channel].source_factor.saturate)
    );

    rop_lane_factor_decode #(
      .ALPHA(ALPHA)
    ) u_destination_factor (
      .code(destination_code),
      .dual_source(in_dual_source),
      .source(in_source0[16*channel +: 16]),
      .source_alpha(in_source0[63:48]),
      .constant(in_state.constant_color[16*channel +: 16]),
      .constant_alpha(in_state.constant_color[63:48]),
      .source1(in_source1[16*channel +: 16]),
      .source1_alpha(in_source1[63:48]),
      .value(control_next[channel].destination_factor.value),
      .from_destination(control_next[channel].destination_factor.from_destination),
      .destination_alpha(control_next[channel].destination_factor.destination_alpha),
      .invert(control_next[channel].destination_factor.invert),
      .saturate(control_next[channel].destination_factor.saturate)
    );
  end

  rop_gated_register #(
    .WIDTH($bits(slot_t))
  ) u_slot1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(in_valid),
    .d(slot_next),
    .q(slot[1])
  );

  // Register alpha operands for every channel
  rop_gated_register #(
    .WIDTH(32)
  ) u_alpha1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(in_valid & in_covered),
    .d({in_source0[63:48], destination[63:48]}),
    .q({source_alpha, destination_alpha})
  );

  for (genvar channel = 0; channel < 3; channel++) begin : gen_color1
    rop_gated_register #(
      .WIDTH($bits(control_t) + 32)
    ) u_color1 (
      .clk(clk),
      .scan_en(scan_en),
      .enable(in_valid & slot_next.active[channel]),
      .d({control_next[channel], in_source0[16*channel +: 16], destination[16*channel +: 16]}),
      .q({control[channel], channel_source[channel], channel_destination[channel]})
    );
  end

  rop_gated_register #(
    .WIDTH($bits(control_t))
  ) u_control1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(in_valid & slot_next.active[3]),
    .d(control_next[3]),
    .q(control[3])
  );

  assign channel_source[3] = source_alpha;
  assign channel_destination[3] = destination_alpha;

  // Carry the slot to the merge
  for (genvar stage = 2; stage < LANE_LATENCY; stage++) begin : gen_slot
    rop_gated_register #(
      .WIDTH($bits(slot_t))
    ) u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .enable(valid[stage-1]),
      .d(slot[stage-1]),
      .q(slot[stage])
    );
  end

  // Blend channels (stages 2 to 9)

  // Decide the saturate factor once for all channels. The choice is registered
  // and applied in stage 3, to keep the compare out of the factor path.
  rop_lane_saturate_compare u_saturate_compare (
    .source_alpha(source_alpha),
    .destination_alpha(destination_alpha),
    .pick_source(saturate_pick_next)
  );

  rop_gated_register #(
    .WIDTH(17)
  ) u_saturate2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[1] & (|slot[1].active)),
    .d({saturate_pick_next, source_alpha}),
    .q({saturate_pick_source, saturate_source_alpha})
  );

  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
    logic [8:2] load;

    // Hold idle and unwritten channels
    for (genvar stage = 2; stage <= 8; stage++) begin : gen_load
      assign load[stage] = valid[stage-1] & slot[stage-1].active[channel];
    end

    rop_blend_channel u_channel (
      .clk(clk),
      .scan_en(scan_en),
      .load(load),
      .source(channel_source[channel]),
      .destination(channel_destination[channel]),
      .destination_alpha(destination_alpha),
      .source_factor_value(control[channel].source_factor.value),
      .source_factor_from_destination(control[channel].source_factor.from_destination),
      .source_factor_destination_alpha(control[channel].source_factor.destination_alpha),
      .source_factor_invert(control[channel].source_factor.invert),
      .source_factor_saturate(control[channel].source_factor.saturate),
      .destination_factor_value(control[channel].destination_factor.value),
      .destination_factor_from_destination(control[channel].destination_factor.from_destination),
      .destination_factor_destination_alpha(control[channel].destination_factor.destination_alpha),
      .destination_factor_invert(control[channel].destination_factor.invert),
      .destination_factor_saturate(control[channel].destination_factor.saturate),
      .operation(control[channel].operation),
      .blend_enable(control[channel].blend_enable),
      .saturate_source_alpha(saturate_source_alpha),
      .saturate_pick_source(saturate_pick_source),
      .result(result_next[16*channel +: 16]),
      .fixed(fixed_next[24*channel +: 24])
    );
  end

  rop_gated_register #(
    .WIDTH(160)
  ) u_result9 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[8] & (|slot[8].active)),
    .d({fixed_next, result_next}),
    .q({fixed, result})
  );

  // Pack and merge (stage 10)

  rop_pack u_pack (
    .format(slot[9].format),
    .result(result),
    .fixed(fixed),
    .stored(slot[9].stored),
    .write(slot[9].active),
    .packed_slot(packed_next)
  );

  rop_gated_register #(
    .WIDTH(64)
  ) u_packed10 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid[9]),
    .d(packed_next),
    .q(out_packed)
  );

endmodule
