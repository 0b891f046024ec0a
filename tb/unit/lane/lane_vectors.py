#!/usr/bin/env python3
"""Blend lane test vectors with exact expected slots."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

RGBA8, RGB10A2, R11G11B10, RGBA16F = range(4)
ADD, SUBTRACT, REVERSE_SUBTRACT, MINIMUM, MAXIMUM = range(5)
LANE_LATENCY = 10

NAN = ("nan",)
ONE = ("finite", Fraction(1), False)
ZERO = ("finite", Fraction(0), False)


# FP16 values

def decode(bits):
    negative = bool(bits >> 15)
    exponent = bits >> 10 & 31
    mantissa = bits & 0x3FF
    if exponent == 31:
        return ("inf", negative) if mantissa == 0 else NAN
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << 24)
    else:
        magnitude = Fraction(1024 + mantissa, 1 << (25 - exponent)) if exponent <= 25 else Fraction((1024 + mantissa) << (exponent - 25))
    return ("finite", -magnitude if negative else magnitude, negative)


def round_float(magnitude, mantissa_bits):
    """Round a positive Fraction to {exponent, mantissa} with bias 15; 31 << mantissa_bits is infinity."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -14)
    quantum = Fraction(2) ** (exponent - mantissa_bits)
    steps = magnitude / quantum
    whole = steps.numerator // steps.denominator
    rest = steps - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    # A denormal has exponent field 0 and no hidden bit
    code = ((exponent + 14) << mantissa_bits) + whole
    return min(code, 31 << mantissa_bits)


def encode(value):
    if value[0] == "nan":
        return 0x7E00
    if value[0] == "inf":
        return 0xFC00 if value[1] else 0x7C00
    number, negative = value[1], value[2]
    if number == 0:
        return 0x8000 if negative else 0
    return (0x8000 if number < 0 else 0) | round_float(abs(number), 10)


# Exact arithmetic on decoded values

def negate(value):
    if value[0] == "nan":
        return value
    if value[0] == "inf":
        return ("inf", not value[1])
    return ("finite", -value[1], not value[2])


def multiply(left, right):
    if left[0] == "nan" or right[0] == "nan":
        return NAN
    sign = (left[1] if left[0] == "inf" else left[2]) != (right[1] if right[0] == "inf" else right[2])
    if left[0] == "inf" or right[0] == "inf":
        other = right if left[0] == "inf" else left
        if other[0] == "finite" and other[1] == 0:
            return NAN
        return ("inf", sign)
    return ("finite", left[1] * right[1], sign)


def add(left, right):
    if left[0] == "nan" or right[0] == "nan":
        return NAN
    if left[0] == "inf" and right[0] == "inf":
        return left if left[1] == right[1] else NAN
    if left[0] == "inf":
        return left
    if right[0] == "inf":
        return right
    total = left[1] + right[1]
    if total == 0:
        return ("finite", total, left[2] and right[2])
    return ("finite", total, total < 0)


def order_key(value):
    if value[0] == "inf":
        return (Fraction(-1 if value[1] else 1) * 10**9, 0)
    return (value[1], 0 if value[2] else 1)


def smaller(left, right):
    """Minimum with -0 below +0, taking the left value on a tie."""
    return right if order_key(right) < order_key(left) else left


# Formats

def unorm_to_fp16(code, bits):
    return encode(("finite", Fraction(code, (1 << bits) - 1), False))


def fp16_to_unorm(half, bits):
    value = decode(half)
    largest = (1 << bits) - 1
    if value[0] == "nan" or half >> 15:
        return 0
    if value[0] == "inf" or value[1] >= 1:
        return largest
    scaled = value[1] * largest
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def fp16_to_small_float(half, mantissa_bits):
    value = decode(half)
    if value[0] == "nan":
        return (31 << mantissa_bits) | (1 << (mantissa_bits - 1))
    if half >> 15:
        return 0
    if value[0] == "inf":
        return 31 << mantissa_bits
    if value[1] == 0:
        return 0
    return round_float(value[1], mantissa_bits)


