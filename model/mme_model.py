#!/usr/bin/env python3
# =============================================================================
# mme_model.py : bit-exact reference model of the engine
# =============================================================================

import argparse
import math
import random
import struct
import sys
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
BF16_NAN = 0x7FC0
BF16_INF = 0x7F80

EXPERTS       = 64
TOKENS        = 256
GROUP_TOKENS  = 16
LANES_TOTAL   = 32
STEPS         = 1024
ACT_BEATS     = 128
WEIGHT_BEATS  = 1024

KIND_TOKEN    = 0
KIND_CODEBOOK = 1
KIND_CODES    = 2

FLAVOR_NORMAL  = 0
FLAVOR_SPECIAL = 1
FLAVOR_CANCEL  = 2
FLAVOR_TIES    = 3


# =============================================================================
# Number formats
# =============================================================================

def fp8_units(code):
    """FP8 E4M3 value in units of 2^-9, or None for NaN."""
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return None
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


def _round_pack(sign, magnitude, exponent, fraction_bits):
    """Round magnitude * 2^exponent (magnitude > 0) to fraction_bits + 1 bits,
    nearest even with unbounded exponent, then flush below 2^-126 and
    saturate to infinity above 2^127. Format has an 8-bit exponent."""
    precision = fraction_bits + 1
    width = fraction_bits + 9
    shift = magnitude.bit_length() - precision
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept >> precision:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    leading = exponent + shift + fraction_bits
    sign_bit = sign << (width - 1)
    if leading < -126:
        return sign_bit
    if leading > 127:
        return sign_bit | (0xFF << fraction_bits)
    biased = leading + 127
    return sign_bit | (biased << fraction_bits) | (kept & ((1 << fraction_bits) - 1))


def _unpack(bits, fraction_bits):
    """Split an 8-bit-exponent float into (class, sign, magnitude, exponent).
    Subnormals are taken as zero of their sign."""
    width = fraction_bits + 9
    sign = (bits >> (width - 1)) & 1
    biased = (bits >> fraction_bits) & 0xFF
    fraction = bits & ((1 << fraction_bits) - 1)
    if biased == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if biased == 0:
        return "zero", sign, 0, 0
    return "num", sign, (1 << fraction_bits) | fraction, biased - 127 - fraction_bits


