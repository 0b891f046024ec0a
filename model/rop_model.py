"""Render output merger reference model."""

import math
from collections import namedtuple
from fractions import Fraction
from functools import lru_cache

# Surface formats
FMT_RGBA8_UNORM = 0
FMT_RGB10A2_UNORM = 1
FMT_R11G11B10_FLOAT = 2
FMT_RGBA16_FLOAT = 3

# Blend factors
BF_ZERO = 0
BF_ONE = 1
BF_SRC_COLOR = 2
BF_INV_SRC_COLOR = 3
BF_SRC_ALPHA = 4
BF_INV_SRC_ALPHA = 5
BF_DST_ALPHA = 6
BF_INV_DST_ALPHA = 7
BF_DST_COLOR = 8
BF_INV_DST_COLOR = 9
BF_SRC_ALPHA_SAT = 10
BF_CONSTANT_COLOR = 11
BF_INV_CONSTANT_COLOR = 12
BF_CONSTANT_ALPHA = 13
BF_INV_CONSTANT_ALPHA = 14
BF_SRC1_COLOR = 15
BF_INV_SRC1_COLOR = 16
BF_SRC1_ALPHA = 17
BF_INV_SRC1_ALPHA = 18

# Blend operations
BOP_ADD = 0
BOP_SUBTRACT = 1
BOP_REV_SUBTRACT = 2
BOP_MIN = 3
BOP_MAX = 4

# FP16 constants
FP16_NAN = 0x7E00
FP16_POS_INF = 0x7C00
FP16_NEG_INF = 0xFC00
FP16_ONE = 0x3C00

# Markers returned by fp16_to_fraction for non-finite values
POS_INF = math.inf
NEG_INF = -math.inf
NAN = math.nan

TARGETS = 8
CACHE_LINES = 512

STATE_FIELDS = (
    "constant_color",
    "write_mask",
    "bound",
    "blend_enable",
    "format",
    "color_op",
    "color_src_factor",
    "color_dst_factor",
    "alpha_op",
    "alpha_src_factor",
    "alpha_dst_factor",
)


class ModelError(RuntimeError):
    pass


