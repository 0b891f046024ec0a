// Cache bank write crossbar

module rop_write_crossbar #(
  parameter int LANES = rop_pkg::LANES,
  parameter int FILL_SLOTS = 4,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input logic even_cycle,

  input logic read0_enable,
  input logic read0_bank,
  input logic [7:0] read0_address,
  input logic read1_enable,
  input logic read1_bank,
  input logic [7:0] read1_address,

  input logic [1:0] write0_select,
  input logic [7:0] write0_address,
  input logic [LANE_BITS-1:0] write0_lane,
  input logic [1:0] write1_select,
  input logic [7:0] write1_address,
  input logic [LANE_BITS-1:0] write1_lane,
  input logic [LANES-1:0][127:0] lane_words,

  input logic [1:0] fill0_select,
  input logic [1:0] fill1_select,
  input logic [FILL_SLOTS-1:0] fill0_source,
  input logic [FILL_SLOTS-1:0] fill1_source,
  input logic [FILL_SLOTS-1:0][7:0] fill_addresses,
  input logic [FILL_SLOTS-1:0][255:0] fill_data,

  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][127:0] bank_write_data,
  output logic [127:0] quad_word0,
  output logic [127:0] quad_word1
);

  logic [7:0] fill0_address;
  logic [7:0] fill1_address;
  logic [127:0] fill_word0;
  logic [127:0] fill_word1;

  // Pick the lane that writes each word
  assign quad_word0 = lane_words[write0_lane];
  assign quad_word1 = lane_words[write1_lane];

  // Pick the queued fill that writes each word
  always_comb begin
    fill0_address = '0;
    fill1_address = '0;
    fill_word0 = '0;
    fill_word1 = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      fill0_address = fill0_address | ({8{fill0_source[slot]}} & fill_addresses[slot]);
      fill1_address = fill1_address | ({8{fill1_source[slot]}} & fill_addresses[slot]);
      fill_word0 = fill_word0 | ({128{fill0_source[slot]}} & fill_data[slot][127:0]);
      fill_word1 = fill_word1 | ({128{fill1_source[slot]}} & fill_data[slot][255:128]);
    end
  end

  // Banks 0 and 1 take word 0 and banks 2 and 3 take word 1
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read;
    logic quad_write;
    logic fill_write;

    if (bank < 2) begin : g_word0
      assign read = read0_enable & (read0_bank == bank[0]);
      assign quad_write = write0_select[bank%2];
      assign fill_write = fill0_select[bank%2];
      assign bank_address[bank] = even_cycle ? read0_address : (quad_write ? write0_address : fill0_address);
      assign bank_write_data[bank] = quad_write ? quad_word0 : fill_word0;
    end else begin : g_word1
      assign read = read1_enable & (read1_bank == bank[0]);
      assign quad_write = write1_select[bank%2];
      assign fill_write = fill1_select[bank%2];
      assign bank_address[bank] = even_cycle ? read1_address : (quad_write ? write1_address : fill1_address);
      assign bank_write_data[bank] = quad_write ? quad_word1 : fill_word1;
    end

    assign bank_enable[bank] = read | quad_write | fill_write;
    assign bank_write[bank] = quad_write | fill_write;
  end

endmodule
