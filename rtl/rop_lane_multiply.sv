// Significand product in carry-save form

module rop_lane_multiply (
  input logic [10:0] operand,
  input logic [24:0] factor,
  output logic [35:0] sum,
  output logic [35:0] carry
);

  logic [35:0] rows [11];
  logic [35:0] level1 [8];
  logic [35:0] level2 [6];
  logic [35:0] level3 [4];
  logic [35:0] level4 [3];

  // Add three rows into a sum row and a carry row. Carries out of bit 35 are
  // dropped, which is safe because the product fits in 36 bits.
  function automatic logic [71:0] compress(input logic [35:0] first, input logic [35:0] second, input logic [35:0] third);
    logic [35:0] bits;
    logic [35:0] carries;
    bits = first ^ second ^ third;
    carries = ((first & second) | (first & third) | (second & third)) << 1;
    return {carries, bits};
  endfunction

  // Form the partial products
  always_comb begin
    for (int row = 0; row < 11; row++) begin
      rows[row] = {11'd0, factor & {25{operand[row]}}} << row;
    end
  end

  // Reduce 11 rows to 2
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level1[6] = rows[9];
    level1[7] = rows[10];

    for (int group = 0; group < 2; group++) begin
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int group = 0; group < 2; group++) begin
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {carry, sum} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
