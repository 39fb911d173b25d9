# ----------------------------------------------------------------------------
# test_oracle.py : checks of the library oracle and its codec
# ----------------------------------------------------------------------------

import filecmp
import random
import sys
from decimal import MAX_EMAX, MIN_EMIN, Context, Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import dpd, oracle  # noqa: E402

DECIMAL64 = oracle.DECIMAL64
DECIMAL128 = oracle.DECIMAL128

HALF_EVEN, HALF_UP, HALF_DOWN, CEILING, FLOOR, DOWN, UP, SHORTER = range(8)


# ----------------------------------------------------------------------------
# Codec against published encodings
# ----------------------------------------------------------------------------

DECLETS = [
    ("005", 0x005),
    ("009", 0x009),
    ("055", 0x055),
    ("079", 0x079),
    ("080", 0x00A),
    ("099", 0x05F),
    ("100", 0x080),
    ("555", 0x2D5),
    ("888", 0x06E),
    ("999", 0x0FF),
]

ENCODINGS = [
    (DECIMAL64, "7.50", 0x22300000000003D0),
    (DECIMAL64, "-7.50", 0xA2300000000003D0),
    (DECIMAL64, "-1234567890123456", 0xA63934B9C1E28E56),
    (DECIMAL64, "1E+369", 0x43FC000000000001),
    (DECIMAL64, "9.999999999999999E+384", 0x77FCFF3FCFF3FCFF),
    (DECIMAL64, "-Infinity", 0xF800000000000000),
    (DECIMAL64, "-NaN123", 0xFC000000000000A3),
    (DECIMAL128, "-7.50", 0xA20780000000000000000000000003D0),
    (DECIMAL128, "1234567890123456789012345678901234", 0x2608134B9C1E28E56F3C127177823534),
    (DECIMAL128, "9.999999999999999999999999999999999E+6144", 0x77FFCFF3FCFF3FCFF3FCFF3FCFF3FCFF),
    (DECIMAL128, "1E-6176", 0x00000000000000000000000000000001),
    (DECIMAL128, "sNaN", 0x7E000000000000000000000000000000),
]


@pytest.mark.parametrize("digits, declet", DECLETS)
def test_declet(digits, declet):
    assert dpd.declet_encode(*map(int, digits)) == declet
    assert dpd.declet_decode(declet) == tuple(map(int, digits))


@pytest.mark.parametrize("format_code, number, bits", ENCODINGS)
def test_encoding(format_code, number, bits):
    assert oracle.encode(Decimal(number), format_code) == bits
    assert str(oracle.decode(bits, format_code)) == str(Decimal(number))


def test_non_canonical_declets_decode_to_nines():
    for declet in (0x16E, 0x16F, 0x17E, 0x1EE, 0x2FF, 0x3FF):
        assert dpd.declet_decode(declet) == dpd.declet_decode(declet & 0xFF)
    assert oracle.decode(0x22380000000003FF, DECIMAL64) == Decimal(999)


def test_decimal64_ignores_upper_operand_bits():
    assert oracle.decode((0x1234 << 64) | 0x2238000000000001, DECIMAL64) == Decimal(1)


# ----------------------------------------------------------------------------
# Divide
# ----------------------------------------------------------------------------

def divide(a_text, b_text, format_code=DECIMAL64, mode=HALF_EVEN):
    a_bits = oracle.encode(Decimal(a_text), format_code)
    b_bits = oracle.encode(Decimal(b_text), format_code)
    result, flags = oracle.divide(a_bits, b_bits, format_code, mode)
    return str(oracle.decode(result, format_code)), flags


def test_wide_reciprocal_cases():
    assert divide("8007756603834199129689385149914659", "8681160886728138781696333551484262",
                  DECIMAL128, HALF_EVEN) == ("0.9224292359419984869555265789901422", oracle.FLAG_INEXACT)
    assert divide("9488747464918972569308196973308206", "9502703893919754700182381243329916",
                  DECIMAL128, DOWN) == ("0.9985313202266870522859491048493994", oracle.FLAG_INEXACT)


