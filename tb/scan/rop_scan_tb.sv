// Scan chain flush

`timescale 1ns/1ps

module rop_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int FLUSH_BITS = 128;
  localparam int GAP_BITS = 64;
  localparam int WALKING_ONE = FLUSH_BITS + GAP_BITS;
  localparam int MAX_REPORTED = 4;
  localparam int PROGRESS_STEP = 500;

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

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  rop u_dut (.*);

  // Both clocks in phase at the shift rate
  always #(SHIFT_PERIOD_NS / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // Flush pattern
  // Place the walking one on a multiple of four, where the 0011 part is 0, so that a chain that is
  // off by a multiple of four still misses it.
  function automatic logic pattern(int cycle);
    if (cycle < FLUSH_BITS) return 1'(cycle >> 1);
    return logic'(cycle == WALKING_ONE);
  endfunction

  // Expectations
  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int zero_run [CHAINS];
  int one_delay [CHAINS];
  int failures = 0;

  task automatic read_expectations(output int longest);
    int chains;
    longest = 0;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $display("[scan] FAIL no expectations for %0d chains (+scan_chains)", CHAINS);
      failures++;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $display("[scan] FAIL no length or inversion for chain %0d", chain);
        failures++;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // Compare one chain output against the pattern sent exactly its length earlier
  task automatic check_chain(int chain, int cycle);
    logic expected;
    logic one;
    one = ~logic'(invert[chain][0]);
    if (scan_out[chain] === ~one) begin
      zero_run[chain]++;
    end else begin
      if (scan_out[chain] === one && zero_run[chain] >= GAP_BITS && one_delay[chain] < 0)
        one_delay[chain] = cycle - WALKING_ONE;
      zero_run[chain] = 0;
    end
    if (cycle < length[chain]) return;
    expected = pattern(cycle - length[chain]) ^ logic'(invert[chain][0]);
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= MAX_REPORTED)
        $display("[scan] chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
    end
  endtask

  initial begin
    int longest;
    int cycles;

    // Read the chain lengths and inversions
    read_expectations(longest);
    if (failures > 0) begin
      $display("SCAN FAIL");
      $error("scan expectations missing");
      $finish;
    end
    cycles = longest + WALKING_ONE + GAP_BITS + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      zero_run[chain] = 0;
      one_delay[chain] = -1;
      $display("[scan] chain %0d: %0d flops, scan_out %s", chain, length[chain], invert[chain] != 0 ? "inverted" : "true");
    end
    $display("[scan] shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);

    // Shift, sampling each output before the next bit goes in
    scan_in = {CHAINS{pattern(0)}};
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) check_chain(chain, cycle);
      scan_in = {CHAINS{pattern(cycle)}};
      if (cycle % PROGRESS_STEP == 0) $display("[scan] shift %0d of %0d", cycle, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && one_delay[chain] == length[chain]) begin
        $display("PASS chain %0d: %0d flops, walking one back after %0d shifts", chain, length[chain],
                 one_delay[chain]);
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d flops, %0d mismatches, walking one %s", chain, length[chain],
                 mismatches[chain], one_delay[chain] < 0 ? "never seen" : $sformatf("back after %0d shifts",
                 one_delay[chain]));
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan chains failed", failures);
    end
    $finish;
  end

endmodule
