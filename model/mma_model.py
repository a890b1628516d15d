#!/usr/bin/env python3
"""Bit-exact integer model of the Sangli-MMA dot2 step, tile element and tile."""

import argparse
import ast
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES_FILE = ROOT / "tests" / "cases" / "reference_cases.txt"

INVALID = 1
NAN_IN = 2
OVERFLOW = 4
UNDERFLOW = 8

INPUT_NAN = 0xFFC00A3D
INVALID_NAN = 0xFFC00000
QUIET_BIT = 0x00400000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

ZERO = "zero"
NORMAL = "normal"
INFINITE = "infinite"
NAN = "nan"

# formats as (exponent bits, fraction bits)
BF16 = (8, 7)
FP32 = (8, 23)


def decode(bits, layout):
    exponent_bits, fraction_bits = layout
    sign = bits >> (exponent_bits + fraction_bits) & 1
    biased = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1

    # subnormals flush to a zero of the same sign
    if biased == 0:
        return sign, ZERO, 0, 0
    if biased == (1 << exponent_bits) - 1:
        return sign, INFINITE if fraction == 0 else NAN, 0, 0
    return sign, NORMAL, biased - bias, 1 << fraction_bits | fraction


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def aligned_sum(a0, a1, b0, b1, c):
    """Return (S, E) of the finite path, so that x = S * 2**(E - 24)."""
    products = []
    for a, b in ((a0, b0), (a1, b1)):
        sign_a, class_a, exponent_a, significand_a = decode(a, BF16)
        sign_b, class_b, exponent_b, significand_b = decode(b, BF16)
        nonzero = class_a == NORMAL and class_b == NORMAL
        products.append((sign_a ^ sign_b, nonzero, exponent_a + exponent_b, significand_a * significand_b))
    c_sign, c_class, c_exponent, c_significand = decode(c, FP32)
    if c_class != NORMAL:
        c_exponent = -126

    # largest term
    top = max([exponent for _, nonzero, exponent, _ in products if nonzero] + [c_exponent - 2])

    # align, truncate, sign correction
    total = 0
    for sign, nonzero, exponent, significand in products:
        magnitude = shift(significand, exponent - top + 10) if nonzero else 0
        total += ~magnitude if sign else magnitude
    c_magnitude = shift(c_significand, c_exponent - top + 1) if c_class == NORMAL else 0
    total += ~c_magnitude + 3 if c_sign else c_magnitude
    return total, top


def round_fp32(total, top):
    """Flush below the cutoff, then round S * 2**(top - 24) to FP32."""
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # cutoff T = (2**25 - 1) * 2**-151, compared before rounding
    scale = top + 127
    if shift(magnitude, max(scale, 0)) < shift((1 << 25) - 1, max(-scale, 0)):
        return 0, UNDERFLOW if magnitude else 0

    # round to nearest even, exponent unbounded
    drop = magnitude.bit_length() - 24
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                drop += 1
    else:
        kept = magnitude << -drop
    biased = top - 24 + drop + 23 + 127

    if biased >= 255:
        return sign << 31 | POSITIVE_INFINITY, OVERFLOW
    assert biased >= 1, "rounded result below the normal range"
    return sign << 31 | biased << 23 | kept & 0x7FFFFF, 0


def dot2(a0, a1, b0, b1, c):
    """One dot2 step on raw bits. Returns (d, flags)."""
    inputs = [decode(bits, BF16) for bits in (a0, a1, b0, b1)]
    c_sign, c_class, _, _ = decode(c, FP32)

    # input nan
    if any(value[1] == NAN for value in inputs):
        return INPUT_NAN, NAN_IN

    # invalid operation
    infinite_signs = set()
    for a, b in ((inputs[0], inputs[2]), (inputs[1], inputs[3])):
        classes = (a[1], b[1])
        if INFINITE in classes:
            if ZERO in classes:
                return INVALID_NAN, INVALID
            infinite_signs.add(a[0] ^ b[0])
    if c_class == INFINITE:
        infinite_signs.add(c_sign)
    if len(infinite_signs) > 1:
        return INVALID_NAN, INVALID

    # accumulator nan, then infinities
    if c_class == NAN:
        return c | QUIET_BIT, 0
    if infinite_signs:
        return NEGATIVE_INFINITY if infinite_signs.pop() else POSITIVE_INFINITY, 0

    # a sum of zero terms is flushed silently, whatever its sign correction
    d, flags = round_fp32(*aligned_sum(a0, a1, b0, b1, c))
    if flags == UNDERFLOW and not any_nonzero_term(inputs, c_class):
        flags = 0
    return d, flags


