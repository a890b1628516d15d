import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import mma_model as model  # noqa: E402
from model.mma_model import BF16, FP32, INVALID, NAN_IN, OVERFLOW, UNDERFLOW  # noqa: E402

VECTORS_FILE = ROOT / "tests" / "cases" / "dot2_vectors.hex"
CASES = model.parse_cases()


def bf16(value):
    return model.parse_value(str(value), BF16)


def fp32(value):
    return model.parse_value(str(value), FP32)


def read_vectors():
    header = []
    vectors = []
    for line in VECTORS_FILE.read_text().splitlines():
        if line.startswith("//"):
            header.append(line)
            continue
        assert len(line) == 33, line
        fields = [int(line[start:end], 16) for start, end in ((0, 4), (4, 8), (8, 12), (12, 16), (16, 24), (24, 32), (32, 33))]
        a1, a0, b1, b0, c, d, flags = fields
        vectors.append(((a0, a1, b0, b1, c), d, flags))
    return header, vectors


# reference cases

def test_cases_present():
    assert len(CASES) >= 27
    assert {case["kind"] for case in CASES} == {"pair", "sweep", "fragment"}


@pytest.mark.parametrize("case", CASES, ids=[f"line{case['line']}" for case in CASES])
def test_reference_case(case):
    passed, detail = model.run_case(case)
    assert passed, f"{case['text']} -> {detail}"


def test_cases_command(capsys):
    assert model.main(["cases"]) == 0
    assert capsys.readouterr().out.splitlines()[-1] == f"{len(CASES)} passed, 0 failed"


def test_cases_command_fails(tmp_path, capsys):
    wrong = tmp_path / "wrong.txt"
    wrong.write_text("pair a=1,1 b=1,1 c=0 d=3\n")
    assert model.main(["cases", "--file", str(wrong)]) == 1
    assert capsys.readouterr().out.splitlines()[-1] == "0 passed, 1 failed"

    empty = tmp_path / "empty.txt"
    empty.write_text("# nothing\n")
    assert model.main(["cases", "--file", str(empty)]) == 1


# tile

def test_fragment_without_c():
    A, B, C = model.fragment_tiles("1")
    D, flags = model.tile(A, B, C, zero_c=True)
    assert flags == 0
    for i in range(16):
        for j in range(16):
            assert D[i][j] == model.encode(16 * i + j, FP32)


def test_tile_matches_elements():
    rng = random.Random(7)
    A = [[model.bf16_normal(rng, -8, 8) for _ in range(16)] for _ in range(16)]
    B = [[model.bf16_normal(rng, -8, 8) for _ in range(16)] for _ in range(16)]
    C = [[model.fp32_normal(rng, -8, 8) for _ in range(16)] for _ in range(16)]
    D, flags = model.tile(A, B, C)
    expected_flags = 0
    for i in (0, 5, 15):
        for j in (0, 9, 15):
            d, element_flags = model.element(A[i], [B[k][j] for k in range(16)], C[i][j])
            assert D[i][j] == d
    for i in range(16):
        for j in range(16):
            expected_flags |= model.element(A[i], [B[k][j] for k in range(16)], C[i][j])[1]
    assert flags == expected_flags


# special values and events

@pytest.mark.parametrize("inputs, d, flags", [
    ((bf16("0x7f81"), bf16("inf"), bf16(1), bf16(0), fp32("0x7fc00001")), 0xFFC00A3D, NAN_IN),
    ((bf16("inf"), bf16(1), bf16(0), bf16(1), fp32("0x7f800001")), 0xFFC00000, INVALID),
    ((bf16("inf"), bf16("-inf"), bf16(1), bf16(1), fp32(0)), 0xFFC00000, INVALID),
    ((bf16("inf"), bf16(1), bf16(1), bf16(1), fp32("-inf")), 0xFFC00000, INVALID),
    ((bf16("inf"), bf16(2), bf16("2^-127"), bf16(1), fp32(0)), 0xFFC00000, INVALID),
    ((bf16("inf"), bf16(1), bf16(1), bf16(1), fp32("0xff800123")), 0xFFC00123, 0),
    ((bf16("-inf"), bf16("inf"), bf16(1), bf16(-1), fp32("-inf")), 0xFF800000, 0),
    ((bf16(1), bf16(1), bf16(1), bf16(1), fp32("inf")), 0x7F800000, 0),
    ((bf16("2^127"), bf16("2^127"), bf16(2), bf16(2), fp32(0)), 0x7F800000, OVERFLOW),
    ((bf16("-2^127"), bf16(0), bf16("1.5"), bf16(0), fp32("0xff7fffff")), 0xFF800000, OVERFLOW),
    ((bf16(0), bf16(0), bf16(0), bf16(0), fp32(0)), 0, 0),
    ((bf16(0), bf16(0), bf16(0), bf16(0), fp32("-0")), 0, 0),
    ((bf16("-0"), bf16(0), bf16(1), bf16(0), fp32(0)), 0, 0),
])
def test_step_events(inputs, d, flags):
    assert model.dot2(*inputs) == (d, flags)


