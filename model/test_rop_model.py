"""Render output merger model tests."""

import math
import random
from fractions import Fraction

import numpy as np
import pytest

from model import rop_model as rm

RGBA8 = rm.FMT_RGBA8_UNORM
RGB10A2 = rm.FMT_RGB10A2_UNORM
R11G11B10 = rm.FMT_R11G11B10_FLOAT
RGBA16 = rm.FMT_RGBA16_FLOAT
FORMATS = (RGBA8, RGB10A2, R11G11B10, RGBA16)
FORMAT_NAMES = {RGBA8: "rgba8", RGB10A2: "rgb10a2", R11G11B10: "r11g11b10", RGBA16: "rgba16"}

# Field kind and lsb of each channel
FIELDS = {
    RGBA8: (("u8", 0), ("u8", 8), ("u8", 16), ("u8", 24)),
    RGB10A2: (("u10", 0), ("u10", 10), ("u10", 20), ("u2", 30)),
    R11G11B10: (("f11", 0), ("f11", 11), ("f10", 22), None),
    RGBA16: (("h", 0), ("h", 16), ("h", 32), ("h", 48)),
}
FIELD_WIDTH = {"u8": 8, "u10": 10, "u2": 2, "f11": 11, "f10": 10, "h": 16}
FORMAT_BITS = {RGBA8: 32, RGB10A2: 32, R11G11B10: 32, RGBA16: 64}

UPPER_BITS = 0x5A5A5A5A << 32

# Packed field of each FP16 result that the directed cases produce
PACKED = {
    "u8": {0x7E00: 0, 0x7C00: 255, 0xFC00: 0, 0x0000: 0, 0x8000: 0, 0x3C01: 255, 0x3800: 128,
           0x3C00: 255, 0x8001: 0, 0x3400: 64, 0x7BFF: 255, 0x0002: 0, 0x8003: 0, 0x3E00: 255},
    "u10": {0x7E00: 0, 0x7C00: 1023, 0xFC00: 0, 0x0000: 0, 0x8000: 0, 0x3C01: 1023, 0x3800: 512,
            0x3C00: 1023, 0x8001: 0, 0x3400: 256, 0x7BFF: 1023, 0x0002: 0, 0x8003: 0, 0x3E00: 1023},
    "u2": {0x7E00: 0, 0x7C00: 3, 0xFC00: 0, 0x0000: 0, 0x8000: 0, 0x3C01: 3, 0x3800: 2,
           0x3C00: 3, 0x8001: 0, 0x3400: 1, 0x7BFF: 3, 0x0002: 0, 0x8003: 0, 0x3E00: 3},
    "f11": {0x7E00: 0x7E0, 0x7C00: 0x7C0, 0xFC00: 0, 0x0000: 0, 0x8000: 0, 0x3C01: 0x3C0, 0x3800: 0x380,
            0x3C00: 0x3C0, 0x8001: 0, 0x3400: 0x340, 0x7BFF: 0x7C0, 0x0002: 0, 0x8003: 0, 0x3E00: 0x3E0},
    "f10": {0x7E00: 0x3F0, 0x7C00: 0x3E0, 0xFC00: 0, 0x0000: 0, 0x8000: 0, 0x3C01: 0x1E0, 0x3800: 0x1C0,
            0x3C00: 0x1E0, 0x8001: 0, 0x3400: 0x1A0, 0x7BFF: 0x3E0, 0x0002: 0, 0x8003: 0, 0x3E00: 0x1F0},
}

# Stored slots that unpack to 0.0 and 1.0 in every channel
ZERO_SLOT = {RGBA8: UPPER_BITS, RGB10A2: UPPER_BITS, R11G11B10: UPPER_BITS, RGBA16: 0}
ONE_SLOT = {
    RGBA8: UPPER_BITS | 0xFFFFFFFF,
    RGB10A2: UPPER_BITS | 0xFFFFFFFF,
    R11G11B10: UPPER_BITS | 0x3C0 | 0x3C0 << 11 | 0x1E0 << 22,
    RGBA16: 0x3C003C003C003C00,
}


def make_state(fmt, op=rm.BOP_ADD, src_factor=rm.BF_ONE, dst_factor=rm.BF_ZERO, constant=0,
               write_mask=15, blend_enable=1, alpha=None):
    alpha_op, alpha_src, alpha_dst = alpha if alpha else (op, src_factor, dst_factor)
    return {
        "constant_color": rm.join_fp16x4([constant] * 4) if isinstance(constant, int) else rm.join_fp16x4(constant),
        "write_mask": write_mask,
        "bound": 1,
        "blend_enable": blend_enable,
        "format": fmt,
        "color_op": op,
        "color_src_factor": src_factor,
        "color_dst_factor": dst_factor,
        "alpha_op": alpha_op,
        "alpha_src_factor": alpha_src,
        "alpha_dst_factor": alpha_dst,
    }


def expected_slot(fmt, fp16x4, stored, write_mask=15):
    slot = stored
    for channel, field in enumerate(FIELDS[fmt]):
        if field is None or not write_mask >> channel & 1:
            continue
        kind, lsb = field
        mask = (1 << FIELD_WIDTH[kind]) - 1
        value = fp16x4[channel] if kind == "h" else PACKED[kind][fp16x4[channel]]
        slot = (slot & ~(mask << lsb)) | value << lsb
    return slot


# Independent float64 reference

def reference_fp16(value):
    if math.isnan(value):
        return rm.FP16_NAN
    with np.errstate(over="ignore"):
        return int(np.array([value], dtype=np.float64).astype(np.float16).view(np.uint16)[0])


def reference_float(bits):
    return float(np.array([bits], dtype=np.uint16).view(np.float16)[0])


ALL_FP16 = np.arange(65536, dtype=np.uint32).astype(np.uint16)
ALL_FLOATS = ALL_FP16.view(np.float16).astype(np.float64)


def reference_unorm_pack_table(width):
    largest = (1 << width) - 1
    with np.errstate(invalid="ignore"):
        scaled = np.rint(np.minimum(ALL_FLOATS, 1.0) * largest)
    table = np.where(np.isnan(ALL_FLOATS) | np.signbit(ALL_FLOATS), 0, np.where(ALL_FLOATS >= 1.0, largest, scaled))
    return [int(code) for code in table]