def any_nonzero_term(inputs, c_class):
    products = ((inputs[0], inputs[2]), (inputs[1], inputs[3]))
    if any(a[1] != ZERO and b[1] != ZERO for a, b in products):
        return True
    return c_class != ZERO


def element(a_row, b_column, c):
    """Eight chained dot2 steps over k = 0, 2, ..., 14. Returns (d, flags)."""
    accumulator = c
    flags = 0
    for k in range(0, 16, 2):
        accumulator, step_flags = dot2(a_row[k], a_row[k + 1], b_column[k], b_column[k + 1], accumulator)
        flags |= step_flags
    return accumulator, flags


def tile(A, B, C, zero_c=False):
    """D = A.B + C on 16x16 tiles of raw bits, C taken as +0 with zero_c."""
    D = [[0] * 16 for _ in range(16)]
    flags = 0
    for j in range(16):
        column = [B[k][j] for k in range(16)]
        for i in range(16):
            D[i][j], element_flags = element(A[i], column, 0 if zero_c else C[i][j])
            flags |= element_flags
    return D, flags


# exact values

def exact_value(bits, layout):
    """Exact value of a finite pattern as a Fraction (zero loses its sign)."""
    exponent_bits, fraction_bits = layout
    sign = bits >> (exponent_bits + fraction_bits) & 1
    biased = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if biased == (1 << exponent_bits) - 1:
        raise ValueError(f"0x{bits:x} is not finite")
    if biased == 0:
        value = Fraction(fraction) * Fraction(2) ** (1 - bias - fraction_bits)
    else:
        value = Fraction(1 << fraction_bits | fraction) * Fraction(2) ** (biased - bias - fraction_bits)
    return -value if sign else value


def encode(value, layout):
    """Pattern of an exactly representable value, subnormals included."""
    exponent_bits, fraction_bits = layout
    bias = (1 << (exponent_bits - 1)) - 1
    sign = 1 if value < 0 else 0
    magnitude = abs(Fraction(value))
    if magnitude == 0:
        return 0
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    biased = max(exponent + bias, 0)
    scaled = magnitude / Fraction(2) ** (max(exponent, 1 - bias) - fraction_bits)
    if scaled.denominator != 1 or biased >= (1 << exponent_bits) - 1:
        raise ValueError(f"{value} is not exactly representable")
    fraction = scaled.numerator & ((1 << fraction_bits) - 1)
    return sign << (exponent_bits + fraction_bits) | biased << fraction_bits | fraction


def evaluate(text):
    """Exact value of an expression such as 1-2^-24 or -242*2^-18."""
    tree = ast.parse(text.replace("^", "**"), mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return Fraction(str(node.value))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.UAdd, ast.USub)):
            operand = walk(node.operand)
            return -operand if isinstance(node.op, ast.USub) else operand
        if isinstance(node, ast.BinOp):
            left = walk(node.left)
            right = walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, ast.Div):
                return left / right
            if isinstance(node.op, ast.Pow) and right.denominator == 1:
                return left ** int(right)
        raise ValueError(f"unsupported value {text!r}")

    return walk(tree)


def parse_value(text, layout):
    """Raw hex bits, a signed zero, an infinity or an exact expression."""
    exponent_bits, fraction_bits = layout
    width = 1 + exponent_bits + fraction_bits
    sign_bit = 1 << (width - 1)
    infinity = ((1 << exponent_bits) - 1) << fraction_bits
    if text.lower().startswith("0x"):
        return int(text, 16)
    if text in ("+0", "0"):
        return 0
    if text == "-0":
        return sign_bit
    if text in ("inf", "+inf"):
        return infinity
    if text == "-inf":
        return sign_bit | infinity
    return encode(evaluate(text), layout)


# reference cases