def test_rounding_position_follows_the_significands():
    assert divide("4", "3", DECIMAL128)[0] == "1.333333333333333333333333333333333"
    assert divide("2", "3", DECIMAL128)[0] == "0.6666666666666666666666666666666667"
    assert divide("7", "7", DECIMAL128) == ("1", 0)


def test_preferred_exponent_and_fold_down():
    assert divide("12.00", "3") == ("4.00", 0)
    assert divide("1000", "1.0") == ("1.00E+3", 0)
    assert divide("1E+369", "1E-5") == ("1.00000E+374", 0)


def test_divide_flags():
    assert divide("1", "0") == ("Infinity", oracle.FLAG_DIVISION_BY_ZERO)
    assert divide("-1", "0") == ("-Infinity", oracle.FLAG_DIVISION_BY_ZERO)
    assert divide("0", "0") == ("NaN", oracle.FLAG_INVALID)
    assert divide("Infinity", "-Infinity") == ("NaN", oracle.FLAG_INVALID)
    assert divide("-sNaN45", "NaN7") == ("-NaN45", oracle.FLAG_INVALID)
    assert divide("NaN7", "sNaN45") == ("NaN45", oracle.FLAG_INVALID)
    assert divide("-NaN7", "3") == ("-NaN7", 0)
    assert divide("9.999999999999999E+384", "0.1") == (
        "Infinity", oracle.FLAG_OVERFLOW | oracle.FLAG_INEXACT)
    assert divide("9.999999999999999E+384", "0.1", mode=DOWN) == (
        "9.999999999999999E+384", oracle.FLAG_OVERFLOW | oracle.FLAG_INEXACT)
    assert divide("1E-398", "2", mode=HALF_UP) == (
        "1E-398", oracle.FLAG_UNDERFLOW | oracle.FLAG_INEXACT)
    assert divide("1E-398", "2") == ("0E-398", oracle.FLAG_UNDERFLOW | oracle.FLAG_INEXACT)
    assert divide("4E-398", "2") == ("2E-398", 0)


def test_round_for_shorter_precision():
    assert divide("1", "3", mode=SHORTER)[0] == "0.3333333333333333"
    assert divide("2", "3", mode=SHORTER)[0] == "0.6666666666666666"
    assert divide("1.000000000000001", "3", mode=SHORTER)[0] == "0.3333333333333336"


def test_canonical_nan_results():
    quiet = 0x7C000000000000000000000000000000
    assert oracle.parity_error_result(DECIMAL128) == quiet
    assert oracle.parity_error_result(DECIMAL64) == quiet >> 64
    non_canonical = 0x7C00000000000000 | (0x15 << 50) | 0x3FF
    result, flags = oracle.divide(non_canonical, 0x2238000000000001, DECIMAL64, HALF_EVEN)
    assert (result, flags) == (0x7C000000000000FF, 0)


# ----------------------------------------------------------------------------
# Square root
# ----------------------------------------------------------------------------

ROOT_TWO = {
    DECIMAL64: ("1.414213562373095", "1.414213562373096",
                (HALF_EVEN, HALF_UP, HALF_DOWN, FLOOR, DOWN), (CEILING, UP, SHORTER)),
    DECIMAL128: ("1.414213562373095048801688724209698", "1.414213562373095048801688724209699",
                 (HALF_EVEN, HALF_UP, HALF_DOWN, FLOOR, DOWN, SHORTER), (CEILING, UP)),
}


def root(a_text, format_code=DECIMAL64, mode=HALF_EVEN):
    a_bits = oracle.encode(Decimal(a_text), format_code)
    result, flags = oracle.square_root(a_bits, format_code, mode)
    return str(oracle.decode(result, format_code)), flags


@pytest.mark.parametrize("format_code", [DECIMAL64, DECIMAL128])
def test_root_two_in_every_mode(format_code):
    low, high, low_modes, high_modes = ROOT_TWO[format_code]
    for mode in low_modes:
        assert root("2", format_code, mode) == (low, oracle.FLAG_INEXACT)
    for mode in high_modes:
        assert root("2", format_code, mode) == (high, oracle.FLAG_INEXACT)


