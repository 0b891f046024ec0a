// Four-state reset check

`timescale 1ns/1ps

module rop_four_state_tb;

  localparam real CLK_PERIOD_NS = 0.888;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int DRAIN_LIMIT = 400;
  localparam int MAX_REPORTED = 20;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [511:0] quad_color = '0;
  logic [47:0] quad_header = '0;

  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [11:0] fill_addr = '0;
  logic [255:0] fill_data = '0;

  logic drain_valid;
  logic drain_ready = 1'b1;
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

  rop u_dut (.*);

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Start the ring clock at a phase that follows the seed
  initial begin
    int unsigned phase;
    phase = $urandom % 13;
    #(0.37 + 0.29 * real'(phase));
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Checking state
  bit check_core = 1'b0;
  bit check_ring = 1'b0;
  int failures = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int drains_seen = 0;
  string phase_name = "power-up";

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_REPORTED) $display("[four-state] FAIL %s: %s at %0.3f ns", phase_name, text, $realtime);
  endfunction

  function automatic void check_known(string name, logic [7:0] value, int width);
    string bits;
    bits = "";
    for (int index = width - 1; index >= 0; index--) bits = {bits, $sformatf("%b", value[index])};
    if ($isunknown(value & 8'((9'd1 << width) - 1))) fail($sformatf("%s is %s", name, bits));
  endfunction

  // Control outputs of the core ports and chains 0 to 6, on clk
  always @(negedge clk) begin
    if (check_core) begin
      core_checks++;
      check_known("quad_ready", 8'(quad_ready), 1);
      check_known("fill_ready", 8'(fill_ready), 1);
      check_known("drain_valid", 8'(drain_valid), 1);
      check_known("scan_out[6:0]", {1'b0, scan_out[6:0]}, 7);
    end
  end

  // Control outputs of the ring ports and chain 7, on ring_clk
  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_checks++;
      check_known("ring_in_ready", 8'(ring_in_ready), 1);
      check_known("ring_out_valid", 8'(ring_out_valid), 1);
      check_known("scan_out[7]", 8'(scan_out[7]), 1);
    end
  end

  // Count drains
  always @(posedge clk) begin
    if (rst_n && drain_valid === 1'b1 && drain_ready === 1'b1) drains_seen++;
  end

  // Hold a reset for its four cycles
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.05;
    check_core = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #0.05;
    check_ring = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset();
      ring_reset();
    join
  endtask

  // Offer one ring byte and wait for the handshake
  task automatic send_ring_byte(input logic [7:0] value);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_in_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (ring_in_ready !== 1'b1) fail($sformatf("ring byte %02h not taken in %0d ring clocks", value, waited));
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic send_fill(input logic [11:0] address);
    int waited;
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = address;
    for (int word = 0; word < 8; word++) fill_data[32*word +: 32] = $urandom;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (fill_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (fill_ready !== 1'b1) fail($sformatf("fill %03h not taken in %0d clocks", address, waited));
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic send_quad(input logic [47:0] header);
    int waited;
    @(negedge clk);
    quad_valid = 1'b1;
    quad_header = header;
    for (int word = 0; word < 16; word++) quad_color[32*word +: 32] = {2{16'h3C00}};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (quad_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (quad_ready !== 1'b1) fail($sformatf("quad %012h not taken in %0d clocks", header, waited));
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  // Bind target 0 as RGBA16 float with blending on, then arm the token
  task automatic arm_draw(input logic [31:0] token);
    send_ring_byte(8'h08);
    send_ring_byte(8'hFF);
    send_ring_byte(8'h09);
    send_ring_byte(8'h01);
    send_ring_byte(8'h0B);
    send_ring_byte(8'h01);
    send_ring_byte(8'h80);
    for (int index = 0; index < 4; index++) send_ring_byte(token[8*index +: 8]);
  endtask

  // Fill line 0 of bank 0, blend one quad on it and wait for its drain
  task automatic run_traffic(input logic [31:0] token);
    int drains_before;
    int waited;
    drains_before = drains_seen;
    fork
      arm_draw(token);
      begin
        send_fill(12'h000);
        send_quad({token, 9'd0, 4'hF, 3'd0});
      end
    join
    waited = 0;
    while (drains_seen == drains_before && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (drains_seen == drains_before) begin
      fail($sformatf("no drain within %0d clocks of the quad", DRAIN_LIMIT));
    end else begin
      $display("[four-state] %s: drain after %0d clocks", phase_name, waited);
    end
    repeat (20) @(posedge clk);
  endtask

  // Drive the sequence
  initial begin
    $display("[four-state] clk %0.3f ns, ring_clk %0.3f ns, each reset held %0d cycles of its clock",
             CLK_PERIOD_NS, RING_PERIOD_NS, RESET_CYCLES);
    repeat (3) @(posedge clk);

    // Judge only the core outputs after the first core reset. The ring domain has not been reset yet.
    phase_name = "core reset alone";
    $display("[four-state] %s", phase_name);
    core_reset();
    repeat (10) @(posedge clk);
    $display("[four-state] %s: ring_in_ready=%b ring_out_valid=%b before any ring reset",
             phase_name, ring_in_ready, ring_out_valid);

    phase_name = "ring reset alone";
    $display("[four-state] %s", phase_name);
    ring_reset();
    repeat (4) @(posedge ring_clk);
    run_traffic(32'h0000_0001);

    phase_name = "core reset alone after traffic";
    $display("[four-state] %s", phase_name);
    core_reset();
    run_traffic(32'h0000_0002);

    phase_name = "both resets";
    $display("[four-state] %s", phase_name);
    both_resets();
    repeat (4) @(posedge ring_clk);
    run_traffic(32'h0000_0003);

    repeat (4) @(posedge ring_clk);
    if (failures > 0 || core_checks == 0 || ring_checks == 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs or stalls, %0d core and %0d ring checks, %0d drains",
               failures, core_checks, ring_checks, drains_seen);
      $error("four-state check failed");
    end else begin
      $display("FOUR-STATE PASS: %0d core and %0d ring checks, no unknown control output, %0d drains",
               core_checks, ring_checks, drains_seen);
    end
    $finish;
  end

endmodule
