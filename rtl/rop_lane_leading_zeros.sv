// Leading zero count

module rop_lane_leading_zeros #(
  parameter int WIDTH = 8,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input logic [WIDTH-1:0] value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = COUNT_WIDTH;
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] padded;
  logic has_one [LEVELS+1][PADDED];
  logic [COUNT_WIDTH-1:0] partial [LEVELS+1][PADDED];

  // Put a one below the value, so that a zero value counts exactly WIDTH
  always_comb begin
    padded = '0;
    padded[PADDED-1 -: WIDTH] = value;
    padded[PADDED-1-WIDTH] = 1'b1;
  end

  // Merge node pairs per level
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int node = 0; node < PADDED; node++) begin
        has_one[level][node] = 1'b0;
        partial[level][node] = '0;
      end
    end

    for (int node = 0; node < PADDED; node++) begin
      has_one[0][node] = padded[node];
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (PADDED >> level); node++) begin
        has_one[level][node] = has_one[level-1][2*node+1] | has_one[level-1][2*node];
        if (has_one[level-1][2*node+1]) begin
          partial[level][node] = partial[level-1][2*node+1];
        end else begin
          partial[level][node] = partial[level-1][2*node] | (COUNT_WIDTH'(1) << (level - 1));
        end
      end
    end
  end

  assign count = partial[LEVELS][0];

endmodule
