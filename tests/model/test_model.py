# ----------------------------------------------------------------------------
# test_model.py : reference model against the library oracle
# ----------------------------------------------------------------------------

import random
import re
import sys
from decimal import Decimal
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import dfdiv_model, dpd, oracle, tables
from model import microcode as mc

FORMATS = (mc.DECIMAL64, mc.DECIMAL128)
MODES = range(8)


# ----------------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------------

def spec(format_code):
    return oracle.format_spec(format_code)


def encode(text, format_code):
    return dpd.encode(Decimal(text), spec(format_code))


def make(sign, coefficient, exponent, format_code):
    digit_tuple = tuple(int(character) for character in str(coefficient))
    return dpd.encode(Decimal((sign, digit_tuple, exponent)), spec(format_code))


def check(opcode, format_code, mode, a_bits, b_bits=0, digits_per_pass=12):
    result = dfdiv_model.evaluate(opcode, format_code, mode, a_bits, b_bits,
                                  digits_per_pass=digits_per_pass)
    expected = oracle.evaluate(opcode, format_code, mode, a_bits, b_bits)
    got = (result.data, result.flags)
    assert got == expected, (
        opcode, format_code, mode, digits_per_pass,
        str(dpd.decode(a_bits, spec(format_code))),
        str(dpd.decode(b_bits, spec(format_code))) if opcode == mc.DIVIDE else "",
        str(dpd.decode(result.data, spec(format_code))), hex(result.flags),
        str(dpd.decode(expected[0], spec(format_code))), hex(expected[1]))
    return result


def random_operand(format_code, rng):
    s = spec(format_code)
    kind = rng.random()
    if kind < 0.08:
        return rng.getrandbits(s.width)
    length = s.digits if kind < 0.5 else rng.randint(1, s.digits)
    coefficient = rng.randrange(10 ** (length - 1), 10 ** length)
    if rng.random() < 0.3:
        exponent = rng.randint(s.etiny, s.etop)
    else:
        exponent = rng.randint(-40, 40)
    return make(rng.getrandbits(1), coefficient, exponent, format_code)


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

def test_review_quotient_cases():
    result = check(mc.DIVIDE, mc.DECIMAL128, 0,
                   encode("8007756603834199129689385149914659", 1),
                   encode("8681160886728138781696333551484262", 1))
    assert str(dpd.decode(result.data, dpd.DECIMAL128)) == "0.9224292359419984869555265789901422"
    result = check(mc.DIVIDE, mc.DECIMAL128, 5,
                   encode("9488747464918972569308196973308206", 1),
                   encode("9502703893919754700182381243329916", 1))
    assert str(dpd.decode(result.data, dpd.DECIMAL128)).endswith("493994")


@pytest.mark.parametrize("format_code", FORMATS)
def test_square_root_of_two_in_every_mode(format_code):
    upward = {mc.DECIMAL64: "1.414213562373096",
              mc.DECIMAL128: "1.414213562373095048801688724209699"}
    for mode in MODES:
        result = check(mc.SQUARE_ROOT, format_code, mode, encode("2", format_code))
        if mode in (dfdiv_model.ROUND_CEILING, dfdiv_model.ROUND_UP):
            assert str(dpd.decode(result.data, spec(format_code))) == upward[format_code]


@pytest.mark.parametrize("format_code", FORMATS)
def test_equal_and_adjacent_operands(format_code):
    rng = random.Random(3)
    n = spec(format_code).digits
    pairs = [("4", "3"), ("2", "3"), ("7", "7"), ("1", "1"), ("9" * n, "9" * n),
             ("1" + "0" * (n - 1), "1" + "0" * (n - 1))]
    for _ in range(10):
        x = rng.randrange(10 ** (n - 1) + 1, 10 ** n - 1)
        pairs += [(str(x), str(x)), (str(x + 1), str(x)), (str(x - 1), str(x))]
    for a, b in pairs:
        for mode in MODES:
            for sign in (0, 1):
                a_bits = make(sign, int(a), rng.randint(-5, 5), format_code)
                check(mc.DIVIDE, format_code, mode, a_bits, encode(b, format_code))