def parse_cases(path=CASES_FILE):
    """Cases as dicts with section, line number, kind, fields and text."""
    cases = []
    section = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if text.startswith("[") and text.endswith("]"):
            section = text[1:-1]
            continue
        kind, *pairs = text.split()
        fields = {}
        for pair in pairs:
            key, _, value = pair.partition("=")
            fields[key] = value
        cases.append({"section": section, "line": number, "kind": kind, "fields": fields, "text": " ".join(text.split())})
    return cases


def pair_inputs(fields):
    """Element inputs with only positions 14 and 15 active."""
    a14, a15 = (parse_value(text, BF16) for text in fields["a"].split(","))
    b14, b15 = (parse_value(text, BF16) for text in fields["b"].split(","))
    a_row = [0] * 14 + [a14, a15]
    b_column = [0] * 14 + [b14, b15]
    return a_row, b_column, parse_value(fields["c"], FP32)


def sweep_inputs(fields):
    """Element inputs of the cancellation sweep."""
    fill = parse_value(fields["fill"], BF16)
    big = evaluate(fields["big"])
    a_row = [fill] * 16
    b_column = [fill] * 16
    negative = int(fields["neg"])
    positive = int(fields["pos"])
    a_row[negative] = encode(big, BF16)
    b_column[negative] = encode(-big, BF16)
    a_row[positive] = encode(big, BF16)
    b_column[positive] = encode(big, BF16)
    return a_row, b_column, parse_value(fields["c"], FP32)


def fragment_tiles(c_text):
    """A = identity, B[k][j] = 16k + j, C all c."""
    one = encode(1, BF16)
    A = [[one if i == k else 0 for k in range(16)] for i in range(16)]
    B = [[encode(16 * k + j, BF16) for j in range(16)] for k in range(16)]
    C = [[parse_value(c_text, FP32)] * 16 for _ in range(16)]
    return A, B, C


def run_case(case):
    """Return (passed, detail) for one reference case."""
    fields = case["fields"]
    kind = case["kind"]
    if kind in ("pair", "sweep"):
        inputs = pair_inputs(fields) if kind == "pair" else sweep_inputs(fields)
        expected = parse_value(fields["d"], FP32)
        d, flags = element(*inputs)
        return d == expected, f"d=0x{d:08x} flags=0x{flags:x}"
    if kind == "fragment":
        A, B, C = fragment_tiles(fields["c"])
        D, flags = tile(A, B, C)
        c_value = exact_value(C[0][0], FP32)
        wrong = 0
        for i in range(16):
            for j in range(16):
                if D[i][j] != encode(exact_value(B[i][j], BF16) + c_value, FP32):
                    wrong += 1
        return wrong == 0, f"{256 - wrong}/256 elements flags=0x{flags:x}"
    raise ValueError(f"line {case['line']}: unknown case kind {kind!r}")


def check_cases(path=CASES_FILE):
    passed = failed = 0
    for case in parse_cases(path):
        try:
            ok, detail = run_case(case)
        except (KeyError, ValueError) as error:
            ok, detail = False, f"error: {error}"
        print(f"{'pass' if ok else 'FAIL'}  {case['line']:3d}  {case['section']:<24} {case['text']}  -> {detail}")
        passed += ok
        failed += not ok
    if passed + failed == 0:
        print(f"no cases found in {path}")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# test vectors

def random_sign(rng):
    return rng.getrandbits(1)


def bf16_bits(sign, exponent, fraction):
    """BF16 pattern from an unbiased exponent, clipped to the normal range."""
    biased = min(max(exponent + 127, 1), 254)
    return sign << 15 | biased << 7 | fraction & 0x7F


def fp32_bits(sign, exponent, fraction):
    biased = min(max(exponent + 127, 1), 254)
    return sign << 31 | biased << 23 | fraction & 0x7FFFFF


def bf16_normal(rng, low=-126, high=127):
    return bf16_bits(random_sign(rng), rng.randint(low, high), rng.getrandbits(7))


def fp32_normal(rng, low=-126, high=127):
    return fp32_bits(random_sign(rng), rng.randint(low, high), rng.getrandbits(23))


def bf16_zero(rng):
    return random_sign(rng) << 15


def bf16_subnormal(rng):
    return random_sign(rng) << 15 | rng.randint(1, 0x7F)


def bf16_infinity(rng):
    return random_sign(rng) << 15 | 0x7F80


