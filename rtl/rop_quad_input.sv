// Quad input queue

module rop_quad_input (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic scan_en,
  input logic even_cycle,

  input logic quad_valid,
  output logic quad_ready,
  input logic [511:0] quad_color,
  input logic [47:0] quad_header,

  output logic head_valid,
  output logic [47:0] head_header,
  input logic head_pop,
  input logic head_issue,

  output logic source_enable,
  output logic source_write,
  output logic [5:0] source_address,
  output logic [255:0] source0_write_data,
  output logic [255:0] source1_write_data,

  output logic header_read_enable,
  output logic [5:0] header_read_address,
  input logic [47:0] header_read_data,
  output logic header_write_enable,
  output logic [5:0] header_write_address,
  output logic [63:0] header_write_data,
  output logic [63:0] header_write_mask
);

  localparam int DEPTH = rop_pkg::QUEUE_DEPTH;

  logic stored_valid;
  logic stored_ready;
  logic [559:0] stored_quad;
  logic held_valid_unused;
  logic [559:0] held_quad_unused;

  logic [5:0] write_pointer_q;
  logic [5:0] read_pointer_q;
  logic [6:0] count_q;
  logic [6:0] count_written;
  logic fetch_valid_q;
  logic head_valid_q;
  logic queue_full;
  logic queue_write;
  logic fetch;
  logic head_load;

  // Land the port in a skid buffer
  rop_skid_buffer #(
    .WIDTH(560)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(quad_valid),
    .in_ready(quad_ready),
    .in_data({quad_header, quad_color}),
    .out_valid(stored_valid),
    .out_ready(stored_ready),
    .out_data(stored_quad),
    .held_valid(held_valid_unused),
    .held_data(held_quad_unused)
  );

  // Write the queue in odd cycles only, because the source buffers are single port
  assign queue_full = count_q == 7'(DEPTH);
  assign stored_ready = ~even_cycle & ~queue_full;
  assign queue_write = stored_valid & stored_ready;

  // Fetch the next header in odd cycles from entries written at least two cycles ago
  assign fetch = ~even_cycle & (head_valid_q ? count_q > 7'd1 : count_q != 7'd0);
  assign head_load = even_cycle & fetch_valid_q & (~head_valid_q | head_pop);

  // Count the write first and let the late pop select the result
  assign count_written = count_q + 7'(queue_write);

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      fetch_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (head_pop) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      count_q <= head_pop ? count_written - 7'd1 : count_written;
      fetch_valid_q <= fetch;
      if (even_cycle) begin
        head_valid_q <= (head_valid_q & ~head_pop) | fetch_valid_q;
      end
    end
  end

  // Capture the head header straight from the buffer
  rop_gated_register #(
    .WIDTH(48)
  ) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .enable(head_load),
    .d(header_read_data),
    .q(head_header)
  );

  assign head_valid = head_valid_q;

  // Write the source buffers in odd cycles and read them at issue
  assign source_enable = queue_write | head_issue;
  assign source_write = queue_write;
  assign source_address = even_cycle ? read_pointer_q : write_pointer_q;
  assign source0_write_data = stored_quad[255:0];
  assign source1_write_data = stored_quad[511:256];

  // Header buffer ports
  assign header_read_enable = fetch;
  assign header_read_address = head_valid_q ? read_pointer_q + 6'd1 : read_pointer_q;
  assign header_write_enable = queue_write;
  assign header_write_address = write_pointer_q;
  assign header_write_data = {16'b0, stored_quad[559:512]};
  assign header_write_mask = {16'b0, {48{1'b1}}};

endmodule
