// Cache bank read crossbar

module rop_read_crossbar (
  input logic clk,
  input logic scan_en,
  input logic capture0_enable,
  input logic capture0_bank,
  input logic capture1_enable,
  input logic capture1_bank,
  input logic [3:0][127:0] bank_read_data,
  output logic [3:0][63:0] stored_pixels
);

  logic [127:0] word0;
  logic [127:0] word1;

  // Take word 0 from bank 0 or 1 and word 1 from bank 2 or 3
  assign word0 = capture0_bank ? bank_read_data[1] : bank_read_data[0];
  assign word1 = capture1_bank ? bank_read_data[3] : bank_read_data[2];

  // Send pixels 0 and 2 to the lane registers at once and hold pixels 1 and 3 for a cycle
  assign stored_pixels[0] = word0[63:0];
  assign stored_pixels[2] = word1[63:0];

  rop_gated_register #(
    .WIDTH(64)
  ) u_pixel1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(capture0_enable),
    .d(word0[127:64]),
    .q(stored_pixels[1])
  );

  rop_gated_register #(
    .WIDTH(64)
  ) u_pixel3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(capture1_enable),
    .d(word1[127:64]),
    .q(stored_pixels[3])
  );

endmodule
