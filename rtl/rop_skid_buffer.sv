// Two-entry input buffer

module rop_skid_buffer #(
  parameter int WIDTH = 8
) (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic scan_en,
  input logic in_valid,
  output logic in_ready,
  input logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic held_valid,
  output logic [WIDTH-1:0] held_data
);

  logic take;
  logic pop;
  logic out_load;
  logic held_load;
  logic held_valid_next;

  // Handshakes on both sides
  assign take = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Decide which register loads
  assign out_load = (~out_valid | pop) & (held_valid | take);
  assign held_load = take & out_valid & ~pop;
  assign held_valid_next = held_valid ? ~pop : held_load;

  // Track occupancy and the registered ready. The ready also follows the raw reset pin,
  // because the registered reset would leave it high in the second cycle of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      held_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= held_valid | take | (out_valid & ~pop);
      held_valid <= held_valid_next;
      in_ready <= port_rst_n & ~held_valid_next;
    end
  end

  // Store the data in gated registers
  rop_gated_register #(
    .WIDTH(WIDTH)
  ) u_out_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(out_load),
    .d(held_valid ? held_data : in_data),
    .q(out_data)
  );

  rop_gated_register #(
    .WIDTH(WIDTH)
  ) u_held_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(held_load),
    .d(in_data),
    .q(held_data)
  );

endmodule
