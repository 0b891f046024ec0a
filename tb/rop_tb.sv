// Render output merger testbench

`timescale 1ns/1ps

module rop_tb;

  // Case file records
  localparam int DEPS_W = 96;
  localparam int QUAD_W = 656;
  localparam int FILL_W = 368;
  localparam int RING_W = 120;
  localparam int CTRL_W = 120;
  localparam int DRAIN_W = 608;
  localparam int PARAM_WORDS = 32;

  localparam int MAX_QUADS = 8192;
  localparam int MAX_FILLS = 4096;
  localparam int MAX_RING = 8192;
  localparam int MAX_CTRL = 64;
  localparam int MAX_DRAINS = 8192;
  localparam int MAX_GROUPS = 256;

  localparam logic [31:0] CASE_MAGIC = 32'h524F5031;

  // Expected drain flags
  localparam int FLAG_ALT = 0;
  localparam int FLAG_DRAW_START = 1;
  localparam int FLAG_CALIBRATE = 2;
  localparam int FLAG_FILL_PROBE = 3;
  localparam int FLAG_STREAM_PROBE = 4;
  localparam int FLAG_PACED = 5;
  localparam int FLAG_IN_FLIGHT_FILL = 6;
  localparam int FLAG_LATENCY_PAIR = 7;

  // Control kinds
  localparam int CTRL_RESET = 1;
  localparam int CTRL_READY_MODE = 2;

  // Ready modes of the bench's own ready outputs
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_GAP16 = 2;
  localparam int READY_LOW = 3;

  // Quad timing on an idle block with drain_ready high: issue in cycle t, drain output register
  // loaded in t+17, line in flight through t+15
  localparam int ISSUE_TO_DRAIN_CLOCKS = 17;
  localparam int LAST_IN_FLIGHT_CLOCK = 15;

  // Word 1 of a line is read two clocks after issue, and written at most 14 clocks after that
  localparam int WORD1_READ_CLOCK = 2;
  localparam int READ_TO_WRITE_LIMIT = 14;

  localparam int MAX_REPORTED_ERRORS = 12;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [511:0] quad_color = '0;
  logic [47:0] quad_header = '0;

  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [11:0] fill_addr = '0;
  logic [255:0] fill_data = '0;

  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [11:0] drain_addr;
  logic [255:0] drain_data;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = '0;

  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rop dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_color(quad_color),
    .quad_header(quad_header),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [31:0] params [0:PARAM_WORDS-1];
  logic [QUAD_W-1:0] quad_mem [0:MAX_QUADS-1];
  logic [FILL_W-1:0] fill_mem [0:MAX_FILLS-1];
  logic [RING_W-1:0] ring_mem [0:MAX_RING-1];
  logic [CTRL_W-1:0] core_ctrl_mem [0:MAX_CTRL-1];
  logic [CTRL_W-1:0] ring_ctrl_mem [0:MAX_CTRL-1];
  logic [DRAIN_W-1:0] drain_mem [0:MAX_DRAINS-1];

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.888;
  real ring_period_ns = 4.0;

  int quad_count = 0;
  int fill_count = 0;
  int ring_count = 0;
  int core_ctrl_count = 0;
  int ring_ctrl_count = 0;
  int drain_count = 0;
  int figure_id = 0;
  int window_first = 0;
  int window_last = 0;
  int window_blends = 0;
  int watchdog_cycles = 0;
  int tail_cycles = 0;
  int fill_bound = 0;
  int required_milli_blends = 0;
  int latency_pairs = 0;

  // Progress shared by both clock domains
  int quad_next = 0;
  int fill_next = 0;
  int ring_next = 0;
  int drain_index = 0;
  int core_resets_started = 0;
  int core_resets_done = 0;
  int ring_resets_started = 0;
  int ring_resets_done = 0;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit started = 1'b0;
  bit finished = 1'b0;

  // Timestamps in core clocks
  longint quad_time [0:MAX_QUADS-1];
  longint fill_time [0:MAX_FILLS-1];
  longint drain_time [0:MAX_DRAINS-1];
  bit drain_on_time [0:MAX_DRAINS-1];
  byte unsigned group_branch [0:MAX_GROUPS-1];

  // Core domain state
  int quad_wait = 0;
  int fill_wait = 0;
  int core_ctrl_next = 0;
  int core_ctrl_wait = 0;
  int core_reset_left = 0;
  int drain_mode = READY_HIGH;
  int segment = 0;
  bit rst_n_last = 1'b0;
  bit drain_held = 1'b0;
  bit [2:0] drain_ready_history = '0;
  logic [11:0] held_drain_addr = '0;
  logic [255:0] held_drain_data = '0;
  int power_up_cycles = 0;
  int tail_left = -1;
  longint calibrate_latency = -1;
  longint worst_fill_wait = -1;
  longint worst_read_to_write = -1;
  int latency_pairs_measured = 0;
  longint core_release_cycle = -1;
  bit quad_after_reset = 1'b0;
  bit fill_after_reset = 1'b0;

  // Draw switch cost
  longint switch_total = 0;
  longint switch_worst = 0;
  int switch_count = 0;

  // Ring domain state
  int ring_wait = 0;
  int ring_ctrl_next = 0;
  int ring_ctrl_wait = 0;
  int ring_reset_left = 0;
  int ring_out_mode = READY_HIGH;
  bit ring_rst_n_last = 1'b0;
  bit ring_held = 1'b0;
  logic [7:0] held_ring_data = '0;
  int ring_power_up_cycles = 0;
  byte unsigned ring_expect [0:MAX_RING-1];
  int ring_expect_head = 0;
  int ring_expect_tail = 0;
  int ring_forwarded = 0;
  longint ring_release_cycle = -1;
  bit ring_after_reset = 1'b0;

  // Report an error, up to a limit
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED_ERRORS) begin
      $display("BENCH FAIL: test=%s cycle=%0d %s", test_name, cycle, message);
    end
    if (errors == MAX_REPORTED_ERRORS) begin
      $display("BENCH FAIL: test=%s further errors not shown", test_name);
    end
  endtask

  function automatic int resets_started();
    return core_resets_started + ring_resets_started;
  endfunction

  function automatic int resets_done();
    return core_resets_done + ring_resets_done;
  endfunction

  // Check a record's dependencies on the progress counters
  function automatic bit deps_met(input logic [DEPS_W-1:0] deps);
    int reset_level;
    reset_level = deps[88] ? resets_started() : resets_done();
    return quad_next >= int'(deps[31:16])
        && fill_next >= int'(deps[47:32])
        && drain_index >= int'(deps[63:48])
        && ring_next >= int'(deps[79:64])
        && reset_level >= int'(deps[87:80]);
  endfunction

  function automatic int gap_of(input logic [DEPS_W-1:0] deps);
    return int'(deps[15:0]);
  endfunction

  function automatic bit ready_for_mode(input int mode, input longint count);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return 1'(($urandom & 32'h1) != 0);
      READY_GAP16: return 1'(count % 16 != 15);
      default: return 1'b0;
    endcase
  endfunction

  function automatic string pixel_text(input logic [255:0] line);
    return $sformatf("%016h_%016h_%016h_%016h", line[255:192], line[191:128], line[127:64], line[63:0]);
  endfunction

  // Read the case
  initial begin
    string path;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    void'($urandom(seed));
    for (int index = 0; index < PARAM_WORDS; index++) params[index] = '0;
    path = {"tests/cases/", test_name, "/"};
    $readmemh({path, "params.hex"}, params);
    if (params[0] !== CASE_MAGIC) begin
      $display("BENCH FAIL: test=%s no case in %s", test_name, path);
      $finish;
    end
    quad_count = params[1];
    fill_count = params[2];
    ring_count = params[3];
    core_ctrl_count = params[4];
    ring_ctrl_count = params[5];
    drain_count = params[6];
    figure_id = params[7];
    window_first = params[8];
    window_last = params[9];
    window_blends = params[10];
    watchdog_cycles = params[13];
    tail_cycles = params[14];
    fill_bound = params[15];
    required_milli_blends = params[16];
    latency_pairs = params[17];
    drain_mode = int'(params[11]);
    ring_out_mode = int'(params[12]);
    if (quad_count > 0) $readmemh({path, "quads.hex"}, quad_mem, 0, quad_count - 1);
    if (fill_count > 0) $readmemh({path, "fills.hex"}, fill_mem, 0, fill_count - 1);
    if (ring_count > 0) $readmemh({path, "ring.hex"}, ring_mem, 0, ring_count - 1);
    if (core_ctrl_count > 0) $readmemh({path, "core_control.hex"}, core_ctrl_mem, 0, core_ctrl_count - 1);
    if (ring_ctrl_count > 0) $readmemh({path, "ring_control.hex"}, ring_ctrl_mem, 0, ring_ctrl_count - 1);
    if (drain_count > 0) $readmemh({path, "drains.hex"}, drain_mem, 0, drain_count - 1);
    for (int index = 0; index < MAX_GROUPS; index++) group_branch[index] = 0;
    $display("[bench] test=%s seed=%0d clk=%0.3f ns ring_clk=%0.3f ns", test_name, seed, period_ns, ring_period_ns);
    $display("[bench] %0d quads, %0d fills, %0d ring bytes, %0d expected drains",
             quad_count, fill_count, ring_count, drain_count);
    started = 1'b1;
  end

  // Clocks
  initial begin
    wait (started);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Start the ring clock at a phase that follows the seed, so runs meet the crossings at other points
  initial begin
    wait (started);
    #(0.37 + 0.29 * real'(seed % 13));
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  function automatic bit all_done();
    return quad_next >= quad_count && fill_next >= fill_count && ring_next >= ring_count
        && core_ctrl_next >= core_ctrl_count && ring_ctrl_next >= ring_ctrl_count
        && drain_index >= drain_count && ring_expect_head == ring_expect_tail
        && core_reset_left == 0 && ring_reset_left == 0 && rst_n && ring_rst_n
        && !quad_valid && !fill_valid && !ring_in_valid;
  endfunction

  // Check one drain against the expected sequence
  task automatic check_drain();
    logic [DRAIN_W-1:0] expect_rec;
    logic [11:0] expect_addr;
    logic [255:0] expect_data;
    logic [255:0] alternate_data;
    int group;
    int quad_index;
    bit match_first;
    bit match_second;
    if (drain_index >= drain_count) begin
      fail($sformatf("drain beyond the expected %0d: addr=%03h data=%s", drain_count, drain_addr,
                     pixel_text(drain_data)));
      return;
    end
    expect_rec = drain_mem[drain_index];
    expect_addr = expect_rec[11:0];
    expect_data = expect_rec[351:96];
    alternate_data = expect_rec[607:352];
    group = int'(expect_rec[31:24]);
    quad_index = int'(expect_rec[47:32]);
    if (drain_addr !== expect_addr) begin
      fail($sformatf("drain %0d (quad %0d): addr %03h, expected %03h", drain_index, quad_index,
                     drain_addr, expect_addr));
    end
    if (expect_rec[16 + FLAG_ALT]) begin
      match_first = drain_data === expect_data;
      match_second = drain_data === alternate_data;
      if (!match_first && !match_second) begin
        fail($sformatf("drain %0d (quad %0d, addr %03h): data %s, expected %s or %s", drain_index,
                       quad_index, drain_addr, pixel_text(drain_data), pixel_text(expect_data),
                       pixel_text(alternate_data)));
      end else if (match_first != match_second) begin
        if (group_branch[group] == 0) begin
          group_branch[group] = match_first ? 1 : 2;
          if (match_first) $display("[bench] fill race %0d: fill taken before the quad issued", group);
          else $display("[bench] fill race %0d: fill taken after the quad issued", group);
        end else if (group_branch[group] != (match_first ? 1 : 2)) begin
          fail($sformatf("drain %0d (quad %0d, addr %03h): fill order differs from drain earlier in group %0d",
                         drain_index, quad_index, drain_addr, group));
        end
      end
    end else if (drain_data !== expect_data) begin
      fail($sformatf("drain %0d (quad %0d, addr %03h): data %s, expected %s", drain_index, quad_index,
                     drain_addr, pixel_text(drain_data), pixel_text(expect_data)));
    end
    drain_time[drain_index] = cycle;
    drain_on_time[drain_index] = &drain_ready_history;
    if (expect_rec[16 + FLAG_CALIBRATE]) begin
      calibrate_latency = cycle - quad_time[quad_index];
      $display("[bench] quad %0d: accept to drain %0d clocks on an idle block", quad_index, calibrate_latency);
    end
    if (expect_rec[16 + FLAG_FILL_PROBE]) begin
      check_fill_probe(int'(expect_rec[79:64]), quad_index);
    end
    if (expect_rec[16 + FLAG_STREAM_PROBE]) begin
      check_stream_probe(int'(expect_rec[79:64]), quad_index);
    end
    if (expect_rec[16 + FLAG_IN_FLIGHT_FILL]) begin
      check_in_flight_fill(int'(expect_rec[79:64]), quad_index);
    end
    if (expect_rec[16 + FLAG_LATENCY_PAIR]) begin
      check_latency_pair(quad_index);
    end
    if (expect_rec[16 + FLAG_PACED] && drain_index > 0 && cycle - drain_time[drain_index - 1] > 2) begin
      fail($sformatf("quad %0d drained %0d clocks after the drain before it, in a stream that must run at the full rate",
                     quad_index, cycle - drain_time[drain_index - 1]));
    end
    if (expect_rec[16 + FLAG_DRAW_START] && drain_index > 0) begin
      longint cost;
      cost = cycle - drain_time[drain_index - 1] - 2;
      if (cost < 0) cost = 0;
      switch_total += cost;
      switch_count++;
      $display("[bench] draw switch at drain %0d costs %0d clocks", drain_index, cost);
      if (cost > switch_worst) switch_worst = cost;
    end
    drain_index++;
    if (drain_index % 500 == 0) begin
      $display("[bench] %0d of %0d drains checked at cycle %0d", drain_index, drain_count, cycle);
    end
  endtask

  // Bound the time that a fill holds the next quad of its line on an idle block
  task automatic check_fill_probe(input int fill_index, input int quad_index);
    longint waited;
    if (calibrate_latency < 0) begin
      fail("fill probe without a calibrated quad latency");
      return;
    end
    waited = cycle - fill_time[fill_index] - calibrate_latency;
    if (waited > worst_fill_wait) worst_fill_wait = waited;
    $display("[bench] fill %0d: quad %0d of its line drained %0d clocks after the fill, %0d over an idle quad",
             fill_index, quad_index, cycle - fill_time[fill_index], waited);
    if (waited > longint'(fill_bound)) begin
      fail($sformatf("fill %0d held quad %0d for %0d clocks, bound %0d", fill_index, quad_index, waited,
                     fill_bound));
    end
  endtask

  // A fill taken long before must not stall a quad of its line in a full-rate stream
  task automatic check_stream_probe(input int fill_index, input int quad_index);
    longint spacing;
    spacing = cycle - drain_time[drain_index - 1];
    $display("[bench] fill %0d: quad %0d of its line drained %0d clocks after the fill and %0d after the drain before it",
             fill_index, quad_index, cycle - fill_time[fill_index], spacing);
    if (spacing > 2) begin
      fail($sformatf("quad %0d waited %0d clocks for fill %0d, taken %0d clocks earlier under a full-rate stream",
                     quad_index, spacing - 2, fill_index, drain_time[drain_index - 1] - fill_time[fill_index]));
    end
  endtask

  // Check that the fill met its quad in flight. A change of issue timing could otherwise move
  // the fill out of the window that the case is for, while its drains still match.
  task automatic check_in_flight_fill(input int fill_index, input int quad_index);
    longint issued;
    longint lead;
    if (!drain_on_time[drain_index]) begin
      fail($sformatf("quad %0d drained after drain_ready was low, so its issue clock is not known", quad_index));
      return;
    end
    if (fill_index >= fill_next) begin
      fail($sformatf("fill %0d not taken before quad %0d of its line drained", fill_index, quad_index));
      return;
    end
    issued = cycle - ISSUE_TO_DRAIN_CLOCKS;
    lead = fill_time[fill_index] - issued;
    $display("[bench] fill %0d: taken %0d clocks after quad %0d of its line issued", fill_index, lead, quad_index);
    if (lead < 1 || lead > LAST_IN_FLIGHT_CLOCK) begin
      fail($sformatf("fill %0d taken %0d clocks after quad %0d issued, outside clocks 1 to %0d of its flight",
                     fill_index, lead, quad_index, LAST_IN_FLIGHT_CLOCK));
    end
  endtask

  // Infer the read-to-write latency from two quads in a row to one line on an idle block. The second
  // issues in the cycle after the first one's word-1 write, and both drain at the same offset after issue.
  task automatic check_latency_pair(input int quad_index);
    longint spacing;
    longint latency;
    if (drain_index == 0 || drain_mem[drain_index - 1][11:0] !== drain_mem[drain_index][11:0]) begin
      fail($sformatf("quad %0d of a latency pair does not follow a quad of its line", quad_index));
      return;
    end
    if (!drain_on_time[drain_index - 1] || !drain_on_time[drain_index]) begin
      fail($sformatf("quad %0d of a latency pair drained after drain_ready was low", quad_index));
      return;
    end
    spacing = cycle - drain_time[drain_index - 1];
    latency = spacing - WORD1_READ_CLOCK - 1;
    latency_pairs_measured++;
    if (latency > worst_read_to_write) worst_read_to_write = latency;
    $display("[bench] quad %0d: drained %0d clocks after the quad before it on line %03h, read to write %0d clocks",
             quad_index, spacing, drain_addr, latency);
    if (latency > longint'(READ_TO_WRITE_LIMIT)) begin
      fail($sformatf("quad %0d drained %0d clocks after the quad before it on its line, so a word is written %0d clocks after its read, limit %0d",
                     quad_index, spacing, latency, READ_TO_WRITE_LIMIT));
    end
  endtask

  // Show where a stream that misses the full rate loses clocks
  task automatic print_drain_spacing(input int first, input int last);
    int spacing_count [longint];
    for (int index = first; index < last; index++) begin
      longint spacing;
      spacing = drain_time[index + 1] - drain_time[index];
      if (spacing_count.exists(spacing)) spacing_count[spacing]++;
      else spacing_count[spacing] = 1;
    end
    foreach (spacing_count[spacing]) begin
      $display("[bench] window: %0d drains follow the one before by %0d clocks", spacing_count[spacing], spacing);
    end
  endtask

  task automatic print_figures();
    longint cycles_used;
    real rate;
    string name;
    if (figure_id != 0) begin
      int first;
      int last;
      first = window_first;
      last = window_last;
      while (first < last && !drain_on_time[first]) first++;
      while (last > first && !drain_on_time[last]) last--;
      cycles_used = drain_time[last] - drain_time[first];
      case (figure_id)
        1: name = "blends_per_clock";
        2: name = "one_bank_blends_per_clock";
        3: name = "backpressure_blends_per_clock";
        4: name = "fill_stream_blends_per_clock";
        5: name = "partial_blends_per_clock";
        default: name = "unknown_blends_per_clock";
      endcase
      if (cycles_used <= 0) begin
        fail("empty measurement window");
      end else begin
        int blends;
        blends = window_blends * (last - first) / (window_last - window_first);
        rate = real'(blends) / real'(cycles_used);
        $display("[bench] window: drains %0d to %0d, %0d blends in %0d clocks", first, last, blends, cycles_used);
        $display("FIGURE window_start_ns %0.1f", real'(drain_time[first]) * period_ns);
        $display("FIGURE window_end_ns %0.1f", real'(drain_time[last]) * period_ns);
        $display("FIGURE %s %0.4f", name, rate);
        if (rate * 1000.0 < real'(required_milli_blends)) begin
          fail($sformatf("%s is %0.4f, below the required rate of %0.1f", name, rate, real'(required_milli_blends) / 1000.0));
          print_drain_spacing(first, last);
        end
      end
    end
    if (switch_count > 0) begin
      $display("[bench] %0d draw switches", switch_count);
      $display("FIGURE draw_switch_clocks %0.2f", real'(switch_total) / real'(switch_count));
      $display("FIGURE draw_switch_worst_clocks %0d", switch_worst);
    end
    if (worst_fill_wait >= 0) begin
      $display("FIGURE fill_wait_worst_clocks %0d", worst_fill_wait);
    end
    if (latency_pairs_measured != latency_pairs) begin
      fail($sformatf("%0d of %0d latency pairs measured", latency_pairs_measured, latency_pairs));
    end else if (latency_pairs > 0) begin
      $display("FIGURE read_to_write_worst_clocks %0d", worst_read_to_write);
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Core clock domain
  always @(posedge clk) begin
    bit in_reset;
    bit reset_held;
    logic [QUAD_W-1:0] quad_rec;
    logic [FILL_W-1:0] fill_rec;
    logic [CTRL_W-1:0] ctrl_rec;

    cycle <= cycle + 1;
    in_reset = !rst_n;
    reset_held = !rst_n && !rst_n_last && cycle > 0;

    // Check outputs for unknowns and for transfers during reset
    if (rst_n && rst_n_last) begin
      if ($isunknown({quad_ready, fill_ready, drain_valid})) fail("unknown handshake output on the core clock");
      if (drain_valid && $isunknown({drain_addr, drain_data})) fail("unknown drain address or data");
    end
    if (reset_held) begin
      if (quad_ready === 1'b1) fail("quad_ready high during core reset");
      if (fill_ready === 1'b1) fail("fill_ready high during core reset");
      if (drain_valid === 1'b1) fail("drain_valid high during core reset");
    end

    // Check that a stalled drain holds its line
    if (drain_held && !reset_held && rst_n) begin
      if (drain_valid !== 1'b1) fail("drain_valid fell before its transfer");
      else if (drain_addr !== held_drain_addr || drain_data !== held_drain_data) fail("drain changed before its transfer");
    end

    // Take the transfers of this edge
    if (quad_valid && quad_ready === 1'b1 && !reset_held) begin
      quad_time[quad_next] = cycle;
      if (quad_after_reset) begin
        $display("[bench] quad %0d taken %0d clocks after the core reset ended", quad_next, cycle - core_release_cycle);
        quad_after_reset = 1'b0;
      end
      quad_next++;
      quad_valid <= 1'b0;
      quad_wait = 0;
    end
    if (fill_valid && fill_ready === 1'b1 && !reset_held) begin
      fill_time[fill_next] = cycle;
      if (fill_after_reset) begin
        $display("[bench] fill %0d taken %0d clocks after the core reset ended", fill_next, cycle - core_release_cycle);
        fill_after_reset = 1'b0;
      end
      fill_next++;
      fill_valid <= 1'b0;
      fill_wait = 0;
    end
    if (drain_valid === 1'b1 && drain_ready && !reset_held) begin
      check_drain();
      drain_held = 1'b0;
    end else if (drain_valid === 1'b1 && !drain_ready && rst_n) begin
      drain_held = 1'b1;
      held_drain_addr = drain_addr;
      held_drain_data = drain_data;
    end else begin
      drain_held = 1'b0;
    end

    drain_ready_history = {drain_ready_history[1:0], drain_ready};

    // Drop the drains of quads that a core reset discards
    if (in_reset && rst_n_last) begin
      int skipped;
      skipped = 0;
      while (drain_index < drain_count && int'(drain_mem[drain_index][63:48]) <= segment) begin
        drain_index++;
        skipped++;
      end
      segment++;
      $display("[bench] core reset at cycle %0d: %0d drains were still open and are dropped", cycle, skipped);
    end
    rst_n_last = rst_n;

    // Power-up reset
    if (power_up_cycles < 8) begin
      power_up_cycles++;
      if (power_up_cycles == 8) begin
        rst_n <= 1'b1;
        $display("[bench] core reset released at cycle %0d", cycle);
      end
    end

    // Run core controls
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
        core_resets_done++;
        core_release_cycle = cycle + 1;
        quad_after_reset = quad_valid || quad_next < quad_count;
        fill_after_reset = fill_valid || fill_next < fill_count;
      end
    end else if (power_up_cycles >= 8 && core_ctrl_next < core_ctrl_count) begin
      ctrl_rec = core_ctrl_mem[core_ctrl_next];
      if (deps_met(ctrl_rec[DEPS_W-1:0])) begin
        if (core_ctrl_wait < gap_of(ctrl_rec[DEPS_W-1:0])) begin
          core_ctrl_wait++;
        end else begin
          core_ctrl_wait = 0;
          core_ctrl_next++;
          case (int'(ctrl_rec[103:96]))
            CTRL_RESET: begin
              rst_n <= 1'b0;
              core_reset_left = int'(ctrl_rec[119:104]);
              core_resets_started++;
              $display("[bench] core reset for %0d clocks from cycle %0d", core_reset_left, cycle + 1);
            end
            CTRL_READY_MODE: begin
              drain_mode = int'(ctrl_rec[119:104]);
              $display("[bench] drain_ready mode %0d from cycle %0d", drain_mode, cycle + 1);
            end
            default: fail("unknown core control");
          endcase
        end
      end
    end

    // Offer the next quad
    if (!quad_valid || (quad_ready === 1'b1 && !reset_held)) begin
      if (quad_next < quad_count && power_up_cycles >= 8) begin
        quad_rec = quad_mem[quad_next];
        if (deps_met(quad_rec[DEPS_W-1:0])) begin
          if (quad_wait < gap_of(quad_rec[DEPS_W-1:0])) begin
            quad_wait++;
            quad_valid <= 1'b0;
          end else begin
            quad_valid <= 1'b1;
            quad_header <= quad_rec[143:96];
            quad_color <= quad_rec[655:144];
          end
        end else begin
          quad_valid <= 1'b0;
        end
      end
    end

    // Offer the next fill
    if (!fill_valid || (fill_ready === 1'b1 && !reset_held)) begin
      if (fill_next < fill_count && power_up_cycles >= 8) begin
        fill_rec = fill_mem[fill_next];
        if (deps_met(fill_rec[DEPS_W-1:0])) begin
          if (fill_wait < gap_of(fill_rec[DEPS_W-1:0])) begin
            fill_wait++;
            fill_valid <= 1'b0;
          end else begin
            fill_valid <= 1'b1;
            fill_addr <= fill_rec[107:96];
            fill_data <= fill_rec[367:112];
          end
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end

    // Drive drain_ready
    drain_ready <= ready_for_mode(drain_mode, cycle + 1);

    // Finish or time out
    if (!finished) begin
      if (tail_left < 0 && all_done()) begin
        tail_left = tail_cycles;
        $display("[bench] all transfers done at cycle %0d, %0d quiet clocks follow", cycle, tail_cycles);
      end else if (tail_left > 0) begin
        tail_left--;
      end else if (tail_left == 0) begin
        finished = 1'b1;
        print_figures();
        if (ring_forwarded != ring_next) fail($sformatf("%0d ring bytes taken, %0d forwarded", ring_next, ring_forwarded));
        if (errors == 0) begin
          $display("[bench] test=%s passed: %0d quads, %0d fills, %0d drains, %0d ring bytes",
                   test_name, quad_next, fill_next, drain_index, ring_next);
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: test=%s %0d errors", test_name, errors);
        end
        $finish;
      end
      if (cycle >= longint'(watchdog_cycles)) begin
        finished = 1'b1;
        fail($sformatf("watchdog: quads %0d/%0d, fills %0d/%0d, drains %0d/%0d, ring %0d/%0d, controls %0d/%0d %0d/%0d",
                       quad_next, quad_count, fill_next, fill_count, drain_index, drain_count, ring_next,
                       ring_count, core_ctrl_next, core_ctrl_count, ring_ctrl_next, ring_ctrl_count));
        $display("BENCH FAIL: test=%s %0d errors", test_name, errors);
        $finish;
      end
      if (errors >= MAX_REPORTED_ERRORS) begin
        finished = 1'b1;
        $display("BENCH FAIL: test=%s stopped after %0d errors", test_name, errors);
        $finish;
      end
    end
  end

  // Ring clock domain
  always @(posedge ring_clk) begin
    bit in_reset;
    bit reset_held;
    int held_quad;
    logic [RING_W-1:0] ring_rec;
    logic [CTRL_W-1:0] ctrl_rec;

    ring_cycle <= ring_cycle + 1;
    in_reset = !ring_rst_n;
    reset_held = !ring_rst_n && !ring_rst_n_last && ring_cycle > 0;

    // Check outputs for unknowns and for transfers during reset
    if (ring_rst_n && ring_rst_n_last) begin
      if ($isunknown({ring_in_ready, ring_out_valid})) fail("unknown handshake output on the ring clock");
      if (ring_out_valid && $isunknown(ring_out_data)) fail("unknown ring_out_data");
    end
    if (reset_held) begin
      if (ring_in_ready === 1'b1) fail("ring_in_ready high during ring reset");
      if (ring_out_valid === 1'b1) fail("ring_out_valid high during ring reset");
    end

    // Check that a stalled ring byte holds
    if (ring_held && !reset_held && ring_rst_n) begin
      if (ring_out_valid !== 1'b1) fail("ring_out_valid fell before its transfer");
      else if (ring_out_data !== held_ring_data) fail("ring_out_data changed before its transfer");
    end

    // Take the transfers of this edge
    if (ring_in_valid && ring_in_ready === 1'b1 && !reset_held) begin
      held_quad = int'(ring_mem[ring_next][119:104]);
      if (held_quad > 0 && quad_next < held_quad) begin
        fail($sformatf("ring byte %0d taken while an arm waits for quad %0d, which is not offered yet, so the core cannot have copied",
                       ring_next, held_quad - 1));
      end
      ring_expect[ring_expect_tail % MAX_RING] = ring_in_data;
      ring_expect_tail++;
      if (ring_after_reset) begin
        $display("[bench] ring byte %0d taken %0d ring clocks after the ring reset ended", ring_next,
                 ring_cycle - ring_release_cycle);
        ring_after_reset = 1'b0;
      end
      ring_next++;
      ring_in_valid <= 1'b0;
      ring_wait = 0;
    end
    if (ring_out_valid === 1'b1 && ring_out_ready && !reset_held) begin
      if (ring_expect_head == ring_expect_tail) begin
        fail($sformatf("ring_out byte %02h with nothing to forward", ring_out_data));
      end else begin
        if (ring_out_data !== ring_expect[ring_expect_head % MAX_RING]) begin
          fail($sformatf("ring_out byte %0d is %02h, expected %02h", ring_forwarded, ring_out_data,
                         ring_expect[ring_expect_head % MAX_RING]));
        end
        ring_expect_head++;
      end
      ring_forwarded++;
      ring_held = 1'b0;
    end else if (ring_out_valid === 1'b1 && !ring_out_ready && ring_rst_n) begin
      ring_held = 1'b1;
      held_ring_data = ring_out_data;
    end else begin
      ring_held = 1'b0;
    end

    // Drop the bytes that a ring reset discards
    if (in_reset && ring_rst_n_last) begin
      $display("[bench] ring reset at ring cycle %0d: %0d bytes held in the node are dropped", ring_cycle,
               ring_expect_tail - ring_expect_head);
      ring_forwarded += ring_expect_tail - ring_expect_head;
      ring_expect_head = ring_expect_tail;
    end
    ring_rst_n_last = ring_rst_n;

    // Power-up reset
    if (ring_power_up_cycles < 6) begin
      ring_power_up_cycles++;
      if (ring_power_up_cycles == 6) ring_rst_n <= 1'b1;
    end

    // Run ring controls
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        ring_resets_done++;
        ring_release_cycle = ring_cycle + 1;
        ring_after_reset = ring_in_valid || ring_next < ring_count;
      end
    end else if (ring_power_up_cycles >= 6 && ring_ctrl_next < ring_ctrl_count) begin
      ctrl_rec = ring_ctrl_mem[ring_ctrl_next];
      if (deps_met(ctrl_rec[DEPS_W-1:0])) begin
        if (ring_ctrl_wait < gap_of(ctrl_rec[DEPS_W-1:0])) begin
          ring_ctrl_wait++;
        end else begin
          ring_ctrl_wait = 0;
          ring_ctrl_next++;
          case (int'(ctrl_rec[103:96]))
            CTRL_RESET: begin
              ring_rst_n <= 1'b0;
              ring_reset_left = int'(ctrl_rec[119:104]);
              ring_resets_started++;
              $display("[bench] ring reset for %0d ring clocks from ring cycle %0d", ring_reset_left, ring_cycle + 1);
            end
            CTRL_READY_MODE: begin
              ring_out_mode = int'(ctrl_rec[119:104]);
              $display("[bench] ring_out_ready mode %0d from ring cycle %0d", ring_out_mode, ring_cycle + 1);
            end
            default: fail("unknown ring control");
          endcase
        end
      end
    end

    // Offer the next ring byte
    if (!ring_in_valid || (ring_in_ready === 1'b1 && !reset_held)) begin
      if (ring_next < ring_count && ring_power_up_cycles >= 6) begin
        ring_rec = ring_mem[ring_next];
        if (deps_met(ring_rec[DEPS_W-1:0])) begin
          if (ring_wait < gap_of(ring_rec[DEPS_W-1:0])) begin
            ring_wait++;
            ring_in_valid <= 1'b0;
          end else begin
            ring_in_valid <= 1'b1;
            ring_in_data <= ring_rec[103:96];
          end
        end else begin
          ring_in_valid <= 1'b0;
        end
      end
    end

    // Drive ring_out_ready
    ring_out_ready <= ready_for_mode(ring_out_mode, ring_cycle + 1);
  end

endmodule
