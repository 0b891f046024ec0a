// Ring node and target state testbench

`timescale 1ps / 1ps

module ring_tb;

  import rop_pkg::*;

  typedef target_state_t [7:0] state_set_t;

  localparam int CORE_PERIOD = 888;
  localparam int RING_PERIOD = 4000;
  localparam int DRIVE_DELAY = 100;
  localparam int PUSH_DELAY = 50;
  localparam int COPY_DEADLINE = 5;
  localparam int RELEASE_CYCLES = 4;
  localparam longint IDLE_TIMEOUT = 100_000_000;
  localparam longint RUN_TIMEOUT = 1_000_000_000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_q = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Ports of the two units
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [7:0] ring_out_data;
  logic arm_request;
  logic arm_acknowledge;
  logic [31:0] shadow_token;
  state_set_t shadow_state;
  logic head_valid = 1'b0;
  logic [31:0] head_token = 32'h0;
  logic active_valid;
  logic [31:0] active_token;
  state_set_t active_state;
  logic copy;

  // Run settings
  int core_period = CORE_PERIOD;
  int core_phase = 0;
  int ring_phase = 0;
  bit back_to_back = 1'b0;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int offer_percent = 80;
  int ready_percent = 80;
  int issue_percent = 50;

  // Reference shadow, built from the bytes that the node takes
  logic [7:0] model_bytes [8][13];
  logic [31:0] model_token;
  int model_parse = 0;
  logic [6:0] model_address;
  int model_token_index = 0;

  // Arms in the order that they complete
  logic [31:0] arm_tokens [$];
  state_set_t arm_states [$];
  bit arm_open [$];
  int arm_copies [$];
  int latest_arm = -1;
  int last_copied_arm = -1;
  int withdrawn_arm = -1;
  longint withdraw_deadline = 0;

  // Byte streams and quad queue
  logic [7:0] send_bytes [$];
  bit send_starts [$];
  logic [7:0] forward_bytes [$];
  int forward_arms [$];
  logic [31:0] quad_tokens [$];

  // Expected active state
  bit expected_valid = 1'b0;
  logic [31:0] expected_token;
  state_set_t expected_state;

  // Ring side sampling state
  int ring_cycles = 0;
  int ring_run = 0;
  logic ring_running = 1'b0;
  bit accepted_now = 1'b0;
  logic request_previous = 1'b0;
  logic acknowledge_ring_previous = 1'b0;
  logic acknowledge_sync_previous = 1'b0;
  bit hold_due = 1'b0;
  bit node_held = 1'b0;
  bit node_held_previous = 1'b0;

  // Core side sampling state, with a copy of the request synchronizer
  int core_cycles = 0;
  logic request_stage1 = 1'b0;
  logic request_stage2 = 1'b0;
  int requested_arm = -1;
  int since_core_reset = 0;
  logic core_reset_previous = 1'b1;
  logic acknowledge_previous = 1'b0;
  logic copy_previous = 1'b0;
  int overdue = 0;

  // Counts
  int errors = 0;
  int bytes_taken = 0;
  int bytes_forwarded = 0;
  int head_copies = 0;
  int repeat_copies = 0;
  int late_copies = 0;
  int releases = 0;
  int withdrawals = 0;
  int quads_issued = 0;
  int first_ring_transfers = 0;
  int first_core_heads = 0;
  int ring_resets = 0;
  int core_resets = 0;
  int arm_waits = 0;
  int wait_cycles = 0;
  logic acknowledge_at_reset = 1'b0;

  // Units under test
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
    .rst_n(rst_q),
    .scan_en(scan_en),
    .arm_request(arm_request),
    .arm_acknowledge(arm_acknowledge),
    .shadow_token(shadow_token),
    .shadow_state(shadow_state),
    .head_valid(head_valid),
    .head_token(head_token),
    .active_valid(active_valid),
    .active_token(active_token),
    .active_state(active_state),
    .copy(copy)
  );

  // Register the core reset as the block edge does
  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("ring_tb: %s", message);
  endfunction

  // Reference model
  function automatic state_set_t model_state();
    state_set_t state;
    for (int target = 0; target < 8; target++) begin
      for (int index = 0; index < 8; index++) begin
        state[target].constant_color[8 * index +: 8] = model_bytes[target][index];
      end
      state[target].format = model_bytes[target][8][1:0];
      state[target].blend_enable = model_bytes[target][8][2];
      state[target].bound = model_bytes[target][8][3];
      state[target].write_mask = model_bytes[target][8][7:4];
      state[target].color_src_factor = model_bytes[target][9][4:0];
      state[target].color_op = model_bytes[target][9][7:5];
      state[target].color_dst_factor = model_bytes[target][10][4:0];
      state[target].alpha_src_factor = model_bytes[target][11][4:0];
      state[target].alpha_op = model_bytes[target][11][7:5];
      state[target].alpha_dst_factor = model_bytes[target][12][4:0];
    end
    return state;
  endfunction

  function automatic void model_clear();
    for (int target = 0; target < 8; target++) begin
      for (int offset = 0; offset < 13; offset++) begin
        model_bytes[target][offset] = 8'h00;
      end
    end
    model_token = 32'h0;
    model_parse = 0;
    model_token_index = 0;
  endfunction

  function automatic void model_take(logic [7:0] value);
    if (latest_arm >= 0 && arm_open[latest_arm]) begin
      fail($sformatf("byte %02h taken behind open arm %0d", value, latest_arm));
    end
    forward_bytes.push_back(value);
    forward_arms.push_back(latest_arm);
    bytes_taken++;

    case (model_parse)
      0: begin
        if (value[7]) begin
          model_parse = 2;
          model_token_index = 0;
        end else begin
          model_parse = 1;
          model_address = value[6:0];
        end
      end
      1: begin
        if (model_address[3:0] <= 4'd12) begin
          model_bytes[model_address[6:4]][model_address[3:0]] = value;
        end
        model_parse = 0;
      end
      default: begin
        model_token[8 * model_token_index +: 8] = value;
        model_token_index++;
        if (model_token_index == 4) begin
          model_parse = 0;
          arm_tokens.push_back(model_token);
          arm_states.push_back(model_state());
          arm_open.push_back(1'b1);
          arm_copies.push_back(0);
          latest_arm = arm_open.size() - 1;
        end
      end
    endcase
  endfunction

  // Drop what a ring reset drops, and the rest of a packet cut by it
  function automatic void model_ring_reset();
    model_clear();
    forward_bytes.delete();
    forward_arms.delete();
    if (latest_arm >= 0 && arm_open[latest_arm]) begin
      arm_open[latest_arm] = 1'b0;
      withdrawn_arm = latest_arm;
      withdraw_deadline = $time + 2 * RING_PERIOD;
      withdrawals++;
    end
    while (send_bytes.size() > 0 && !send_starts[0]) begin
      void'(send_bytes.pop_front());
      void'(send_starts.pop_front());
    end
  endfunction

  function automatic void check_forward(logic [7:0] value);
    if (forward_bytes.size() == 0) begin
      fail($sformatf("byte %02h forwarded but never taken", value));
      return;
    end
    if (value !== forward_bytes[0]) begin
      fail($sformatf("byte %02h forwarded where %02h was taken", value, forward_bytes[0]));
    end
    if (forward_arms[0] >= 0 && arm_open[forward_arms[0]]) begin
      fail($sformatf("byte %02h forwarded before arm %0d was copied", value, forward_arms[0]));
    end
    void'(forward_bytes.pop_front());
    void'(forward_arms.pop_front());
    bytes_forwarded++;
  endfunction

  // Ring side: sample the cycle that just ended
  task automatic ring_sample();
    ring_cycles++;
    accepted_now = 1'b0;
    if (ring_cycles > 2) begin
      if (!ring_running) begin
        ring_run = 0;
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
          fail("ring port ready or valid during the ring reset");
        end
      end else begin
        ring_run++;
        if (ring_run == 1 && ring_in_valid === 1'b1) begin
          if (ring_in_ready !== 1'b1) begin
            fail("byte refused in the first cycle after the ring reset");
          end else begin
            first_ring_transfers++;
          end
        end
        if (ring_run == 2 && (shadow_token !== 32'h0 || shadow_state !== '0)) begin
          fail("shadow not cleared by the ring reset");
        end
      end

      if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
        if (send_bytes.size() == 0 || ring_in_data !== send_bytes[0]) begin
          fail("bench lost track of the byte it offered");
        end
        model_take(ring_in_data);
        void'(send_bytes.pop_front());
        void'(send_starts.pop_front());
        accepted_now = 1'b1;
      end

      if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
        check_forward(ring_out_data);
      end

      // Count the ring clocks in which the node held a complete arm's request
      // back because its synchronized acknowledge was still high
      node_held = hold_due && u_ring_node.arm_request === 1'b0;
      if (node_held) begin
        wait_cycles++;
        if (!node_held_previous) begin
          arm_waits++;
        end
      end
      node_held_previous = node_held;

      // Check that the request rose only after both acknowledges had fallen
      if (u_ring_node.arm_request === 1'b1 && request_previous === 1'b0) begin
        if (acknowledge_ring_previous === 1'b1) begin
          fail("arm request raised while the acknowledge was still high");
        end
        if (acknowledge_sync_previous === 1'b1) begin
          fail("arm request raised before the synchronized acknowledge fell");
        end
      end
    end

    if (!ring_rst_n) begin
      model_ring_reset();
    end
    ring_running = ring_rst_n;
    hold_due = u_ring_node.reset_n === 1'b1 && u_ring_node.arm_pending === 1'b1
        && u_ring_node.arm_request === 1'b0 && u_ring_node.acknowledge_sync === 1'b1;
    request_previous = u_ring_node.arm_request;
    acknowledge_ring_previous = arm_acknowledge;
    acknowledge_sync_previous = u_ring_node.acknowledge_sync;
  endtask

  // Ring side: drive the next cycle
  task automatic ring_drive();
    if (ring_in_valid && !accepted_now && send_bytes.size() > 0) begin
      ring_in_data = send_bytes[0];
    end else if (send_bytes.size() > 0 && (!ring_rst_n || random_below(100) < offer_percent)) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_bytes[0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_next());
    end
    ring_out_ready = random_below(100) < ready_percent;
  endtask

  // Core side: sample the cycle that just ended
  task automatic core_sample();
    logic in_reset;
    logic token_repeat;
    logic head_waits;
    logic rule;
    int arm_index;

    core_cycles++;
    in_reset = !rst_q;
    token_repeat = active_valid && shadow_token == active_token;
    head_waits = head_valid && head_token == shadow_token && !(active_valid && head_token == active_token);
    rule = token_repeat || head_waits;

    if (core_cycles > 2) begin
      // Check the active state against the last copied arm
      if (active_valid === 1'b1) begin
        if (!expected_valid) begin
          fail("active state valid without a copy");
        end else if (active_token !== expected_token || active_state !== expected_state) begin
          fail("active state differs from the copied arm");
        end
      end

      // Check the reset cycles and the first cycle after
      if (in_reset) begin
        if (copy !== 1'b0) begin
          fail("copy during the core reset");
        end
        if (core_reset_previous && active_valid !== 1'b0) begin
          fail("active state valid during the core reset");
        end
      end else if (core_reset_previous) begin
        if (active_valid !== 1'b0 || copy !== 1'b0) begin
          fail("active state or copy in the first cycle after the core reset");
        end
        if (head_valid === 1'b1) begin
          first_core_heads++;
        end
      end

      // Check the shadow while the arm is requested, and while the core
      // can still copy it after the request has fallen
      if (arm_request === 1'b1 && latest_arm >= 0 && arm_open[latest_arm]) begin
        requested_arm = latest_arm;
        if (shadow_token !== arm_tokens[latest_arm] || shadow_state !== arm_states[latest_arm]) begin
          fail("shadow changed while its arm was requested");
        end
      end
      if (request_stage2 === 1'b1 && arm_acknowledge === 1'b0 && requested_arm >= 0) begin
        if (shadow_token !== arm_tokens[requested_arm] || shadow_state !== arm_states[requested_arm]) begin
          fail("shadow changed while the core could copy it");
        end
      end

      // Check each copy against the rule and the arm
      if (copy === 1'b1) begin
        arm_index = -1;
        if (rule !== 1'b1) begin
          fail("copy outside the copy rule");
        end
        if (latest_arm >= 0 && arm_open[latest_arm]) begin
          arm_index = latest_arm;
        end else if (withdrawn_arm >= 0 && $time < withdraw_deadline) begin
          arm_index = withdrawn_arm;
          withdrawn_arm = -1;
          late_copies++;
        end else begin
          fail("copy without an open arm");
        end
        if (arm_index >= 0) begin
          if (shadow_token !== arm_tokens[arm_index] || shadow_state !== arm_states[arm_index]) begin
            fail("copied shadow differs from its arm");
          end
          if (arm_index <= last_copied_arm) begin
            fail($sformatf("arm %0d copied after arm %0d", arm_index, last_copied_arm));
          end
          last_copied_arm = arm_index;
          arm_copies[arm_index]++;
          arm_open[arm_index] = 1'b0;
          expected_valid = 1'b1;
          expected_token = arm_tokens[arm_index];
          expected_state = arm_states[arm_index];
          if (token_repeat === 1'b1) begin
            repeat_copies++;
          end else begin
            head_copies++;
          end
        end
      end

      // An acknowledge without a copy is a release by the core reset
      if (arm_acknowledge === 1'b1 && acknowledge_previous === 1'b0 && copy_previous !== 1'b1) begin
        if (since_core_reset > RELEASE_CYCLES) begin
          fail("acknowledge without a copy");
        end else if (latest_arm >= 0 && arm_open[latest_arm]) begin
          arm_open[latest_arm] = 1'b0;
          releases++;
        end
      end

      // Check that a ready copy is not held back
      if (arm_request === 1'b1 && arm_acknowledge === 1'b0 && rule === 1'b1 && since_core_reset > RELEASE_CYCLES
          && latest_arm >= 0 && arm_open[latest_arm]) begin
        overdue++;
        if (overdue == COPY_DEADLINE) begin
          fail("copy overdue");
        end
      end else begin
        overdue = 0;
      end

      // Issue the head quad as the scoreboard would
      if (!in_reset && head_valid === 1'b1 && active_valid === 1'b1 && head_token === active_token
          && copy !== 1'b1 && random_below(100) < issue_percent) begin
        void'(quad_tokens.pop_front());
        quads_issued++;
      end
    end

    if (in_reset) begin
      quad_tokens.delete();
      expected_valid = 1'b0;
      since_core_reset = 0;
      request_stage1 = 1'b0;
      request_stage2 = 1'b0;
    end else begin
      since_core_reset++;
      request_stage2 = request_stage1;
      request_stage1 = arm_request;
    end
    core_reset_previous = in_reset;
    acknowledge_previous = arm_acknowledge;
    copy_previous = copy;
  endtask

  // An empty head often shows the armed token, which must not be copied for it
  task automatic core_drive();
    head_valid = quad_tokens.size() > 0;
    if (quad_tokens.size() > 0) begin
      head_token = quad_tokens[0];
    end else if (latest_arm >= 0 && random_below(2) == 0) begin
      head_token = arm_tokens[latest_arm];
    end else begin
      head_token = random_next();
    end
  endtask

  // Packets
  task automatic queue_write(int target, int offset, int value);
    send_bytes.push_back({1'b0, 3'(target), 4'(offset)});
    send_starts.push_back(1'b1);
    send_bytes.push_back(8'(value));
    send_starts.push_back(1'b0);
  endtask

  task automatic queue_arm(logic [31:0] token);
    logic [6:0] spare_bits;
    spare_bits = random_below(4) == 0 ? 7'(random_next()) : 7'h00;
    send_bytes.push_back({1'b1, spare_bits});
    send_starts.push_back(1'b1);
    for (int index = 0; index < 4; index++) begin
      send_bytes.push_back(token[8 * index +: 8]);
      send_starts.push_back(1'b0);
    end
  endtask

  task automatic queue_random_writes(int count);
    for (int index = 0; index < count; index++) begin
      queue_write(random_below(8), random_below(16), random_below(256));
    end
  endtask

  task automatic push_quads(logic [31:0] token, int count);
    @(posedge clk);
    #(PUSH_DELAY);
    for (int index = 0; index < count; index++) begin
      quad_tokens.push_back(token);
    end
  endtask

  function automatic bit idle();
    return send_bytes.size() == 0 && forward_bytes.size() == 0 && quad_tokens.size() == 0
        && !(latest_arm >= 0 && arm_open[latest_arm]) && arm_request === 1'b0 && arm_acknowledge === 1'b0;
  endfunction

  task automatic wait_idle(string phase);
    longint start;
    start = $time;
    while (!idle()) begin
      @(posedge clk);
      if ($time - start > IDLE_TIMEOUT) begin
        fail($sformatf("%s: no progress, %0d bytes to send, %0d to forward, %0d quads", phase,
                       send_bytes.size(), forward_bytes.size(), quad_tokens.size()));
        $fatal(1, "ring_tb: stopped");
      end
    end
    repeat (3) @(posedge ring_clk);
    $display("ring_tb: %s done at %0t ps: %0d bytes, %0d copies, %0d quads, %0d errors", phase, $time,
             bytes_forwarded, head_copies + repeat_copies, quads_issued, errors);
  endtask

  // Random draws: writes and an arm on the ring, and the draw's quads at the queue head
  task automatic run_draws(string phase, int draws, logic [31:0] first_token);
    logic [31:0] tokens [$];
    tokens.push_back(first_token);
    for (int draw = 1; draw < draws; draw++) begin
      if (random_below(5) == 0) begin
        tokens.push_back(tokens[draw - 1]);
      end else begin
        tokens.push_back(random_next());
      end
    end
    $display("ring_tb: %s, %0d draws, offer %0d%%, ready %0d%%, issue %0d%%", phase, draws, offer_percent,
             ready_percent, issue_percent);

    fork
      begin
        for (int draw = 0; draw < draws; draw++) begin
          queue_random_writes(random_below(7));
          queue_arm(tokens[draw]);
        end
      end
      begin
        for (int draw = 0; draw < draws; draw++) begin
          repeat (random_below(30)) @(posedge clk);
          while (quad_tokens.size() > 8) begin
            @(posedge clk);
          end
          push_quads(tokens[draw], 1 + random_below(6));
        end
      end
    join
    wait_idle(phase);
  endtask

  // Arms back to back behind quads that are all queued first, for a core
  // clock slower than the ring clock. The next arm then completes before the
  // acknowledge of the one before has fallen, and its request must wait.
  task automatic run_back_to_back(string phase, int draws);
    logic [31:0] tokens [$];
    int first_arm;
    int waits_before;
    tokens.push_back(random_next());
    for (int draw = 1; draw < draws; draw++) begin
      if (random_below(5) == 0) begin
        tokens.push_back(tokens[draw - 1]);
      end else begin
        tokens.push_back(random_next());
      end
    end
    $display("ring_tb: %s, %0d draws, offer %0d%%, ready %0d%%, issue %0d%%", phase, draws, offer_percent,
             ready_percent, issue_percent);
    first_arm = arm_tokens.size();
    waits_before = arm_waits;

    // Queue the quads of every draw, then every packet
    @(posedge clk);
    #(PUSH_DELAY);
    for (int draw = 0; draw < draws; draw++) begin
      repeat (1 + random_below(2)) begin
        quad_tokens.push_back(tokens[draw]);
      end
    end
    for (int draw = 0; draw < draws; draw++) begin
      queue_random_writes(random_below(3));
      queue_arm(tokens[draw]);
    end
    wait_idle(phase);

    // Check that each arm took effect once, in the order sent
    if (arm_tokens.size() - first_arm != draws) begin
      fail($sformatf("%s: %0d arms completed where %0d were sent", phase, arm_tokens.size() - first_arm, draws));
    end
    for (int draw = 0; draw < draws && first_arm + draw < arm_tokens.size(); draw++) begin
      if (arm_tokens[first_arm + draw] !== tokens[draw]) begin
        fail($sformatf("%s: arm %0d has token %08h where %08h was sent", phase, draw,
                       arm_tokens[first_arm + draw], tokens[draw]));
      end
      if (arm_copies[first_arm + draw] != 1) begin
        fail($sformatf("%s: arm %0d took effect %0d times", phase, draw, arm_copies[first_arm + draw]));
      end
    end
    $display("ring_tb: %s: %0d of %0d arms waited for the acknowledge to fall", phase, arm_waits - waits_before,
             draws);
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b0;
    repeat (4 + random_below(3)) @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    ring_resets++;
  endtask

  // Ring reset while an arm is requested. With head_races set, the head
  // quad starts to match the arm within a few clocks of the withdrawal, so
  // the copy may or may not beat it.
  task automatic ring_reset_with_arm(string phase, bit head_races);
    logic [31:0] token;
    logic [31:0] active_before;
    logic [31:0] stranger;
    token = random_next();
    active_before = expected_token;
    stranger = random_next();
    $display("ring_tb: %s", phase);

    // Without the race, a quad of another draw waits at the head meanwhile
    if (!head_races) begin
      push_quads(stranger, 1);
    end
    queue_arm(token);
    queue_random_writes(4);
    while (arm_request !== 1'b1) begin
      @(posedge ring_clk);
    end
    repeat (random_below(3)) @(posedge ring_clk);

    if (head_races) begin
      fork
        ring_reset_pulse();
        begin
          while (ring_rst_n !== 1'b0) begin
            @(posedge clk);
          end
          @(posedge ring_clk);
          repeat (random_below(8)) @(posedge clk);
          push_quads(token, 1);
        end
      join
    end else begin
      ring_reset_pulse();
    end

    // Arm again: the active token itself and then the waiting quad's token
    // without the race, else the race token
    queue_write(random_below(8), 8, random_below(256));
    if (head_races) begin
      queue_arm(token);
    end else begin
      queue_arm(active_before);
      queue_arm(stranger);
    end
    wait_idle(phase);
  endtask

  task automatic core_reset_pulse(logic [31:0] next_token);
    @(posedge clk);
    #(DRIVE_DELAY);
    acknowledge_at_reset = arm_acknowledge;
    rst_n = 1'b0;
    repeat (4 + random_below(3)) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    core_resets++;

    // Offer a new head in the first cycle after the reset, then arm it
    push_quads(next_token, 1);
    queue_arm(next_token);
  endtask

  // Core reset while an arm is requested and not copied
  task automatic core_reset_with_open_arm(string phase);
    logic [31:0] token;
    int releases_before;
    token = random_next();
    releases_before = releases;
    $display("ring_tb: %s", phase);

    queue_arm(token);
    queue_random_writes(3);
    while (arm_request !== 1'b1) begin
      @(posedge clk);
    end
    repeat (4 + random_below(4)) @(posedge clk);
    core_reset_pulse(random_next());
    wait_idle(phase);
    if (releases != releases_before + 1) begin
      fail("open arm not released by the core reset");
    end
  endtask

  // Core reset right after a copy, while the acknowledge is high
  task automatic core_reset_with_acknowledge(string phase);
    logic [31:0] token;
    token = random_next();
    $display("ring_tb: %s", phase);

    push_quads(token, 2);
    queue_arm(token);
    queue_random_writes(3);
    while (arm_acknowledge !== 1'b1) begin
      @(posedge clk);
    end
    core_reset_pulse(token);
    if (acknowledge_at_reset !== 1'b1) begin
      fail("acknowledge fell before the core reset");
    end
    wait_idle(phase);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_phase=%d", ring_phase));
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("core_phase=%d", core_phase));
    back_to_back = $test$plusargs("back_to_back");
    random_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (random_state == 0) begin
      random_state = 1;
    end
    model_clear();
    if (back_to_back) begin
      $display("ring_tb: seed %0d, core clock %0d ps at phase %0d ps, ring clock phase %0d ps, arms back to back",
               seed, core_period, core_phase, ring_phase);
    end else begin
      $display("ring_tb: seed %0d, core clock %0d ps at phase %0d ps, ring clock phase %0d ps", seed, core_period,
               core_phase, ring_phase);
    end

    // The ring reset cases rely on a ring clock of more than three core clocks
    if (core_period < 2 || (!back_to_back && 3 * core_period >= RING_PERIOD)) begin
      $fatal(1, "ring_tb: FAIL, core clock of %0d ps needs +back_to_back", core_period);
    end

    fork
      begin
        if (core_phase % core_period != 0) begin
          #(core_phase % core_period);
        end
        forever begin
          #(core_period / 2);
          clk = ~clk;
          #(core_period - core_period / 2);
          clk = ~clk;
        end
      end
      begin
        #(ring_phase % RING_PERIOD + 1);
        forever begin
          #(RING_PERIOD / 2);
          ring_clk = ~ring_clk;
        end
      end
      forever begin
        @(posedge ring_clk);
        ring_sample();
        #(DRIVE_DELAY);
        ring_drive();
      end
      forever begin
        @(posedge clk);
        core_sample();
        #(DRIVE_DELAY);
        core_drive();
      end
      begin
        #(RUN_TIMEOUT);
        $fatal(1, "ring_tb: run timed out");
      end
    join_none

    // Power-up reset of both domains
    repeat (6) @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if ($isunknown({ring_in_ready, ring_out_valid, arm_request, arm_acknowledge, active_valid, copy})) begin
      fail("control output unknown after reset");
    end

    if (back_to_back) begin
      offer_percent = 100;
      ready_percent = 100;
      issue_percent = 100;
      run_back_to_back("back-to-back arms", 40);
      ready_percent = 60;
      run_back_to_back("back-to-back arms with ring_out stalls", 40);
      if (arm_waits == 0) begin
        fail("no arm waited for the acknowledge to fall");
      end
    end else begin
      // The first draw uses token 0, which the active state may hold after reset
      run_draws("traffic", 30, 32'h0);

      // Slow issue keeps quads of the last draw at the head while the next arm waits
      offer_percent = 95;
      ready_percent = 30;
      issue_percent = 5;
      run_draws("traffic with ring_out and issue stalls", 12, random_next());

      offer_percent = 80;
      ready_percent = 80;
      issue_percent = 50;
      ring_reset_with_arm("ring reset with an arm requested", 1'b0);
      ring_reset_with_arm("ring reset as the head matches the arm", 1'b1);
      core_reset_with_open_arm("core reset with an arm requested");
      core_reset_with_acknowledge("core reset with the acknowledge high");
      run_draws("traffic after the resets", 12, random_next());

      // Every case must have been reached
      if (head_copies == 0 || repeat_copies == 0) begin
        fail($sformatf("copy rules not both reached: %0d head, %0d repeat", head_copies, repeat_copies));
      end
      if (withdrawals < 2 || releases < 1) begin
        fail($sformatf("%0d withdrawals and %0d releases", withdrawals, releases));
      end
      if (first_ring_transfers < ring_resets || first_core_heads < core_resets) begin
        fail("a reset was not followed by a transfer in its first cycle");
      end
    end

    $display("ring_tb: %0d bytes taken, %0d forwarded, %0d head copies, %0d repeat copies, %0d late copies",
             bytes_taken, bytes_forwarded, head_copies, repeat_copies, late_copies);
    $display("ring_tb: %0d releases, %0d withdrawals, %0d quads issued, %0d ring and %0d core resets",
             releases, withdrawals, quads_issued, ring_resets, core_resets);
    $display("ring_tb: %0d arms waited for the acknowledge to fall, %0d ring clocks in all", arm_waits, wait_cycles);
    if (errors != 0) begin
      $fatal(1, "ring_tb: FAIL with %0d errors", errors);
    end
    $display("ring_tb: PASS");
    $finish;
  end

endmodule
