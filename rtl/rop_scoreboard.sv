// Issue scoreboard and fill scheduler

module rop_scoreboard #(
  parameter int LANES = rop_pkg::LANES,
  parameter int FILL_SLOTS = 4,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  output logic even_cycle,

  input logic head_valid,
  input logic [47:0] head_header,
  output logic head_pop,
  output logic head_issue,

  input logic active_valid,
  input logic [31:0] active_token,
  input rop_pkg::target_state_t [7:0] active_state,
  input logic copy,

  input logic credit_available,
  input logic [3:0] reserve_index,

  input logic fill_valid,
  input logic [8:0] fill_line,
  input logic fill_held_valid,
  input logic [8:0] fill_held_line,
  input logic [FILL_SLOTS-1:0] fill_slot_valid,
  input logic [FILL_SLOTS-1:0] fill_slot_load,
  input logic [FILL_SLOTS-1:0][8:0] fill_slot_line,
  input logic [FILL_SLOTS-1:0] fill_slot_written0,
  input logic [FILL_SLOTS-1:0] fill_slot_written1,
  input logic [FILL_SLOTS-1:0] fill_slot_same_line,
  input logic [FILL_SLOTS-1:0] fill_oldest,
  input logic [FILL_SLOTS-1:0] fill_second,
  input logic fill_oldest_done,
  output logic [1:0] fill0_select,
  output logic [1:0] fill1_select,
  output logic [FILL_SLOTS-1:0] fill0_source,
  output logic [FILL_SLOTS-1:0] fill1_source,

  output logic [LANES-1:0] lane_start,
  output logic [3:0] lane_coverage,
  output rop_pkg::target_state_t lane_state,
  output logic lane_dual_source,

  output logic read0_enable,
  output logic read0_bank,
  output logic [7:0] read0_address,
  output logic read1_enable,
  output logic read1_bank,
  output logic [7:0] read1_address,
  output logic capture0_enable,
  output logic capture0_bank,
  output logic capture1_enable,
  output logic capture1_bank,

  output logic write0_enable,
  output logic [1:0] write0_select,
  output logic [7:0] write0_address,
  output logic [LANE_BITS-1:0] write0_lane,
  output logic [3:0] write0_entry,
  output logic [11:0] write0_drain_address,
  output logic write1_enable,
  output logic [1:0] write1_select,
  output logic [7:0] write1_address,
  output logic [LANE_BITS-1:0] write1_lane,
  output logic [3:0] write1_entry
);

  import rop_pkg::*;

  // Pipeline stage k holds the quad issued k+1 cycles ago
  localparam int READ1_STAGE = WORD1_READ_OFFSET - 1;
  localparam int CAPTURE0_STAGE = 0;
  localparam int CAPTURE1_STAGE = WORD1_READ_OFFSET;
  localparam int WRITE0_STAGE = WRITE_OFFSET - 1;
  localparam int WRITE1_STAGE = WRITE_OFFSET + WORD1_READ_OFFSET - 1;
  localparam int STAGES = WRITE1_STAGE + 1;
  localparam int GUARD_DELAY = 8;

  logic even_q;

  logic [2:0] head_target;
  logic [3:0] head_coverage;
  logic [1:0] head_bank;
  logic [6:0] head_line;
  logic [31:0] head_token;
  logic [7:0] bound_mask;

  logic token_match_q;
  logic drop_q;
  logic line_busy_q;
  logic line_busy;
  logic fill_conflict;
  logic lane_free;
  logic head_ready;
  logic drop;
  logic issue;

  logic [LANE_BITS-1:0] next_lane_q;

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [1:0] bank;
    logic [6:0] line;
    logic [2:0] target;
    logic [3:0] entry;
  } stage_t;

  logic [STAGES-1:0] stage_valid_q;
  stage_t stage [STAGES];

  logic [FILL_SLOTS-1:0][8:0] fill_check_line;
  logic [FILL_SLOTS-1:0] fill_slot_busy;
  logic [FILL_SLOTS-1:0] fill_slot_clear_q;
  logic [FILL_SLOTS-1:0] fill_slot_conflict;
  logic [FILL_SLOTS-1:0] fill_eligible;
  logic [FILL_SLOTS-1:0] fill_bank0;
  logic [FILL_SLOTS-1:0] fill0_candidate;
  logic [FILL_SLOTS-1:0] fill1_candidate;
  logic [FILL_SLOTS-1:0] fill0_pick;
  logic [FILL_SLOTS-1:0] fill1_pick;
  logic [FILL_SLOTS-1:0] fill0_source_q;
  logic [FILL_SLOTS-1:0] fill1_source_q;
  logic fill_oldest_valid;
  logic fill_oldest_eligible;
  logic [1:0] write0_select_q;
  logic [1:0] write1_select_q;
  logic [1:0] fill0_select_q;
  logic [1:0] fill1_select_q;
  logic [3:0] guard_count_q;
  logic hold_issue;

  // Toggle the issue phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_q <= 1'b1;
    end else begin
      even_q <= ~even_q;
    end
  end

  assign even_cycle = even_q;

  // Split the head header
  assign head_target = head_header[HDR_TARGET_LSB +: 3];
  assign head_coverage = head_header[HDR_COVERAGE_LSB +: 4];
  assign head_bank = head_header[HDR_BANK_LSB +: 2];
  assign head_line = head_header[HDR_LINE_LSB +: 7];
  assign head_token = head_header[HDR_TOKEN_LSB +: 32];

  for (genvar target = 0; target < TARGETS; target++) begin : g_bound
    assign bound_mask[target] = active_state[target].bound;
  end

  // Compare the head against quads that are still in flight in the next cycle
  always_comb begin
    line_busy = 1'b0;
    for (int index = 0; index < WRITE1_STAGE; index++) begin
      if (stage_valid_q[index] && stage[index].bank == head_bank && stage[index].line == head_line) begin
        line_busy = 1'b1;
      end
    end
  end

  // Precompute the issue checks in the cycle before issue, because the head is stable then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_match_q <= 1'b0;
      drop_q <= 1'b0;
      line_busy_q <= 1'b0;
    end else begin
      token_match_q <= head_valid & active_valid & (head_token == active_token);
      drop_q <= (head_coverage == 4'b0) | ~bound_mask[head_target];
      line_busy_q <= line_busy;
    end
  end

  // Register the head target state for the lanes
  rop_gated_register #(
    .WIDTH(TARGET_STATE_BITS + 1)
  ) u_candidate_state (
    .clk(clk),
    .scan_en(scan_en),
    .enable(~even_q & head_valid),
    .d({active_state[head_target], (head_target == 3'd0) && (bound_mask == 8'b0000_0001)}),
    .q({lane_state, lane_dual_source})
  );

  // Check accepted fills of the head line, at the port and in the queue
  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_fill_conflict
    assign fill_slot_conflict[slot] = fill_slot_valid[slot] & (fill_slot_line[slot] == {head_bank, head_line});
  end

  assign fill_conflict = (fill_valid & (fill_line == {head_bank, head_line}))
    | (fill_held_valid & (fill_held_line == {head_bank, head_line}))
    | (|fill_slot_conflict);

  // Give a single lane a quad at most every four cycles
  if (LANES == 1) begin : g_single_lane
    assign lane_free = ~stage_valid_q[1];
  end else begin : g_lanes
    assign lane_free = 1'b1;
  end

  // Issue or drop the head in even cycles
  assign head_ready = even_q & head_valid & token_match_q & ~copy;
  assign drop = head_ready & drop_q;
  assign issue = head_ready & ~drop_q & ~line_busy_q & ~fill_conflict & credit_available & ~hold_issue & lane_free;

  assign head_pop = drop | issue;
  assign head_issue = issue;

  // Take lanes round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane_q <= '0;
    end else if (issue) begin
      next_lane_q <= (next_lane_q == LANE_BITS'(LANES - 1)) ? '0 : next_lane_q + 1'b1;
    end
  end

  // Shift the issued quads down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], issue};
    end
  end

  // Gate each pair of stages on the valids that shift into it
  for (genvar pair = 0; pair < (STAGES + 1) / 2; pair++) begin : g_stage_pair
    localparam int FIRST = 2 * pair;
    localparam int LAST = (FIRST + 1 < STAGES) ? FIRST + 1 : FIRST;

    logic pair_enable;
    logic pair_clk;

    if (pair == 0) begin : g_head
      assign pair_enable = issue | stage_valid_q[0];
    end else begin : g_body
      assign pair_enable = |stage_valid_q[LAST-1:FIRST-1];
    end

    rop_clock_gate u_clock_gate (
      .clk(clk),
      .enable(pair_enable),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    for (genvar index = FIRST; index <= LAST; index++) begin : g_stage
      stage_t record_q;

      if (index == 0) begin : g_first
        always_ff @(posedge pair_clk) begin
          record_q <= '{lane: next_lane_q, bank: head_bank, line: head_line, target: head_target, entry: reserve_index};
        end
      end else begin : g_next
        always_ff @(posedge pair_clk) begin
          record_q <= stage[index-1];
        end
      end

      assign stage[index] = record_q;
    end
  end

  // Keep the coverage of the newest quad for its lane
  rop_gated_register #(
    .WIDTH(4)
  ) u_coverage (
    .clk(clk),
    .scan_en(scan_en),
    .enable(issue),
    .d(head_coverage),
    .q(lane_coverage)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_start
    assign lane_start[lane] = stage_valid_q[0] & (stage[0].lane == LANE_BITS'(lane));
  end

  // Bank reads
  assign read0_enable = issue;
  assign read0_bank = head_bank[0];
  assign read0_address = {head_bank[1], head_line};
  assign read1_enable = stage_valid_q[READ1_STAGE];
  assign read1_bank = stage[READ1_STAGE].bank[0];
  assign read1_address = {stage[READ1_STAGE].bank[1], stage[READ1_STAGE].line};
  assign capture0_enable = stage_valid_q[CAPTURE0_STAGE];
  assign capture0_bank = stage[CAPTURE0_STAGE].bank[0];
  assign capture1_enable = stage_valid_q[CAPTURE1_STAGE];
  assign capture1_bank = stage[CAPTURE1_STAGE].bank[0];

  // Bank writes of the blended words
  assign write0_enable = stage_valid_q[WRITE0_STAGE];
  assign write0_address = {stage[WRITE0_STAGE].bank[1], stage[WRITE0_STAGE].line};
  assign write0_lane = stage[WRITE0_STAGE].lane;
  assign write0_entry = stage[WRITE0_STAGE].entry;
  assign write0_drain_address = {stage[WRITE0_STAGE].target, stage[WRITE0_STAGE].bank, stage[WRITE0_STAGE].line};
  assign write1_enable = stage_valid_q[WRITE1_STAGE];
  assign write1_address = {stage[WRITE1_STAGE].bank[1], stage[WRITE1_STAGE].line};
  assign write1_lane = stage[WRITE1_STAGE].lane;
  assign write1_entry = stage[WRITE1_STAGE].entry;

  // Decode the bank of each word write a cycle ahead, so that the wide bank muxes select from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_select_q <= '0;
      write1_select_q <= '0;
    end else begin
      write0_select_q[0] <= stage_valid_q[WRITE0_STAGE-1] & ~stage[WRITE0_STAGE-1].bank[0];
      write0_select_q[1] <= stage_valid_q[WRITE0_STAGE-1] & stage[WRITE0_STAGE-1].bank[0];
      write1_select_q[0] <= stage_valid_q[WRITE1_STAGE-1] & ~stage[WRITE1_STAGE-1].bank[0];
      write1_select_q[1] <= stage_valid_q[WRITE1_STAGE-1] & stage[WRITE1_STAGE-1].bank[0];
    end
  end

  assign write0_select = write0_select_q;
  assign write1_select = write1_select_q;

  // Check each queued fill against quads still in flight two cycles ahead. A slot that loads
  // is checked with the incoming line, so that its result is ready in its first cycle.
  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_fill_check
    assign fill_check_line[slot] = fill_slot_load[slot] ? fill_line : fill_slot_line[slot];
  end

  always_comb begin
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      fill_slot_busy[slot] = 1'b0;
      for (int index = 0; index < WRITE1_STAGE - 1; index++) begin
        if (stage_valid_q[index] && {stage[index].bank, stage[index].line} == fill_check_line[slot]) begin
          fill_slot_busy[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot_clear_q <= '0;
    end else begin
      fill_slot_clear_q <= ~fill_slot_busy;
    end
  end

  // Let the two oldest fills compete. The younger one waits while the oldest holds the same line.
  assign fill_eligible = fill_slot_valid & fill_slot_clear_q & (fill_oldest | (fill_second & ~fill_slot_same_line));

  // Find fill words whose bank no quad writes in the next odd cycle
  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_fill_candidate
    assign fill_bank0[slot] = fill_slot_line[slot][7];
    assign fill0_candidate[slot] = fill_eligible[slot] & ~fill_slot_written0[slot]
      & ~(stage_valid_q[WRITE0_STAGE-1] & (stage[WRITE0_STAGE-1].bank[0] == fill_bank0[slot]));
    assign fill1_candidate[slot] = fill_eligible[slot] & ~fill_slot_written1[slot]
      & ~(stage_valid_q[WRITE1_STAGE-1] & (stage[WRITE1_STAGE-1].bank[0] == fill_bank0[slot]));
  end

  // Give each bank pair to the oldest candidate
  assign fill0_pick = fill0_candidate & ((|(fill0_candidate & fill_oldest)) ? fill_oldest : fill_second);
  assign fill1_pick = fill1_candidate & ((|(fill1_candidate & fill_oldest)) ? fill_oldest : fill_second);

  // Schedule in even cycles for the odd cycle that follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill0_source_q <= '0;
      fill1_source_q <= '0;
      fill0_select_q <= '0;
      fill1_select_q <= '0;
    end else begin
      fill0_source_q <= even_q ? fill0_pick : '0;
      fill1_source_q <= even_q ? fill1_pick : '0;
      fill0_select_q[0] <= even_q & |(fill0_pick & ~fill_bank0);
      fill0_select_q[1] <= even_q & |(fill0_pick & fill_bank0);
      fill1_select_q[0] <= even_q & |(fill1_pick & ~fill_bank0);
      fill1_select_q[1] <= even_q & |(fill1_pick & fill_bank0);
    end
  end

  assign fill0_select = fill0_select_q;
  assign fill1_select = fill1_select_q;
  assign fill0_source = fill0_source_q;
  assign fill1_source = fill1_source_q;

  // Hold issue once the oldest fill has been free to write for too long
  assign fill_oldest_valid = |(fill_oldest & fill_slot_valid);
  assign fill_oldest_eligible = |(fill_oldest & fill_slot_valid & fill_slot_clear_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count_q <= '0;
    end else if (!fill_oldest_valid || fill_oldest_done) begin
      guard_count_q <= '0;
    end else if (fill_oldest_eligible && !hold_issue) begin
      guard_count_q <= guard_count_q + 4'd1;
    end
  end

  assign hold_issue = guard_count_q == 4'(GUARD_DELAY);

endmodule