# (lsb, width, kind) per channel; None marks a channel that is not stored
LAYOUT = {
    RGBA8: [(0, 8, "unorm"), (8, 8, "unorm"), (16, 8, "unorm"), (24, 8, "unorm")],
    RGB10A2: [(0, 10, "unorm"), (10, 10, "unorm"), (20, 10, "unorm"), (30, 2, "unorm")],
    R11G11B10: [(0, 11, "float"), (11, 11, "float"), (22, 10, "float"), None],
    RGBA16F: [(0, 16, "half"), (16, 16, "half"), (32, 16, "half"), (48, 16, "half")],
}


def unpack(fmt, stored):
    halves = []
    for field in LAYOUT[fmt]:
        if field is None:
            halves.append(0x3C00)
            continue
        lsb, width, kind = field
        code = stored >> lsb & ((1 << width) - 1)
        if kind == "unorm":
            halves.append(unorm_to_fp16(code, width))
        elif kind == "float":
            halves.append(code << (15 - width))
        else:
            halves.append(code)
    return halves


def pack(fmt, halves, stored, write_mask):
    slot = stored
    for channel, field in enumerate(LAYOUT[fmt]):
        if field is None or not write_mask >> channel & 1:
            continue
        lsb, width, kind = field
        if kind == "unorm":
            code = fp16_to_unorm(halves[channel], width)
        elif kind == "float":
            code = fp16_to_small_float(halves[channel], width - 5)
        else:
            code = halves[channel]
        mask = ((1 << width) - 1) << lsb
        slot = (slot & ~mask) | (code << lsb)
    return slot


# Blend

def one_minus(value):
    return add(ONE, negate(value))


# Operand of each factor code, and whether it is 1 minus that operand
FACTOR_OPERANDS = {
    2: ("source", False, False), 3: ("source", False, True),
    4: ("source", True, False), 5: ("source", True, True),
    6: ("destination", True, False), 7: ("destination", True, True),
    8: ("destination", False, False), 9: ("destination", False, True),
    11: ("constant", False, False), 12: ("constant", False, True),
    13: ("constant", True, False), 14: ("constant", True, True),
    15: ("source1", False, False), 16: ("source1", False, True),
    17: ("source1", True, False), 18: ("source1", True, True),
}


def factor(code, channel, operands, dual_source):
    """Exact factor for channel 0 to 3, where 3 is alpha; operands maps names to four FP16 patterns."""
    if code == 1:
        return ONE
    if code == 10:
        if channel == 3:
            return ONE
        source_alpha = decode(operands["source"][3])
        saturate = one_minus(decode(operands["destination"][3]))
        if source_alpha[0] == "nan" or saturate[0] == "nan":
            return NAN
        return smaller(source_alpha, saturate)
    if code not in FACTOR_OPERANDS:
        return ZERO
    name, alpha, inverted = FACTOR_OPERANDS[code]
    if name == "source1" and not dual_source:
        return ZERO
    value = decode(operands[name][3 if alpha else channel])
    return one_minus(value) if inverted else value


def blend_channel(state, channel, source, source1, destination, dual_source):
    alpha = channel == 3
    operation = state["alpha_op"] if alpha else state["color_op"]
    source_code = state["alpha_src_factor"] if alpha else state["color_src_factor"]
    destination_code = state["alpha_dst_factor"] if alpha else state["color_dst_factor"]
    source_value = decode(source[channel])
    destination_value = decode(destination[channel])

    if operation in (MINIMUM, MAXIMUM):
        if source_value[0] == "nan" or destination_value[0] == "nan":
            return 0x7E00
        low = smaller(source_value, destination_value)
        if operation == MINIMUM:
            return encode(low)
        return encode(destination_value if low is source_value else source_value)

    operands = {"source": source, "source1": source1, "destination": destination, "constant": split(state["constant_color"])}
    source_term = multiply(source_value, factor(source_code, channel, operands, dual_source))
    destination_term = multiply(destination_value, factor(destination_code, channel, operands, dual_source))
    if operation == SUBTRACT:
        return encode(add(source_term, negate(destination_term)))
    if operation == REVERSE_SUBTRACT:
        return encode(add(destination_term, negate(source_term)))
    return encode(add(source_term, destination_term))


