// Fill queue

module rop_fill_queue #(
  parameter int SLOTS = 4
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic in_valid,
  output logic in_ready,
  input logic [8:0] in_line,
  input logic [255:0] in_data,

  input logic [SLOTS-1:0] write0_source,
  input logic [SLOTS-1:0] write1_source,

  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0] slot_load,
  output logic [SLOTS-1:0][8:0] slot_line,
  output logic [SLOTS-1:0][255:0] slot_data,
  output logic [SLOTS-1:0] slot_written0,
  output logic [SLOTS-1:0] slot_written1,
  output logic [SLOTS-1:0] slot_same_line,
  output logic [SLOTS-1:0] oldest,
  output logic [SLOTS-1:0] second,
  output logic pop_oldest,
  output logic pop_second
);

  logic [SLOTS-1:0] write_slot_q;
  logic [SLOTS-1:0] oldest_q;
  logic [SLOTS-1:0] done;
  logic push;

  // Push into the slot after the youngest
  assign in_ready = ~|(write_slot_q & slot_valid);
  assign push = in_valid & in_ready;
  assign slot_load = push ? write_slot_q : '0;

  // Pop the oldest once both words are in, and the next one with it if it finished first
  assign done = (slot_written0 | write0_source) & (slot_written1 | write1_source);
  assign oldest = oldest_q;
  assign second = {oldest_q[SLOTS-2:0], oldest_q[SLOTS-1]};
  assign pop_oldest = |(oldest & slot_valid & done);
  assign pop_second = pop_oldest & |(second & slot_valid & done);

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= SLOTS'(1);
      oldest_q <= SLOTS'(1);
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[SLOTS-2:0], write_slot_q[SLOTS-1]};
      end
      if (pop_second) begin
        oldest_q <= {oldest_q[SLOTS-3:0], oldest_q[SLOTS-1:SLOTS-2]};
      end else if (pop_oldest) begin
        oldest_q <= second;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int AHEAD = (slot + SLOTS - 1) % SLOTS;

    logic leave;

    assign leave = (pop_oldest & oldest[slot]) | (pop_second & second[slot]);

    // Track occupancy and the words written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_written0[slot] <= 1'b0;
        slot_written1[slot] <= 1'b0;
        slot_same_line[slot] <= 1'b0;
      end else if (slot_load[slot]) begin
        slot_valid[slot] <= 1'b1;
        slot_written0[slot] <= 1'b0;
        slot_written1[slot] <= 1'b0;
        slot_same_line[slot] <= slot_valid[AHEAD] & (slot_line[AHEAD] == in_line);
      end else begin
        slot_valid[slot] <= slot_valid[slot] & ~leave;
        slot_written0[slot] <= slot_written0[slot] | write0_source[slot];
        slot_written1[slot] <= slot_written1[slot] | write1_source[slot];
      end
    end

    // Store the line and data
    rop_gated_register #(
      .WIDTH(265)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(slot_load[slot]),
      .d({in_line, in_data}),
      .q({slot_line[slot], slot_data[slot]})
    );
  end

endmodule
