diff -uN a/rtl/rop_blend_lane.sv b/rtl/rop_blend_lane.sv
--- a/rtl/rop_blend_lane.sv	2026-12-20 08:38:25.835834507 +0000
+++ b/rtl/rop_blend_lane.sv	2026-12-20 08:38:26.038514634 +0000
@@ -57,6 +57,9 @@
   logic [95:0] fixed_next;
   logic [95:0] fixed;
   logic [63:0] packed_next;
+  logic unorm;
+  logic [63:0] source0;
+  logic [63:0] source1;
 
   // Shift the stage valids. They are the only flops with a reset and stay
   // ungated, so no clock gate of the lane needs the reset in its enable.
@@ -72,6 +75,23 @@
 
   // Unpack and decode (stage 1)
 
+  // Clamp the sources of a UNORM target ahead of every factor and operation
+  assign unorm = (in_state.format == FMT_RGBA8_UNORM) | (in_state.format == FMT_RGB10A2_UNORM);
+
+  for (genvar channel = 0; channel < 4; channel++) begin : g_clamp
+    rop_lane_clamp u_source0_clamp (
+      .unorm(unorm),
+      .value(in_source0[16*channel +: 16]),
+      .clamped(source0[16*channel +: 16])
+    );
+
+    rop_lane_clamp u_source1_clamp (
+      .unorm(unorm),
+      .value(in_source1[16*channel +: 16]),
+      .clamped(source1[16*channel +: 16])
+    );
+  end
+
   rop_unpack u_unpack (
     .format(in_state.format),
     .stored(in_stored),
@@ -100,12 +120,12 @@
     ) u_source_factor (
       .code(source_code),
       .dual_source(in_dual_source),
-      .source(in_source0[16*channel +: 16]),
-      .source_alpha(in_source0[63:48]),
+      .source(source0[16*channel +: 16]),
+      .source_alpha(source0[63:48]),
       .constant(in_state.constant_color[16*channel +: 16]),
       .constant_alpha(in_state.constant_color[63:48]),
-      .source1(in_source1[16*channel +: 16]),
-      .source1_alpha(in_source1[63:48]),
+      .source1(source1[16*channel +: 16]),
+      .source1_alpha(source1[63:48]),
       .value(control_next[channel].source_factor.value),
       .from_destination(control_next[channel].source_factor.from_destination),
       .destination_alpha(control_next[channel].source_factor.destination_alpha),
@@ -118,12 +138,12 @@
     ) u_destination_factor (
       .code(destination_code),
       .dual_source(in_dual_source),
-      .source(in_source0[16*channel +: 16]),
-      .source_alpha(in_source0[63:48]),
+      .source(source0[16*channel +: 16]),
+      .source_alpha(source0[63:48]),
       .constant(in_state.constant_color[16*channel +: 16]),
       .constant_alpha(in_state.constant_color[63:48]),
-      .source1(in_source1[16*channel +: 16]),
-      .source1_alpha(in_source1[63:48]),
+      .source1(source1[16*channel +: 16]),
+      .source1_alpha(source1[63:48]),
       .value(control_next[channel].destination_factor.value),
       .from_destination(control_next[channel].destination_factor.from_destination),
       .destination_alpha(control_next[channel].destination_factor.destination_alpha),
@@ -149,7 +169,7 @@
     .clk(clk),
     .scan_en(scan_en),
     .enable(in_valid & in_covered),
-    .d({in_source0[63:48], destination[63:48]}),
+    .d({source0[63:48], destination[63:48]}),
     .q({source_alpha, destination_alpha})
   );
 
@@ -160,7 +180,7 @@
       .clk(clk),
       .scan_en(scan_en),
       .enable(in_valid & slot_next.active[channel]),
-      .d({control_next[channel], in_source0[16*channel +: 16], destination[16*channel +: 16]}),
+      .d({control_next[channel], source0[16*channel +: 16], destination[16*channel +: 16]}),
       .q({control[channel], channel_source[channel], channel_destination[channel]})
     );
   end
diff -uN a/rtl/rop_lane_clamp.sv b/rtl/rop_lane_clamp.sv
--- a/rtl/rop_lane_clamp.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rop_lane_clamp.sv	2026-12-20 08:38:25.841028738 +0000
@@ -0,0 +1,29 @@
+// UNORM operand clamp
+
+module rop_lane_clamp (
+  input logic unorm,
+  input logic [15:0] value,
+  output logic [15:0] clamped
+);
+
+  logic not_a_number;
+  logic above_one;
+
+  // Sort the value against 0 and 1.0
+  assign not_a_number = (&value[14:10]) & (|value[9:0]);
+  assign above_one = value[14:0] > 15'h3C00;
+
+  // Take NaN and every negative value, -0 included, to +0
+  always_comb begin
+    if (!unorm) begin
+      clamped = value;
+    end else if (value[15] | not_a_number) begin
+      clamped = 16'h0000;
+    end else if (above_one) begin
+      clamped = 16'h3C00;
+    end else begin
+      clamped = value;
+    end
+  end
+
+endmodule
diff -uN a/rtl/rop_lane_feed.sv b/rtl/rop_lane_feed.sv
--- a/rtl/rop_lane_feed.sv	2026-12-20 08:38:25.835918928 +0000
+++ b/rtl/rop_lane_feed.sv	2026-12-20 08:38:26.038044887 +0000
@@ -33,6 +33,9 @@
   logic [63:0] next_source0;
   logic [63:0] next_source1;
   logic [63:0] next_stored;
+  logic state_unorm;
+  logic [63:0] clamped_constant;
+  rop_pkg::target_state_t clamped_state;
 
   // Step a one-hot pixel select through the four pixels of the quad
   always_ff @(posedge clk) begin
@@ -47,6 +50,22 @@
     end
   end
 
+  // Clamp the constant color of a UNORM target
+  assign state_unorm = (state.format == rop_pkg::FMT_RGBA8_UNORM) | (state.format == rop_pkg::FMT_RGB10A2_UNORM);
+
+  for (genvar channel = 0; channel < 4; channel++) begin : g_constant
+    rop_lane_clamp u_clamp (
+      .unorm(state_unorm),
+      .value(state.constant_color[16*channel +: 16]),
+      .clamped(clamped_constant[16*channel +: 16])
+    );
+  end
+
+  always_comb begin
+    clamped_state = state;
+    clamped_state.constant_color = clamped_constant;
+  end
+
   // Hold the state of the quad for its four pixels
   rop_gated_register #(
     .WIDTH(rop_pkg::TARGET_STATE_BITS + 4)
@@ -54,7 +73,7 @@
     .clk(clk),
     .scan_en(scan_en),
     .enable(start),
-    .d({state, dual_source, coverage[3:1]}),
+    .d({clamped_state, dual_source, coverage[3:1]}),
     .q({in_state, in_dual_source, coverage_q})
   );
 
