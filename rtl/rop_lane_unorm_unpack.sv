// UNORM field to FP16

module rop_lane_unorm_unpack #(
  parameter int BITS = 8
) (
  input logic [BITS-1:0] code,
  output logic [15:0] value
);

  // Read code / (2^BITS - 1) as the code repeated forever after the binary
  // point. The bits after the round bit are never all zero, so a set round bit
  // always rounds up and no tie can occur.
  localparam int COPIES = (2 * BITS + 10) / BITS;
  localparam int PATTERN_WIDTH = COPIES * BITS;
  localparam int COUNT_WIDTH = $clog2(BITS + 1);

  logic [COUNT_WIDTH-1:0] leading_zeros;
  logic [PATTERN_WIDTH-1:0] aligned;
  logic [10:0] window;
  logic [4:0] exponent;
  logic [14:0] magnitude;

  rop_lane_leading_zeros #(
    .WIDTH(BITS)
  ) u_leading_zeros (
    .value(code),
    .count(leading_zeros)
  );

  // Align the leading one
  assign aligned = {COPIES{code}} << leading_zeros;
  assign window = aligned[PATTERN_WIDTH-2 -: 11];

  // Round up on the round bit
  assign exponent = 5'd14 - 5'(leading_zeros);
  assign magnitude = {exponent, window[10:1]} + 15'(window[0]);

  always_comb begin
    if (code == '0) begin
      value = 16'h0000;
    end else if (&code) begin
      value = 16'h3C00;
    end else begin
      value = {1'b0, magnitude};
    end
  end

endmodule
