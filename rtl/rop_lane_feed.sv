// Blend lane operand and result registers

module rop_lane_feed (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic start,
  input logic [3:0] coverage,
  input rop_pkg::target_state_t state,
  input logic dual_source,
  input logic [255:0] source0_data,
  input logic [255:0] source1_data,
  input logic [3:0][63:0] stored_pixels,

  output logic in_valid,
  output logic in_covered,
  output rop_pkg::target_state_t in_state,
  output logic in_dual_source,
  output logic [63:0] in_source0,
  output logic [63:0] in_source1,
  output logic [63:0] in_stored,

  input logic out_valid,
  input logic [63:0] out_packed,
  output logic [127:0] result_word
);

  logic [3:0] pixel_q;
  logic [3:1] coverage_q;
  logic [383:0] source_q;
  logic [63:0] held_pixel_q;
  logic [63:0] next_source0;
  logic [63:0] next_source1;
  logic [63:0] next_stored;

  // Step a one-hot pixel select through the four pixels of the quad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_q <= '0;
      in_valid <= 1'b0;
      in_covered <= 1'b0;
    end else begin
      pixel_q <= {pixel_q[2:0], start};
      in_valid <= start | (|pixel_q[2:0]);
      in_covered <= start ? coverage[0] : |(pixel_q[2:0] & coverage_q[3:1]);
    end
  end

  // Hold the state of the quad for its four pixels
  rop_gated_register #(
    .WIDTH(rop_pkg::TARGET_STATE_BITS + 4)
  ) u_state (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start),
    .d({state, dual_source, coverage[3:1]}),
    .q({in_state, in_dual_source, coverage_q})
  );

  // Keep the sources of pixels 1 to 3, because pixel 0 goes straight to the lane registers
  rop_gated_register #(
    .WIDTH(384)
  ) u_source (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start),
    .d({source1_data[255:64], source0_data[255:64]}),
    .q(source_q)
  );

  // Select the operands of the next pixel
  always_comb begin
    next_source0 = {64{start}} & source0_data[63:0];
    next_source1 = {64{start}} & source1_data[63:0];
    next_stored = {64{start}} & stored_pixels[0];
    for (int pixel = 1; pixel < 4; pixel++) begin
      next_source0 |= {64{pixel_q[pixel-1]}} & source_q[64*(pixel-1) +: 64];
      next_source1 |= {64{pixel_q[pixel-1]}} & source_q[192 + 64*(pixel-1) +: 64];
      next_stored |= {64{pixel_q[pixel-1]}} & stored_pixels[pixel];
    end
  end

  // Drive the lane from registers, which hold their value while the lane is idle
  rop_gated_register #(
    .WIDTH(192)
  ) u_operands (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start | (|pixel_q[2:0])),
    .d({next_stored, next_source1, next_source0}),
    .q({in_stored, in_source1, in_source0})
  );

  // Hold each result for a cycle so that two pixels form a bank word
  rop_gated_register #(
    .WIDTH(64)
  ) u_held_pixel (
    .clk(clk),
    .scan_en(scan_en),
    .enable(out_valid),
    .d(out_packed),
    .q(held_pixel_q)
  );

  assign result_word = {out_packed, held_pixel_q};

endmodule
