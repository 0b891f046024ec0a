// Drain buffer and output register

module rop_drain_buffer (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic scan_en,

  input logic reserve,
  output logic [3:0] reserve_index,
  output logic credit_available,

  input logic write0_enable,
  input logic [3:0] write0_entry,
  input logic [11:0] write0_address,
  input logic [127:0] write0_data,
  input logic write1_enable,
  input logic [3:0] write1_entry,
  input logic [127:0] write1_data,

  output logic drain_valid,
  input logic drain_ready,
  output logic [11:0] drain_addr,
  output logic [255:0] drain_data
);

  localparam int DEPTH = rop_pkg::DRAIN_FIFO_DEPTH;
  localparam int ENTRY_BITS = 12 + 256;

  logic [3:0] tail_q;
  logic [3:0] head_q;
  logic [3:0] credits_q;
  logic [3:0] credits_returned;
  logic [DEPTH-1:0] complete_q;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  logic drain_ready_q;
  logic drain_valid_last_q;
  logic available_last_q;
  logic taken;
  logic [3:0] head;
  logic available;
  logic [ENTRY_BITS-1:0] head_entry;

  // Reserve entries in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (reserve) begin
      tail_q <= (tail_q == 4'(DEPTH - 1)) ? '0 : tail_q + 4'd1;
    end
  end

  assign reserve_index = tail_q;
  assign credit_available = credits_q != 4'd0;

  // Store the words as the quad writes them to the banks
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rop_gated_register #(
      .WIDTH(12 + 128)
    ) u_word0 (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write0_enable & (write0_entry == 4'(index))),
      .d({write0_address, write0_data}),
      .q({entry[index][267:256], entry[index][127:0]})
    );

    rop_gated_register #(
      .WIDTH(128)
    ) u_word1 (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write1_enable & (write1_entry == 4'(index))),
      .d(write1_data),
      .q(entry[index][255:128])
    );
  end

  // Rebuild the last load of the output register from registered copies of its inputs,
  // so that drain_ready reaches nothing but the output registers
  assign taken = (drain_ready_q | ~drain_valid_last_q) & available_last_q;
  assign head = ~taken ? head_q : (head_q == 4'(DEPTH - 1)) ? '0 : head_q + 4'd1;

  always_comb begin
    available = 1'b0;
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (head == 4'(index)) begin
        available = complete_q[index];
        head_entry = entry[index];
      end
    end
  end

  // Add the returned credit first and let the late reservation select the result
  assign credits_returned = credits_q + 4'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      credits_q <= 4'(DEPTH);
      complete_q <= '0;
      drain_ready_q <= 1'b0;
      drain_valid_last_q <= 1'b0;
      available_last_q <= 1'b0;
    end else begin
      head_q <= head;
      credits_q <= reserve ? credits_returned - 4'd1 : credits_returned;
      for (int index = 0; index < DEPTH; index++) begin
        if (write1_enable && write1_entry == 4'(index)) begin
          complete_q[index] <= 1'b1;
        end else if (taken && head_q == 4'(index)) begin
          complete_q[index] <= 1'b0;
        end
      end
      drain_ready_q <= drain_ready;
      drain_valid_last_q <= drain_valid;
      available_last_q <= available;
    end
  end

  // Load the output registers when the port is free or taking the current line.
  // The valid also follows the raw reset pin, for the same reason as the input ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (drain_ready || !drain_valid) begin
      drain_valid <= port_rst_n & available;
    end else begin
      drain_valid <= port_rst_n;
    end
  end

  rop_gated_register #(
    .WIDTH(ENTRY_BITS)
  ) u_output (
    .clk(clk),
    .scan_en(scan_en),
    .enable(available & (drain_ready | ~drain_valid)),
    .d(head_entry),
    .q({drain_addr, drain_data})
  );

endmodule
