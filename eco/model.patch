diff --git a/model/rop_model.py b/model/rop_model.py
index 578afac..09d9f7e 100644
--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -10,6 +10,7 @@ FMT_RGBA8_UNORM = 0
 FMT_RGB10A2_UNORM = 1
 FMT_R11G11B10_FLOAT = 2
 FMT_RGBA16_FLOAT = 3
+UNORM_FORMATS = (FMT_RGBA8_UNORM, FMT_RGB10A2_UNORM)
 
 # Blend factors
 BF_ZERO = 0
@@ -299,6 +300,15 @@ def _same_fp16(bits, width):
     return bits
 
 
+def clamp_unorm_source(bits):
+    """Clamp an FP16 source or constant channel of a UNORM target to [0, 1]."""
+    if fp16_is_nan(bits) or bits & 0x8000:
+        return 0x0000
+    if bits > FP16_ONE:
+        return FP16_ONE
+    return bits
+
+
 # Channel fields as (lsb, width), with no alpha field in R11G11B10
 _LAYOUTS = {
     FMT_RGBA8_UNORM: (_unorm_to_fp16, _fp16_to_unorm, ((0, 8), (8, 8), (16, 8), (24, 8))),
@@ -436,13 +446,19 @@ def blend_pixel(state, src0x4, src1x4, stored_slot64, covered, dual_source):
     if not covered:
         return stored_slot64
     fmt = state["format"]
+    constant = split_fp16x4(state["constant_color"])
+
+    # Clamp the lane's inputs of a UNORM target, the constant as read and not as stored
+    if fmt in UNORM_FORMATS:
+        src0x4 = [clamp_unorm_source(bits) for bits in src0x4]
+        src1x4 = [clamp_unorm_source(bits) for bits in src1x4]
+        constant = [clamp_unorm_source(bits) for bits in constant]
 
     if not state["blend_enable"]:
         result = [FP16_NAN if fp16_is_nan(bits) else bits for bits in src0x4]
         return pack(fmt, result, stored_slot64, state["write_mask"])
 
     destination = unpack(fmt, stored_slot64)
-    constant = split_fp16x4(state["constant_color"])
     result = []
     for channel in range(4):
         if channel < 3:
diff --git a/model/test_rop_model.py b/model/test_rop_model.py
index 74ae239..d0497bd 100644
--- a/model/test_rop_model.py
+++ b/model/test_rop_model.py
@@ -14,6 +14,7 @@ RGB10A2 = rm.FMT_RGB10A2_UNORM
 R11G11B10 = rm.FMT_R11G11B10_FLOAT
 RGBA16 = rm.FMT_RGBA16_FLOAT
 FORMATS = (RGBA8, RGB10A2, R11G11B10, RGBA16)
+UNORM_FORMATS = (RGBA8, RGB10A2)
 FORMAT_NAMES = {RGBA8: "rgba8", RGB10A2: "rgb10a2", R11G11B10: "r11g11b10", RGBA16: "rgba16"}
 
 # Field kind and lsb of each channel
@@ -235,18 +236,30 @@ def reference_channel(op, source, destination, source_factor, destination_factor
     return reference_fp16(total)
 
 
+def reference_clamp(value):
+    if math.isnan(value) or math.copysign(1.0, value) < 0:
+        return 0.0
+    return min(value, 1.0)
+
+
 def reference_pixel(state, source0, source1, stored, covered, dual_source):
     if not covered:
         return stored
     fmt = state["format"]
+    source = [reference_float(bits) for bits in source0]
+    second_source = [reference_float(bits) for bits in source1]
+    constant = [reference_float(bits) for bits in rm.split_fp16x4(state["constant_color"])]
+    if fmt in UNORM_FORMATS:
+        source = [reference_clamp(value) for value in source]
+        second_source = [reference_clamp(value) for value in second_source]
+        constant = [reference_clamp(value) for value in constant]
+        source0 = [reference_fp16(value) for value in source]
+
     if not state["blend_enable"]:
         result = [rm.FP16_NAN if math.isnan(reference_float(bits)) else bits for bits in source0]
         return reference_pack(fmt, result, stored, state["write_mask"])
 
-    source = [reference_float(bits) for bits in source0]
-    second_source = [reference_float(bits) for bits in source1]
     destination = reference_unpack(fmt, stored)
-    constant = [reference_float(bits) for bits in rm.split_fp16x4(state["constant_color"])]
     result = []
     for channel in range(4):
         prefix = "color" if channel < 3 else "alpha"
@@ -611,10 +624,16 @@ RULE_CASES = [
 ]
 
 
+# Rules whose packed result the source clamp changes in the UNORM formats
+UNORM_RULE_RESULTS = {"inf times zero": 0x3C00, "cancellation": 0x3C00, "max with nan": 0x3C00}
+
+
 @pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
 @pytest.mark.parametrize("name, source, constant, stored, op, src_factor, dst_factor, result", RULE_CASES,
                          ids=[case[0] for case in RULE_CASES])
 def test_blend_rule(fmt, name, source, constant, stored, op, src_factor, dst_factor, result):
+    if fmt in UNORM_FORMATS:
+        result = UNORM_RULE_RESULTS.get(name, result)
     state = make_state(fmt, op, src_factor, dst_factor, constant)
     source0 = source if isinstance(source, list) else [source] * 4
     slot = rm.blend_pixel(state, source0, [0x3C00] * 4, stored[fmt], True, False)
@@ -697,6 +716,150 @@ def test_blend_channel_takes_fractions():
     assert rm.blend_channel(rm.BOP_REV_SUBTRACT, 0x3C00, 0x4000, 1, 1) == 0x3C00
 
 
+# Source clamp of UNORM targets
+
+CLAMP_ROWS = [
+    ("nan", 0x7E00, 0x0000),
+    ("signalling nan", 0x7C01, 0x0000),
+    ("negative nan", 0xFE00, 0x0000),
+    ("negative nan all ones", 0xFFFF, 0x0000),
+    ("negative half", 0xB800, 0x0000),
+    ("negative one", 0xBC00, 0x0000),
+    ("negative largest", 0xFBFF, 0x0000),
+    ("negative denormal", 0x8001, 0x0000),
+    ("negative largest denormal", 0x83FF, 0x0000),
+    ("negative zero", 0x8000, 0x0000),
+    ("negative infinity", 0xFC00, 0x0000),
+    ("just above one", 0x3C01, 0x3C00),
+    ("two", 0x4000, 0x3C00),
+    ("largest finite", 0x7BFF, 0x3C00),
+    ("infinity", 0x7C00, 0x3C00),
+    ("zero", 0x0000, 0x0000),
+    ("smallest denormal", 0x0001, 0x0001),
+    ("largest denormal", 0x03FF, 0x03FF),
+    ("smallest normal", 0x0400, 0x0400),
+    ("half", 0x3800, 0x3800),
+    ("just below one", 0x3BFF, 0x3BFF),
+    ("one", 0x3C00, 0x3C00),
+]
+CLAMP_IDS = [row[0] for row in CLAMP_ROWS]
+
+# Stored slots that unpack to about one half, and two thirds in the 2-bit alpha
+MID_SLOT = {
+    RGBA8: UPPER_BITS | 0x80808080,
+    RGB10A2: UPPER_BITS | 512 | 512 << 10 | 512 << 20 | 2 << 30,
+    R11G11B10: UPPER_BITS | 0x380 | 0x380 << 11 | 0x1C0 << 22,
+    RGBA16: rm.join_fp16x4([0x3800, 0x3400, 0x3A00, 0x3555]),
+}
+
+# Factor codes that read each clamped operand as itself and as one minus itself
+OPERAND_FACTORS = {
+    "source 0": (rm.BF_SRC_COLOR, rm.BF_INV_SRC_COLOR),
+    "source 1": (rm.BF_SRC1_COLOR, rm.BF_INV_SRC1_COLOR),
+    "constant": (rm.BF_CONSTANT_COLOR, rm.BF_INV_CONSTANT_COLOR),
+}
+
+
+@pytest.mark.parametrize("name, bits, clamped", CLAMP_ROWS, ids=CLAMP_IDS)
+def test_clamp_unorm_source_rows(name, bits, clamped):
+    assert rm.clamp_unorm_source(bits) == clamped
+
+
+def test_clamp_unorm_source_exhaustive():
+    for bits in range(65536):
+        expected = reference_fp16(reference_clamp(float(ALL_FLOATS[bits])))
+        assert rm.clamp_unorm_source(bits) == expected, hex(bits)
+
+
+def operand_pixel(fmt, operand, factor, bits):
+    """Blend one operand through the destination factor, with the source term times zero."""
+    state = make_state(fmt, rm.BOP_ADD, rm.BF_ZERO, factor, 0x3800)
+    source0 = [0x3400] * 4
+    source1 = [0x3A00] * 4
+    if operand == "source 0":
+        source0 = [bits] * 4
+    elif operand == "source 1":
+        source1 = [bits] * 4
+    else:
+        state["constant_color"] = rm.join_fp16x4([bits] * 4)
+    return state, source0, source1
+
+
+@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
+@pytest.mark.parametrize("operand", OPERAND_FACTORS)
+@pytest.mark.parametrize("name, bits, clamped", CLAMP_ROWS, ids=CLAMP_IDS)
+def test_clamp_rows_in_blend(fmt, operand, name, bits, clamped):
+    # A UNORM target blends the clamped value, and a float target the value as it is
+    used = clamped if fmt in UNORM_FORMATS else bits
+    for factor in OPERAND_FACTORS[operand]:
+        state, source0, source1 = operand_pixel(fmt, operand, factor, bits)
+        slot = rm.blend_pixel(state, source0, source1, MID_SLOT[fmt], True, True)
+        reference_state, reference_source0, reference_source1 = operand_pixel(fmt, operand, factor, used)
+        expected = reference_pixel(reference_state, reference_source0, reference_source1, MID_SLOT[fmt], True, True)
+        assert slot == expected, (factor, hex(slot), hex(expected))
+
+
+def test_clamp_release_1_0_failing_case():
+    # Release 1.0 blended 2.0 x 0.5 + 0 = 1.0 and packed red 255
+    state = make_state(RGBA8, rm.BOP_ADD, rm.BF_SRC_ALPHA, rm.BF_INV_SRC_ALPHA,
+                       alpha=(rm.BOP_ADD, rm.BF_ONE, rm.BF_INV_SRC_ALPHA))
+    slot = rm.blend_pixel(state, [0x4000, 0, 0, 0x3800], [0] * 4, UPPER_BITS, True, False)
+    assert slot & 0xFF == 128
+    assert slot == UPPER_BITS | 128 | 128 << 24
+
+
+@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
+def test_clamp_before_source_alpha_saturate(fmt):
+    # Read min(As, 1 - Ad) from the clamped alpha, with 1 - As on the destination to show a negative alpha
+    state = make_state(fmt, rm.BOP_ADD, rm.BF_SRC_ALPHA_SAT, rm.BF_INV_SRC_ALPHA)
+    for alpha in (0x4000, 0x7C00, 0xB800, 0xFC00, 0x7E00, 0xFE00, 0x8000, 0x3400, 0x0001):
+        source0 = [0x3C00, 0x3800, 0x3400, alpha]
+        slot = rm.blend_pixel(state, source0, [0] * 4, MID_SLOT[fmt], True, False)
+        assert slot == reference_pixel(state, source0, [0] * 4, MID_SLOT[fmt], True, False), hex(alpha)
+
+
+@pytest.mark.parametrize("fmt, source, stored, op, result", [
+    (RGBA8, 0x7E00, MID_SLOT[RGBA8], rm.BOP_MAX, 0x80808080),
+    (RGBA8, 0xFE00, MID_SLOT[RGBA8], rm.BOP_MIN, 0),
+    (RGBA8, 0xB800, MID_SLOT[RGBA8], rm.BOP_MAX, 0x80808080),
+    (RGBA8, 0x4000, MID_SLOT[RGBA8], rm.BOP_MIN, 0x80808080),
+    (RGBA8, 0x7C00, ZERO_SLOT[RGBA8], rm.BOP_MAX, 0xFFFFFFFF),
+    (RGB10A2, 0x7E00, MID_SLOT[RGB10A2], rm.BOP_MAX, 512 | 512 << 10 | 512 << 20 | 2 << 30),
+    (RGB10A2, 0xFC00, ZERO_SLOT[RGB10A2], rm.BOP_MIN, 0),
+    (RGBA16, 0x7E00, MID_SLOT[RGBA16], rm.BOP_MAX, rm.join_fp16x4([0x7E00] * 4)),
+    (RGBA16, 0xB800, MID_SLOT[RGBA16], rm.BOP_MIN, rm.join_fp16x4([0xB800] * 4)),
+    (RGBA16, 0x4000, MID_SLOT[RGBA16], rm.BOP_MAX, rm.join_fp16x4([0x4000] * 4)),
+    (R11G11B10, 0x4000, MID_SLOT[R11G11B10], rm.BOP_MAX, 0x400 | 0x400 << 11 | 0x200 << 22),
+], ids=["rgba8 max nan", "rgba8 min negative nan", "rgba8 max negative", "rgba8 min two",
+        "rgba8 max infinity", "rgb10a2 max nan", "rgb10a2 min negative infinity", "rgba16 max nan",
+        "rgba16 min negative", "rgba16 max two", "r11g11b10 max two"])
+def test_clamp_before_minimum_and_maximum(fmt, source, stored, op, result):
+    state = make_state(fmt, op, rm.BF_ZERO, rm.BF_ZERO)
+    slot = rm.blend_pixel(state, [source] * 4, [0] * 4, stored, True, False)
+    upper = stored & ~((1 << FORMAT_BITS[fmt]) - 1)
+    assert slot == upper | result, hex(slot)
+
+
+@pytest.mark.parametrize("fmt", UNORM_FORMATS, ids=FORMAT_NAMES.get)
+def test_clamp_with_blending_disabled_packs_as_before(fmt):
+    state = make_state(fmt, blend_enable=0)
+    for first in range(0, 65536, 4):
+        channels = list(range(first, first + 4))
+        clamped = [rm.clamp_unorm_source(bits) for bits in channels]
+        assert rm.blend_pixel(state, channels, [0] * 4, UPPER_BITS, True, False) == \
+            rm.pack(fmt, clamped, UPPER_BITS, 15) == rm.pack(fmt, channels, UPPER_BITS, 15), hex(first)
+
+
+def test_clamp_keeps_the_written_constant():
+    model = rm.RopModel()
+    state = make_state(RGBA8, rm.BOP_ADD, rm.BF_ZERO, rm.BF_CONSTANT_COLOR, [0x4000, 0x7E00, 0xBC00, 0x3800])
+    program(model, {0: state}, 4)
+    assert model.active[0]["constant_color"] == state["constant_color"]
+    model.fill(0, rm.join_line([MID_SLOT[RGBA8]] * 4))
+    _, line = model.quad(rm.make_header(0, 15, 0, 0, 4), rm.make_color(pixels(0, 0, 0, 0), pixels(0, 0, 0, 0)))
+    assert rm.split_line(line) == [UPPER_BITS | 0x40000080] * 4
+
+
 # Cross-check against the float64 reference
 
 INTERESTING_FP16 = [0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0x3C00, 0xBC00, 0x3800, 0x0001,
