diff --git a/tb/rop_tb.sv b/tb/rop_tb.sv
index c5469fb..8c83a37 100644
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -269,7 +269,9 @@ module rop_tb;
     end
     void'($urandom(seed));
     for (int index = 0; index < PARAM_WORDS; index++) params[index] = '0;
-    path = {"tests/cases/", test_name, "/"};
+    // Read the cases that make eco-sources writes into the patched copy, because the release 1.0 bench
+    // still reads tests/cases
+    path = {"build/eco/src/tests/cases/", test_name, "/"};
     $readmemh({path, "params.hex"}, params);
     if (params[0] !== CASE_MAGIC) begin
       $display("BENCH FAIL: test=%s no case in %s", test_name, path);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index bd6559e..69aaf8e 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -4,6 +4,7 @@
 import argparse
 import copy
 import importlib.util
+import itertools
 import pathlib
 import random
 import sys
@@ -65,6 +66,17 @@ FP16_SPECIALS = [
     0x1400, 0x77FF, 0x7800, 0x3555, 0x2E66, 0x0002, 0x4000, 0xC000,
 ]
 
+# FP16 values on both sides of the source clamp of UNORM targets
+CLAMP_VALUES = [
+    0x4000, 0x3C01, 0x7BFF, 0x7C00, 0x3C00, 0x3BFF, 0x3800, 0x3555, 0x0000, 0x0001,
+    0x03FF, 0x8000, 0x8001, 0x83FF, 0xB800, 0xBC00, 0xFC00, 0x7E00, 0xFE00, 0x7C01,
+]
+
+# Destination before packing (about 0.4, 0.7, 0.3 and 0.6) and plain source colors of the clamp quads.
+# A source 1 of 0x3C01 over source 0 of 0.5 and a destination of 0.7 moves the UNORM pack off its tie.
+CLAMP_DESTINATION = [0x3666, 0x399A, 0x34CD, 0x38CD]
+CLAMP_PLAIN_SOURCE = [0x3A00, 0x3800, 0x3400, 0x3600]
+
 
 def load_model(path):
     spec = importlib.util.spec_from_file_location("rop_model", path)
@@ -552,6 +564,39 @@ def corner_quads(case, corners, token, line_order):
                 case.quad(0, 15, index >> 7, index & 127, token, color)
 
 
+def clamp_pixels():
+    """Twenty pixels that hold every clamp value once in each channel."""
+    count = len(CLAMP_VALUES)
+    return [[CLAMP_VALUES[(pixel + 5 * channel) % count] for channel in range(4)] for pixel in range(count)]
+
+
+def rotated(values, shift):
+    return values[shift % len(values):] + values[:shift % len(values)]
+
+
+def clamp_state(rm, fmt, op, source_factor, destination_factor, blend_enable=1, constant=None):
+    state = alpha_blend_state(rm, fmt)
+    state.update(blend_enable=blend_enable, color_op=op, color_src_factor=source_factor,
+                 color_dst_factor=destination_factor, alpha_op=op, alpha_src_factor=source_factor,
+                 alpha_dst_factor=destination_factor)
+    if constant is not None:
+        state["constant_color"] = rm.join_fp16x4(constant)
+    return state
+
+
+def clamp_quads(case, token, line_order, source0, source1):
+    """Blend the pixels four to a quad on target 0, each quad in both lanes, over a fresh destination."""
+    rm = case.rm
+    fmt = case.shadow_image[0]["format"]
+    data = rm.join_line([rm.pack(fmt, rotated(CLAMP_DESTINATION, pixel), 0, 15) for pixel in range(4)])
+    for first in range(0, len(source0), 4):
+        color = rm.make_color(source0[first:first + 4], source1[first:first + 4])
+        for _ in range(2):
+            index = next(line_order)
+            case.fill(index >> 7, index & 127, data)
+            case.quad(0, 15, index >> 7, index & 127, token, color)
+
+
 ALL_LINES = range(512)
 
 
@@ -909,6 +954,45 @@ def case_specials(rm, name, seed):
         targets[0] = state
         case.draw(token, targets)
         corner_quads(case, corners, token, line_order)
+
+    # Source clamp in both UNORM formats, with the float formats passing the same values unchanged
+    line_order = itertools.cycle(rng.sample(lines, len(lines)))
+    special = clamp_pixels()
+    plain = [rotated(CLAMP_PLAIN_SOURCE, pixel) for pixel in range(len(special))]
+    saturate = [plain[pixel][:3] + [CLAMP_VALUES[pixel]] for pixel in range(len(special))]
+    for fmt in range(4):
+        steps = [
+            (clamp_state(rm, fmt, rm.BOP_ADD, rm.BF_ZERO, rm.BF_SRC_COLOR), special, plain),
+            (clamp_state(rm, fmt, rm.BOP_ADD, rm.BF_ZERO, rm.BF_INV_SRC_COLOR), special, plain),
+            (clamp_state(rm, fmt, rm.BOP_ADD, rm.BF_SRC_ALPHA_SAT, rm.BF_INV_SRC_ALPHA), saturate, plain),
+            (clamp_state(rm, fmt, rm.BOP_MIN, rm.BF_ONE, rm.BF_ONE), special, plain),
+            (clamp_state(rm, fmt, rm.BOP_MAX, rm.BF_ONE, rm.BF_ONE), special, plain),
+            (clamp_state(rm, fmt, rm.BOP_ADD, rm.BF_SRC_COLOR, rm.BF_INV_SRC_COLOR, blend_enable=0), special, plain),
+            (clamp_state(rm, fmt, rm.BOP_ADD, rm.BF_SRC1_COLOR, rm.BF_INV_SRC1_COLOR), plain, special),
+        ]
+
+        # Give each constant channel five of the values, on other channels in each format
+        for draw in range(len(CLAMP_VALUES) // 4):
+            constant = [CLAMP_VALUES[4 * draw + (channel + fmt) % 4] for channel in range(4)]
+            state = clamp_state(rm, fmt, rm.BOP_ADD, rm.BF_CONSTANT_COLOR, rm.BF_INV_CONSTANT_COLOR,
+                                constant=constant)
+            steps.append((state, plain[:4], special[:4]))
+
+        # Bind target 0 alone, so that source 1 is read
+        for state, source0, source1 in steps:
+            token += 1
+            targets = {target: unbound_state(rm) for target in range(1, 8) if case.shadow_image[target]["bound"]}
+            targets[0] = state
+            case.draw(token, targets)
+            clamp_quads(case, token, line_order, source0, source1)
+
+    # Release 1.0 blended red 2.0 at alpha 0.5 over red 0 to 1.0 and packed 255, where the clamp gives 128
+    token += 1
+    case.draw(token, {0: alpha_blend_state(rm, fmt=0)})
+    index = next(line_order)
+    case.fill(index >> 7, index & 127, 0)
+    case.quad(0, 15, index >> 7, index & 127, token, rm.make_color([[0x4000, 0x3800, 0x3400, 0x3800]] * 4,
+                                                                     [[0] * 4] * 4))
     return case
 
 