def split(word):
    return [word >> (16 * channel) & 0xFFFF for channel in range(4)]


def blend_pixel(state, source0, source1, stored, covered, dual_source):
    if not covered:
        return stored
    fmt = state["format"]
    source = split(source0)
    if not state["blend_enable"]:
        halves = [0x7E00 if decode(half)[0] == "nan" else half for half in source]
        return pack(fmt, halves, stored, state["write_mask"])
    destination = unpack(fmt, stored)
    halves = [blend_channel(state, channel, source, split(source1), destination, dual_source) for channel in range(4)]
    return pack(fmt, halves, stored, state["write_mask"])


# Vector file

STATE_FIELDS = (
    ("constant_color", 64),
    ("write_mask", 4),
    ("bound", 1),
    ("blend_enable", 1),
    ("format", 2),
    ("color_op", 3),
    ("color_src_factor", 5),
    ("color_dst_factor", 5),
    ("alpha_op", 3),
    ("alpha_src_factor", 5),
    ("alpha_dst_factor", 5),
)


def state_word(state):
    word = 0
    for name, width in STATE_FIELDS:
        word = (word << width) | (state[name] & ((1 << width) - 1))
    return word


# Operand generators

SPECIAL_HALVES = (
    0x0000, 0x8000, 0x0001, 0x8001, 0x0002, 0x0200, 0x03FF, 0x83FF, 0x0400, 0x8400,
    0x3800, 0xB800, 0x3BFF, 0xBBFF, 0x3C00, 0xBC00, 0x3C01, 0xBC01, 0x3BFE, 0x4000,
    0x3555, 0x7BFF, 0xFBFF, 0x7BFE, 0x7800, 0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00,
    0x7FFF, 0x1400, 0x0C00, 0x6800, 0x6BFF,
)


def random_half(rng):
    pick = rng.random()
    if pick < 0.25:
        return rng.getrandbits(16)
    if pick < 0.40:
        return rng.choice(SPECIAL_HALVES)
    sign = rng.getrandbits(1) << 15
    if pick < 0.70:
        exponent = rng.randint(11, 17)
    elif pick < 0.80:
        exponent = rng.randint(0, 4)
    elif pick < 0.90:
        exponent = rng.randint(25, 30)
    else:
        exponent = rng.randint(0, 30)
    mantissa = rng.getrandbits(10)
    if rng.random() < 0.2:
        mantissa = rng.choice((0, 1, 0x3FF, 0x200, 0x3FE))
    return sign | exponent << 10 | mantissa


def random_word(rng):
    return sum(random_half(rng) << (16 * channel) for channel in range(4))


def random_stored(rng, fmt):
    if fmt == RGBA16F or rng.random() < 0.3:
        word = random_word(rng)
    else:
        word = rng.getrandbits(64)
    if fmt in (RGBA8, RGB10A2) and rng.random() < 0.3:
        for lsb, width, _ in LAYOUT[fmt]:
            if rng.random() < 0.5:
                code = rng.choice((0, 1, (1 << width) - 1, (1 << width) - 2))
                word = (word & ~(((1 << width) - 1) << lsb)) | code << lsb
    return word


def random_state(rng):
    def factor_code():
        return rng.randint(0, 18) if rng.random() < 0.9 else rng.randint(19, 31)

    def operation():
        return rng.randint(0, 4) if rng.random() < 0.9 else rng.randint(5, 7)

    return {
        "constant_color": random_word(rng),
        "write_mask": 15 if rng.random() < 0.6 else rng.getrandbits(4),
        "bound": rng.getrandbits(1),
        "blend_enable": 1 if rng.random() < 0.9 else 0,
        "format": rng.randint(0, 3),
        "color_op": operation(),
        "color_src_factor": factor_code(),
        "color_dst_factor": factor_code(),
        "alpha_op": operation(),
        "alpha_src_factor": factor_code(),
        "alpha_dst_factor": factor_code(),
    }