@pytest.mark.parametrize("format_code", FORMATS)
def test_subnormal_and_overflow_results(format_code):
    s = spec(format_code)
    n = s.digits
    cases = [
        (make(0, 1, s.etiny, format_code), encode("3", format_code)),
        (make(0, 1, s.etiny, format_code), encode("30", format_code)),
        (make(0, 5, s.etiny, format_code), encode("10", format_code)),
        (make(0, 1, s.etiny + 3, format_code), encode("7", format_code)),
        (make(1, 2, s.emin, format_code), encode("3", format_code)),
        (make(0, 10 ** n - 1, s.emin - n + 1, format_code), encode("1.0000001", format_code)),
        (make(0, 1, s.etiny, format_code), make(0, 10 ** n - 1, 0, format_code)),
        (make(0, 10 ** n - 1, s.etop, format_code), encode("0.5", format_code)),
        (make(1, 10 ** n - 1, s.etop, format_code), encode("0.9999999", format_code)),
        (make(0, 10 ** n - 1, s.etop, format_code), make(0, 10 ** n - 1, 0, format_code)),
        (make(0, 1, s.etop, format_code), encode("1", format_code)),
        (make(0, 12, s.etop, format_code), encode("4", format_code)),
        (make(0, 10 ** n - 1, s.etop, format_code), make(0, 10 ** n - 3, 0, format_code)),
    ]
    for a_bits, b_bits in cases:
        for mode in MODES:
            check(mc.DIVIDE, format_code, mode, a_bits, b_bits)


@pytest.mark.parametrize("format_code", FORMATS)
def test_special_operands(format_code):
    values = ["0", "-0", "0E+5", "Infinity", "-Infinity", "NaN", "-NaN17", "sNaN", "sNaN42",
              "-sNaN9", "1", "-7.5", "1E-300"]
    for a in values:
        for b in values:
            check(mc.DIVIDE, format_code, 0, encode(a, format_code), encode(b, format_code))
        check(mc.SQUARE_ROOT, format_code, 0, encode(a, format_code))


def test_parity_error_gives_the_canonical_nan():
    reciprocal, root = tables.reciprocal_words(), tables.root_words()
    bad = list(reciprocal)
    bad[tables.index_of((3, 0, 0))] ^= 1 << 4
    for format_code in FORMATS:
        a_bits, b_bits = encode("1", format_code), encode("3", format_code)
        result = dfdiv_model.evaluate(mc.DIVIDE, format_code, 0, a_bits, b_bits,
                                      table_words=(bad, root))
        assert result.table_error
        assert (result.data, result.flags) == (oracle.parity_error_result(format_code), 0)
        clean = dfdiv_model.evaluate(mc.SQUARE_ROOT, format_code, 0, b_bits,
                                     table_words=(bad, root))
        assert not clean.table_error


# ----------------------------------------------------------------------------
# Random cross-check
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("opcode", [mc.DIVIDE, mc.SQUARE_ROOT])
@pytest.mark.parametrize("format_code", FORMATS)
def test_random_operands(opcode, format_code):
    rng = random.Random(100 + 2 * opcode + format_code)
    for _ in range(1500):
        a_bits = random_operand(format_code, rng)
        b_bits = random_operand(format_code, rng)
        if opcode == mc.SQUARE_ROOT and rng.random() < 0.7:
            a_bits &= ~(1 << (spec(format_code).width - 1))
        check(opcode, format_code, rng.choice(MODES), a_bits, b_bits)