def fp32_from_fixed(value, lsb_exponent):
    """Round the exact value * 2^lsb_exponent once to FP32; exact zero is +0."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    return _round_pack(sign, abs(value), lsb_exponent, 23)


def fp32_from_float(value):
    """Exact Python float to FP32 bits, for tests only."""
    if math.isnan(value):
        return FP32_NAN
    if value == 0:
        return 0x80000000 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return FP32_INF | (0x80000000 if value < 0 else 0)
    mantissa, exponent = math.frexp(abs(value))
    scaled = int(mantissa * (1 << 53))
    return _round_pack(1 if value < 0 else 0, scaled, exponent - 53, 23)


def fp32_to_float(bits):
    kind, sign, magnitude, exponent = _unpack(bits, 23)
    if kind == "nan":
        return math.nan
    if kind == "inf":
        return -math.inf if sign else math.inf
    return (-1.0 if sign else 1.0) * math.ldexp(magnitude, exponent)


# =============================================================================
# Arithmetic
# =============================================================================

# Exact FP8 products in units of 2^-18, NaN as a float so sums carry it
_FP8_VALUES = [fp8_units(code) for code in range(256)]
PRODUCT = [
    math.nan if (a is None or w is None) else a * w
    for a in _FP8_VALUES for w in _FP8_VALUES
]


def fp8_product(activation, weight):
    """Exact product in units of 2^-18, or None for NaN."""
    value = PRODUCT[(activation << 8) | weight]
    return None if isinstance(value, float) else value


def sum4(activations, weights):
    """Four exact products, summed exactly and rounded once to FP32."""
    total = 0
    for a, w in zip(activations, weights):
        total += PRODUCT[(a << 8) | w]
    if isinstance(total, float):
        return FP32_NAN
    return fp32_from_fixed(total, -18)


def fp32_add(a, b):
    kind_a, sign_a, mag_a, exp_a = _unpack(a, 23)
    kind_b, sign_b, mag_b, exp_b = _unpack(b, 23)

    # specials
    if kind_a == "nan" or kind_b == "nan":
        return FP32_NAN
    if kind_a == "inf" and kind_b == "inf":
        return (FP32_INF | (sign_a << 31)) if sign_a == sign_b else FP32_NAN
    if kind_a == "inf":
        return FP32_INF | (sign_a << 31)
    if kind_b == "inf":
        return FP32_INF | (sign_b << 31)

    # zeros after flushing
    if kind_a == "zero" and kind_b == "zero":
        return 0x80000000 if (sign_a and sign_b) else 0
    if kind_a == "zero":
        return (sign_b << 31) | (b & 0x7FFFFFFF)
    if kind_b == "zero":
        return (sign_a << 31) | (a & 0x7FFFFFFF)

    # exact sum, one rounding
    base = min(exp_a, exp_b)
    value_a = mag_a << (exp_a - base)
    value_b = mag_b << (exp_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return _round_pack(1 if total < 0 else 0, abs(total), base, 23)


def accumulate_row(terms):
    """Step-parity partial sums, then the row-end combine."""
    partial = [terms[0], terms[1]]
    for step in range(2, len(terms)):
        parity = step & 1
        partial[parity] = fp32_add(partial[parity], terms[step])
    return fp32_add(partial[0], partial[1])


def bf16_scale(result, gate):
    """FP32 result times BF16 gate, rounded once to BF16."""
    kind_r, sign_r, mag_r, exp_r = _unpack(result, 23)
    kind_g, sign_g, mag_g, exp_g = _unpack(gate, 7)
    sign = sign_r ^ sign_g

    if kind_r == "nan" or kind_g == "nan":
        return BF16_NAN
    if (kind_r == "inf" and kind_g == "zero") or (kind_r == "zero" and kind_g == "inf"):
        return BF16_NAN
    if kind_r == "inf" or kind_g == "inf":
        return BF16_INF | (sign << 15)
    if kind_r == "zero" or kind_g == "zero":
        return sign << 15
    return _round_pack(sign, mag_r * mag_g, exp_r + exp_g, 7)


# =============================================================================
# Memory contents
# =============================================================================

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def beat_words(seed, kind, index, beat):
    key = mix32(seed ^ (kind << 28))
    key = mix32(key ^ index)
    key = mix32(key ^ beat)
    return [mix32(key ^ word) for word in range(8)]


def _words_to_bytes(words):
    out = bytearray(32)
    for w, word in enumerate(words):
        out[4 * w:4 * w + 4] = word.to_bytes(4, "little")
    return out


def _no_nan(byte):
    return byte ^ 1 if (byte & 0x7F) == 0x7F else byte


class Memory:
    """Activation rows, codebooks and codes as the memory system holds them.

    The contents follow from a 32-bit seed and a flavour. The normal flavour
    never produces the FP8 NaN codes. The special flavour gives each token a
    class by token mod 4 (signed zeros, subnormals, raw bytes with NaN,
    normal values), subnormal weights in entries 0 to 15, a NaN weight in
    entry 255, and codes that reach entry 255 only at step 0 of lane 0 in
    block 0.

    The cancel flavour has the normal values in beats 0 to 63 of a token
    row and the same values negated in beats 64 to 127, and code words 128
    to 255 of each tile row repeat words 0 to 127. Step s + 512 then gives
    exactly the negated sum of step s, so every exact row sum is zero and
    each result is the rounding error of its two partial sums.

    The ties flavour sets only positions 0, 4, 12 and 13 of a token row, to
    4, 1, 2^-9 and either 2^-9 or 0, all with the sign of the token. Codes
    take entries 0 to 63 at steps 4w, 64 to 127 at steps 4w + 1 and 128 to
    255 at steps 4w + 3. The first weight of these entries is 256, -2 and a
    value from -15 2^-9 to -8 2^-9, and the second weight of entries 128 to
    255 is a negative subnormal. The even partial sum is then +-1024 and the
    odd one -+(2 + x 2^-18) with x from 8 to 22, so the row result lies
    within 2^-13 of the BF16 tie at 1022. A one-unit error of the row-end
    add then changes the output under a power-of-two gate."""

    def __init__(self, seed, flavor=FLAVOR_NORMAL):
        self.seed = seed
        self.flavor = flavor
        self._act = {}
        self._codebook = {}
        self._codes = {}

    # beats
    def act_beat_bytes(self, token, beat):
        if self.flavor == FLAVOR_CANCEL:
            raw = _words_to_bytes(beat_words(self.seed, KIND_TOKEN, token, beat % 64))
            flip = 0x80 if beat >= 64 else 0x00
            return bytearray(_no_nan(b) ^ flip for b in raw)
        if self.flavor == FLAVOR_TIES:
            return self._ties_act_beat(token, beat)
        raw = _words_to_bytes(beat_words(self.seed, KIND_TOKEN, token, beat))
        if self.flavor == FLAVOR_SPECIAL:
            klass = token & 3
            if klass == 0:
                return bytearray(b & 0x80 for b in raw)
            if klass == 1:
                return bytearray(b & 0x87 for b in raw)
            if klass == 2:
                return raw
        return bytearray(_no_nan(b) for b in raw)

    def codebook_beat_bytes(self, expert, beat):
        raw = _words_to_bytes(beat_words(self.seed, KIND_CODEBOOK, expert, beat))
        entry = beat & 0xFF
        if self.flavor == FLAVOR_TIES:
            return self._ties_codebook_beat(raw, entry)
        if self.flavor == FLAVOR_SPECIAL:
            if entry < 16:
                return bytearray(b & 0x87 for b in raw)
            out = bytearray(_no_nan(b) for b in raw)
            if entry == 255:
                for i in range(0, 32, 4):
                    out[i] = 0x7F
            return out
        return bytearray(_no_nan(b) for b in raw)

    def code_beat_bytes(self, expert, block, beat):
        if self.flavor == FLAVOR_CANCEL and beat & 0x80:
            beat -= 128
        raw = _words_to_bytes(beat_words(self.seed, KIND_CODES, expert * 256 + block, beat))
        if self.flavor == FLAVOR_TIES:
            return bytearray(_TIES_CODE[(i >> 2) & 3](b) for i, b in enumerate(raw))
        if self.flavor == FLAVOR_SPECIAL:
            out = bytearray(b % 255 for b in raw)
            if block == 0 and (beat & 0xFF) == 0:
                out[0] = 255
                out[16] = 255
            return out
        return raw

    # ties flavour
    def _ties_act_beat(self, token, beat):
        out = bytearray(32)
        if beat != 0:
            return out
        raw = _words_to_bytes(beat_words(self.seed, KIND_TOKEN, token, 0))
        sign = raw[0] & 0x80
        out[0] = 0x48 | sign
        out[4] = 0x38 | sign
        out[12] = 0x01 | sign
        out[13] = (0x01 | sign) if raw[1] & 1 else 0x00
        return out

    @staticmethod
    def _ties_codebook_beat(raw, entry):
        out = bytearray(_no_nan(b) for b in raw)
        for i in range(0, 32, 4):
            if entry < 64:
                out[i] = 0x78
            elif entry < 128:
                out[i] = 0xC0
            else:
                out[i] = 0x88 | (raw[i] & 0x07)
                out[i + 1] = 0x80 | (raw[i + 1] & 0x07)
        return out

    # whole objects
    def act_row(self, token):
        if token not in self._act:
            row = bytearray()
            for beat in range(ACT_BEATS):
                row += self.act_beat_bytes(token, beat)
            self._act[token] = bytes(row)
        return self._act[token]

    def codebook(self, expert):
        if expert not in self._codebook:
            data = bytearray()
            for beat in range(WEIGHT_BEATS):
                data += self.codebook_beat_bytes(expert, beat)
            self._codebook[expert] = bytes(data)
        return self._codebook[expert]

    def codes(self, expert, block):
        key = (expert, block)
        if key not in self._codes:
            data = bytearray()
            for beat in range(WEIGHT_BEATS):
                data += self.code_beat_bytes(expert, block, beat)
            self._codes[key] = bytes(data)
        return self._codes[key]


# Code byte of the ties flavour by step within the code word
_TIES_CODE = (
    lambda b: b & 0x3F,
    lambda b: 0x40 | (b & 0x3F),
    lambda b: b,
    lambda b: 0x80 | (b & 0x7F),
)


def beat_int(data):
    return int.from_bytes(bytes(data), "little")


# =============================================================================
# Row compute
# =============================================================================

# The row loop works on Python floats, which hold every FP32 value exactly.
# A double sum of two FP32 values is exact when their exponents differ by 28
# or less, and otherwise the larger operand is the FP32 result either way, so
# one rounding of the double sum to FP32 equals the exact rule. Results that
# would flush or overflow go back to the integer adder.
_SINGLE = struct.Struct("<f")
_WORD = struct.Struct("<I")
_MIN_NORMAL = 2.0 ** -126
_LSB = 2.0 ** -18


def _to_single(value):
    return _SINGLE.unpack(_SINGLE.pack(value))[0]


def _bits(value):
    if value != value:
        return FP32_NAN
    return _WORD.unpack(_SINGLE.pack(value))[0]


def _value(bits):
    return _SINGLE.unpack(_WORD.pack(bits))[0]


def _add_fast(a, b):
    total = a + b
    try:
        rounded = _to_single(total)
    except OverflowError:
        return _value(fp32_add(_bits(a), _bits(b)))
    if rounded != 0 and abs(rounded) < _MIN_NORMAL:
        return _value(fp32_add(_bits(a), _bits(b)))
    return rounded


def channel_terms(memory, token, expert, block, channel):
    """FP32 step sums of one token and one output channel, as floats."""
    act = memory.act_row(token)
    book = memory.codebook(expert)
    codes = memory.codes(expert, block)
    tile, lane = divmod(channel, 4)
    code_base = 32 * 256 * (tile >> 1) + 16 * (tile & 1) + lane
    book_base = 32 * 256 * (channel >> 3) + 4 * (channel & 7)
    terms = []
    for step in range(STEPS):
        code = codes[code_base + 32 * (step >> 2) + 4 * (step & 3)]
        weight = book_base + 32 * code
        position = 4 * step
        total = (PRODUCT[(act[position] << 8) | book[weight]]
                 + PRODUCT[(act[position + 1] << 8) | book[weight + 1]]
                 + PRODUCT[(act[position + 2] << 8) | book[weight + 2]]
                 + PRODUCT[(act[position + 3] << 8) | book[weight + 3]])
        terms.append(_to_single(total * _LSB))
    return terms


def accumulate_fast(terms):
    partial = [terms[0], terms[1]]
    for step in range(2, len(terms)):
        parity = step & 1
        partial[parity] = _add_fast(partial[parity], terms[step])
    return _bits(_add_fast(partial[0], partial[1]))


def token_block_results(memory, token, expert, block):
    """FP32 row results (bits) of the 32 channels of one token and block."""
    return [accumulate_fast(channel_terms(memory, token, expert, block, channel))
            for channel in range(LANES_TOTAL)]


# =============================================================================
# Regroup and gather program
# =============================================================================

@dataclass
class Route:
    token:   int
    expert0: int
    expert1: int
    gate0:   int
    gate1:   int

    def encode(self):
        return (self.token
                | (self.expert0 << 8)
                | (self.expert1 << 16)
                | (self.gate0 << 24)
                | (self.gate1 << 40))


@dataclass
class Entry:
    expert: int
    token:  int
    slot:   int
    gate:   int


@dataclass
class Group:
    expert:  int
    entries: list


@dataclass
class Outcome:
    gathers:    list = field(default_factory=list)
    results:    list = field(default_factory=list)
    groups:     list = field(default_factory=list)
    err_dup:    bool = False
    err_expert: bool = False


def gather_word(kind, token=0, expert=0, block=0, epoch=0):
    return token | (expert << 8) | (block << 14) | (epoch << 22) | (kind << 30)


def result_tag(half, token, slot, block, expert):
    return half | (token << 1) | (slot << 9) | (block << 10) | (expert << 18)


def regroup(records):
    """Accepted entries in sorted order, cut into groups, and the errors."""
    present = set()
    entries = []
    err_dup = False
    err_expert = False
    for record in records:
        if record.token in present:
            err_dup = True
            continue
        if record.expert0 >= EXPERTS or record.expert1 >= EXPERTS:
            err_expert = True
            continue
        present.add(record.token)
        entries.append(Entry(record.expert0, record.token, 0, record.gate0))
        entries.append(Entry(record.expert1, record.token, 1, record.gate1))

    entries.sort(key=lambda e: (e.expert, e.token, e.slot))
    groups = []
    for expert in range(EXPERTS):
        listed = [e for e in entries if e.expert == expert]
        for start in range(0, len(listed), GROUP_TOKENS):
            groups.append(Group(expert, listed[start:start + GROUP_TOKENS]))
    return groups, err_dup, err_expert


def gather_program(groups, blocks):
    """Gather requests of one batch in issue order, epoch field zero."""
    def rows(g):
        return [gather_word(KIND_TOKEN, token=e.token) for e in groups[g].entries]

    def books(g):
        return [gather_word(KIND_CODEBOOK, expert=groups[g].expert)]

    def codes(g, b):
        return [gather_word(KIND_CODES, expert=groups[g].expert, block=b)]

    count = len(groups)
    if count == 0:
        return []
    sequence = rows(0) + books(0) + codes(0, 0)
    for g in range(count):
        for b in range(blocks):
            if b == 0 and g + 1 < count:
                sequence += rows(g + 1)
            if b + 1 < blocks:
                sequence += codes(g, b + 1)
            elif g + 1 < count:
                sequence += codes(g + 1, 0)
            if b == 0 and g + 1 < count and groups[g + 1].expert != groups[g].expert:
                sequence += books(g + 1)
    return sequence


def run_batch(records, blocks, memory, cache=None):
    """Expected gather requests, result beats (data, tag) and error flags."""
    groups, err_dup, err_expert = regroup(records)
    outcome = Outcome(groups=groups, err_dup=err_dup, err_expert=err_expert)
    outcome.gathers = gather_program(groups, blocks)
    cache = {} if cache is None else cache

    for group in groups:
        for block in range(blocks):
            for entry in group.entries:
                key = (memory.seed, memory.flavor, entry.token, group.expert, block)
                if key not in cache:
                    cache[key] = token_block_results(memory, entry.token, group.expert, block)
                values = [bf16_scale(r, entry.gate) for r in cache[key]]
                for half in range(2):
                    data = 0
                    for j in range(16):
                        data |= values[16 * half + j] << (16 * j)
                    tag = result_tag(half, entry.token, entry.slot, block, group.expert)
                    outcome.results.append((data, tag))
    return outcome


def row_count(groups, blocks):
    return sum((len(g.entries) + 1) // 2 for g in groups) * blocks


# =============================================================================
# Self-test
# =============================================================================

def _self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got 0x{got:08X}, want 0x{want:08X}")

    # FP8 decode
    check("fp8 max",        fp8_units(0x7E), 448 * 512)
    check("fp8 one",        fp8_units(0x38), 512)
    check("fp8 minus one",  fp8_units(0xB8), -512)
    check("fp8 min sub",    fp8_units(0x01), 1)
    check("fp8 min normal", fp8_units(0x08), 8)
    if fp8_units(0x7F) is not None or fp8_units(0xFF) is not None:
        failures.append("fp8 NaN codes decode as numbers")

    # four-term sum
    one = 0x38
    check("sum4 four ones",    sum4([one] * 4, [one] * 4), 0x40800000)
    check("sum4 nan weight",   sum4([one] * 4, [one, 0x7F, one, one]), FP32_NAN)
    check("sum4 signed zeros", sum4([0x80, 0x00, 0x80, 0x00], [one] * 4), 0x00000000)
    check("sum4 cancel",       sum4([one, 0xB8, 0, 0], [one, one, 0, 0]), 0x00000000)
    check("sum4 tiny",         sum4([0x01, 0, 0, 0], [0x01, 0, 0, 0]), 0x36800000)
    # 2^16 + 2^-8 is a tie at 2^16 (kept even), three times 2^-8 rounds up twice
    big = 0x78
    quarter16 = 0x18
    check("sum4 tie even",     sum4([big, quarter16, 0, 0], [big, quarter16, 0, 0]), 0x47800000)
    check("sum4 one rounding", sum4([big, quarter16, quarter16, quarter16],
                                    [big, quarter16, quarter16, quarter16]), 0x47800002)

    # FP32 add
    f = fp32_from_float
    check("add tie even",      fp32_add(f(1.0), f(2.0 ** -24)), f(1.0))
    check("add tie up",        fp32_add(f(1.0 + 2.0 ** -23), f(2.0 ** -24)), f(1.0 + 2.0 ** -22))
    check("add cancel",        fp32_add(f(1.0), f(-1.0)), 0x00000000)
    check("add neg zeros",     fp32_add(0x80000000, 0x80000000), 0x80000000)
    check("add mixed zeros",   fp32_add(0x80000000, 0x00000000), 0x00000000)
    check("add daz",           fp32_add(0x00000001, 0x00000000), 0x00000000)
    check("add daz neg",       fp32_add(0x80000001, 0x80000000), 0x80000000)
    check("add daz keeps",     fp32_add(0x00400000, f(3.0)), f(3.0))
    check("add ftz",           fp32_add(f(1.5 * 2.0 ** -126), f(-(2.0 ** -126))), 0x00000000)
    check("add ftz neg",       fp32_add(f(-1.5 * 2.0 ** -126), f(2.0 ** -126)), 0x80000000)
    check("add overflow",      fp32_add(0x7F7FFFFF, 0x7F7FFFFF), FP32_INF)
    check("add inf",           fp32_add(0xFF800000, f(5.0)), 0xFF800000)
    check("add inf minus inf", fp32_add(FP32_INF, 0xFF800000), FP32_NAN)
    check("add nan",           fp32_add(0x7F800001, f(1.0)), FP32_NAN)

    # partial sums by step parity
    terms = [f(2.0 ** 18), f(2.0 ** -6), f(-(2.0 ** 18)), f(2.0 ** -6)]
    check("parity stall example", accumulate_row(terms), f(2.0 ** -5))

    # worked four-term sums
    worked_sums = [
        ([0x38, 0x40, 0xB0, 0x00], [0x40, 0x38, 0x38, 0x7E], 0x40600000),
        ([0x78, 0x01, 0x01, 0x00], [0x38, 0x04, 0x01, 0x00], 0x43800001),
        ([0x78, 0x01, 0x00, 0x00], [0x38, 0x04, 0x00, 0x00], 0x43800000),
        ([0x38, 0xB8, 0x00, 0x00], [0x38, 0x38, 0x00, 0x00], 0x00000000),
        ([0x80, 0x80, 0x80, 0x80], [0x38, 0x38, 0x38, 0x38], 0x00000000),
        ([0x00, 0x38, 0x38, 0x38], [0x7F, 0x38, 0x38, 0x38], FP32_NAN),
    ]
    for activations, weights_, want in worked_sums:
        check(f"worked sum {activations}", sum4(activations, weights_), want)

    # worked row, from FP8 operands
    tiny = sum4([0x20, 0, 0, 0], [0x20, 0, 0, 0])
    row = ([sum4([0x78] * 4, [0x78] * 4), tiny, sum4([0x78] * 4, [0xF8] * 4), tiny]
           + [sum4([0] * 4, [0] * 4)] * (STEPS - 4))
    check("worked row", accumulate_row(row), 0x3D000000)

    # float row path against the integer adder
    generator = random.Random(7)
    for _ in range(20000):
        exponent_a = generator.randint(1, 254)
        exponent_b = min(254, max(1, exponent_a + generator.randint(-30, 30)))
        a = (generator.getrandbits(1) << 31) | (exponent_a << 23) | generator.getrandbits(23)
        b = (generator.getrandbits(1) << 31) | (exponent_b << 23) | generator.getrandbits(23)
        check(f"fast add {a:08X} {b:08X}", _bits(_add_fast(_value(a), _value(b))), fp32_add(a, b))
    memory = Memory(0x5EED)
    for channel in (0, 13, 31):
        terms = channel_terms(memory, 3, 4, 1, channel)
        check(f"row path channel {channel}",
              accumulate_fast(terms), accumulate_row([_bits(t) for t in terms]))

    # cancelling rows sum to exactly zero, tie rows end next to 1022
    memory = Memory(0x5EED, FLAVOR_CANCEL)
    for channel in (0, 13, 31):
        if math.fsum(channel_terms(memory, 3, 4, 1, channel)) != 0.0:
            failures.append(f"cancel flavour: channel {channel} does not sum to zero")
    memory = Memory(0x5EED, FLAVOR_TIES)
    for token in (2, 3):
        for channel in (0, 13, 31):
            result = fp32_to_float(accumulate_fast(channel_terms(memory, token, 4, 1, channel)))
            if not 0 <= 1022 - abs(result) <= 2.0 ** -13:
                failures.append(f"ties flavour: token {token} channel {channel} gives {result}")

    # BF16 gate scaling
    bf_one = 0x3F80
    check("scale one",         bf16_scale(f(1.0), bf_one), 0x3F80)
    check("scale tie even",    bf16_scale(f(1.0 + 2.0 ** -8), bf_one), 0x3F80)
    check("scale tie up",      bf16_scale(f(1.0 + 3 * 2.0 ** -8), bf_one), 0x3F82)
    check("scale exact",       bf16_scale(f(3.0), 0xC000), 0xC0C0)
    check("scale nan gate",    bf16_scale(f(1.0), 0x7FC1), BF16_NAN)
    check("scale nan result",  bf16_scale(FP32_NAN, bf_one), BF16_NAN)
    check("scale inf zero",    bf16_scale(0x00000000, 0x7F80), BF16_NAN)
    check("scale inf",         bf16_scale(f(-2.0), 0x7F80), 0xFF80)
    check("scale daz gate",    bf16_scale(f(1.0), 0x0001), 0x0000)
    check("scale zero sign",   bf16_scale(0x00000000, 0xBF80), 0x8000)
    check("scale overflow",    bf16_scale(f(2.0 ** 100), 0x7100), BF16_INF)
    check("scale underflow",   bf16_scale(f(-(2.0 ** -100)), 0x0D80), 0x8000)

    # worked scaling
    worked_scales = [
        (0x3F800000, 0x3F00, 0x3F00),
        (0x3F808000, 0x3F80, 0x3F80),
        (0x3F818000, 0x3F80, 0x3F82),
        (0x48800000, 0x7B80, 0x7F80),
        (0x36800000, 0x8380, 0x8000),
        (0xC0400000, 0x0001, 0x8000),
        (0x00000000, 0x7F80, 0x7FC0),
        (0x40400000, 0x7FC1, 0x7FC0),
        (0x7FC00000, 0x3F80, 0x7FC0),
    ]
    for result, gate_, want in worked_scales:
        check(f"worked scale {result:08X} {gate_:04X}", bf16_scale(result, gate_), want)

    # memory hash, shared with the testbench
    check("mix32 zero", mix32(0), 0x00000000)
    check("beat word",  beat_words(1, KIND_TOKEN, 0, 0)[0], mix32(mix32(mix32(mix32(1)))))

    # regroup order and groups
    records = [Route(37, 5, 9, 0, 0), Route(5, 5, 2, 0, 0), Route(200, 5, 9, 0, 0),
               Route(5, 1, 1, 0, 0), Route(7, 64, 1, 0, 0), Route(7, 3, 3, 0, 0)]
    groups, err_dup, err_expert = regroup(records)
    listing = [(g.expert, [(e.token, e.slot) for e in g.entries]) for g in groups]
    want = [(2, [(5, 1)]), (3, [(7, 0), (7, 1)]), (5, [(5, 0), (37, 0), (200, 0)]),
            (9, [(37, 1), (200, 1)])]
    if listing != want or not (err_dup and err_expert):
        failures.append(f"regroup: {listing} dup={err_dup} expert={err_expert}")
    _, err_dup, err_expert = regroup([Route(1, 0, 1, 0, 0), Route(1, 70, 1, 0, 0)])
    if not err_dup or err_expert:
        failures.append("duplicate out-of-range record must flag err_dup alone")
    if gather_program(groups, 1)[:2] != [gather_word(KIND_TOKEN, token=5), gather_word(KIND_CODEBOOK, expert=2)]:
        failures.append("gather prologue")

    for line in failures:
        print("FAIL", line)
    print(f"self-test: {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Engine reference model")
    parser.add_argument("--self-test", action="store_true", help="run the arithmetic checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(_self_test())
    parser.print_help()


if __name__ == "__main__":
    main()
