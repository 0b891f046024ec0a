// Active target state

module rop_target_state (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic arm_request,
  output logic arm_acknowledge,
  input  logic [31:0] shadow_token,
  input  rop_pkg::target_state_t [7:0] shadow_state,
  input  logic head_valid,
  input  logic [31:0] head_token,
  output logic active_valid,
  output logic [31:0] active_token,
  output rop_pkg::target_state_t [7:0] active_state,
  output logic copy
);

  // constant_color is the upper field of target_state_t
  localparam int SETUP_BITS = rop_pkg::TARGET_STATE_BITS - 64;

  logic arm_request_sync;
  logic [2:0] reset_tail;
  logic release_arm;
  logic token_repeat;
  logic head_waits;
  logic token_clock;

  // Synchronize the arm request
  rop_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(arm_request),
    .sync_out(arm_request_sync)
  );

  // Release window
  // Let the acknowledge follow the request, with no copy, until three clocks
  // after the core reset. The reset also clears the synchronizer, which needs
  // those clocks to show the ring's request again, so an arm that was open
  // across the reset is released without a copy.
  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[1:0], !rst_n};
  end

  assign release_arm = !rst_n || reset_tail != 3'b000;

  // Copy condition
  // The shadow is read only while the synchronized request is high, when the
  // ring holds it still.
  assign token_repeat = active_valid && shadow_token == active_token;
  assign head_waits = head_valid && head_token == shadow_token && !(active_valid && head_token == active_token);
  assign copy = arm_request_sync && !arm_acknowledge && !release_arm && (token_repeat || head_waits);

  // Acknowledge and valid
  always_ff @(posedge clk) begin
    if (release_arm) begin
      arm_acknowledge <= arm_request_sync;
    end else if (copy) begin
      arm_acknowledge <= 1'b1;
    end else if (!arm_request_sync) begin
      arm_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (copy) begin
      active_valid <= 1'b1;
    end
  end

  // Active token
  rop_clock_gate u_token_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(token_clock)
  );

  always_ff @(posedge token_clock) begin
    active_token <= shadow_token;
  end

  // Active state of each target
  for (genvar target = 0; target < rop_pkg::TARGETS; target++) begin : g_target
    logic color_clock;
    logic setup_clock;
    logic [63:0] color;
    logic [SETUP_BITS-1:0] setup;

    rop_clock_gate u_color_gate (
      .clk(clk),
      .enable(copy),
      .test_enable(scan_en),
      .gated_clk(color_clock)
    );

    rop_clock_gate u_setup_gate (
      .clk(clk),
      .enable(copy),
      .test_enable(scan_en),
      .gated_clk(setup_clock)
    );

    always_ff @(posedge color_clock) begin
      color <= shadow_state[target].constant_color;
    end

    always_ff @(posedge setup_clock) begin
      setup <= shadow_state[target][SETUP_BITS-1:0];
    end

    assign active_state[target] = {color, setup};
  end

endmodule