def _power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def _round_magnitude(magnitude, mantissa_bits):
    """Round a positive Fraction to an unsigned float with a 5-bit exponent of bias 15."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if _power_of_two(exponent) > magnitude:
        exponent -= 1
    exponent = max(exponent, -14)

    # Count quanta of the binade with ties to even. A carry out of the
    # mantissa moves into the exponent field by itself.
    steps = round(magnitude / _power_of_two(exponent - mantissa_bits))
    bits = ((exponent + 14) << mantissa_bits) + steps

    infinity = 31 << mantissa_bits
    return min(bits, infinity)


@lru_cache(maxsize=None)
def fp16_to_fraction(bits):
    """Return a Fraction, or POS_INF, NEG_INF or NAN. Both zeros give Fraction(0)."""
    negative = bits >> 15 & 1
    exponent = bits >> 10 & 31
    mantissa = bits & 0x3FF

    if exponent == 31:
        if mantissa:
            return NAN
        return NEG_INF if negative else POS_INF

    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << 24)
    else:
        magnitude = Fraction(1024 + mantissa, 1024) * _power_of_two(exponent - 15)
    return -magnitude if negative else magnitude


def fraction_to_fp16(value, sign_of_zero=0):
    """Round to FP16, nearest even. sign_of_zero applies only to an exact zero."""
    if isinstance(value, float):
        if math.isnan(value):
            return FP16_NAN
        if math.isinf(value):
            return FP16_NEG_INF if value < 0 else FP16_POS_INF

    value = Fraction(value)
    if value == 0:
        return 0x8000 if sign_of_zero else 0x0000

    sign = 0x8000 if value < 0 else 0x0000
    return sign | _round_magnitude(abs(value), 10)


def fp16_is_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x3FF) != 0


class Value:
    """FP16-domain value kept exact: a finite Fraction with the sign of zero, an infinity or NaN."""

    __slots__ = ("kind", "number", "negative")

    def __init__(self, kind, number=Fraction(0), negative=False):
        self.kind = kind
        self.number = number
        self.negative = negative

    @classmethod
    def finite(cls, number, negative=False):
        """Make a finite value. The negative flag sets the sign of a zero and is ignored otherwise."""
        number = Fraction(number)
        if number != 0:
            negative = number < 0
        return cls("finite", number, bool(negative))

    @staticmethod
    @lru_cache(maxsize=None)
    def from_fp16(bits):
        if fp16_is_nan(bits):
            return Value("nan")
        negative = bool(bits & 0x8000)
        if (bits & 0x7FFF) == 0x7C00:
            return Value("inf", Fraction(0), negative)
        return Value("finite", fp16_to_fraction(bits), negative)

    @property
    def is_nan(self):
        return self.kind == "nan"

    @property
    def is_inf(self):
        return self.kind == "inf"

    @property
    def is_zero(self):
        return self.kind == "finite" and self.number == 0

    def to_fp16(self):
        if self.kind == "nan":
            return FP16_NAN
        if self.kind == "inf":
            return FP16_NEG_INF if self.negative else FP16_POS_INF
        return fraction_to_fp16(self.number, self.negative)

    def sort_key(self):
        if self.kind == "inf":
            return (NEG_INF if self.negative else POS_INF, 0)
        return (self.number, 0 if self.negative else 1)

    def __neg__(self):
        if self.kind == "nan":
            return self
        return Value(self.kind, -self.number, not self.negative)

    def __mul__(self, other):
        if self.kind == "nan" or other.kind == "nan":
            return NAN_VALUE
        negative = self.negative != other.negative
        if self.kind == "inf" or other.kind == "inf":
            if self.is_zero or other.is_zero:
                return NAN_VALUE
            return Value("inf", Fraction(0), negative)
        return Value("finite", self.number * other.number, negative)

    def __add__(self, other):
        if self.kind == "nan" or other.kind == "nan":
            return NAN_VALUE
        if self.kind == "inf" and other.kind == "inf":
            if self.negative != other.negative:
                return NAN_VALUE
            return self
        if self.kind == "inf":
            return self
        if other.kind == "inf":
            return other

        # An exact zero is -0 only for (-0) + (-0), as in IEEE 754 round to nearest
        total = self.number + other.number
        if total == 0:
            return Value("finite", total, self.negative and other.negative)
        return Value("finite", total, total < 0)

    def __sub__(self, other):
        return self + (-other)

    def __eq__(self, other):
        if not isinstance(other, Value):
            return NotImplemented
        if self.kind != other.kind:
            return False
        if self.kind == "nan":
            return True
        return self.negative == other.negative and self.number == other.number

    def __hash__(self):
        return hash((self.kind, self.number, self.negative))

    def __repr__(self):
        if self.kind == "nan":
            return "Value(nan)"
        sign = "-" if self.negative else "+"
        if self.kind == "inf":
            return f"Value({sign}inf)"
        if self.number == 0:
            return f"Value({sign}0)"
        return f"Value({self.number})"


NAN_VALUE = Value("nan")
ZERO_VALUE = Value.finite(0)
ONE_VALUE = Value.finite(1)


def minimum(first, second):
    if first.is_nan or second.is_nan:
        return NAN_VALUE
    return second if second.sort_key() < first.sort_key() else first


def maximum(first, second):
    if first.is_nan or second.is_nan:
        return NAN_VALUE
    return second if second.sort_key() > first.sort_key() else first


# Formats

def _unorm_to_fp16(code, width):
    return fraction_to_fp16(Fraction(code, (1 << width) - 1))


def _fp16_to_unorm(bits, width):
    largest = (1 << width) - 1
    if fp16_is_nan(bits) or bits & 0x8000:
        return 0
    value = fp16_to_fraction(bits)
    if value >= 1:
        return largest
    return round(value * largest)


def _small_float_to_fp16(code, width):
    return code << (15 - width)


def _fp16_to_small_float(bits, width):
    mantissa_bits = width - 5
    infinity = 31 << mantissa_bits
    if fp16_is_nan(bits):
        return infinity | 1 << (mantissa_bits - 1)
    if bits & 0x8000:
        return 0
    if bits == FP16_POS_INF:
        return infinity
    if bits == 0:
        return 0
    return _round_magnitude(fp16_to_fraction(bits), mantissa_bits)


def _same_fp16(bits, width):
    return bits


# Channel fields as (lsb, width), with no alpha field in R11G11B10
_LAYOUTS = {
    FMT_RGBA8_UNORM: (_unorm_to_fp16, _fp16_to_unorm, ((0, 8), (8, 8), (16, 8), (24, 8))),
    FMT_RGB10A2_UNORM: (_unorm_to_fp16, _fp16_to_unorm, ((0, 10), (10, 10), (20, 10), (30, 2))),
    FMT_R11G11B10_FLOAT: (_small_float_to_fp16, _fp16_to_small_float, ((0, 11), (11, 11), (22, 10), None)),
    FMT_RGBA16_FLOAT: (_same_fp16, _same_fp16, ((0, 16), (16, 16), (32, 16), (48, 16))),
}


def unpack(fmt, slot64):
    """Return the FP16 patterns [R, G, B, A] of a stored slot."""
    decode, _, fields = _LAYOUTS[fmt]
    channels = []
    for field in fields:
        if field is None:
            channels.append(FP16_ONE)
            continue
        lsb, width = field
        channels.append(decode(slot64 >> lsb & ((1 << width) - 1), width))
    return channels


def pack(fmt, fp16x4, stored_slot64, write_mask):
    """Return the slot after writing the enabled channels. Every other bit keeps its stored value."""
    _, encode, fields = _LAYOUTS[fmt]
    slot = stored_slot64
    for channel, field in enumerate(fields):
        if field is None or not write_mask >> channel & 1:
            continue
        lsb, width = field
        mask = (1 << width) - 1
        slot = (slot & ~(mask << lsb)) | encode(fp16x4[channel], width) << lsb
    return slot


# Blend

def split_fp16x4(word64):
    return [word64 >> (16 * channel) & 0xFFFF for channel in range(4)]


def join_fp16x4(fp16x4):
    word = 0
    for channel, bits in enumerate(fp16x4):
        word |= (bits & 0xFFFF) << (16 * channel)
    return word


def blend_factor(code, channel, src0x4, src1x4, dst4, constant4, dual_source):
    """Return the exact factor as a Value. Channel 3 is alpha."""
    source = Value.from_fp16(src0x4[channel])
    source_alpha = Value.from_fp16(src0x4[3])
    destination = Value.from_fp16(dst4[channel])
    destination_alpha = Value.from_fp16(dst4[3])
    constant = Value.from_fp16(constant4[channel])
    constant_alpha = Value.from_fp16(constant4[3])

    if code == BF_ONE:
        return ONE_VALUE
    if code == BF_SRC_COLOR:
        return source
    if code == BF_INV_SRC_COLOR:
        return ONE_VALUE - source
    if code == BF_SRC_ALPHA:
        return source_alpha
    if code == BF_INV_SRC_ALPHA:
        return ONE_VALUE - source_alpha
    if code == BF_DST_ALPHA:
        return destination_alpha
    if code == BF_INV_DST_ALPHA:
        return ONE_VALUE - destination_alpha
    if code == BF_DST_COLOR:
        return destination
    if code == BF_INV_DST_COLOR:
        return ONE_VALUE - destination
    if code == BF_SRC_ALPHA_SAT:
        if channel == 3:
            return ONE_VALUE
        return minimum(source_alpha, ONE_VALUE - destination_alpha)
    if code == BF_CONSTANT_COLOR:
        return constant
    if code == BF_INV_CONSTANT_COLOR:
        return ONE_VALUE - constant
    if code == BF_CONSTANT_ALPHA:
        return constant_alpha
    if code == BF_INV_CONSTANT_ALPHA:
        return ONE_VALUE - constant_alpha

    # Source 1 factors read as +0 unless dual source is legal
    if BF_SRC1_COLOR <= code <= BF_INV_SRC1_ALPHA and dual_source:
        source1 = Value.from_fp16(src1x4[channel])
        source1_alpha = Value.from_fp16(src1x4[3])
        if code == BF_SRC1_COLOR:
            return source1
        if code == BF_INV_SRC1_COLOR:
            return ONE_VALUE - source1
        if code == BF_SRC1_ALPHA:
            return source1_alpha
        return ONE_VALUE - source1_alpha

    return ZERO_VALUE


def _as_value(factor):
    if isinstance(factor, Value):
        return factor
    return Value.finite(factor)


def blend_channel(op, src, dst, fs, fd):
    """Blend one channel of FP16 src and dst with factors given as Value or Fraction."""
    source = Value.from_fp16(src)
    destination = Value.from_fp16(dst)

    # Pass min and max results through as the chosen input pattern
    if op in (BOP_MIN, BOP_MAX):
        if source.is_nan or destination.is_nan:
            return FP16_NAN
        chosen = minimum(source, destination) if op == BOP_MIN else maximum(source, destination)
        return src if chosen is source else dst

    source_term = source * _as_value(fs)
    destination_term = destination * _as_value(fd)
    if op == BOP_SUBTRACT:
        total = source_term - destination_term
    elif op == BOP_REV_SUBTRACT:
        total = destination_term - source_term
    else:
        total = source_term + destination_term
    return total.to_fp16()


def blend_pixel(state, src0x4, src1x4, stored_slot64, covered, dual_source):
    """Return the new 64-bit slot of one pixel of one target."""
    if not covered:
        return stored_slot64
    fmt = state["format"]

    if not state["blend_enable"]:
        result = [FP16_NAN if fp16_is_nan(bits) else bits for bits in src0x4]
        return pack(fmt, result, stored_slot64, state["write_mask"])

    destination = unpack(fmt, stored_slot64)
    constant = split_fp16x4(state["constant_color"])
    result = []
    for channel in range(4):
        if channel < 3:
            op = state["color_op"]
            source_code = state["color_src_factor"]
            destination_code = state["color_dst_factor"]
        else:
            op = state["alpha_op"]
            source_code = state["alpha_src_factor"]
            destination_code = state["alpha_dst_factor"]
        fs = blend_factor(source_code, channel, src0x4, src1x4, destination, constant, dual_source)
        fd = blend_factor(destination_code, channel, src0x4, src1x4, destination, constant, dual_source)
        result.append(blend_channel(op, src0x4[channel], destination[channel], fs, fd))
    return pack(fmt, result, stored_slot64, state["write_mask"])


# Quads, lines and addresses

def make_header(target, coverage, bank, line, token):
    return (target & 7) | (coverage & 15) << 3 | (bank & 3) << 7 | (line & 127) << 9 | (token & 0xFFFFFFFF) << 16


def split_header(header48):
    return {
        "target": header48 & 7,
        "coverage": header48 >> 3 & 15,
        "bank": header48 >> 7 & 3,
        "line": header48 >> 9 & 127,
        "token": header48 >> 16 & 0xFFFFFFFF,
    }


def make_color(source0, source1):
    """Build quad_color from two lists of four pixels, each pixel [R, G, B, A] in FP16."""
    color = 0
    for source, pixels in enumerate((source0, source1)):
        for pixel, fp16x4 in enumerate(pixels):
            color |= join_fp16x4(fp16x4) << (256 * source + 64 * pixel)
    return color


def quad_pixel(color512, source, pixel):
    return split_fp16x4(color512 >> (256 * source + 64 * pixel) & ((1 << 64) - 1))


def line_address(target, bank, line):
    return (target & 7) << 9 | (bank & 3) << 7 | (line & 127)


def split_line(line256):
    return [line256 >> (64 * pixel) & ((1 << 64) - 1) for pixel in range(4)]


def join_line(slots):
    line = 0
    for pixel, slot in enumerate(slots):
        line |= (slot & ((1 << 64) - 1)) << (64 * pixel)
    return line


# Configuration ring

RingWrite = namedtuple("RingWrite", "address data")
RingArm = namedtuple("RingArm", "token")


def default_state():
    return {field: 0 for field in STATE_FIELDS}


class RingDecoder:
    def __init__(self):
        self.pending = []

    def reset(self):
        self.pending = []

    def push(self, byte):
        """Take one ring byte and return the packet that it completes, or None."""
        self.pending.append(byte & 0xFF)
        first = self.pending[0]
        if first & 0x80:
            if len(self.pending) < 5:
                return None
            token = int.from_bytes(bytes(self.pending[1:5]), "little")
            self.pending = []
            return RingArm(token)
        if len(self.pending) < 2:
            return None
        packet = RingWrite(first & 0x7F, self.pending[1])
        self.pending = []
        return packet


def decode_ring(data):
    """Decode a complete ring byte stream into RingWrite and RingArm packets."""
    decoder = RingDecoder()
    packets = []
    for byte in data:
        packet = decoder.push(byte)
        if packet is not None:
            packets.append(packet)
    if decoder.pending:
        raise ValueError(f"ring stream ends inside a packet: {bytes(decoder.pending).hex()}")
    return packets


def apply_ring_write(shadow, address, data):
    """Return a new shadow after one ring write, as eight state dicts or a 128-byte image like the input."""
    if isinstance(shadow, (bytes, bytearray)):
        updated = apply_ring_write(shadow_from_image(shadow), address, data)
        return shadow_image(updated)

    target = address >> 4 & 7
    offset = address & 15
    data &= 0xFF
    state = dict(shadow[target])

    if offset < 8:
        shift = 8 * offset
        state["constant_color"] = (state["constant_color"] & ~(0xFF << shift)) | data << shift
    elif offset == 8:
        state["format"] = data & 3
        state["blend_enable"] = data >> 2 & 1
        state["bound"] = data >> 3 & 1
        state["write_mask"] = data >> 4 & 15
    elif offset == 9:
        state["color_src_factor"] = data & 31
        state["color_op"] = data >> 5 & 7
    elif offset == 10:
        state["color_dst_factor"] = data & 31
    elif offset == 11:
        state["alpha_src_factor"] = data & 31
        state["alpha_op"] = data >> 5 & 7
    elif offset == 12:
        state["alpha_dst_factor"] = data & 31

    updated = [dict(entry) for entry in shadow]
    updated[target] = state
    return updated


def state_bytes(state):
    """Return the 13 shadow bytes (offsets 0 to 12) of one target state."""
    image = list((state["constant_color"] & ((1 << 64) - 1)).to_bytes(8, "little"))
    image.append(
        (state["format"] & 3)
        | (state["blend_enable"] & 1) << 2
        | (state["bound"] & 1) << 3
        | (state["write_mask"] & 15) << 4
    )
    image.append((state["color_src_factor"] & 31) | (state["color_op"] & 7) << 5)
    image.append(state["color_dst_factor"] & 31)
    image.append((state["alpha_src_factor"] & 31) | (state["alpha_op"] & 7) << 5)
    image.append(state["alpha_dst_factor"] & 31)
    return image


def state_from_bytes(image):
    """Decode the shadow bytes of one target (offsets 0 to 12 at least)."""
    shadow = [default_state()]
    for offset in range(13):
        shadow = apply_ring_write(shadow, offset, image[offset])
    return shadow[0]


def shadow_image(shadow):
    image = bytearray()
    for state in shadow:
        image += bytes(state_bytes(state)) + bytes(3)
    return bytes(image)


def shadow_from_image(image):
    if len(image) != 16 * TARGETS:
        raise ValueError(f"shadow image holds {len(image)} bytes, not {16 * TARGETS}")
    return [state_from_bytes(image[16 * target:16 * target + 13]) for target in range(TARGETS)]


def write_packets(target, state):
    """Return the ring bytes that write every field of one target."""
    data = bytearray()
    for offset, byte in enumerate(state_bytes(state)):
        data += bytes(((target & 7) << 4 | offset, byte))
    return bytes(data)


def arm_packet(token):
    return bytes((0x80,)) + (token & 0xFFFFFFFF).to_bytes(4, "little")


# Block model

class RopModel:
    """Visible behaviour of one slice, driven by events in the order that they take effect."""

    def __init__(self):
        self.decoder = RingDecoder()
        self.shadow = [default_state() for _ in range(TARGETS)]
        self.armed_token = None
        self.active = None
        self.active_token = None
        self.cache = [None] * CACHE_LINES

    # Ring side

    def ring_byte(self, byte):
        packet = self.decoder.push(byte)
        if isinstance(packet, RingWrite):
            self.ring_write(packet.address, packet.data)
        elif isinstance(packet, RingArm):
            self.arm(packet.token)
        return packet

    def ring_bytes(self, data):
        return [packet for packet in map(self.ring_byte, data) if packet is not None]

    def ring_write(self, address, data):
        if self.armed_token is not None:
            raise ModelError("ring write while an arm waits for the copy")
        self.shadow = apply_ring_write(self.shadow, address, data)

    def arm(self, token):
        if self.armed_token is not None:
            raise ModelError("arm while an arm waits for the copy")
        self.armed_token = token & 0xFFFFFFFF

    def ring_reset(self):
        self.decoder.reset()
        self.shadow = [default_state() for _ in range(TARGETS)]
        self.armed_token = None

    # Core side

    def copy(self):
        if self.armed_token is None:
            raise ModelError("copy without an arm")
        self.active = [dict(state) for state in self.shadow]
        self.active_token = self.armed_token
        self.armed_token = None
        return self.active_token

    def core_reset(self, lost_lines=()):
        """Invalidate the active state, release a waiting arm and forget the given line addresses."""
        self.active = None
        self.active_token = None
        self.armed_token = None
        for address in lost_lines:
            self.cache[address % CACHE_LINES] = None

    def fill(self, addr12, line256):
        self.cache[addr12 % CACHE_LINES] = line256

    def dual_source_legal(self, target):
        bound = [state["bound"] for state in self.active]
        return target == 0 and bool(bound[0]) and not any(bound[1:])

    def quad(self, header48, color512):
        """Return None for a dropped quad, else (drain_addr12, drain_line256)."""
        header = split_header(header48)
        if self.active is None:
            raise ModelError("quad with no active state")
        if header["token"] != self.active_token:
            raise ModelError(f"quad token {header['token']:#x} is not the active token {self.active_token:#x}")

        target = header["target"]
        state = self.active[target]
        if header["coverage"] == 0 or not state["bound"]:
            return None

        index = header["bank"] << 7 | header["line"]
        stored = self.cache[index]
        if stored is None:
            raise ModelError(f"quad reads line {index:#05x}, which holds no known data")

        dual_source = self.dual_source_legal(target)
        slots = split_line(stored)
        for pixel in range(4):
            slots[pixel] = blend_pixel(
                state,
                quad_pixel(color512, 0, pixel),
                quad_pixel(color512, 1, pixel),
                slots[pixel],
                header["coverage"] >> pixel & 1,
                dual_source,
            )
        line = join_line(slots)
        self.cache[index] = line
        return (target << 9 | index, line)
