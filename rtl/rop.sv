// Render output merger top level

module rop #(
  parameter int LANES = rop_pkg::LANES
) (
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
  // verilator lint_off UNUSEDSIGNAL
  input logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int FILL_SLOTS = 4;

  logic rst_n_q;
  logic even_cycle;

  logic head_valid;
  logic [47:0] head_header;
  logic head_pop;
  logic head_issue;

  logic source_enable;
  logic source_write;
  logic [5:0] source_address;
  logic [255:0] source0_write_data;
  logic [255:0] source1_write_data;
  logic [255:0] source0_read_data;
  logic [255:0] source1_read_data;

  logic header_read_enable;
  logic [5:0] header_read_address;
  logic [63:0] header_read_data;
  logic header_write_enable;
  logic [5:0] header_write_address;
  logic [63:0] header_write_data;
  logic [63:0] header_write_mask;

  logic fill_stored_valid;
  logic fill_stored_ready;
  logic [264:0] fill_stored;
  logic fill_held_valid;
  logic [8:0] fill_held_line;
  logic [255:0] fill_held_data_unused;
  logic [FILL_SLOTS-1:0] fill_slot_valid;
  logic [FILL_SLOTS-1:0] fill_slot_load;
  logic [FILL_SLOTS-1:0][8:0] fill_slot_line;
  logic [FILL_SLOTS-1:0][7:0] fill_slot_address;
  logic [FILL_SLOTS-1:0][255:0] fill_slot_data;
  logic [FILL_SLOTS-1:0] fill_slot_written0;
  logic [FILL_SLOTS-1:0] fill_slot_written1;
  logic [FILL_SLOTS-1:0] fill_slot_same_line;
  logic [FILL_SLOTS-1:0] fill_oldest;
  logic [FILL_SLOTS-1:0] fill_second;
  logic fill_oldest_done;
  logic fill_second_done_unused;
  logic [1:0] fill0_select;
  logic [1:0] fill1_select;
  logic [FILL_SLOTS-1:0] fill0_source;
  logic [FILL_SLOTS-1:0] fill1_source;

  logic arm_request;
  logic arm_acknowledge;
  logic [31:0] shadow_token;
  rop_pkg::target_state_t [7:0] shadow_state;
  logic active_valid;
  logic [31:0] active_token;
  rop_pkg::target_state_t [7:0] active_state;
  logic copy;

  logic credit_available;
  logic [3:0] reserve_index;

  logic [LANES-1:0] lane_start;
  logic [3:0] lane_coverage;
  rop_pkg::target_state_t lane_state;
  logic lane_dual_source;
  logic [LANES-1:0][127:0] lane_words;

  logic read0_enable;
  logic read0_bank;
  logic [7:0] read0_address;
  logic read1_enable;
  logic read1_bank;
  logic [7:0] read1_address;
  logic capture0_enable;
  logic capture0_bank;
  logic capture1_enable;
  logic capture1_bank;
  logic [3:0][63:0] stored_pixels;

  logic write0_enable;
  logic [1:0] write0_select;
  logic [7:0] write0_address;
  logic [LANE_BITS-1:0] write0_lane;
  logic [3:0] write0_entry;
  logic [11:0] write0_drain_address;
  logic write1_enable;
  logic [1:0] write1_select;
  logic [7:0] write1_address;
  logic [LANE_BITS-1:0] write1_lane;
  logic [3:0] write1_entry;
  logic [127:0] quad_word0;
  logic [127:0] quad_word1;

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_read_data;

  logic [15:0] header_spare_unused;
  logic [2:0] fill_target_unused;

  // Register the core reset once
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Quad queue
  rop_quad_input u_quad_input (
    .clk(clk),
    .rst_n(rst_n_q),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .even_cycle(even_cycle),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_color(quad_color),
    .quad_header(quad_header),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_pop(head_pop),
    .head_issue(head_issue),
    .source_enable(source_enable),
    .source_write(source_write),
    .source_address(source_address),
    .source0_write_data(source0_write_data),
    .source1_write_data(source1_write_data),
    .header_read_enable(header_read_enable),
    .header_read_address(header_read_address),
    .header_read_data(header_read_data[47:0]),
    .header_write_enable(header_write_enable),
    .header_write_address(header_write_address),
    .header_write_data(header_write_data),
    .header_write_mask(header_write_mask)
  );

  rop_source_ram u_source0_buffer (
    .clk(clk),
    .chip_enable(source_enable),
    .write_enable(source_write),
    .address(source_address),
    .write_data(source0_write_data),
    .read_data(source0_read_data)
  );

  rop_source_ram u_source1_buffer (
    .clk(clk),
    .chip_enable(source_enable),
    .write_enable(source_write),
    .address(source_address),
    .write_data(source1_write_data),
    .read_data(source1_read_data)
  );

  rop_header_ram u_header_buffer (
    .clk(clk),
    .read_enable(header_read_enable),
    .read_address(header_read_address),
    .read_data(header_read_data),
    .write_enable(header_write_enable),
    .write_address(header_write_address),
    .write_data(header_write_data),
    .write_mask(header_write_mask)
  );

  assign header_spare_unused = header_read_data[63:48];

  // Fill input, without the target field, which the cache does not store
  rop_skid_buffer #(
    .WIDTH(265)
  ) u_fill_input (
    .clk(clk),
    .rst_n(rst_n_q),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data({fill_addr[8:0], fill_data}),
    .out_valid(fill_stored_valid),
    .out_ready(fill_stored_ready),
    .out_data(fill_stored),
    .held_valid(fill_held_valid),
    .held_data({fill_held_line, fill_held_data_unused})
  );

  assign fill_target_unused = fill_addr[11:9];

  // Fill queue, whose two oldest entries the scheduler writes
  rop_fill_queue #(
    .SLOTS(FILL_SLOTS)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .in_valid(fill_stored_valid),
    .in_ready(fill_stored_ready),
    .in_line(fill_stored[264:256]),
    .in_data(fill_stored[255:0]),
    .write0_source(fill0_source),
    .write1_source(fill1_source),
    .slot_valid(fill_slot_valid),
    .slot_load(fill_slot_load),
    .slot_line(fill_slot_line),
    .slot_data(fill_slot_data),
    .slot_written0(fill_slot_written0),
    .slot_written1(fill_slot_written1),
    .slot_same_line(fill_slot_same_line),
    .oldest(fill_oldest),
    .second(fill_second),
    .pop_oldest(fill_oldest_done),
    .pop_second(fill_second_done_unused)
  );

  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_fill_address
    assign fill_slot_address[slot] = {fill_slot_line[slot][8], fill_slot_line[slot][6:0]};
  end

  // Configuration ring and target state
  rop_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .arm_request(arm_request),
    .arm_acknowledge(arm_acknowledge),
    .shadow_token(shadow_token),
    .shadow_state(shadow_state)
  );

  rop_target_state u_target_state (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .arm_request(arm_request),
    .arm_acknowledge(arm_acknowledge),
    .shadow_token(shadow_token),
    .shadow_state(shadow_state),
    .head_valid(head_valid),
    .head_token(head_header[rop_pkg::HDR_TOKEN_LSB +: 32]),
    .active_valid(active_valid),
    .active_token(active_token),
    .active_state(active_state),
    .copy(copy)
  );

  // Issue and fill scheduling
  rop_scoreboard #(
    .LANES(LANES),
    .FILL_SLOTS(FILL_SLOTS)
  ) u_scoreboard (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .even_cycle(even_cycle),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_pop(head_pop),
    .head_issue(head_issue),
    .active_valid(active_valid),
    .active_token(active_token),
    .active_state(active_state),
    .copy(copy),
    .credit_available(credit_available),
    .reserve_index(reserve_index),
    .fill_valid(fill_stored_valid),
    .fill_line(fill_stored[264:256]),
    .fill_held_valid(fill_held_valid),
    .fill_held_line(fill_held_line),
    .fill_slot_valid(fill_slot_valid),
    .fill_slot_load(fill_slot_load),
    .fill_slot_line(fill_slot_line),
    .fill_slot_written0(fill_slot_written0),
    .fill_slot_written1(fill_slot_written1),
    .fill_slot_same_line(fill_slot_same_line),
    .fill_oldest(fill_oldest),
    .fill_second(fill_second),
    .fill_oldest_done(fill_oldest_done),
    .fill0_select(fill0_select),
    .fill1_select(fill1_select),
    .fill0_source(fill0_source),
    .fill1_source(fill1_source),
    .lane_start(lane_start),
    .lane_coverage(lane_coverage),
    .lane_state(lane_state),
    .lane_dual_source(lane_dual_source),
    .read0_enable(read0_enable),
    .read0_bank(read0_bank),
    .read0_address(read0_address),
    .read1_enable(read1_enable),
    .read1_bank(read1_bank),
    .read1_address(read1_address),
    .capture0_enable(capture0_enable),
    .capture0_bank(capture0_bank),
    .capture1_enable(capture1_enable),
    .capture1_bank(capture1_bank),
    .write0_enable(write0_enable),
    .write0_select(write0_select),
    .write0_address(write0_address),
    .write0_lane(write0_lane),
    .write0_entry(write0_entry),
    .write0_drain_address(write0_drain_address),
    .write1_enable(write1_enable),
    .write1_select(write1_select),
    .write1_address(write1_address),
    .write1_lane(write1_lane),
    .write1_entry(write1_entry)
  );

  // Color cache
  rop_read_crossbar u_read_crossbar (
    .clk(clk),
    .scan_en(scan_en),
    .capture0_enable(capture0_enable),
    .capture0_bank(capture0_bank),
    .capture1_enable(capture1_enable),
    .capture1_bank(capture1_bank),
    .bank_read_data(bank_read_data),
    .stored_pixels(stored_pixels)
  );

  rop_write_crossbar #(
    .LANES(LANES),
    .FILL_SLOTS(FILL_SLOTS)
  ) u_write_crossbar (
    .even_cycle(even_cycle),
    .read0_enable(read0_enable),
    .read0_bank(read0_bank),
    .read0_address(read0_address),
    .read1_enable(read1_enable),
    .read1_bank(read1_bank),
    .read1_address(read1_address),
    .write0_select(write0_select),
    .write0_address(write0_address),
    .write0_lane(write0_lane),
    .write1_select(write1_select),
    .write1_address(write1_address),
    .write1_lane(write1_lane),
    .lane_words(lane_words),
    .fill0_select(fill0_select),
    .fill1_select(fill1_select),
    .fill0_source(fill0_source),
    .fill1_source(fill1_source),
    .fill_addresses(fill_slot_address),
    .fill_data(fill_slot_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .quad_word0(quad_word0),
    .quad_word1(quad_word1)
  );

  rop_cache_bank_ram u_cache_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  rop_cache_bank_ram u_cache_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  rop_cache_bank_ram u_cache_bank2 (
    .clk(clk),
    .chip_enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  rop_cache_bank_ram u_cache_bank3 (
    .clk(clk),
    .chip_enable(bank_enable[3]),
    .write_enable(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  // Blend lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic in_valid;
    logic in_covered;
    rop_pkg::target_state_t in_state;
    logic in_dual_source;
    logic [63:0] in_source0;
    logic [63:0] in_source1;
    logic [63:0] in_stored;
    logic out_valid;
    logic [63:0] out_packed;

    rop_lane_feed u_feed (
      .clk(clk),
      .rst_n(rst_n_q),
      .scan_en(scan_en),
      .start(lane_start[lane]),
      .coverage(lane_coverage),
      .state(lane_state),
      .dual_source(lane_dual_source),
      .source0_data(source0_read_data),
      .source1_data(source1_read_data),
      .stored_pixels(stored_pixels),
      .in_valid(in_valid),
      .in_covered(in_covered),
      .in_state(in_state),
      .in_dual_source(in_dual_source),
      .in_source0(in_source0),
      .in_source1(in_source1),
      .in_stored(in_stored),
      .out_valid(out_valid),
      .out_packed(out_packed),
      .result_word(lane_words[lane])
    );

    rop_blend_lane u_lane (
      .clk(clk),
      .rst_n(rst_n_q),
      .scan_en(scan_en),
      .in_valid(in_valid),
      .in_covered(in_covered),
      .in_state(in_state),
      .in_dual_source(in_dual_source),
      .in_source0(in_source0),
      .in_source1(in_source1),
      .in_stored(in_stored),
      .out_valid(out_valid),
      .out_packed(out_packed)
    );
  end

  // Drain
  rop_drain_buffer u_drain_buffer (
    .clk(clk),
    .rst_n(rst_n_q),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(head_issue),
    .reserve_index(reserve_index),
    .credit_available(credit_available),
    .write0_enable(write0_enable),
    .write0_entry(write0_entry),
    .write0_address(write0_drain_address),
    .write0_data(quad_word0),
    .write1_enable(write1_enable),
    .write1_entry(write1_entry),
    .write1_data(quad_word1),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_addr(drain_addr),
    .drain_data(drain_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
