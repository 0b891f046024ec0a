// Issue scoreboard and fill scheduler

module rop_scoreboard #(
  parameter int LANES = rop_pkg::LANES,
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
  output logic [1:0] fill0_select,
  output logic [1:0] fill1_select,
  output logic fill_done,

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

  logic fill_busy;
  logic fill_busy_q;
  logic fill_steady_q;
  logic fill_eligible;
  logic word0_done_q;
  logic word1_done_q;
  logic fill_write0;
  logic fill_write1;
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

  // Check accepted fills of the head line
  assign fill_conflict = (fill_valid & (fill_line == {head_bank, head_line}))
    | (fill_held_valid & (fill_held_line == {head_bank, head_line}));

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

  // Check the oldest fill against quads still in flight two cycles ahead
  always_comb begin
    fill_busy = 1'b0;
    for (int index = 0; index < WRITE1_STAGE - 1; index++) begin
      if (stage_valid_q[index] && {stage[index].bank, stage[index].line} == fill_line) begin
        fill_busy = 1'b1;
      end
    end
  end

  // Trust the registered check only while the same fill stays at the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q <= 1'b1;
      fill_steady_q <= 1'b0;
    end else begin
      fill_busy_q <= fill_busy;
      fill_steady_q <= fill_valid & ~fill_done;
    end
  end

  assign fill_eligible = fill_valid & fill_steady_q & ~fill_busy_q;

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

  // Schedule fill words in even cycles into banks that no quad writes in the odd cycle that follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill0_select_q <= '0;
      fill1_select_q <= '0;
    end else begin
      fill0_select_q[0] <= even_q & fill_eligible & ~word0_done_q & ~fill_line[7]
        & ~(stage_valid_q[WRITE0_STAGE-1] & ~stage[WRITE0_STAGE-1].bank[0]);
      fill0_select_q[1] <= even_q & fill_eligible & ~word0_done_q & fill_line[7]
        & ~(stage_valid_q[WRITE0_STAGE-1] & stage[WRITE0_STAGE-1].bank[0]);
      fill1_select_q[0] <= even_q & fill_eligible & ~word1_done_q & ~fill_line[7]
        & ~(stage_valid_q[WRITE1_STAGE-1] & ~stage[WRITE1_STAGE-1].bank[0]);
      fill1_select_q[1] <= even_q & fill_eligible & ~word1_done_q & fill_line[7]
        & ~(stage_valid_q[WRITE1_STAGE-1] & stage[WRITE1_STAGE-1].bank[0]);
    end
  end

  assign fill0_select = fill0_select_q;
  assign fill1_select = fill1_select_q;
  assign fill_write0 = |fill0_select_q;
  assign fill_write1 = |fill1_select_q;
  assign fill_done = (word0_done_q | fill_write0) & (word1_done_q | fill_write1);

  // Track the words of the oldest fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_done_q <= 1'b0;
      word1_done_q <= 1'b0;
    end else if (fill_done) begin
      word0_done_q <= 1'b0;
      word1_done_q <= 1'b0;
    end else begin
      word0_done_q <= word0_done_q | fill_write0;
      word1_done_q <= word1_done_q | fill_write1;
    end
  end

  // Hold issue once an eligible fill has waited too long
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count_q <= '0;
    end else if (!fill_valid || fill_done) begin
      guard_count_q <= '0;
    end else if (fill_eligible && !hold_issue) begin
      guard_count_q <= guard_count_q + 4'd1;
    end
  end

  assign hold_issue = guard_count_q == 4'(GUARD_DELAY);

endmodule
