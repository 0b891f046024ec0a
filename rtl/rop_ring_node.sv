// Configuration ring node

module rop_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [7:0] ring_out_data,
  output logic arm_request,
  input  logic arm_acknowledge,
  output logic [31:0] shadow_token,
  output rop_pkg::target_state_t [7:0] shadow_state
);

  typedef enum logic [1:0] {
    PARSE_COMMAND,
    PARSE_DATA,
    PARSE_TOKEN
  } parse_state_t;

  logic reset_n;
  logic shadow_reset_n;

  logic [1:0][7:0] skid_data;
  logic [1:0] skid_valid;
  logic [1:0] skid_valid_next;
  logic [1:0] skid_clock;
  logic skid_write_select;
  logic skid_read_select;
  logic accept;
  logic parse_valid;
  logic [7:0] parse_byte;
  logic consume;

  parse_state_t frame_state;
  logic [1:0] frame_index;
  logic frame_arm_end;
  logic input_hold;
  logic input_hold_next;

  parse_state_t parse_state;
  logic [1:0] token_index;
  logic [6:0] write_address;
  logic [2:0] write_target;
  logic [3:0] write_offset;
  logic shadow_write;
  logic token_write;
  logic arm_complete;
  logic arm_pending;
  logic acknowledge_sync;

  logic [7:0] spare_data;
  logic spare_clock;
  logic push_toggle;
  logic take_toggle;
  logic spare_full;
  logic out_load;
  logic out_clock;

  logic token_clock;

  // Register the ring reset
  // The shadow clears one cycle after arm_request falls, so a copy that the
  // core has already started still reads a stable shadow.
  always_ff @(posedge ring_clk) begin
    reset_n <= ring_rst_n;
    shadow_reset_n <= reset_n;
  end

  // Input skid buffer
  assign accept = ring_in_valid & ring_in_ready;
  assign parse_valid = skid_valid[skid_read_select];
  assign parse_byte = skid_data[skid_read_select];
  assign consume = parse_valid & reset_n & ~spare_full;

  always_comb begin
    skid_valid_next = skid_valid;
    if (consume) begin
      skid_valid_next[skid_read_select] = 1'b0;
    end
    if (accept) begin
      skid_valid_next[skid_write_select] = 1'b1;
    end
    if (!reset_n) begin
      skid_valid_next = '0;
    end
  end

  // Frame packets at the port
  // Ready falls right after the last byte of an arm and stays low until the
  // arm handshake completes, so no byte behind an arm is taken before the copy.
  assign frame_arm_end = accept && frame_state == PARSE_TOKEN && frame_index == 2'd3;
  assign input_hold_next = reset_n && (frame_arm_end || (input_hold && !(arm_request && acknowledge_sync)));

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      frame_state <= PARSE_COMMAND;
      frame_index <= 2'd0;
    end else if (accept) begin
      case (frame_state)
        PARSE_COMMAND: begin
          if (ring_in_data[7]) begin
            frame_state <= PARSE_TOKEN;
          end else begin
            frame_state <= PARSE_DATA;
          end
        end
        PARSE_DATA: begin
          frame_state <= PARSE_COMMAND;
        end
        PARSE_TOKEN: begin
          frame_index <= frame_index + 2'd1;
          if (frame_index == 2'd3) begin
            frame_state <= PARSE_COMMAND;
          end
        end
        default: begin
          frame_state <= PARSE_COMMAND;
        end
      endcase
    end
  end

  // Drop ready at the same edge as the registered reset rises, so that no
  // byte is taken while the node is in reset.
  always_ff @(posedge ring_clk) begin
    skid_valid <= skid_valid_next;
    input_hold <= input_hold_next;
    ring_in_ready <= ring_rst_n && skid_valid_next != 2'b11 && !input_hold_next;
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      skid_write_select <= 1'b0;
      skid_read_select <= 1'b0;
    end else begin
      skid_write_select <= skid_write_select ^ accept;
      skid_read_select <= skid_read_select ^ consume;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic [7:0] data;

    rop_clock_gate u_gate (
      .clk(ring_clk),
      .enable(accept && skid_write_select == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(skid_clock[entry])
    );

    always_ff @(posedge skid_clock[entry]) begin
      data <= ring_in_data;
    end

    assign skid_data[entry] = data;
  end

  // Packet parser
  assign shadow_write = consume && parse_state == PARSE_DATA;
  assign token_write = consume && parse_state == PARSE_TOKEN;
  assign arm_complete = token_write && token_index == 2'd3;
  assign write_target = write_address[6:4];
  assign write_offset = write_address[3:0];

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      parse_state <= PARSE_COMMAND;
      token_index <= 2'd0;
    end else if (consume) begin
      case (parse_state)
        PARSE_COMMAND: begin
          if (parse_byte[7]) begin
            parse_state <= PARSE_TOKEN;
          end else begin
            parse_state <= PARSE_DATA;
          end
        end
        PARSE_DATA: begin
          parse_state <= PARSE_COMMAND;
        end
        PARSE_TOKEN: begin
          token_index <= token_index + 2'd1;
          if (token_index == 2'd3) begin
            parse_state <= PARSE_COMMAND;
          end
        end
        default: begin
          parse_state <= PARSE_COMMAND;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (consume && parse_state == PARSE_COMMAND) begin
      write_address <= parse_byte[6:0];
    end
  end

  // Arm handshake
  rop_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(reset_n),
    .async_in(arm_acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Raise the request one cycle after the last token byte, and only once
  // the previous acknowledge has fallen.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      arm_pending <= 1'b0;
      arm_request <= 1'b0;
    end else if (arm_request && acknowledge_sync) begin
      arm_pending <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      if (arm_complete) begin
        arm_pending <= 1'b1;
      end
      if (arm_pending && !acknowledge_sync) begin
        arm_request <= 1'b1;
      end
    end
  end

  // Forward buffer
  // The spare entry is written by the parser side alone and read by the
  // ring_out registers, which count their takes in take_toggle. This keeps
  // ring_out_ready on the ring_out load enable and nowhere else.
  assign spare_full = push_toggle ^ take_toggle;
  assign out_load = ring_out_ready | ~ring_out_valid;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      push_toggle <= 1'b0;
    end else begin
      push_toggle <= push_toggle ^ consume;
    end
  end

  rop_clock_gate u_spare_gate (
    .clk(ring_clk),
    .enable(consume),
    .test_enable(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= parse_byte;
  end

  // Ring output registers
  // ring_out_valid takes the reset port directly, as ring_in_ready does.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (out_load) begin
      ring_out_valid <= spare_full | consume;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      take_toggle <= 1'b0;
    end else if (out_load) begin
      take_toggle <= take_toggle ^ (spare_full | consume);
    end
  end

  rop_clock_gate u_out_gate (
    .clk(ring_clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (spare_full) begin
      ring_out_data <= spare_data;
    end else begin
      ring_out_data <= parse_byte;
    end
  end

  // Shadow token
  rop_clock_gate u_token_gate (
    .clk(ring_clk),
    .enable(token_write || !shadow_reset_n),
    .test_enable(scan_en),
    .gated_clk(token_clock)
  );

  // Write shadow bytes through constant slices. Yosys turns a variable
  // part-select write into a select with a negative offset, which Verilator
  // evaluates wrongly in the sign-off mutation runs.
  always_ff @(posedge token_clock) begin
    if (!shadow_reset_n) begin
      shadow_token <= '0;
    end else if (token_write) begin
      for (int index = 0; index < 4; index++) begin
        if (token_index == 2'(index)) begin
          shadow_token[8*index +: 8] <= parse_byte;
        end
      end
    end
  end

  // Shadow state of each target
  for (genvar target = 0; target < rop_pkg::TARGETS; target++) begin : g_target
    logic color_write;
    logic setup_write;
    logic color_clock;
    logic setup_clock;
    logic [63:0] color;
    logic [7:0] control;
    logic [7:0] color_blend;
    logic [4:0] color_dst;
    logic [7:0] alpha_blend;
    logic [4:0] alpha_dst;

    // Offsets 0 to 7 go to the color group, 8 to 12 to the setup group
    assign color_write = shadow_write && write_target == 3'(target) && !write_offset[3];
    assign setup_write = shadow_write && write_target == 3'(target) && write_offset[3] && write_offset[2:0] <= 3'd4;

    rop_clock_gate u_color_gate (
      .clk(ring_clk),
      .enable(color_write || !shadow_reset_n),
      .test_enable(scan_en),
      .gated_clk(color_clock)
    );

    rop_clock_gate u_setup_gate (
      .clk(ring_clk),
      .enable(setup_write || !shadow_reset_n),
      .test_enable(scan_en),
      .gated_clk(setup_clock)
    );

    always_ff @(posedge color_clock) begin
      if (!shadow_reset_n) begin
        color <= '0;
      end else if (color_write) begin
        for (int index = 0; index < 8; index++) begin
          if (write_offset[2:0] == 3'(index)) begin
            color[8*index +: 8] <= parse_byte;
          end
        end
      end
    end

    always_ff @(posedge setup_clock) begin
      if (!shadow_reset_n) begin
        control <= '0;
        color_blend <= '0;
        color_dst <= '0;
        alpha_blend <= '0;
        alpha_dst <= '0;
      end else if (setup_write) begin
        if (write_offset[2:0] == 3'd0) begin
          control <= parse_byte;
        end
        if (write_offset[2:0] == 3'd1) begin
          color_blend <= parse_byte;
        end
        if (write_offset[2:0] == 3'd2) begin
          color_dst <= parse_byte[4:0];
        end
        if (write_offset[2:0] == 3'd3) begin
          alpha_blend <= parse_byte;
        end
        if (write_offset[2:0] == 3'd4) begin
          alpha_dst <= parse_byte[4:0];
        end
      end
    end

    // Map the bytes onto the state fields
    assign shadow_state[target].constant_color = color;
    assign shadow_state[target].format = control[1:0];
    assign shadow_state[target].blend_enable = control[2];
    assign shadow_state[target].bound = control[3];
    assign shadow_state[target].write_mask = control[7:4];
    assign shadow_state[target].color_src_factor = color_blend[4:0];
    assign shadow_state[target].color_op = color_blend[7:5];
    assign shadow_state[target].color_dst_factor = color_dst;
    assign shadow_state[target].alpha_src_factor = alpha_blend[4:0];
    assign shadow_state[target].alpha_op = alpha_blend[7:5];
    assign shadow_state[target].alpha_dst_factor = alpha_dst;
  end

endmodule
