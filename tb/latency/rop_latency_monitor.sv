// Color-cache read-to-write monitor

`timescale 1ns/1ps

module rop_latency_monitor;

  localparam int BANK_WORDS = 4 * 256;
  localparam int MAX_REPORTED_FAULTS = 12;

  // Open reads and fill words due, keyed by {bank, word address}
  longint read_cycle [0:BANK_WORDS-1];
  longint open_reads [$];
  int fill_words_due [0:BANK_WORDS-1];

  int blended_words = 0;
  int fill_words = 0;
  int faults = 0;
  longint worst = -1;
  bit watching = 1'b0;
  bit reset_last = 1'b0;

  initial begin
    for (int key = 0; key < BANK_WORDS; key++) begin
      read_cycle[key] = -1;
      fill_words_due[key] = 0;
    end
  end

  // Report a fault, and stop the run after a few
  task automatic fault(input string message);
    faults++;
    if (faults <= MAX_REPORTED_FAULTS) begin
      $display("[latency] FAIL: test=%s cycle=%0d %s", rop_tb.test_name, rop_tb.cycle, message);
    end
    if (faults == MAX_REPORTED_FAULTS) begin
      $display("[latency] stopped after %0d faults", faults);
      $finish;
    end
  endtask

  function automatic int bank_key(input int bank, input logic [7:0] address);
    return 256 * bank + int'(address);
  endfunction

  always @(posedge rop_tb.clk) begin
    logic [3:0] enable;
    logic [3:0] write;
    logic [3:0][7:0] address;
    bit reset_held;

    reset_held = !rop_tb.rst_n && !reset_last && rop_tb.cycle > 0;
    reset_last = rop_tb.rst_n;
    if (rop_tb.rst_n) watching = 1'b1;

    // Expect both words of an accepted fill, word 0 in bank {0, b[0]} and word 1 in {1, b[0]}
    if (rop_tb.fill_valid && rop_tb.fill_ready === 1'b1 && !reset_held) begin
      for (int word = 0; word < 2; word++) begin
        fill_words_due[bank_key(2 * word + int'(rop_tb.fill_addr[7]),
                                {rop_tb.fill_addr[8], rop_tb.fill_addr[6:0]})]++;
      end
    end

    if (watching) begin

      // Sample the bank wrapper ports
      enable = {rop_tb.dut.u_cache_bank3.chip_enable, rop_tb.dut.u_cache_bank2.chip_enable,
                rop_tb.dut.u_cache_bank1.chip_enable, rop_tb.dut.u_cache_bank0.chip_enable};
      write = {rop_tb.dut.u_cache_bank3.write_enable, rop_tb.dut.u_cache_bank2.write_enable,
               rop_tb.dut.u_cache_bank1.write_enable, rop_tb.dut.u_cache_bank0.write_enable};
      address = {rop_tb.dut.u_cache_bank3.address, rop_tb.dut.u_cache_bank2.address,
                 rop_tb.dut.u_cache_bank1.address, rop_tb.dut.u_cache_bank0.address};

      for (int bank = 0; bank < 4; bank++) begin
        int key;
        longint clocks;
        if ($isunknown(enable[bank]) || (enable[bank] && $isunknown({write[bank], address[bank]}))) begin
          fault($sformatf("bank %0d: unknown enable, write or address", bank));
          continue;
        end
        if (!enable[bank]) continue;
        key = bank_key(bank, address[bank]);

        // Open a read
        if (!write[bank]) begin
          if (read_cycle[key] >= 0) begin
            fault($sformatf("bank %0d word %02h read again while its read of cycle %0d waits for its write",
                            bank, address[bank], read_cycle[key]));
          end
          read_cycle[key] = rop_tb.cycle;
          open_reads.push_back(rop_tb.cycle * BANK_WORDS + key);

        // Close it with the blended write
        end else if (read_cycle[key] >= 0) begin
          clocks = rop_tb.cycle - read_cycle[key];
          read_cycle[key] = -1;
          blended_words++;
          if (clocks > worst) worst = clocks;
          if (clocks > longint'(rop_tb.READ_TO_WRITE_LIMIT)) begin
            fault($sformatf("bank %0d word %02h: blended write %0d clocks after its read, limit %0d",
                            bank, address[bank], clocks, rop_tb.READ_TO_WRITE_LIMIT));
          end

        // Take a fill word
        end else if (fill_words_due[key] > 0) begin
          fill_words_due[key]--;
          fill_words++;
        end else begin
          fault($sformatf("bank %0d word %02h written with no read in flight and no fill due",
                          bank, address[bank]));
        end
      end

      // Flag overdue reads, oldest first, and skip entries of reads already written. A quad whose
      // coverage or write mask keeps every pixel still writes both words whole, so no read is exempt.
      while (open_reads.size() > 0) begin
        int key;
        longint issued;
        key = int'(open_reads[0] % BANK_WORDS);
        issued = open_reads[0] / BANK_WORDS;
        if (read_cycle[key] != issued) begin
          void'(open_reads.pop_front());
        end else if (rop_tb.cycle - issued > longint'(rop_tb.READ_TO_WRITE_LIMIT)) begin
          fault($sformatf("bank %0d word %02h read in cycle %0d and not written back within %0d clocks",
                          key / 256, key % 256, issued, rop_tb.READ_TO_WRITE_LIMIT));
          read_cycle[key] = -1;
          void'(open_reads.pop_front());
        end else begin
          break;
        end
      end
    end

    // Drop the reads and fill words that a core reset discards. The first clock of the reset can
    // still write, so this waits until the reset has been seen at two edges.
    if (reset_held) begin
      int dropped_reads;
      int dropped_fills;
      dropped_reads = 0;
      dropped_fills = 0;
      for (int key = 0; key < BANK_WORDS; key++) begin
        if (read_cycle[key] >= 0) dropped_reads++;
        dropped_fills += fill_words_due[key];
        read_cycle[key] = -1;
        fill_words_due[key] = 0;
      end
      open_reads.delete();
      if (dropped_reads + dropped_fills > 0) begin
        $display("[latency] core reset: %0d reads and %0d fill words in flight are dropped", dropped_reads,
                 dropped_fills);
      end
    end
  end

  // Report the run
  final begin
    if (blended_words > 0) begin
      $display("[latency] worst %0d clocks over %0d blended words, %0d fill words", worst, blended_words,
               fill_words);
    end else begin
      $display("[latency] no blended words, %0d fill words", fill_words);
    end
    if (blended_words == 0 && rop_tb.drain_index > 0) begin
      faults++;
      $display("[latency] FAIL: test=%s %0d drains checked but no blended write seen", rop_tb.test_name,
               rop_tb.drain_index);
    end
    if (faults == 0) begin
      $display("[latency] PASS");
    end else begin
      $display("[latency] FAIL: %0d faults", faults);
      $error("read-to-write monitor: %0d faults", faults);
    end
  end

endmodule