def pixel(state, source0, source1, stored, covered=1, dual_source=0):
    return {"state": state, "source0": source0, "source1": source1, "stored": stored, "covered": covered, "dual_source": dual_source}


def blend_state(fmt, operation, source_factor, destination_factor, constant=0, write_mask=15):
    return {
        "constant_color": constant, "write_mask": write_mask, "bound": 1, "blend_enable": 1, "format": fmt,
        "color_op": operation, "color_src_factor": source_factor, "color_dst_factor": destination_factor,
        "alpha_op": operation, "alpha_src_factor": source_factor if source_factor != 10 else 1,
        "alpha_dst_factor": destination_factor if destination_factor != 10 else 1,
    }


def splat(half):
    return half * 0x0001000100010001


def directed(rng):
    """Corner cases, each group printed with its size."""
    groups = {}

    # Every factor pair under every operation
    cases = []
    for operation in range(8):
        for source_factor in range(32):
            for destination_factor in range(32):
                fmt = rng.randint(0, 3)
                state = blend_state(fmt, operation, source_factor, destination_factor, random_word(rng))
                state["alpha_src_factor"] = rng.randint(0, 31)
                state["alpha_dst_factor"] = rng.randint(0, 31)
                cases.append(pixel(state, random_word(rng), random_word(rng), random_stored(rng, fmt), 1, rng.getrandbits(1)))
    groups["factor pairs"] = cases

    # Every UNORM code through unpack and pack, with dst x 1 + src x 0
    cases = []
    for fmt, width in ((RGBA8, 8), (RGB10A2, 10)):
        for code in range(1 << width):
            stored = sum(code << lsb for lsb, _, _ in LAYOUT[fmt][:3]) | rng.getrandbits(32) << 32
            stored |= (code & ((1 << LAYOUT[fmt][3][1]) - 1)) << LAYOUT[fmt][3][0]
            cases.append(pixel(blend_state(fmt, ADD, 0, 1), 0, 0, stored))
            cases.append(pixel(blend_state(fmt, ADD, 8, 0), random_word(rng), 0, stored))
    groups["unorm codes"] = cases

    # Every FP16 pattern through the pack of each format, blending off
    cases = []
    for fmt in (RGBA8, RGB10A2, R11G11B10, RGBA16F):
        for base in range(0, 1 << 16, 4):
            source0 = sum((base + channel) << (16 * channel) for channel in range(4))
            state = blend_state(fmt, ADD, 1, 0)
            state["blend_enable"] = 0
            cases.append(pixel(state, source0, 0, rng.getrandbits(64)))
    groups["pack patterns"] = cases

    # Sums next to a rounding boundary: A + ulp(A)/2 times a factor just
    # below, at or just above 1
    cases = []
    for _ in range(20000):
        exponent = rng.randint(1, 30)
        value = rng.getrandbits(1) << 15 | exponent << 10 | rng.getrandbits(10)
        half_ulp_exponent = exponent - 11
        if half_ulp_exponent >= 1:
            half_ulp = half_ulp_exponent << 10
        elif half_ulp_exponent >= -9:
            half_ulp = 1 << (half_ulp_exponent + 9)
        else:
            continue
        half_ulp |= (value & 0x8000) ^ (0x8000 if rng.random() < 0.3 else 0)
        nudge = rng.choice((0x0000, 0x8000, 0x0001, 0x8001, 0x0100, 0x8100, 0x1000))
        source0 = value | nudge << 48
        state = blend_state(RGBA16F, rng.choice((ADD, SUBTRACT, REVERSE_SUBTRACT)), 1, 5)
        cases.append(pixel(state, source0, 0, splat(half_ulp)))
    groups["rounding ties"] = cases

    # Exact and near cancellation
    cases = []
    for _ in range(10000):
        value = random_half(rng)
        other = value ^ rng.choice((0, 0, 1, 2, 0x8000))
        code = rng.choice((1, 2, 4, 5, 6, 7, 11, 13, 14))
        state = blend_state(RGBA16F, SUBTRACT, code, code, random_word(rng))
        source0 = splat(value) if rng.random() < 0.5 else random_word(rng) & ~0xFFFF | value
        cases.append(pixel(state, source0, 0, splat(other)))
    groups["cancellation"] = cases

    # Signed zeros, infinities, NaN, overflow and denormal results
    cases = []
    for _ in range(10000):
        halves = [rng.choice(SPECIAL_HALVES) for _ in range(12)]
        fmt = rng.choice((RGBA16F, RGBA16F, R11G11B10, RGBA8, RGB10A2))
        state = blend_state(fmt, rng.randint(0, 7), rng.randint(0, 18), rng.randint(0, 18), sum(h << (16 * i) for i, h in enumerate(halves[8:12])))
        source0 = sum(h << (16 * i) for i, h in enumerate(halves[0:4]))
        stored = sum(h << (16 * i) for i, h in enumerate(halves[4:8]))
        cases.append(pixel(state, source0, random_word(rng), stored, 1, 1))
    groups["special values"] = cases

    # 1 - x for tiny, near-one and huge x, and the saturate factor
    cases = []
    for _ in range(10000):
        x = rng.choice(SPECIAL_HALVES) if rng.random() < 0.5 else random_half(rng)
        code = rng.choice((3, 5, 7, 9, 10, 12, 14, 16, 18))
        state = blend_state(RGBA16F, rng.randint(0, 2), code, rng.choice((0, 1, code)), splat(x))
        cases.append(pixel(state, splat(x) ^ rng.choice((0, 0x8000)), splat(x), splat(random_half(rng)), 1, 1))
    groups["one minus"] = cases

    # Saturate with As + Ad = 1, signed zeros and special values. A -0 color
    # destination makes the sign of a zero factor visible.
    cases = []
    alphas = (0x0000, 0x8000, 0x3C00, 0x3400, 0x3A00, 0x3800, 0x7C00, 0xFC00, 0x7E00, 0x4000, 0xBC00, 0x0001)
    for _ in range(5000):
        source_alpha = rng.choice(alphas)
        destination_alpha = rng.choice(alphas)
        color = rng.choice((0x8000, 0x0000, random_half(rng)))
        source0 = splat(rng.choice((0x3C00, 0xBC00, random_half(rng)))) & 0x0000FFFFFFFFFFFF | source_alpha << 48
        state = blend_state(RGBA16F, rng.randint(0, 2), 10, rng.choice((1, 10)))
        cases.append(pixel(state, source0, 0, splat(color) & 0x0000FFFFFFFFFFFF | destination_alpha << 48))
    groups["saturate"] = cases

    # Products far apart, so that the smaller one lands in the sticky bit
    cases = []
    for _ in range(10000):
        large = rng.getrandbits(1) << 15 | rng.randint(14, 30) << 10 | rng.getrandbits(10)
        small = rng.getrandbits(1) << 15 | rng.randint(0, 12) << 10 | rng.getrandbits(10)
        state = blend_state(RGBA16F, rng.randint(0, 2), rng.choice((1, 3, 5)), rng.choice((1, 3, 5, 7)))
        source0 = splat(large) & 0x0000FFFFFFFFFFFF | random_half(rng) << 48
        cases.append(pixel(state, source0, 0, splat(small)))
    groups["far products"] = cases

    # A product that is an exact FP16 midpoint (an odd significand times 1.5)
    # plus a term far below it, which only the sticky bit carries
    cases = []
    for _ in range(10000):
        significand = rng.randrange(1025, 1366, 2)
        exponent = rng.randint(1, 29)
        value = rng.getrandbits(1) << 15 | exponent << 10 | (significand - 1024)
        far = rng.getrandbits(1) << 15 | rng.randint(0, 6) << 10 | rng.getrandbits(10)
        far_factor = rng.getrandbits(1) << 15 | rng.randint(0, 8) << 10 | rng.getrandbits(10)
        constant = 0x3E00 | far_factor << 48
        state = blend_state(RGBA16F, rng.randint(0, 2), 11, rng.choice((1, 13, 13, 14)), splat(constant & 0xFFFF) & 0x0000FFFFFFFFFFFF | far_factor << 48)
        cases.append(pixel(state, splat(value), 0, splat(far)))
    groups["midpoints with a far term"] = cases

    # Minimum and maximum
    cases = []
    for _ in range(5000):
        fmt = rng.randint(0, 3)
        state = blend_state(fmt, rng.choice((MINIMUM, MAXIMUM)), rng.randint(0, 31), rng.randint(0, 31))
        source0 = sum(rng.choice(SPECIAL_HALVES) << (16 * i) for i in range(4))
        stored = sum(rng.choice(SPECIAL_HALVES) << (16 * i) for i in range(4)) if fmt == RGBA16F else random_stored(rng, fmt)
        cases.append(pixel(state, source0, 0, stored))
    groups["minimum and maximum"] = cases

    return groups


