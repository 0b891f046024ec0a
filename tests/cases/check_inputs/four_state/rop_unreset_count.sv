// Stand-in top whose drain count has no reset

module rop (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,

  input logic quad_valid,
  output logic quad_ready,
  input logic [511:0] quad_color,
  input logic [47:0] quad_header,

  input logic fill_valid,
  output logic fill_ready,
  input logic [11:0] fill_addr,
  input logic [255:0] fill_data,

  output logic drain_valid,
  input logic drain_ready,
  output logic [11:0] drain_addr,
  output logic [255:0] drain_data,

  input logic ring_in_valid,
  output logic ring_in_ready,
  input logic [7:0] ring_in_data,
  output logic ring_out_valid,
  input logic ring_out_ready,
  output logic [7:0] ring_out_data,

  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic [3:0] pending;

  // Accept every quad and fill once out of reset
  always_ff @(posedge clk) begin
    quad_ready <= rst_n;
    fill_ready <= rst_n;
  end

  // The count of lines to drain misses its reset, so drain_valid is never known
  always_ff @(posedge clk) begin
    pending <= pending + 4'(quad_valid && quad_ready) - 4'(drain_valid && drain_ready);
    drain_valid <= pending != 4'd0;
    drain_addr <= quad_header[18:7];
    drain_data <= quad_color[255:0];
  end

  // Forward ring bytes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_in_ready <= 1'b1;
      if (ring_in_valid && ring_in_ready) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= ring_in_data;
      end else if (ring_out_ready) begin
        ring_out_valid <= 1'b0;
      end
    end
  end

  assign scan_out = '0;

endmodule