@pytest.mark.parametrize("format_code", FORMATS)
def test_exact_and_halfway_quotients(format_code):
    rng = random.Random(21 + format_code)
    n = spec(format_code).digits
    for _ in range(800):
        divisor_length = rng.randint(1, n // 2)
        divisor = rng.randrange(10 ** (divisor_length - 1), 10 ** divisor_length)
        quotient_length = n + 1 - divisor_length - rng.randint(0, 1)
        quotient = rng.randrange(10 ** (quotient_length - 1), 10 ** quotient_length)
        if rng.random() < 0.5:
            quotient = quotient // 10 * 10 + 5
        dividend = divisor * quotient
        if dividend >= 10 ** n:
            continue
        a_bits = make(rng.getrandbits(1), dividend, rng.randint(-30, 30), format_code)
        b_bits = make(rng.getrandbits(1), divisor, rng.randint(-30, 30), format_code)
        check(mc.DIVIDE, format_code, rng.choice(MODES), a_bits, b_bits)


@pytest.mark.parametrize("format_code", FORMATS)
def test_exact_and_halfway_roots(format_code):
    rng = random.Random(31 + format_code)
    n = spec(format_code).digits
    for _ in range(800):
        if rng.random() < 0.5:
            length = rng.randint(1, (n + 1) // 2)
            root = rng.randrange(10 ** (length - 1), 10 ** length)
            radicand = root * root + rng.choice([0, 0, 1, -1])
        else:
            root = rng.randrange(10 ** (n - 1), 10 ** n)
            square = (2 * root + 1) ** 2
            radicand = square // 10 ** (len(str(square)) - n) + rng.randint(-1, 1)
        if not 0 < radicand < 10 ** n:
            continue
        a_bits = make(0, radicand, rng.randint(-60, 60), format_code)
        check(mc.SQUARE_ROOT, format_code, rng.choice(MODES), a_bits)


def test_every_digits_per_pass_gives_the_same_datapath():
    rng = random.Random(41)
    for _ in range(60):
        format_code = rng.choice(FORMATS)
        opcode = rng.choice([mc.DIVIDE, mc.SQUARE_ROOT])
        a_bits = make(0, rng.randrange(1, 10 ** spec(format_code).digits), 0, format_code)
        b_bits = make(0, rng.randrange(1, 10 ** spec(format_code).digits), 0, format_code)
        reference = check(opcode, format_code, 0, a_bits, b_bits, digits_per_pass=12)
        for digits_per_pass in mc.DIGITS_PER_PASS_RANGE:
            result = check(opcode, format_code, 0, a_bits, b_bits, digits_per_pass)
            assert result.path.trace == reference.path.trace


# ----------------------------------------------------------------------------
# Microprogram and cycle budget
# ----------------------------------------------------------------------------

def test_multiplier_fields_hold_every_operand():
    for opcode in (mc.DIVIDE, mc.SQUARE_ROOT):
        for format_code in FORMATS:
            for step in mc.program(opcode, format_code):
                assert 1 <= step.digits <= mc.MULTIPLIER_DIGITS
                assert step.keep <= mc.MULTIPLIER_DIGITS


def test_decimal128_divide_meets_the_bound_with_one_added_stage():
    assert mc.latency(mc.DIVIDE, mc.DECIMAL128, 12) <= 80
    for digits_per_pass in range(8, 17):
        assert mc.latency(mc.DIVIDE, mc.DECIMAL128, digits_per_pass, extra_stages=1) <= 90
    assert mc.latency(mc.DIVIDE, mc.DECIMAL128, 7, extra_stages=1) > 90


ROW_PATTERN = re.compile(
    r"\{2'b([01])([01]), 4'd(\d+)\}:\s*row = make_row\((\w+),\s*(\w+),\s*(\d+),\s*(\w+),"
    r"\s*(\w+),\s*(\d+),\s*1'b([01]),\s*1'b([01])\);")


def test_sequencer_table_matches_the_microprogram():
    source = (Path(__file__).resolve().parents[2] / "rtl" / "dfdiv_sequencer.sv").read_text()
    rows = {}
    for match in ROW_PATTERN.finditer(source):
        root, wide, index = int(match[1]), int(match[2]), int(match[3])
        rows[(root, wide, index)] = match.groups()[3:]
    for opcode in (mc.DIVIDE, mc.SQUARE_ROOT):
        for format_code in FORMATS:
            steps = mc.program(opcode, format_code)
            for index, (step, wait) in enumerate(zip(steps, mc.waits(steps))):
                expected = ("A_" + step.a.upper(), "B_" + step.b.upper(), str(step.digits),
                            "ADD_" + step.addend.upper(), "CAPTURE_" + step.capture.upper(),
                            str(step.keep), str(wait), str(int(index == len(steps) - 1)))
                assert rows.pop((opcode, format_code, index)) == expected, (opcode, format_code, index)
    assert not rows
