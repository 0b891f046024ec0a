// Control unit testbench

`timescale 1ns/1ps

module rop_control_tb;

  import rop_pkg::*;

  parameter int LANES = 2;

  typedef struct {
    logic [47:0] header;
    logic [511:0] color;
  } quad_t;

  typedef struct {
    logic [11:0] address;
    logic [255:0] data;
    bit known;
  } drain_t;

  typedef struct {
    logic [11:0] address;
    logic [255:0] data;
  } fill_t;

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
  logic ring_out_ready = 1'b1;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Model state
  logic [255:0] cache [512];
  bit line_known [512];
  quad_t accepted [$];
  drain_t expected [$];
  target_state_t [7:0] shadow;
  target_state_t [7:0] draw_state [int];
  int fill_taken_cycle [$];
  int fill_lines [$];

  // Stimulus queues
  quad_t quads_to_send [$];
  fill_t fills_to_send [$];
  logic [7:0] ring_to_send [$];
  int drain_ready_percent = 100;

  // Counters
  int cycle = 0;
  int reset_cycles = 0;
  int errors = 0;
  int issues = 0;
  int drops = 0;
  int drains = 0;
  int fills_written = 0;
  int longest_fill_wait = 0;

  always #0.444 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  rop #(
    .LANES(LANES)
  ) dut (
    .*
  );

  function automatic void fail(string message);
    errors++;
    $display("[control] ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "[control] too many errors");
    end
  endfunction

  // Blending is off and every target is RGBA16 float with all channels written,
  // so a covered pixel takes source 0 with any NaN made canonical.
  function automatic logic [255:0] blended_line(quad_t quad, logic [255:0] line);
    logic [255:0] result;
    logic [15:0] channel;
    result = line;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (quad.header[HDR_COVERAGE_LSB + pixel]) begin
        for (int component = 0; component < 4; component++) begin
          channel = quad.color[64*pixel + 16*component +: 16];
          if (channel[14:10] == 5'h1f && channel[9:0] != 10'h0) begin
            channel = FP16_NAN;
          end
          result[64*pixel + 16*component +: 16] = channel;
        end
      end
    end
    return result;
  endfunction

  // Follow the design's pops in acceptance order
  function automatic void model_pop();
    quad_t quad;
    logic [2:0] target;
    logic [8:0] line;
    int token;
    bit bound;
    drain_t drain;

    if (accepted.size() == 0) begin
      fail("pop with no accepted quad");
      return;
    end
    quad = accepted.pop_front();
    if (quad.header !== dut.head_header) begin
      fail($sformatf("head header %h, expected %h", dut.head_header, quad.header));
    end
    target = quad.header[HDR_TARGET_LSB +: 3];
    line = {quad.header[HDR_BANK_LSB +: 2], quad.header[HDR_LINE_LSB +: 7]};
    token = int'(quad.header[HDR_TOKEN_LSB +: 32]);
    if (!draw_state.exists(token)) begin
      fail($sformatf("pop of token %0d, which was never armed", token));
      return;
    end
    bound = draw_state[token][target].bound;

    if (dut.head_issue !== 1'b1) begin
      drops++;
      if (bound && quad.header[HDR_COVERAGE_LSB +: 4] != 4'b0) begin
        fail("a bound and covered quad was dropped");
      end
      return;
    end
    issues++;
    if (!bound || quad.header[HDR_COVERAGE_LSB +: 4] == 4'b0) begin
      fail("a quad that should drop was issued");
    end
    drain.address = {target, line};
    drain.data = blended_line(quad, cache[line]);
    drain.known = line_known[line];
    expected.push_back(drain);
    cache[line] = drain.data;
  endfunction

  // Forget everything that a core reset discards
  function automatic void model_core_reset();
    foreach (expected[index]) begin
      line_known[expected[index].address[8:0]] = 1'b0;
    end
    foreach (fill_lines[index]) begin
      line_known[fill_lines[index]] = 1'b0;
    end
    expected.delete();
    accepted.delete();
    fill_taken_cycle.delete();
    fill_lines.delete();
  endfunction

  // Check the ports in the middle of each cycle
  always @(negedge clk) begin
    cycle++;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles == 2) begin
      model_core_reset();
    end
    if (reset_cycles > 1 && (quad_ready !== 1'b0 || fill_ready !== 1'b0 || drain_valid !== 1'b0)) begin
      fail("a port is ready or valid in the second cycle of a core reset");
    end
    if (rst_n && ^{quad_ready, fill_ready, drain_valid, ring_in_ready, ring_out_valid} === 1'bx) begin
      fail("a control output is unknown");
    end

    // Apply a pop before a fill taken in the same cycle
    if (dut.head_pop === 1'b1 && dut.rst_n_q === 1'b1) begin
      model_pop();
    end

    if (fill_valid && fill_ready) begin
      cache[fill_addr[8:0]] = fill_data;
      line_known[fill_addr[8:0]] = 1'b1;
      fill_taken_cycle.push_back(cycle);
      fill_lines.push_back(int'(fill_addr[8:0]));
    end

    // Retire the fills that leave the queue, oldest first, up to two a cycle
    if (dut.rst_n_q === 1'b1) begin
      int leaving;
      leaving = (dut.u_fill_queue.pop_oldest === 1'b1) + (dut.u_fill_queue.pop_second === 1'b1);
      for (int index = 0; index < leaving; index++) begin
        int wait_cycles;
        if (fill_taken_cycle.size() == 0) begin
          fail("a fill left the queue with none accepted");
          break;
        end
        wait_cycles = cycle - fill_taken_cycle.pop_front();
        void'(fill_lines.pop_front());
        fills_written++;
        if (wait_cycles > longest_fill_wait) begin
          longest_fill_wait = wait_cycles;
        end
        if (wait_cycles > 48) begin
          fail($sformatf("a fill was written %0d cycles after its handshake", wait_cycles));
        end
      end
    end

    if (quad_valid && quad_ready) begin
      quad_t quad;
      quad.header = quad_header;
      quad.color = quad_color;
      accepted.push_back(quad);
    end

    if (drain_valid && drain_ready) begin
      drain_t drain;
      drains++;
      if (expected.size() == 0) begin
        fail("a drain that no quad gave");
      end else begin
        drain = expected.pop_front();
        if (drain_addr !== drain.address) begin
          fail($sformatf("drain address %h, expected %h", drain_addr, drain.address));
        end
        if (drain.known && drain_data !== drain.data) begin
          fail($sformatf("drain data of line %h is %h, expected %h", drain.address, drain_data, drain.data));
        end
      end
    end
  end

  // Drive the ports from the queues
  always @(posedge clk) begin
    drain_ready <= $urandom_range(99) < drain_ready_percent;

    if (quad_valid && quad_ready) begin
      quad_valid <= 1'b0;
    end
    if (!(quad_valid && !quad_ready) && quads_to_send.size() > 0) begin
      quad_valid <= 1'b1;
      quad_header <= quads_to_send[0].header;
      quad_color <= quads_to_send[0].color;
      quads_to_send.pop_front();
    end

    if (fill_valid && fill_ready) begin
      fill_valid <= 1'b0;
    end
    if (!(fill_valid && !fill_ready) && fills_to_send.size() > 0) begin
      fill_valid <= 1'b1;
      fill_addr <= fills_to_send[0].address;
      fill_data <= fills_to_send[0].data;
      fills_to_send.pop_front();
    end
  end

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_in_valid <= 1'b0;
    end
    if (!(ring_in_valid && !ring_in_ready) && ring_to_send.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_to_send.pop_front();
    end
  end

  // Ring packets
  function automatic void ring_write(int target, int offset, logic [7:0] value);
    ring_to_send.push_back({1'b0, 3'(target), 4'(offset)});
    ring_to_send.push_back(value);
    if (offset < 8) begin
      shadow[target].constant_color[8*offset +: 8] = value;
    end else if (offset == 8) begin
      shadow[target].format = value[1:0];
      shadow[target].blend_enable = value[2];
      shadow[target].bound = value[3];
      shadow[target].write_mask = value[7:4];
    end
  endfunction

  function automatic void bind_target(int target, bit bound);
    ring_write(target, 8, {4'hF, bound, 1'b0, FMT_RGBA16_FLOAT});
  endfunction

  function automatic void arm(int token);
    ring_to_send.push_back(8'h80);
    for (int index = 0; index < 4; index++) begin
      ring_to_send.push_back(8'(token >> (8 * index)));
    end
    draw_state[token] = shadow;
  endfunction

  function automatic quad_t random_quad(int target, logic [3:0] coverage, int bank, int line, int token);
    quad_t quad;
    quad.header = {32'(token), 7'(line), 2'(bank), coverage, 3'(target)};
    for (int index = 0; index < 16; index++) begin
      quad.color[32*index +: 32] = $urandom;
    end
    return quad;
  endfunction

  function automatic fill_t random_fill(int bank, int line);
    fill_t fill;
    fill.address = {3'($urandom), 2'(bank), 7'(line)};
    for (int index = 0; index < 8; index++) begin
      fill.data[32*index +: 32] = $urandom;
    end
    return fill;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((quads_to_send.size() > 0 || accepted.size() > 0 || expected.size() > 0 || fills_to_send.size() > 0
            || quad_valid || fill_valid || ring_to_send.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles", limit));
    end
    repeat (20) @(posedge clk);
  endtask

  // Count issues over a window once the first quad of the step has issued
  task automatic check_rate(string name, int window, real least);
    int first_issues;
    int first_cycle;
    real rate;
    first_issues = issues;
    while (issues == first_issues) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    first_issues = issues;
    first_cycle = cycle;
    repeat (window) @(posedge clk);
    rate = real'(issues - first_issues) / real'(cycle - first_cycle);
    $display("[control] %s: %.3f quads a clock, %.2f blends a clock", name, rate, 4.0 * rate);
    if (rate < least) begin
      fail($sformatf("%s: rate below %.3f quads a clock", name, least));
    end
  endtask

  initial begin
    int token;
    real full_rate;

    full_rate = (LANES == 1) ? 0.25 : 0.5;
    token = 1;
    shadow = '0;
    for (int line = 0; line < 512; line++) begin
      cache[line] = '0;
      line_known[line] = 1'b0;
    end
    // Hold both resets for at least four cycles of the ring clock
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("[control] LANES = %0d", LANES);

    // Fill every line so that the cache contents are known, one fill every two clocks on the idle block
    $display("[control] filling all 512 lines");
    for (int line = 0; line < 512; line++) begin
      fills_to_send.push_back(random_fill(line / 128, line % 128));
    end
    begin
      int first_cycle;
      real fill_rate;
      first_cycle = cycle;
      while (fills_written < 512 && cycle - first_cycle < 4000) begin
        @(posedge clk);
      end
      fill_rate = 512.0 / real'(cycle - first_cycle);
      $display("[control] 512 fills written in %0d cycles, %.3f fills a clock", cycle - first_cycle, fill_rate);
      if (fill_rate < 0.49) begin
        fail($sformatf("idle fill rate %.3f, below 0.49 fills a clock", fill_rate));
      end
    end
    wait_idle(4000);

    // Stream quads to distinct lines at full rate
    $display("[control] full rate over random banks");
    bind_target(0, 1'b1);
    arm(token);
    for (int index = 0; index < 400; index++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, $urandom_range(3), index % 128, token));
    end
    check_rate("random banks", 300, full_rate);
    wait_idle(4000);

    $display("[control] full rate in header bank 2");
    for (int index = 0; index < 300; index++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, 2, index % 128, token));
    end
    check_rate("one bank", 200, full_rate);
    wait_idle(4000);

    // Repeat a few lines so that quads wait for each other
    $display("[control] quads of the same lines");
    for (int index = 0; index < 100; index++) begin
      quads_to_send.push_back(random_quad(0, 4'($urandom_range(1, 15)), $urandom_range(1), $urandom_range(2), token));
    end
    wait_idle(4000);

    // Mix fills into quads of the same lines
    $display("[control] fills among quads of their lines");
    for (int index = 0; index < 600; index++) begin
      quads_to_send.push_back(random_quad(0, 4'($urandom_range(15)), $urandom_range(3), $urandom_range(7), token));
      if ($urandom_range(3) == 0) begin
        fills_to_send.push_back(random_fill($urandom_range(3), $urandom_range(7)));
      end
    end
    wait_idle(8000);

    // Offer each fill a little later than a quad of its line, so that some handshakes meet the quad's issue
    $display("[control] fills racing a quad of their line");
    for (int delay = 0; delay < 16; delay++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, delay % 4, 40 + delay, token));
      repeat (delay) @(posedge clk);
      fills_to_send.push_back(random_fill(delay % 4, 40 + delay));
      quads_to_send.push_back(random_quad(0, 4'h5, delay % 4, 40 + delay, token));
      wait_idle(400);
    end

    $display("[control] fills under a full-rate stream on their banks");
    for (int index = 0; index < 400; index++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, 0, 8 + index % 100, token));
      if (index % 20 == 0) begin
        fills_to_send.push_back(random_fill(0, 110 + index / 20));
      end
    end
    wait_idle(8000);
    $display("[control] %0d fills written, the longest %0d cycles after the handshake", fills_written, longest_fill_wait);

    // Hold drain_ready low until issue stops
    $display("[control] drain backpressure");
    drain_ready_percent = 50;
    for (int index = 0; index < 300; index++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, $urandom_range(3), index % 128, token));
    end
    repeat (200) @(posedge clk);
    drain_ready_percent = 0;
    repeat (100) @(posedge clk);
    begin
      int held_issues;
      held_issues = issues;
      repeat (50) @(posedge clk);
      if (issues != held_issues) begin
        fail("issue went on with the drain buffer full");
      end
      if (expected.size() != DRAIN_FIFO_DEPTH + 1) begin
        fail($sformatf("%0d quads outstanding with drain_ready low", expected.size()));
      end
      $display("[control] issue stopped with %0d quads outstanding", expected.size());
    end
    drain_ready_percent = 90;
    check_rate("drain ready 90%", 200, 0.0);
    drain_ready_percent = 100;
    wait_idle(4000);

    // Switch draws, with quads to unbound targets and without coverage
    $display("[control] draws, targets and drops");
    bind_target(1, 1'b1);
    bind_target(2, 1'b0);
    token++;
    arm(token);
    for (int draw = 0; draw < 6; draw++) begin
      for (int index = 0; index < 40; index++) begin
        quads_to_send.push_back(random_quad($urandom_range(3), (index % 7 == 0) ? 4'h0 : 4'(index),
                                            $urandom_range(3), $urandom_range(127), token));
      end
      bind_target(draw % 3, 1'($urandom_range(1)));
      token++;
      arm(token);
    end
    wait_idle(8000);
    $display("[control] %0d quads dropped so far", drops);

    // Reset the core in mid-traffic, then arm the same token again
    $display("[control] core reset in mid-traffic");
    drain_ready_percent = 70;
    bind_target(0, 1'b1);
    token++;
    arm(token);
    for (int index = 0; index < 200; index++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, $urandom_range(3), $urandom_range(127), token));
      if (index % 10 == 0) begin
        fills_to_send.push_back(random_fill($urandom_range(3), $urandom_range(127)));
      end
    end
    repeat (150) @(posedge clk);
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    arm(token);
    begin
      int waited;
      waited = 0;
      while (!(quad_valid && quad_ready)) begin
        @(negedge clk);
        waited++;
      end
      $display("[control] first quad after the core reset taken %0d cycles after release", waited);
    end
    drain_ready_percent = 100;
    wait_idle(8000);

    // Reset the ring in mid-traffic; the active draw goes on
    $display("[control] ring reset in mid-traffic");
    for (int index = 0; index < 200; index++) begin
      quads_to_send.push_back(random_quad(0, 4'hF, $urandom_range(3), $urandom_range(127), token));
    end
    repeat (100) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    shadow = '0;
    wait_idle(8000);

    $display("[control] %0d issues, %0d drops, %0d drains, %0d fills, %0d errors", issues, drops, drains, fills_written, errors);
    if (errors != 0) begin
      $fatal(1, "[control] FAIL");
    end
    $display("[control] PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "[control] timeout");
  end

endmodule
