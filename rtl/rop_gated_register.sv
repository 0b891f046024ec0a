// Clock-gated data register

module rop_gated_register #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Split wide registers so that one gate drives at most 64 flops
  localparam int GATES = (WIDTH + 63) / 64;
  localparam int SPAN = (WIDTH + GATES - 1) / GATES;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LOW = gate * SPAN;
    localparam int HIGH = (LOW + SPAN < WIDTH) ? LOW + SPAN : WIDTH;

    logic gated_clk;
    logic [HIGH-LOW-1:0] slice_q;

    rop_clock_gate u_clock_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice_q <= d[HIGH-1:LOW];
    end

    assign q[HIGH-1:LOW] = slice_q;
  end

endmodule