def bf16_nan(rng):
    quiet = rng.choice((0x40, 0))
    return random_sign(rng) << 15 | 0x7F80 | quiet | rng.randint(0 if quiet else 1, 0x3F)


def fp32_nan(rng):
    quiet = rng.choice((QUIET_BIT, 0))
    return random_sign(rng) << 31 | POSITIVE_INFINITY | quiet | rng.randint(0 if quiet else 1, QUIET_BIT - 1)


def split_exponent(rng, exponent):
    """Two BF16 exponents in the normal range whose sum is exponent."""
    low = max(-126, exponent - 127)
    high = min(127, exponent + 126)
    first = rng.randint(low, high)
    return first, exponent - first


def product_near(rng, exponent, sign=None):
    """(a, b) whose product has exponent e_p = exponent."""
    sign = random_sign(rng) if sign is None else sign
    exponent_a, exponent_b = split_exponent(rng, exponent)
    return bf16_bits(sign, exponent_a, rng.getrandbits(7)), bf16_bits(0, exponent_b, rng.getrandbits(7))


def random_inputs(rng):
    return bf16_normal(rng), bf16_normal(rng), bf16_normal(rng), bf16_normal(rng), fp32_normal(rng)


def near_inputs(rng):
    base = rng.randint(-120, 120)
    a0, b0 = product_near(rng, base)
    a1, b1 = product_near(rng, base + rng.randint(-3, 3))
    exponent = base + rng.randint(-3, 5)
    c = fp32_normal(rng, exponent, exponent)
    return a0, a1, b0, b1, c


def cancelling_inputs(rng):
    base = rng.randint(-100, 100)
    a0, b0 = product_near(rng, base)
    choice = rng.randrange(3)
    if choice == 0:
        # p1 close to -p0
        a1 = (a0 ^ 0x8000) + rng.randint(-2, 2) & 0xFFFF
        a1 = a1 if a1 >> 7 & 0xFF not in (0, 0xFF) else a0 ^ 0x8000
        return a0, a1, b0, b0, fp32_normal(rng, base - 30, base)
    a1, b1 = product_near(rng, base - rng.randint(0, 30))
    if choice == 1:
        b1 = 0
    # c close to -p0
    product = exact_value(a0, BF16) * exact_value(b0, BF16)
    exponent = product.numerator.bit_length() - product.denominator.bit_length()
    target = -product / Fraction(2) ** (exponent - 30)
    c_value = Fraction(int(target)) * Fraction(2) ** (exponent - 30)
    c = encode_truncated(c_value) + rng.randint(-3, 3) & 0xFFFFFFFF
    return a0, a1, b0, b1, c


