// Trailing zero count

module rop_lane_trailing_zeros #(
  parameter int WIDTH = 8,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input logic [WIDTH-1:0] value,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0] reversed;

  for (genvar index = 0; index < WIDTH; index++) begin : gen_reverse
    assign reversed[index] = value[WIDTH-1-index];
  end

  rop_lane_leading_zeros #(
    .WIDTH(WIDTH),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_leading_zeros (
    .value(reversed),
    .count(count)
  );

endmodule