def test_later_invalid_replaces_nan():
    a_row = [bf16("0x7fc0")] + [0] * 13 + [bf16("inf"), 0]
    b_column = [bf16(1)] * 14 + [0, bf16(1)]
    assert model.element(a_row, b_column, 0) == (0xFFC00000, NAN_IN | INVALID)


def test_nan_carried_through_chain():
    a_row = [bf16("0xffff")] + [bf16(1)] * 15
    b_column = [bf16(1)] * 16
    assert model.element(a_row, b_column, fp32(1)) == (0xFFC00A3D, NAN_IN)
    assert model.element([bf16(1)] * 16, b_column, fp32("0x7f800001")) == (0x7FC00001, 0)


# finite path against exact fractions

def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    return exponent - 1 if Fraction(2) ** exponent > value else exponent


def flushed(bits, layout):
    """(sign, value) with subnormals taken as zero."""
    exponent_bits, fraction_bits = layout
    sign = bits >> (exponent_bits + fraction_bits) & 1
    if bits >> fraction_bits & ((1 << exponent_bits) - 1) == 0:
        return sign, Fraction(0)
    return sign, model.exact_value(bits, layout)


def exact_step(a0, a1, b0, b1, c):
    terms = []
    exponents = []
    for a, b in ((a0, b0), (a1, b1)):
        sign_a, value_a = flushed(a, BF16)
        sign_b, value_b = flushed(b, BF16)
        terms.append((sign_a ^ sign_b, value_a * value_b, 1))
        if value_a and value_b:
            exponents.append(floor_log2(abs(value_a)) + floor_log2(abs(value_b)))
    c_sign, c_value = flushed(c, FP32)
    terms.append((c_sign, c_value, -2))
    exponents.append((floor_log2(abs(c_value)) if c_value else -126) - 2)

    unit = Fraction(2) ** (max(exponents) - 24)
    total = 0
    for sign, value, correction in terms:
        magnitude = math.floor(abs(value) / unit)
        total += -magnitude if sign else magnitude
        total -= correction * sign
    x = total * unit

    if abs(x) < Fraction(2) ** -126 - Fraction(2) ** -151:
        lost = total and any(value for _, value, _ in terms)
        return 0, UNDERFLOW if lost else 0
    exponent = floor_log2(abs(x))
    scaled = abs(x) / Fraction(2) ** (exponent - 23)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    sign = (1 if x < 0 else 0) << 31
    if exponent >= 128:
        return sign | 0x7F800000, OVERFLOW
    return sign | (exponent + 127) << 23 | kept & 0x7FFFFF, 0


def is_finite_step(a0, a1, b0, b1, c):
    return all(bits >> 7 & 0xFF != 0xFF for bits in (a0, a1, b0, b1)) and c >> 23 & 0xFF != 0xFF


def test_finite_path_on_vectors():
    _, vectors = read_vectors()
    checked = 0
    for inputs, d, flags in vectors:
        if is_finite_step(*inputs):
            assert exact_step(*inputs) == (d, flags), [f"{value:x}" for value in inputs]
            checked += 1
    assert checked > 2000


def test_finite_path_on_random_bits():
    rng = random.Random(11)
    checked = 0
    while checked < 3000:
        inputs = tuple(rng.getrandbits(16) for _ in range(4)) + (rng.getrandbits(32),)
        if is_finite_step(*inputs):
            assert model.dot2(*inputs) == exact_step(*inputs), [f"{value:x}" for value in inputs]
            checked += 1


# test vectors

def test_vectors_match_generator():
    header, vectors = read_vectors()
    words = header[0].split()
    count = int(words[words.index("--count") + 1])
    seed = int(words[words.index("--seed") + 1])
    assert len(vectors) == count
    lines = [line for line in VECTORS_FILE.read_text().splitlines() if not line.startswith("//")]
    assert lines == model.vector_lines(count, seed)


def test_vectors_agree_with_model():
    _, vectors = read_vectors()
    for inputs, d, flags in vectors:
        assert model.dot2(*inputs) == (d, flags)
    seen = 0
    for _, _, flags in vectors:
        seen |= flags
    assert seen == INVALID | NAN_IN | OVERFLOW | UNDERFLOW
