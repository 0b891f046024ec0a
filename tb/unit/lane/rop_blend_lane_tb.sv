// Blend lane unit testbench

module rop_blend_lane_tb;

  import rop_pkg::*;

  localparam int DEPTH = LANE_LATENCY + 1;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic in_valid;
  logic in_covered;
  target_state_t in_state;
  logic in_dual_source;
  logic [63:0] in_source0;
  logic [63:0] in_source1;
  logic [63:0] in_stored;
  logic out_valid;
  logic [63:0] out_packed;

  logic expect_valid [DEPTH];
  logic [63:0] expect_packed [DEPTH];
  logic [63:0] expect_stored [DEPTH];
  int expect_line [DEPTH];
  int line_number;
  int checked;
  int passed;
  int failed;
  int file;
  string path;

  rop_blend_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Compare the output with the cycle that entered LANE_LATENCY clocks ago,
  // away from the clock edge
  task automatic check_output(input int driven);
    int slot;
    if (driven < LANE_LATENCY) begin
      return;
    end
    slot = (driven - LANE_LATENCY) % DEPTH;
    if (expect_line[slot] < 0) begin
      return;
    end
    checked++;
    if (out_valid !== expect_valid[slot]) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL line %0d: out_valid %b, expected %b", expect_line[slot], out_valid, expect_valid[slot]);
      end
    end else if (expect_valid[slot] && out_packed !== expect_packed[slot]) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL line %0d: out_packed %016h, expected %016h, stored %016h", expect_line[slot], out_packed, expect_packed[slot], expect_stored[slot]);
      end
    end else if (expect_valid[slot]) begin
      passed++;
    end
  endtask

  initial begin
    logic [3:0] rst_field;
    logic [3:0] valid_field;
    logic [3:0] covered_field;
    logic [3:0] dual_field;
    logic [99:0] state_field;
    logic [63:0] source0_field;
    logic [63:0] source1_field;
    logic [63:0] stored_field;
    logic [3:0] expect_valid_field;
    logic [63:0] expected_field;
    int fields;
    int slot;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    for (int index = 0; index < DEPTH; index++) begin
      expect_line[index] = -1;
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_covered = 1'b0;
    in_state = '0;
    in_dual_source = 1'b0;
    in_source0 = '0;
    in_source1 = '0;
    in_stored = '0;
    line_number = 0;
    checked = 0;
    passed = 0;
    failed = 0;

    // Check the output and drive the next vector between clock edges
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", rst_field, valid_field, covered_field, dual_field,
                       state_field, source0_field, source1_field, stored_field, expect_valid_field, expected_field);
      if (fields != 10) begin
        break;
      end

      @(negedge clk);
      check_output(line_number);

      slot = line_number % DEPTH;
      rst_n = rst_field[0];
      in_valid = valid_field[0];
      in_covered = covered_field[0];
      in_dual_source = dual_field[0];
      in_state = target_state_t'(state_field[TARGET_STATE_BITS-1:0]);
      in_source0 = source0_field;
      in_source1 = source1_field;
      in_stored = stored_field;
      expect_valid[slot] = expect_valid_field[0];
      expect_packed[slot] = expected_field;
      expect_stored[slot] = stored_field;
      expect_line[slot] = line_number + 1;
      line_number++;

      if (line_number % 50000 == 0) begin
        $display("%0d cycles driven, %0d pixels passed, %0d failed", line_number, passed, failed);
      end
    end
    $fclose(file);

    // Drain the pipeline
    for (int cycle = 0; cycle < LANE_LATENCY; cycle++) begin
      @(negedge clk);
      check_output(line_number);
      in_valid = 1'b0;
      expect_line[line_number % DEPTH] = -1;
      line_number++;
    end

    if (checked == 0) begin
      $fatal(1, "no vector was checked");
    end
    $display("%0d cycles checked", checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane results differ from the vectors");
    end
    $finish;
  end

endmodule