def test_exact_roots_take_the_ideal_exponent():
    assert root("1E+2") == ("1E+1", 0)
    assert root("100") == ("10", 0)
    assert root("4E+2") == ("2E+1", 0)
    assert root("1.44E+10") == ("1.2E+5", 0)
    assert root("2.25E-4") == ("0.015", 0)
    assert root("1E-398") == ("1E-199", 0)


def test_root_specials():
    assert root("-0E-3") == ("-0.00", 0)
    assert root("0E+5") == ("0E+2", 0)
    assert root("-4") == ("NaN", oracle.FLAG_INVALID)
    assert root("-Infinity") == ("NaN", oracle.FLAG_INVALID)
    assert root("Infinity") == ("Infinity", 0)
    assert root("-sNaN9") == ("-NaN9", oracle.FLAG_INVALID)


def random_radicand(generator, spec):
    digits = generator.randint(1, spec.digits)
    coefficient = generator.randrange(1, 10 ** digits)
    exponent = generator.randint(spec.etiny, spec.etop)
    return Decimal((0, tuple(map(int, str(coefficient))), exponent))


@pytest.mark.parametrize("format_code", [DECIMAL64, DECIMAL128])
def test_half_even_root_matches_the_library(format_code):
    generator = random.Random(7 + format_code)
    spec = oracle.format_spec(format_code)
    for _ in range(3000):
        radicand = random_radicand(generator, spec)
        ours = oracle.context(format_code, HALF_EVEN)
        library = oracle.context(format_code, HALF_EVEN)
        result = oracle.square_root_value(radicand, ours)
        expected = library.sqrt(radicand)
        assert result.as_tuple() == expected.as_tuple(), radicand
        assert oracle.flag_bits(ours) == oracle.flag_bits(library)


@pytest.mark.parametrize("format_code", [DECIMAL64, DECIMAL128])
def test_exact_roots_match_the_library(format_code):
    generator = random.Random(5 + format_code)
    spec = oracle.format_spec(format_code)
    for _ in range(2000):
        root_value = generator.randrange(1, 10 ** generator.randint(1, spec.digits // 2))
        exponent = 2 * generator.randint(-150, 150)
        radicand = Decimal((0, tuple(map(int, str(root_value * root_value))), exponent))
        ours = oracle.context(format_code, generator.randrange(8))
        library = oracle.context(format_code, HALF_EVEN)
        result = oracle.square_root_value(radicand, ours)
        assert result.as_tuple() == library.sqrt(radicand).as_tuple(), radicand
        assert oracle.flag_bits(ours) == 0


def square_minus(number, radicand):
    exact = Context(prec=200, Emax=MAX_EMAX, Emin=MIN_EMIN)
    return exact.subtract(exact.multiply(number, number), radicand)


@pytest.mark.parametrize("format_code", [DECIMAL64, DECIMAL128])
def test_directed_roots_bracket_the_exact_root(format_code):
    generator = random.Random(11 + format_code)
    spec = oracle.format_spec(format_code)
    for _ in range(2000):
        radicand = random_radicand(generator, spec)
        below = oracle.square_root_value(radicand, oracle.context(format_code, FLOOR))
        above = oracle.square_root_value(radicand, oracle.context(format_code, CEILING))
        assert below == oracle.square_root_value(radicand, oracle.context(format_code, DOWN))
        assert above == oracle.square_root_value(radicand, oracle.context(format_code, UP))
        assert square_minus(below, radicand) <= 0
        assert square_minus(above, radicand) >= 0
        if below != above:
            assert below.next_plus(oracle.context(format_code, HALF_EVEN)) == above


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_committed_vectors_match_the_generator(tmp_path):
    from model import vectors
    vectors.main(["--out", str(tmp_path)])
    cases = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.glob("*.vec"))
    assert names
    for name in names:
        assert filecmp.cmp(tmp_path / name, cases / name, shallow=False), name