def reference_small_float_pack(bits, width):
    mantissa_bits = width - 5
    dropped = 10 - mantissa_bits
    if (bits & 0x7C00) == 0x7C00 and bits & 0x3FF:
        return 31 << mantissa_bits | 1 << (mantissa_bits - 1)
    if bits & 0x8000:
        return 0
    kept = bits >> dropped
    remainder = bits & ((1 << dropped) - 1)
    half = 1 << (dropped - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    return kept


def reference_small_float_unpack(code, width):
    mantissa_bits = width - 5
    exponent = code >> mantissa_bits
    mantissa = code & ((1 << mantissa_bits) - 1)
    if exponent == 31:
        return math.nan if mantissa else math.inf
    if exponent == 0:
        return math.ldexp(mantissa / (1 << mantissa_bits), -14)
    return math.ldexp(1 + mantissa / (1 << mantissa_bits), exponent - 15)


REFERENCE_PACK = {kind: reference_unorm_pack_table(FIELD_WIDTH[kind]) for kind in ("u8", "u10", "u2")}


def reference_unpack(fmt, slot):
    channels = []
    for field in FIELDS[fmt]:
        if field is None:
            channels.append(1.0)
            continue
        kind, lsb = field
        width = FIELD_WIDTH[kind]
        code = slot >> lsb & ((1 << width) - 1)
        if kind == "h":
            channels.append(reference_float(code))
        elif kind.startswith("u"):
            channels.append(reference_float(reference_fp16(code / ((1 << width) - 1))))
        else:
            channels.append(reference_small_float_unpack(code, width))
    return channels


def reference_pack(fmt, fp16x4, stored, write_mask):
    slot = stored
    for channel, field in enumerate(FIELDS[fmt]):
        if field is None or not write_mask >> channel & 1:
            continue
        kind, lsb = field
        width = FIELD_WIDTH[kind]
        bits = fp16x4[channel]
        if kind == "h":
            code = bits
        elif kind.startswith("u"):
            code = REFERENCE_PACK[kind][bits]
        else:
            code = reference_small_float_pack(bits, width)
        slot = (slot & ~(((1 << width) - 1) << lsb)) | code << lsb
    return slot


def reference_minimum(first, second):
    if math.isnan(first) or math.isnan(second):
        return math.nan
    if first == 0 and second == 0:
        return -0.0 if math.copysign(1, first) < 0 or math.copysign(1, second) < 0 else 0.0
    return min(first, second)


def reference_maximum(first, second):
    if math.isnan(first) or math.isnan(second):
        return math.nan
    if first == 0 and second == 0:
        return 0.0 if math.copysign(1, first) > 0 or math.copysign(1, second) > 0 else -0.0
    return max(first, second)


def reference_factor(code, channel, source, source1, destination, constant, dual_source):
    values = {
        0: 0.0,
        1: 1.0,
        2: source[channel],
        3: 1.0 - source[channel],
        4: source[3],
        5: 1.0 - source[3],
        6: destination[3],
        7: 1.0 - destination[3],
        8: destination[channel],
        9: 1.0 - destination[channel],
        10: 1.0 if channel == 3 else reference_minimum(source[3], 1.0 - destination[3]),
        11: constant[channel],
        12: 1.0 - constant[channel],
        13: constant[3],
        14: 1.0 - constant[3],
    }
    if dual_source:
        values.update({15: source1[channel], 16: 1.0 - source1[channel], 17: source1[3], 18: 1.0 - source1[3]})
    return values.get(code, 0.0)


def reference_channel(op, source, destination, source_factor, destination_factor):
    """Return FP16 bits, or None where the float64 sum is not exact."""
    if op == rm.BOP_MIN:
        return reference_fp16(reference_minimum(source, destination))
    if op == rm.BOP_MAX:
        return reference_fp16(reference_maximum(source, destination))

    first = source * source_factor
    second = destination * destination_factor
    if op == rm.BOP_SUBTRACT:
        second = -second
    elif op == rm.BOP_REV_SUBTRACT:
        first = -first
    total = first + second

    # Check exactness with the two-sum error term
    if math.isfinite(total):
        rounded_second = total - first
        error = (first - (total - rounded_second)) + (second - rounded_second)
        if error != 0:
            return None
    return reference_fp16(total)


def reference_pixel(state, source0, source1, stored, covered, dual_source):
    if not covered:
        return stored
    fmt = state["format"]
    if not state["blend_enable"]:
        result = [rm.FP16_NAN if math.isnan(reference_float(bits)) else bits for bits in source0]
        return reference_pack(fmt, result, stored, state["write_mask"])

    source = [reference_float(bits) for bits in source0]
    second_source = [reference_float(bits) for bits in source1]
    destination = reference_unpack(fmt, stored)
    constant = [reference_float(bits) for bits in rm.split_fp16x4(state["constant_color"])]
    result = []
    for channel in range(4):
        prefix = "color" if channel < 3 else "alpha"
        source_factor = reference_factor(state[f"{prefix}_src_factor"], channel, source, second_source,
                                         destination, constant, dual_source)
        destination_factor = reference_factor(state[f"{prefix}_dst_factor"], channel, source, second_source,
                                              destination, constant, dual_source)
        bits = reference_channel(state[f"{prefix}_op"], source[channel], destination[channel],
                                 source_factor, destination_factor)
        if bits is None:
            return None
        result.append(bits)
    return reference_pack(fmt, result, stored, state["write_mask"])


# FP16 conversion

@pytest.mark.parametrize("bits, value", [
    (0x3C00, Fraction(1)),
    (0x0001, Fraction(1, 1 << 24)),
    (0x03FF, Fraction(1023, 1 << 24)),
    (0x0400, Fraction(1, 1 << 14)),
    (0x7BFF, Fraction(65504)),
    (0xC000, Fraction(-2)),
    (0x3555, Fraction(1365, 4096)),
    (0x0000, Fraction(0)),
    (0x8000, Fraction(0)),
])
def test_fp16_to_fraction_finite(bits, value):
    assert rm.fp16_to_fraction(bits) == value


def test_fp16_to_fraction_specials():
    assert rm.fp16_to_fraction(0x7C00) == math.inf
    assert rm.fp16_to_fraction(0xFC00) == -math.inf
    for bits in (0x7E00, 0x7C01, 0xFE00, 0xFFFF):
        assert math.isnan(rm.fp16_to_fraction(bits))


@pytest.mark.parametrize("value, sign_of_zero, bits", [
    (Fraction(1), 0, 0x3C00),
    (1 + Fraction(1, 1 << 11), 0, 0x3C00),
    (1 + Fraction(3, 1 << 11), 0, 0x3C02),
    (1 + Fraction(1, 1 << 11) + Fraction(1, 1 << 30), 0, 0x3C01),
    (Fraction(1, 3), 0, 0x3555),
    (Fraction(1, 1 << 25), 0, 0x0000),
    (Fraction(1, 1 << 25), 1, 0x0000),
    (Fraction(-1, 1 << 25), 0, 0x8000),
    (Fraction(3, 1 << 26), 0, 0x0001),
    (-Fraction(3, 1 << 25), 0, 0x8002),
    (Fraction(1, 1 << 14) - Fraction(1, 1 << 25), 0, 0x0400),
    (Fraction(65504), 0, 0x7BFF),
    (Fraction(65519), 0, 0x7BFF),
    (Fraction(65520), 0, 0x7C00),
    (Fraction(-65520), 0, 0xFC00),
    (Fraction(0), 0, 0x0000),
    (Fraction(0), 1, 0x8000),
    (math.inf, 0, 0x7C00),
    (-math.inf, 0, 0xFC00),
    (math.nan, 0, 0x7E00),
])
def test_fraction_to_fp16(value, sign_of_zero, bits):
    assert rm.fraction_to_fp16(value, sign_of_zero) == bits


def test_fp16_round_trip_exhaustive():
    for bits in range(65536):
        value = rm.fp16_to_fraction(bits)
        if rm.fp16_is_nan(bits):
            assert rm.fraction_to_fp16(value) == rm.FP16_NAN
            assert math.isnan(ALL_FLOATS[bits])
            continue
        assert rm.fraction_to_fp16(value, bits >> 15) == bits
        assert value == (ALL_FLOATS[bits] if math.isinf(value) else Fraction(float(ALL_FLOATS[bits])))


def test_numpy_rounds_float64_to_fp16_once():
    # A double rounding through float32 would give 0x3C00 here
    assert reference_fp16(1 + 2.0 ** -11 + 2.0 ** -40) == 0x3C01


def test_fraction_to_fp16_against_numpy():
    generator = random.Random(1)
    for _ in range(20000):
        value = math.ldexp(generator.random() + 0.5, generator.randint(-28, 17)) * generator.choice((1, -1))
        assert rm.fraction_to_fp16(Fraction(value)) == reference_fp16(value), value


# Unpack

@pytest.mark.parametrize("fmt, slot, channels", [
    (RGBA8, 0xFF8001FF, [0x3C00, 0x1C04, 0x3804, 0x3C00]),
    (RGBA8, UPPER_BITS, [0, 0, 0, 0]),
    (RGB10A2, 1 | 512 << 10 | 1023 << 20 | 1 << 30, [0x1401, 0x3801, 0x3C00, 0x3555]),
    (RGB10A2, 2 << 30, [0, 0, 0, 0x3955]),
    (RGB10A2, 3 << 30, [0, 0, 0, 0x3C00]),
    (R11G11B10, UPPER_BITS | 0x3C0 | 0x7C0 << 11 | 0x3E1 << 22, [0x3C00, 0x7C00, 0x7C20, 0x3C00]),
    (R11G11B10, 0x001 | 0x7BF << 11 | 0x001 << 22, [0x0010, 0x7BF0, 0x0020, 0x3C00]),
    (R11G11B10, 0x7C1 | 0x3DF << 22, [0x7C10, 0, 0x7BE0, 0x3C00]),
    (RGBA16, 0xFFFF7C0180003C00, [0x3C00, 0x8000, 0x7C01, 0xFFFF]),
])
def test_unpack_directed(fmt, slot, channels):
    assert rm.unpack(fmt, slot) == channels


@pytest.mark.parametrize("fmt", (RGBA8, RGB10A2))
def test_unpack_unorm_against_numpy(fmt):
    for channel, (kind, lsb) in enumerate(FIELDS[fmt]):
        width = FIELD_WIDTH[kind]
        codes = np.arange(1 << width, dtype=np.float64)
        expected = (codes / ((1 << width) - 1)).astype(np.float16).view(np.uint16)
        for code in range(1 << width):
            assert rm.unpack(fmt, code << lsb)[channel] == int(expected[code]), (channel, code)


def test_unpack_r11g11b10_exhaustive():
    for channel, (kind, lsb) in enumerate(FIELDS[R11G11B10][:3]):
        width = FIELD_WIDTH[kind]
        for code in range(1 << width):
            bits = rm.unpack(R11G11B10, code << lsb)[channel]
            value = reference_small_float_unpack(code, width)
            if math.isnan(value):
                assert rm.fp16_is_nan(bits)
            else:
                assert bits == reference_fp16(value), (channel, code)


def test_unpack_r11g11b10_alpha_reads_one():
    for slot in (0, (1 << 64) - 1, UPPER_BITS):
        assert rm.unpack(R11G11B10, slot)[3] == 0x3C00


# Pack

@pytest.mark.parametrize("kind", ("u8", "u10", "u2"))
@pytest.mark.parametrize("bits, expected", [
    (0x7E00, 0), (0xFE00, 0), (0x7C01, 0), (0x8000, 0), (0xBC00, 0), (0xFC00, 0), (0x8001, 0),
    (0x0001, 0), (0x0000, 0), (0x3C00, "max"), (0x4000, "max"), (0x7C00, "max"),
])
def test_pack_unorm_clamps(kind, bits, expected):
    fmt = RGBA8 if kind == "u8" else RGB10A2
    channel = 3 if kind == "u2" else 0
    largest = (1 << FIELD_WIDTH[kind]) - 1
    code = largest if expected == "max" else expected
    _, lsb = FIELDS[fmt][channel]
    fp16x4 = [0] * 4
    fp16x4[channel] = bits
    assert rm.pack(fmt, fp16x4, UPPER_BITS, 1 << channel) == UPPER_BITS | code << lsb


@pytest.mark.parametrize("kind, bits, code", [
    ("u8", 0x3800, 128), ("u10", 0x3800, 512), ("u2", 0x3800, 2),
    ("u8", 0x3400, 64), ("u10", 0x3400, 256), ("u2", 0x3400, 1),
    ("u8", 0x3BFF, 255), ("u10", 0x3BFF, 1023), ("u2", 0x3BFF, 3),
    ("u8", 0x1C04, 1), ("u8", 0x1C00, 1), ("u8", 0x1800, 0),
    ("u2", 0x3A00, 2), ("u2", 0x3555, 1), ("u2", 0x3955, 2),
])
def test_pack_unorm_rounding(kind, bits, code):
    fmt = RGBA8 if kind == "u8" else RGB10A2
    channel = 3 if kind == "u2" else 1
    _, lsb = FIELDS[fmt][channel]
    fp16x4 = [0] * 4
    fp16x4[channel] = bits
    assert rm.pack(fmt, fp16x4, 0, 1 << channel) == code << lsb


@pytest.mark.parametrize("kind", ("u8", "u10", "u2"))
def test_pack_unorm_against_numpy(kind):
    fmt = RGBA8 if kind == "u8" else RGB10A2
    channel = 3 if kind == "u2" else 2
    _, lsb = FIELDS[fmt][channel]
    mask = (1 << FIELD_WIDTH[kind]) - 1
    table = REFERENCE_PACK[kind]
    for bits in range(65536):
        fp16x4 = [0] * 4
        fp16x4[channel] = bits
        assert rm.pack(fmt, fp16x4, 0, 1 << channel) >> lsb & mask == table[bits], hex(bits)


@pytest.mark.parametrize("kind, bits, code", [
    ("f11", 0x7E00, 0x7E0), ("f11", 0x7C01, 0x7E0), ("f11", 0xFE00, 0x7E0),
    ("f10", 0x7E00, 0x3F0), ("f10", 0xFFFF, 0x3F0),
    ("f11", 0x8000, 0), ("f11", 0xBC00, 0), ("f11", 0xFC00, 0), ("f10", 0x8001, 0),
    ("f11", 0x7C00, 0x7C0), ("f10", 0x7C00, 0x3E0),
    ("f11", 0x3C00, 0x3C0), ("f10", 0x3C00, 0x1E0),
    ("f11", 0x3C08, 0x3C0), ("f11", 0x3C18, 0x3C2), ("f11", 0x3C09, 0x3C1),
    ("f10", 0x3C10, 0x1E0), ("f10", 0x3C30, 0x1E2), ("f10", 0x3C11, 0x1E1),
    ("f11", 0x0010, 0x001), ("f11", 0x0008, 0x000), ("f11", 0x0018, 0x002), ("f11", 0x0009, 0x001),
    ("f10", 0x0020, 0x001), ("f10", 0x0010, 0x000), ("f11", 0x03F8, 0x040),
    ("f11", 0x7BF0, 0x7BF), ("f11", 0x7BF7, 0x7BF), ("f11", 0x7BF8, 0x7C0), ("f11", 0x7BFF, 0x7C0),
    ("f10", 0x7BE0, 0x3DF), ("f10", 0x7BEF, 0x3DF), ("f10", 0x7BF0, 0x3E0),
])
def test_pack_r11g11b10_directed(kind, bits, code):
    channel = 2 if kind == "f10" else 1
    _, lsb = FIELDS[R11G11B10][channel]
    fp16x4 = [0] * 4
    fp16x4[channel] = bits
    assert rm.pack(R11G11B10, fp16x4, UPPER_BITS, 15) == UPPER_BITS | code << lsb


def test_pack_r11g11b10_exhaustive():
    for bits in range(65536):
        slot = rm.pack(R11G11B10, [bits, bits, bits, bits], 0, 15)
        assert slot & 0x7FF == reference_small_float_pack(bits, 11), hex(bits)
        assert slot >> 11 & 0x7FF == reference_small_float_pack(bits, 11), hex(bits)
        assert slot >> 22 == reference_small_float_pack(bits, 10), hex(bits)


def test_pack_r11g11b10_ignores_alpha():
    stored = (1 << 64) - 1
    assert rm.pack(R11G11B10, [0, 0, 0, 0], stored, 8) == stored
    assert rm.pack(R11G11B10, [0, 0, 0, 0x3C00], stored, 15) == stored & ~0xFFFFFFFF


def test_pack_rgba16_stores_bits():
    channels = [0x7C01, 0x8000, 0xFFFF, 0x0001]
    assert rm.pack(RGBA16, channels, 0, 15) == rm.join_fp16x4(channels)


@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
def test_write_mask_keeps_other_bits(fmt):
    generator = random.Random(fmt)
    for _ in range(200):
        stored = generator.getrandbits(64)
        channels = [generator.getrandbits(16) for _ in range(4)]
        write_mask = generator.getrandbits(4)
        slot = rm.pack(fmt, channels, stored, write_mask)
        assert slot >> FORMAT_BITS[fmt] == stored >> FORMAT_BITS[fmt]
        for channel, field in enumerate(FIELDS[fmt]):
            if field is None:
                continue
            kind, lsb = field
            mask = (1 << FIELD_WIDTH[kind]) - 1
            if not write_mask >> channel & 1:
                assert slot >> lsb & mask == stored >> lsb & mask
        if fmt == R11G11B10:
            assert rm.pack(fmt, channels, stored, write_mask & 7) == slot
    assert rm.pack(fmt, [0x3C00] * 4, stored, 0) == stored


# Blend factors

FACTOR_SOURCE = [0x3400, 0x3400, 0x3400, 0x3A00]
FACTOR_SOURCE1 = [0x4400, 0x4400, 0x4400, 0xB800]
FACTOR_DESTINATION = [0x3800, 0x3800, 0x3800, 0x3600]
FACTOR_CONSTANT = [0x4000, 0x4000, 0x4000, 0x3000]

COLOR_FACTORS = {
    0: 0, 1: 1, 2: Fraction(1, 4), 3: Fraction(3, 4), 4: Fraction(3, 4), 5: Fraction(1, 4),
    6: Fraction(3, 8), 7: Fraction(5, 8), 8: Fraction(1, 2), 9: Fraction(1, 2), 10: Fraction(5, 8),
    11: 2, 12: -1, 13: Fraction(1, 8), 14: Fraction(7, 8),
    15: 4, 16: -3, 17: Fraction(-1, 2), 18: Fraction(3, 2),
}
ALPHA_FACTORS = {
    0: 0, 1: 1, 2: Fraction(3, 4), 3: Fraction(1, 4), 4: Fraction(3, 4), 5: Fraction(1, 4),
    6: Fraction(3, 8), 7: Fraction(5, 8), 8: Fraction(3, 8), 9: Fraction(5, 8), 10: 1,
    11: Fraction(1, 8), 12: Fraction(7, 8), 13: Fraction(1, 8), 14: Fraction(7, 8),
    15: Fraction(-1, 2), 16: Fraction(3, 2), 17: Fraction(-1, 2), 18: Fraction(3, 2),
}


@pytest.mark.parametrize("channel, table", [(0, COLOR_FACTORS), (3, ALPHA_FACTORS)], ids=("color", "alpha"))
@pytest.mark.parametrize("dual_source", (True, False))
def test_factor_values(channel, table, dual_source):
    for code in range(32):
        factor = rm.blend_factor(code, channel, FACTOR_SOURCE, FACTOR_SOURCE1, FACTOR_DESTINATION,
                                 FACTOR_CONSTANT, dual_source)
        expected = table.get(code, 0)
        if code >= 15 and not dual_source:
            expected = 0
        assert factor == rm.Value.finite(expected), (code, factor)


def test_factor_one_minus_is_exact():
    source = [0x0001, 0x7BFF, 0x3555, 0x0C00]
    factor = rm.blend_factor(rm.BF_INV_SRC_COLOR, 0, source, source, source, source, False)
    assert factor.number == 1 - Fraction(1, 1 << 24)
    factor = rm.blend_factor(rm.BF_INV_SRC_COLOR, 1, source, source, source, source, False)
    assert factor.number == -65503
    factor = rm.blend_factor(rm.BF_INV_SRC_ALPHA, 0, source, source, source, source, False)
    assert factor.number == 1 - Fraction(1, 1 << 12)


def test_factor_one_minus_one_is_positive_zero():
    source = [0x3C00] * 4
    factor = rm.blend_factor(rm.BF_INV_SRC_COLOR, 0, source, source, source, source, False)
    assert factor == rm.Value.finite(0) and not factor.negative


@pytest.mark.parametrize("code, source, destination, constant, expected", [
    (rm.BF_INV_CONSTANT_COLOR, 0, 0, 0x7C00, rm.Value("inf", negative=True)),
    (rm.BF_INV_CONSTANT_COLOR, 0, 0, 0xFC00, rm.Value("inf")),
    (rm.BF_INV_SRC_COLOR, 0x7E00, 0, 0, rm.NAN_VALUE),
    (rm.BF_CONSTANT_COLOR, 0, 0, 0x7C01, rm.NAN_VALUE),
    (rm.BF_SRC_ALPHA_SAT, 0x7E00, 0, 0, rm.NAN_VALUE),
    (rm.BF_SRC_ALPHA_SAT, 0x3800, 0x7E00, 0, rm.NAN_VALUE),
    (rm.BF_SRC_ALPHA_SAT, 0x3800, 0x3C00, 0, rm.Value.finite(0)),
    (rm.BF_SRC_ALPHA_SAT, 0x8000, 0x3C00, 0, rm.Value.finite(0, negative=True)),
    (rm.BF_SRC_ALPHA_SAT, 0x7C00, 0xFC00, 0, rm.Value("inf")),
    (rm.BF_SRC_ALPHA_SAT, 0xFC00, 0x3800, 0, rm.Value("inf", negative=True)),
], ids=["one minus inf", "one minus negative inf", "one minus nan", "nan constant", "saturate nan source",
        "saturate nan destination", "saturate zero", "saturate signed zero", "saturate inf",
        "saturate negative inf"])
def test_factor_special_values(code, source, destination, constant, expected):
    assert rm.Value.finite(-3, negative=False).negative and not rm.Value.finite(3, negative=True).negative
    factor = rm.blend_factor(code, 0, [source] * 4, [0] * 4, [destination] * 4, [constant] * 4, False)
    assert factor == expected


def test_saturate_reads_one_in_alpha():
    factor = rm.blend_factor(rm.BF_SRC_ALPHA_SAT, 3, [0x7E00] * 4, [0] * 4, [0x7E00] * 4, [0] * 4, False)
    assert factor == rm.Value.finite(1)


# Blend rules in every format, on all four channels

RULE_CASES = [
    ("inf times zero", 0x7C00, 0, ONE_SLOT, rm.BOP_ADD, rm.BF_ZERO, rm.BF_ONE, 0x7E00),
    ("inf minus inf", 0x7C00, 0x7C00, ONE_SLOT, rm.BOP_SUBTRACT, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x7E00),
    ("inf plus finite", 0x7C00, 0, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_ONE, 0x7C00),
    ("nan source", 0x7C01, 0, ZERO_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_ZERO, 0x7E00),
    ("negative nan source", 0xFE00, 0, ZERO_SLOT, rm.BOP_ADD, rm.BF_ZERO, rm.BF_ZERO, 0x7E00),
    ("nan factor", 0x3800, 0x7E01, ZERO_SLOT, rm.BOP_ADD, rm.BF_CONSTANT_COLOR, rm.BF_ZERO, 0x7E00),
    ("one minus inf", 0x3C00, 0x7C00, ZERO_SLOT, rm.BOP_ADD, rm.BF_INV_CONSTANT_COLOR, rm.BF_ZERO, 0xFC00),
    ("one minus negative inf", 0x3C00, 0xFC00, ZERO_SLOT, rm.BOP_ADD, rm.BF_INV_CONSTANT_COLOR, rm.BF_ZERO, 0x7C00),
    ("overflow positive", 0x7BFF, 0x7BFF, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x7C00),
    ("overflow negative", 0xFBFF, 0x7BFF, ONE_SLOT, rm.BOP_SUBTRACT, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0xFC00),
    ("largest finite", 0x7BFF, 0x4B80, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x7BFF),
    ("rounds to infinity", 0x7BFF, 0x4C00, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x7C00),
    ("sum of negative zeros", 0x8000, 0xBC00, ZERO_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x8000),
    ("sum of mixed zeros", 0x8000, 0, ZERO_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_ONE, 0x0000),
    ("subtract zeros", 0x8000, 0, ZERO_SLOT, rm.BOP_SUBTRACT, rm.BF_ONE, rm.BF_ONE, 0x8000),
    ("reverse subtract zeros", 0x0000, 0, ZERO_SLOT, rm.BOP_REV_SUBTRACT, rm.BF_ONE, rm.BF_ONE, 0x0000),
    ("reverse subtract to negative zero", 0x0000, 0xBC00, ZERO_SLOT, rm.BOP_REV_SUBTRACT, rm.BF_ONE,
     rm.BF_CONSTANT_COLOR, 0x8000),
    ("cancellation", 0xC200, 0x4200, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x0000),
    ("cancellation in subtract", 0x4200, 0x4200, ONE_SLOT, rm.BOP_SUBTRACT, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x0000),
    ("zero factor keeps sign", 0xC500, 0xBC00, ZERO_SLOT, rm.BOP_ADD, rm.BF_ZERO, rm.BF_CONSTANT_COLOR, 0x8000),
    ("negative tiny rounds to zero", 0x8001, 0x3800, ZERO_SLOT, rm.BOP_ADD, rm.BF_CONSTANT_COLOR, rm.BF_ZERO, 0x8000),
    ("positive tiny rounds to zero", 0x0001, 0x3800, ZERO_SLOT, rm.BOP_ADD, rm.BF_CONSTANT_COLOR, rm.BF_ZERO, 0x0000),
    ("denormal tie to even", 0x0003, 0x3800, ZERO_SLOT, rm.BOP_ADD, rm.BF_CONSTANT_COLOR, rm.BF_ZERO, 0x0002),
    ("negative denormal kept", 0x8003, 0x3C00, ZERO_SLOT, rm.BOP_ADD, rm.BF_CONSTANT_COLOR, rm.BF_ZERO, 0x8003),
    ("single rounding", [0x1000, 0x1000, 0x1000, 0x0C00], 0x3C01, ONE_SLOT, rm.BOP_ADD, rm.BF_INV_SRC_ALPHA,
     rm.BF_CONSTANT_COLOR, 0x3C01),
    ("min with nan", 0x7E01, 0, ONE_SLOT, rm.BOP_MIN, rm.BF_ONE, rm.BF_ONE, 0x7E00),
    ("max with nan", 0xFC01, 0, ONE_SLOT, rm.BOP_MAX, rm.BF_ONE, rm.BF_ONE, 0x7E00),
    ("min of signed zeros", 0x8000, 0, ZERO_SLOT, rm.BOP_MIN, rm.BF_ONE, rm.BF_ONE, 0x8000),
    ("max of signed zeros", 0x8000, 0, ZERO_SLOT, rm.BOP_MAX, rm.BF_ONE, rm.BF_ONE, 0x0000),
    ("min ignores factors", 0x3800, 0x7E00, ONE_SLOT, rm.BOP_MIN, rm.BF_CONSTANT_COLOR, rm.BF_CONSTANT_COLOR, 0x3800),
    ("max picks destination", 0x3800, 0x7E00, ONE_SLOT, rm.BOP_MAX, rm.BF_ZERO, rm.BF_ZERO, 0x3C00),
    ("max with inf", 0x7C00, 0, ONE_SLOT, rm.BOP_MAX, rm.BF_ZERO, rm.BF_ZERO, 0x7C00),
    ("min with negative inf", 0xFC00, 0, ZERO_SLOT, rm.BOP_MIN, rm.BF_ZERO, rm.BF_ZERO, 0xFC00),
    ("operation 5 adds", 0x3400, 0x3400, ONE_SLOT, 5, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x3800),
    ("operation 6 adds", 0x3400, 0x3400, ONE_SLOT, 6, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x3800),
    ("operation 7 adds", 0x3400, 0x3400, ONE_SLOT, 7, rm.BF_ONE, rm.BF_CONSTANT_COLOR, 0x3800),
] + [
    (f"factor {code} reads zero", 0x3800, 0x3C00, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, code, 0x3800)
    for code in range(19, 32)
] + [
    (f"illegal source 1 factor {code}", 0x3800, 0x3C00, ONE_SLOT, rm.BOP_ADD, rm.BF_ONE, code, 0x3800)
    for code in range(15, 19)
]


@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
@pytest.mark.parametrize("name, source, constant, stored, op, src_factor, dst_factor, result", RULE_CASES,
                         ids=[case[0] for case in RULE_CASES])
def test_blend_rule(fmt, name, source, constant, stored, op, src_factor, dst_factor, result):
    state = make_state(fmt, op, src_factor, dst_factor, constant)
    source0 = source if isinstance(source, list) else [source] * 4
    slot = rm.blend_pixel(state, source0, [0x3C00] * 4, stored[fmt], True, False)
    assert slot == expected_slot(fmt, [result] * 4, stored[fmt]), hex(slot)


@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
@pytest.mark.parametrize("code, result", [(15, 0x3E00), (16, 0x3800), (17, 0x3E00), (18, 0x3800)])
def test_dual_source_factors(fmt, code, result):
    state = make_state(fmt, rm.BOP_ADD, rm.BF_ONE, code)
    source1 = [0x3C00] * 4
    slot = rm.blend_pixel(state, [0x3800] * 4, source1, ONE_SLOT[fmt], True, True)
    assert slot == expected_slot(fmt, [result] * 4, ONE_SLOT[fmt])
    slot = rm.blend_pixel(state, [0x3800] * 4, source1, ONE_SLOT[fmt], True, False)
    assert slot == expected_slot(fmt, [0x3800] * 4, ONE_SLOT[fmt])


@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
@pytest.mark.parametrize("source, result", [
    (0x7C01, 0x7E00), (0xFFFF, 0x7E00), (0x7C00, 0x7C00), (0xFC00, 0xFC00),
    (0x8000, 0x8000), (0x3800, 0x3800), (0x8003, 0x8003), (0x7BFF, 0x7BFF),
])
def test_blend_disabled_passes_source(fmt, source, result):
    state = make_state(fmt, rm.BOP_SUBTRACT, rm.BF_CONSTANT_COLOR, rm.BF_ONE, 0x7E00, blend_enable=0)
    slot = rm.blend_pixel(state, [source] * 4, [0x7E00] * 4, ONE_SLOT[fmt], True, True)
    assert slot == expected_slot(fmt, [result] * 4, ONE_SLOT[fmt])


@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
def test_coverage_and_write_mask(fmt):
    state = make_state(fmt, rm.BOP_ADD, rm.BF_ONE, rm.BF_ZERO)
    assert rm.blend_pixel(state, [0x3800] * 4, [0] * 4, ONE_SLOT[fmt], False, False) == ONE_SLOT[fmt]
    for write_mask in range(16):
        state["write_mask"] = write_mask
        slot = rm.blend_pixel(state, [0x3800] * 4, [0] * 4, ONE_SLOT[fmt], True, False)
        assert slot == expected_slot(fmt, [0x3800] * 4, ONE_SLOT[fmt], write_mask)


def test_single_rounding_in_fp16():
    # Rounding the factor 1 - 2^-12 first would make the sum a tie and give 0x3C02
    state = make_state(RGBA16, rm.BOP_ADD, rm.BF_ONE, rm.BF_INV_SRC_ALPHA)
    slot = rm.blend_pixel(state, [0x3C01, 0, 0, 0x0C00], [0] * 4, 0x1000, True, False)
    assert slot & 0xFFFF == 0x3C01


@pytest.mark.parametrize("fmt, stored", [
    (R11G11B10, 0x7C0 | 0x7E0 << 11 | 0x3E0 << 22),
    (RGBA16, 0x7C00 | 0x7E00 << 16 | 0x7C00 << 32 | 0x3C00 << 48),
])
def test_special_destination(fmt, stored):
    # Hold inf in R and B, NaN in G
    state = make_state(fmt, rm.BOP_ADD, rm.BF_ONE, rm.BF_ONE, alpha=(rm.BOP_ADD, rm.BF_ONE, rm.BF_ZERO))
    assert rm.blend_pixel(state, [0x3800] * 4, [0] * 4, stored, True, False) == \
        expected_slot(fmt, [0x7C00, 0x7E00, 0x7C00, 0x3800], stored)
    state = make_state(fmt, rm.BOP_ADD, rm.BF_ONE, rm.BF_ZERO, alpha=(rm.BOP_ADD, rm.BF_ONE, rm.BF_ZERO))
    assert rm.blend_pixel(state, [0x3800] * 4, [0] * 4, stored, True, False) == \
        expected_slot(fmt, [0x7E00, 0x7E00, 0x7E00, 0x3800], stored)
    state = make_state(fmt, rm.BOP_MIN)
    assert rm.blend_pixel(state, [0x3800] * 4, [0] * 4, stored, True, False) == \
        expected_slot(fmt, [0x3800, 0x7E00, 0x3800, 0x3800], stored)


def test_r11g11b10_destination_alpha_is_one():
    for code, result in ((rm.BF_DST_ALPHA, 0x3800), (rm.BF_INV_DST_ALPHA, 0x0000), (rm.BF_SRC_ALPHA_SAT, 0x0000)):
        state = make_state(R11G11B10, rm.BOP_ADD, code, rm.BF_ZERO)
        slot = rm.blend_pixel(state, [0x3800] * 4, [0] * 4, ZERO_SLOT[R11G11B10], True, False)
        assert slot == expected_slot(R11G11B10, [result] * 4, ZERO_SLOT[R11G11B10]), code


def test_min_max_signed_zero_both_orders():
    assert rm.blend_channel(rm.BOP_MIN, 0x0000, 0x8000, 0, 0) == 0x8000
    assert rm.blend_channel(rm.BOP_MIN, 0x8000, 0x0000, 0, 0) == 0x8000
    assert rm.blend_channel(rm.BOP_MAX, 0x0000, 0x8000, 0, 0) == 0x0000
    assert rm.blend_channel(rm.BOP_MAX, 0x8000, 0x0000, 0, 0) == 0x0000
    assert rm.blend_channel(rm.BOP_MAX, 0x8001, 0x8000, 0, 0) == 0x8000


def test_blend_channel_takes_fractions():
    assert rm.blend_channel(rm.BOP_ADD, 0x3C00, 0x3C00, Fraction(1, 2), Fraction(1, 4)) == 0x3A00
    assert rm.blend_channel(rm.BOP_REV_SUBTRACT, 0x3C00, 0x4000, 1, 1) == 0x3C00


# Cross-check against the float64 reference

INTERESTING_FP16 = [0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0x3C00, 0xBC00, 0x3800, 0x0001,
                    0x8001, 0x03FF, 0x0400, 0x7BFF, 0xFBFF, 0x3BFF, 0x3C01, 0x3555, 0x0C00, 0x1000]


def random_fp16(generator, finite_only=False):
    while True:
        if generator.random() < 0.2:
            bits = generator.choice(INTERESTING_FP16)
        elif generator.random() < 0.5:
            bits = generator.getrandbits(16)
        else:
            bits = generator.getrandbits(1) << 15 | generator.randint(0x3000, 0x4400)
        if not finite_only or (bits & 0x7C00) != 0x7C00:
            return bits


@pytest.mark.parametrize("fmt", FORMATS, ids=FORMAT_NAMES.get)
@pytest.mark.parametrize("finite_only", (True, False), ids=("finite", "special"))
def test_blend_pixel_against_float64(fmt, finite_only):
    generator = random.Random(fmt * 2 + finite_only)
    checked = 0
    trials = 1000
    for _ in range(trials):
        state = {
            "constant_color": rm.join_fp16x4([random_fp16(generator, finite_only) for _ in range(4)]),
            "write_mask": generator.getrandbits(4) | (8 if generator.random() < 0.8 else 0),
            "bound": 1,
            "blend_enable": int(generator.random() < 0.9),
            "format": fmt,
            "color_op": generator.randrange(8),
            "color_src_factor": generator.randrange(32) if generator.random() < 0.2 else generator.randrange(19),
            "color_dst_factor": generator.randrange(32) if generator.random() < 0.2 else generator.randrange(19),
            "alpha_op": generator.randrange(8),
            "alpha_src_factor": generator.randrange(19),
            "alpha_dst_factor": generator.randrange(19),
        }
        source0 = [random_fp16(generator, finite_only) for _ in range(4)]
        source1 = [random_fp16(generator, finite_only) for _ in range(4)]
        if fmt == RGBA16:
            stored = rm.join_fp16x4([random_fp16(generator, finite_only) for _ in range(4)])
        else:
            stored = generator.getrandbits(64)
            if finite_only and fmt == R11G11B10:
                stored &= ~(1 << 10 | 1 << 21 | 1 << 31)
        dual_source = generator.random() < 0.5
        expected = reference_pixel(state, source0, source1, stored, True, dual_source)
        if expected is None:
            continue
        checked += 1
        assert rm.blend_pixel(state, source0, source1, stored, True, dual_source) == expected, \
            (state, [hex(bits) for bits in source0], [hex(bits) for bits in source1], hex(stored), dual_source)
    print(f"{FORMAT_NAMES[fmt]}: {checked} of {trials} pixels exact in float64 and checked")
    assert checked > trials * 3 // 4


# Cross-check of finite sums against integer arithmetic in units of 2^-48

UNIT = 1 << 24


def integer_fp16(bits):
    exponent = bits >> 10 & 31
    mantissa = bits & 0x3FF
    magnitude = mantissa if exponent == 0 else (1024 + mantissa) << (exponent - 1)
    return (bool(bits & 0x8000), magnitude)


def integer_one_minus(value):
    negative, magnitude = value
    total = UNIT + (magnitude if negative else -magnitude)
    return (total < 0, abs(total))


def integer_signed(value):
    return -value[1] if value[0] else value[1]


def integer_factor(code, channel, source, source1, destination, constant, dual_source):
    one = (False, UNIT)
    zero = (False, 0)
    values = {
        0: zero,
        1: one,
        2: source[channel],
        3: integer_one_minus(source[channel]),
        4: source[3],
        5: integer_one_minus(source[3]),
        6: destination[3],
        7: integer_one_minus(destination[3]),
        8: destination[channel],
        9: integer_one_minus(destination[channel]),
        11: constant[channel],
        12: integer_one_minus(constant[channel]),
        13: constant[3],
        14: integer_one_minus(constant[3]),
    }
    if channel == 3:
        values[10] = one
    else:
        first, second = source[3], integer_one_minus(destination[3])
        values[10] = min(first, second, key=lambda value: (integer_signed(value), not value[0]))
    if dual_source:
        values.update({
            15: source1[channel],
            16: integer_one_minus(source1[channel]),
            17: source1[3],
            18: integer_one_minus(source1[3]),
        })
    return values.get(code, zero)


def integer_round(negative, magnitude):
    """Round a magnitude in units of 2^-48 to FP16 bits by shifting."""
    shift = max(magnitude.bit_length() - 11, 24)
    kept = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    bits = min(((shift - 24) << 10) + kept, 0x7C00)
    return (0x8000 if negative else 0) | bits


def integer_channel(op, source, destination, source_factor, destination_factor):
    if op in (rm.BOP_MIN, rm.BOP_MAX):
        key = lambda value: (integer_signed(value), not value[0])
        chosen = min(source, destination, key=key) if op == rm.BOP_MIN else max(source, destination, key=key)
        return integer_round(chosen[0], chosen[1] * UNIT)

    first = (source[0] != source_factor[0], source[1] * source_factor[1])
    second = (destination[0] != destination_factor[0], destination[1] * destination_factor[1])
    if op == rm.BOP_SUBTRACT:
        second = (not second[0], second[1])
    elif op == rm.BOP_REV_SUBTRACT:
        first = (not first[0], first[1])
    total = integer_signed(first) + integer_signed(second)
    if total == 0:
        return 0x8000 if first[0] and second[0] else 0
    return integer_round(total < 0, abs(total))


def test_blend_against_integer_arithmetic():
    generator = random.Random(11)
    trials = 2000
    for _ in range(trials):
        channels = [[random_fp16(generator, True) for _ in range(4)] for _ in range(4)]
        source0, source1, destination, constant = channels
        state = make_state(RGBA16, generator.randrange(8), generator.randrange(32), generator.randrange(32),
                           constant, alpha=(generator.randrange(8), generator.randrange(19), generator.randrange(19)))
        dual_source = generator.random() < 0.5
        values = [[integer_fp16(bits) for bits in group] for group in channels]
        expected = []
        for channel in range(4):
            prefix = "color" if channel < 3 else "alpha"
            factors = [integer_factor(state[f"{prefix}_{side}_factor"], channel, *values, dual_source)
                       for side in ("src", "dst")]
            expected.append(integer_channel(state[f"{prefix}_op"], values[0][channel], values[2][channel], *factors))
        slot = rm.blend_pixel(state, source0, source1, rm.join_fp16x4(destination), True, dual_source)
        assert rm.split_fp16x4(slot) == expected, (state, source0, source1, destination)
    print(f"integer reference: {trials} finite pixels checked")


# Ring packets and shadow state

def test_decode_ring():
    data = bytes((0x05, 0xAB, 0x83, 0x01, 0x02, 0x03, 0x04, 0x7F, 0x00, 0x80, 0, 0, 0, 0))
    assert rm.decode_ring(data) == [
        rm.RingWrite(0x05, 0xAB),
        rm.RingArm(0x04030201),
        rm.RingWrite(0x7F, 0x00),
        rm.RingArm(0),
    ]
    with pytest.raises(ValueError):
        rm.decode_ring(bytes((0x80, 1, 2)))
    with pytest.raises(ValueError):
        rm.decode_ring(bytes((0x12,)))


def test_ring_write_fields():
    shadow = [rm.default_state() for _ in range(8)]
    writes = [(0x30 | offset, 0x11 * (offset + 1)) for offset in range(8)]
    writes += [(0x38, 0xB6), (0x39, 0x6A), (0x3A, 0xE7), (0x3B, 0x93), (0x3C, 0xF2)]
    for address, data in writes:
        shadow = rm.apply_ring_write(shadow, address, data)
    assert shadow[3] == {
        "constant_color": 0x8877665544332211,
        "write_mask": 0xB,
        "bound": 0,
        "blend_enable": 1,
        "format": 2,
        "color_op": 3,
        "color_src_factor": 10,
        "color_dst_factor": 7,
        "alpha_op": 4,
        "alpha_src_factor": 19,
        "alpha_dst_factor": 18,
    }
    assert all(shadow[target] == rm.default_state() for target in range(8) if target != 3)

    for offset in (13, 14, 15):
        assert rm.apply_ring_write(shadow, 0x30 | offset, 0xFF) == shadow


def test_ring_write_is_not_in_place():
    shadow = [rm.default_state() for _ in range(8)]
    updated = rm.apply_ring_write(shadow, 0x08, 0x08)
    assert shadow[0]["bound"] == 0 and updated[0]["bound"] == 1


def test_ring_write_on_image():
    image = bytes(128)
    for address, data in ((0x30, 0x11), (0x38, 0xB6), (0x3A, 0xE7), (0x3D, 0xFF), (0x7F, 0xFF)):
        image = rm.apply_ring_write(image, address, data)
    assert isinstance(image, bytes) and len(image) == 128
    assert image[0x30] == 0x11 and image[0x38] == 0xB6 and image[0x3A] == 0x07
    assert image[0x3D] == 0 and image[0x7F] == 0
    shadow = rm.shadow_from_image(image)
    assert shadow[3]["format"] == 2 and shadow[3]["color_dst_factor"] == 7
    assert rm.shadow_image(shadow) == image
    with pytest.raises(ValueError):
        rm.shadow_from_image(bytes(127))


def test_state_packets_round_trip():
    generator = random.Random(7)
    shadow = [rm.default_state() for _ in range(8)]
    states = {}
    for target in range(8):
        state = {field: generator.getrandbits(width) for field, width in (
            ("constant_color", 64), ("write_mask", 4), ("bound", 1), ("blend_enable", 1), ("format", 2),
            ("color_op", 3), ("color_src_factor", 5), ("color_dst_factor", 5), ("alpha_op", 3),
            ("alpha_src_factor", 5), ("alpha_dst_factor", 5))}
        states[target] = state
        for packet in rm.decode_ring(rm.write_packets(target, state)):
            shadow = rm.apply_ring_write(shadow, packet.address, packet.data)
    assert shadow == [states[target] for target in range(8)]
    assert rm.shadow_from_image(rm.shadow_image(shadow)) == shadow


# Block model

def program(model, states, token):
    for target, state in states.items():
        model.ring_bytes(rm.write_packets(target, state))
    model.ring_bytes(rm.arm_packet(token))
    return model.copy()


def pixels(*values):
    return [[value] * 4 for value in values]


def test_quad_blend_and_drain():
    model = rm.RopModel()
    state = make_state(RGBA8, blend_enable=0)
    assert program(model, {2: state}, 0x1234) == 0x1234

    stored = [UPPER_BITS | 0x11111111, UPPER_BITS | 0x22222222, UPPER_BITS | 0x33333333, UPPER_BITS | 0x44444444]
    model.fill(rm.line_address(7, 1, 5), rm.join_line(stored))
    source0 = [[0x3C00, 0x0000, 0x3800, 0x3C00], [0x3C00] * 4, [0x3400] * 4, [0x3C00] * 4]
    header = rm.make_header(2, 0b0101, 1, 5, 0x1234)
    drain = model.quad(header, rm.make_color(source0, pixels(0, 0, 0, 0)))

    assert drain[0] == 2 << 9 | 1 << 7 | 5
    assert rm.split_line(drain[1]) == [UPPER_BITS | 0xFF8000FF, stored[1], UPPER_BITS | 0x40404040, stored[3]]
    assert model.cache[1 << 7 | 5] == drain[1]


def test_quad_pixel_and_coverage_order():
    model = rm.RopModel()
    program(model, {0: make_state(RGBA16, blend_enable=0)}, 9)
    model.fill(0, 0)
    for pixel in range(4):
        source0 = [[0] * 4 for _ in range(4)]
        source0[pixel] = [0x3C00 + pixel] * 4
        address, line = model.quad(rm.make_header(0, 1 << pixel, 0, 0, 9), rm.make_color(source0, pixels(0, 0, 0, 0)))
        assert rm.split_line(line)[pixel] == rm.join_fp16x4([0x3C00 + pixel] * 4)
    assert rm.make_header(5, 0b1010, 3, 127, 0xFFFFFFFF) == 5 | 0b1010 << 3 | 3 << 7 | 127 << 9 | 0xFFFFFFFF << 16


def test_quads_accumulate_on_a_line():
    model = rm.RopModel()
    program(model, {1: make_state(RGBA16, rm.BOP_ADD, rm.BF_ONE, rm.BF_ONE)}, 5)
    model.fill(rm.line_address(0, 2, 9), rm.join_line([0x3C003C003C003C00] * 4))
    header = rm.make_header(1, 15, 2, 9, 5)
    model.quad(header, rm.make_color(pixels(0x3C00, 0x3C00, 0x3C00, 0x3C00), pixels(0, 0, 0, 0)))
    _, line = model.quad(header, rm.make_color(pixels(0x3C00, 0x3C00, 0x3C00, 0x3C00), pixels(0, 0, 0, 0)))
    assert rm.split_line(line) == [rm.join_fp16x4([0x4200] * 4)] * 4


def test_dropped_quads():
    model = rm.RopModel()
    program(model, {0: make_state(RGBA8), 1: dict(make_state(RGBA8), bound=0)}, 3)
    color = rm.make_color(pixels(0, 0, 0, 0), pixels(0, 0, 0, 0))
    assert model.quad(rm.make_header(0, 0, 0, 0, 3), color) is None
    assert model.quad(rm.make_header(1, 15, 0, 0, 3), color) is None
    assert model.quad(rm.make_header(4, 15, 0, 0, 3), color) is None
    with pytest.raises(rm.ModelError):
        model.quad(rm.make_header(0, 1, 0, 0, 3), color)


def test_zero_write_mask_still_drains():
    model = rm.RopModel()
    program(model, {0: make_state(RGBA8, write_mask=0)}, 3)
    model.fill(rm.line_address(0, 3, 127), 0x1234)
    assert model.quad(rm.make_header(0, 15, 3, 127, 3), rm.make_color(pixels(0, 0, 0, 0), pixels(0, 0, 0, 0))) == \
        (rm.line_address(0, 3, 127), 0x1234)


def test_fill_target_is_not_stored():
    model = rm.RopModel()
    program(model, {6: make_state(RGBA16, write_mask=0)}, 1)
    model.fill(rm.line_address(3, 2, 7), 0xABCDEF)
    assert model.quad(rm.make_header(6, 1, 2, 7, 1), 0) == (rm.line_address(6, 2, 7), 0xABCDEF)


def test_ordering_errors():
    model = rm.RopModel()
    with pytest.raises(rm.ModelError):
        model.quad(rm.make_header(0, 15, 0, 0, 0), 0)
    with pytest.raises(rm.ModelError):
        model.copy()
    model.arm(4)
    with pytest.raises(rm.ModelError):
        model.ring_write(0x08, 0x08)
    with pytest.raises(rm.ModelError):
        model.arm(5)
    model.copy()
    with pytest.raises(rm.ModelError):
        model.quad(rm.make_header(0, 15, 0, 0, 5), 0)


def test_draw_switch_uses_new_state():
    model = rm.RopModel()
    program(model, {0: make_state(RGBA16, blend_enable=0)}, 10)
    model.fill(0, 0)
    color = rm.make_color(pixels(0x3800, 0x3800, 0x3800, 0x3800), pixels(0, 0, 0, 0))
    model.quad(rm.make_header(0, 15, 0, 0, 10), color)
    program(model, {0: make_state(RGBA16, rm.BOP_ADD, rm.BF_ONE, rm.BF_ONE)}, 11)
    _, line = model.quad(rm.make_header(0, 15, 0, 0, 11), color)
    assert rm.split_line(line) == [rm.join_fp16x4([0x3C00] * 4)] * 4
    with pytest.raises(rm.ModelError):
        model.quad(rm.make_header(0, 15, 0, 0, 10), color)


def test_dual_source_legal_only_with_target_zero_alone():
    state = make_state(RGBA16, rm.BOP_ADD, rm.BF_ZERO, rm.BF_SRC1_COLOR)
    color = rm.make_color(pixels(0, 0, 0, 0), pixels(0x3800, 0x3800, 0x3800, 0x3800))
    one_line = rm.join_line([0x3C003C003C003C00] * 4)

    model = rm.RopModel()
    program(model, {0: state}, 1)
    model.fill(0, one_line)
    assert rm.split_line(model.quad(rm.make_header(0, 15, 0, 0, 1), color)[1]) == [0x3800380038003800] * 4

    model = rm.RopModel()
    program(model, {0: state, 1: state}, 1)
    model.fill(0, one_line)
    assert model.quad(rm.make_header(0, 15, 0, 0, 1), color)[1] == 0
    model.fill(0, one_line)
    assert model.quad(rm.make_header(1, 15, 0, 0, 1), color)[1] == 0

    model = rm.RopModel()
    program(model, {1: state}, 1)
    model.fill(0, one_line)
    assert model.quad(rm.make_header(1, 15, 0, 0, 1), color)[1] == 0


def test_ring_reset():
    model = rm.RopModel()
    model.ring_bytes(rm.write_packets(0, make_state(RGBA8)))
    model.ring_bytes(bytes((0x80, 1)))
    model.ring_reset()
    assert model.shadow == [rm.default_state()] * 8
    assert model.ring_bytes(rm.arm_packet(2)) == [rm.RingArm(2)]

    model.ring_reset()
    with pytest.raises(rm.ModelError):
        model.copy()


def test_ring_reset_keeps_active_state():
    model = rm.RopModel()
    program(model, {0: make_state(RGBA16, write_mask=0)}, 8)
    model.ring_reset()
    model.fill(0, 77)
    assert model.quad(rm.make_header(0, 1, 0, 0, 8), 0) == (0, 77)


def test_core_reset():
    model = rm.RopModel()
    program(model, {0: make_state(RGBA16, write_mask=0)}, 8)
    model.fill(0, 77)
    model.fill(1, 78)
    model.arm(9)
    model.core_reset(lost_lines=[1])
    with pytest.raises(rm.ModelError):
        model.quad(rm.make_header(0, 1, 0, 0, 8), 0)
    with pytest.raises(rm.ModelError):
        model.copy()

    model.ring_bytes(rm.arm_packet(8))
    model.copy()
    assert model.quad(rm.make_header(0, 1, 0, 0, 8), 0) == (0, 77)
    with pytest.raises(rm.ModelError):
        model.quad(rm.make_header(0, 1, 0, 1, 8), 0)