def encode_truncated(value):
    """FP32 pattern of a normal value, extra significand bits dropped."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    fraction = int(magnitude / Fraction(2) ** (exponent - 23)) & 0x7FFFFF
    return fp32_bits(sign, exponent, fraction)


def is_tie(inputs):
    total, top = aligned_sum(*inputs)
    drop = abs(total).bit_length() - 24
    return drop > 0 and abs(total) & ((1 << drop) - 1) == 1 << (drop - 1)


def tie_inputs(rng):
    if rng.randrange(2):
        # c plus half its ulp, or a quarter, with an optional small second product
        exponent = rng.randint(-90, 120)
        fraction = rng.choice((0, rng.getrandbits(23), 0x7FFFFF, 1))
        c = fp32_bits(random_sign(rng), exponent, fraction)
        exponent_a, exponent_b = split_exponent(rng, exponent - rng.choice((24, 24, 25)))
        a0 = bf16_bits(random_sign(rng), exponent_a, 0)
        b0 = bf16_bits(random_sign(rng), exponent_b, 0)
        if rng.randrange(2):
            a1, b1 = rng.choice((0, 0x8000)), bf16_bits(0, 0, 0)
        else:
            a1, b1 = product_near(rng, exponent - rng.randint(25, 28))
        return a0, a1, b0, b1, c
    for _ in range(200):
        inputs = near_inputs(rng)
        if rng.randrange(2):
            inputs = inputs[:4] + (random_sign(rng) << 31,)
        if is_tie(inputs):
            return inputs
    return inputs


def simple_bf16(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return bf16_zero(rng)
    if choice == 1:
        return bf16_subnormal(rng)
    return bf16_bits(random_sign(rng), rng.randint(-3, 3), rng.choice((0, 0x40, 0x20, rng.getrandbits(7))))


def signed_zero_inputs(rng):
    a0, a1, b0, b1 = (simple_bf16(rng) for _ in range(4))
    if rng.randrange(2):
        a1 = bf16_zero(rng)
    choice = rng.randrange(3)
    if choice == 0:
        c = random_sign(rng) << 31
    elif choice == 1:
        c = random_sign(rng) << 31 | rng.randint(1, 0x7FFFFF)
    else:
        c = fp32_bits(random_sign(rng), rng.randint(-3, 3), rng.choice((0, rng.getrandbits(23))))
    return a0, a1, b0, b1, c


def subnormal_inputs(rng):
    values = [bf16_normal(rng, -70, 70) for _ in range(4)]
    for index in rng.sample(range(4), rng.randint(1, 2)):
        values[index] = bf16_subnormal(rng)
    c = rng.choice((fp32_normal(rng, -80, 80), random_sign(rng) << 31, fp32_normal(rng, -126, -120)))
    return (*values, c)


def subnormal_c_inputs(rng):
    c = random_sign(rng) << 31 | rng.randint(1, 0x7FFFFF)
    if rng.randrange(2):
        a0, b0 = product_near(rng, rng.randint(-140, -100))
        a1, b1 = product_near(rng, rng.randint(-150, -110))
    else:
        a0, a1, b0, b1 = bf16_zero(rng), bf16_zero(rng), bf16_normal(rng), bf16_normal(rng)
    return a0, a1, b0, b1, c


def cutoff_inputs(rng):
    choice = rng.randrange(4)
    if choice < 2:
        # c at or just above the smallest normal, small products move it across the cutoff
        c = fp32_bits(random_sign(rng), -126, rng.choice((0, 0, 1, 2, rng.getrandbits(23))))
        a0, b0 = product_near(rng, rng.randint(-155, -140))
        a1, b1 = product_near(rng, rng.randint(-155, -135))
    else:
        c = rng.choice((random_sign(rng) << 31, random_sign(rng) << 31 | rng.randint(1, 0x7FFFFF), fp32_normal(rng, -126, -123)))
        a0, b0 = product_near(rng, rng.randint(-130, -124))
        a1, b1 = product_near(rng, rng.randint(-156, -124))
    if rng.randrange(3) == 0:
        a1 = bf16_zero(rng)
    return a0, a1, b0, b1, c


def overflow_inputs(rng):
    a0, b0 = product_near(rng, rng.randint(124, 128))
    a1, b1 = product_near(rng, rng.randint(118, 128))
    c = rng.choice((fp32_normal(rng, 120, 127), 0x7F7FFFFF | random_sign(rng) << 31, fp32_normal(rng, 100, 127)))
    if rng.randrange(4) == 0:
        a0, b0 = bf16_bits(random_sign(rng), 127, 0x7F), bf16_bits(0, 1, rng.getrandbits(7))
    return a0, a1, b0, b1, c


def infinity_inputs(rng):
    values = [rng.choice((bf16_normal(rng), bf16_normal(rng, -10, 10), bf16_zero(rng))) for _ in range(4)]
    for index in rng.sample(range(4), rng.randint(1, 2)):
        values[index] = bf16_infinity(rng)
    c = rng.choice((fp32_normal(rng), random_sign(rng) << 31, POSITIVE_INFINITY, NEGATIVE_INFINITY))
    return (*values, c)


def opposite_infinity_inputs(rng):
    sign = random_sign(rng)
    a0, b0 = bf16_infinity(rng), bf16_normal(rng)
    if rng.randrange(2):
        a1, b1 = bf16_infinity(rng), bf16_normal(rng)
        c = rng.choice((fp32_normal(rng), sign << 31 | POSITIVE_INFINITY))
    else:
        a1, b1 = bf16_normal(rng), bf16_normal(rng)
        c = sign << 31 | POSITIVE_INFINITY
    return a0, a1, b0, b1, c


def infinity_zero_inputs(rng):
    zero = rng.choice((bf16_zero(rng), bf16_subnormal(rng)))
    a0, b0 = rng.sample((bf16_infinity(rng), zero), 2)
    a1, b1 = rng.choice(((bf16_normal(rng), bf16_normal(rng)), (bf16_infinity(rng), bf16_normal(rng))))
    c = rng.choice((fp32_normal(rng), fp32_nan(rng), POSITIVE_INFINITY, random_sign(rng) << 31))
    return (a1, a0, b1, b0, c) if rng.randrange(2) else (a0, a1, b0, b1, c)


def bf16_nan_inputs(rng):
    values = [rng.choice((bf16_normal(rng), bf16_zero(rng), bf16_infinity(rng))) for _ in range(4)]
    for index in rng.sample(range(4), rng.randint(1, 2)):
        values[index] = bf16_nan(rng)
    c = rng.choice((fp32_normal(rng), fp32_nan(rng), POSITIVE_INFINITY, random_sign(rng) << 31))
    return (*values, c)


def fp32_nan_inputs(rng):
    values = [rng.choice((bf16_normal(rng), bf16_normal(rng), bf16_zero(rng), bf16_infinity(rng))) for _ in range(4)]
    return (*values, fp32_nan(rng))


def gap_inputs(rng):
    base = rng.randint(-80, 80)
    gap = rng.randint(18, 40) * rng.choice((1, -1))
    a0, b0 = product_near(rng, base)
    a1, b1 = product_near(rng, base + rng.randint(-30, 0))
    c = fp32_normal(rng, base + gap, base + gap)
    return a0, a1, b0, b1, c


FAMILIES = (
    (10, random_inputs),
    (14, near_inputs),
    (12, cancelling_inputs),
    (10, tie_inputs),
    (8, signed_zero_inputs),
    (5, subnormal_inputs),
    (4, subnormal_c_inputs),
    (9, cutoff_inputs),
    (7, overflow_inputs),
    (4, infinity_inputs),
    (3, opposite_infinity_inputs),
    (3, infinity_zero_inputs),
    (4, bf16_nan_inputs),
    (4, fp32_nan_inputs),
    (6, gap_inputs),
)


def reference_pairs():
    """Isolated-pair reference cases as single dot2 inputs."""
    for case in parse_cases():
        if case["kind"] == "pair":
            a_row, b_column, c = pair_inputs(case["fields"])
            yield a_row[14], a_row[15], b_column[14], b_column[15], c


def vector_lines(count, seed):
    """Hex lines {a1, a0, b1, b0, c, d, flags}, reference pairs first."""
    rng = random.Random(seed)
    inputs = list(reference_pairs())[:count]
    weights = [weight for weight, _ in FAMILIES]
    generators = [generator for _, generator in FAMILIES]
    while len(inputs) < count:
        generator = rng.choices(generators, weights)[0]
        inputs.append(tuple(value & mask for value, mask in zip(generator(rng), (0xFFFF,) * 4 + (0xFFFFFFFF,))))
    lines = []
    for a0, a1, b0, b1, c in inputs:
        d, flags = dot2(a0, a1, b0, b1, c)
        lines.append(f"{a1:04x}{a0:04x}{b1:04x}{b0:04x}{c:08x}{d:08x}{flags:x}")
    return lines


def write_vectors(count, seed, output):
    command = f"python3 model/mma_model.py vectors --count {count} --seed {seed}"
    if output:
        command += f" --output {output}"
    header = [
        f"// generated by {command}",
        "// {a1, a0, b1, b0, c, d, flags[3:0]} with flags {underflow, overflow, nan_in, invalid}",
    ]
    text = "\n".join(header + vector_lines(count, seed)) + "\n"
    if output:
        Path(output).write_text(text)
    else:
        sys.stdout.write(text)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Sangli-MMA arithmetic model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write dot2 test vectors")
    vectors.add_argument("--count", type=int, default=4000)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--output", help="file to write, standard output if absent")
    cases = commands.add_parser("cases", help="check the reference cases")
    cases.add_argument("--file", default=str(CASES_FILE))
    options = parser.parse_args(arguments)

    if options.command == "vectors":
        write_vectors(options.count, options.seed, options.output)
        return 0
    return 0 if check_cases(options.file) else 1


if __name__ == "__main__":
    sys.exit(main())