def random_pixels(rng, count):
    for _ in range(count):
        state = random_state(rng)
        covered = 1 if rng.random() < 0.9 else 0
        yield pixel(state, random_word(rng), random_word(rng), random_stored(rng, state["format"]), covered, rng.getrandbits(1))


def reference_model():
    root = Path(__file__).resolve().parents[3]
    sys.path.insert(0, str(root / "model"))
    import rop_model
    return rop_model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--random", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-model", action="store_true", help="skip the cross-check against the reference model")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    model = None if arguments.no_model else reference_model()

    pixels = []
    for name, cases in directed(rng).items():
        print(f"directed {name}: {len(cases)} pixels", flush=True)
        pixels.extend(cases)
    pixels.extend(random_pixels(rng, arguments.random))
    print(f"random: {arguments.random} pixels", flush=True)

    # Each cycle is (rst_n, valid, pixel, expected slot); a burst of reset
    # cycles follows every 50,000 pixels
    disagreements = 0
    idle = pixel(random_state(rng), 0, 0, 0)
    cycles = [(0, 0, idle, 0)] * 4
    for number, item in enumerate(pixels):
        if number and number % 50000 == 0:
            print(f"{number} pixels checked", flush=True)
            cycles.extend([(0, 1, item, 0)] * 5)
        while rng.random() < 0.1:
            cycles.append((1, 0, idle, 0))
        expected = blend_pixel(item["state"], item["source0"], item["source1"], item["stored"], item["covered"], item["dual_source"])
        if model is not None:
            reference = model.blend_pixel(dict(item["state"]), split(item["source0"]), split(item["source1"]), item["stored"], item["covered"], item["dual_source"])
            if reference != expected:
                disagreements += 1
                if disagreements <= 20:
                    print(f"model disagrees: {item} checker {expected:016x} model {reference:016x}", flush=True)
        cycles.append((1, 1, item, expected))

    # A pixel reaches the output only if no reset cycle catches it on the way
    survives = [True] * len(cycles)
    for index, (rst_n, _, _, _) in enumerate(cycles):
        if not rst_n:
            for earlier in range(max(0, index - LANE_LATENCY + 1), index + 1):
                survives[earlier] = False

    with open(arguments.output, "w") as output:
        for index, (rst_n, valid, item, expected) in enumerate(cycles):
            output.write(f"{rst_n:x} {valid:x} {item['covered']:x} {item['dual_source']:x} "
                         f"{state_word(item['state']):025x} {item['source0']:016x} {item['source1']:016x} "
                         f"{item['stored']:016x} {int(valid and survives[index]):x} {expected:016x}\n")

    print(f"{len(pixels)} pixels in {len(cycles)} cycles, {disagreements} disagreements with the reference model", flush=True)
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
