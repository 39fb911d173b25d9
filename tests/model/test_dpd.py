# ----------------------------------------------------------------------------
# test_dpd.py : DPD codec tests
# ----------------------------------------------------------------------------

import random
import sys
from decimal import Decimal
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import dpd


# ----------------------------------------------------------------------------
# Declets
# ----------------------------------------------------------------------------

def test_every_declet_round_trips_to_canonical_form():
    canonical_count = 0
    for declet in range(1024):
        digits = dpd.declet_decode(declet)
        assert all(0 <= digit <= 9 for digit in digits)
        again = dpd.declet_encode(*digits)
        assert dpd.declet_decode(again) == digits
        if again == declet:
            canonical_count += 1
        else:
            assert all(digit >= 8 for digit in digits)
            assert again == declet & ~0x300
    assert canonical_count == 1000


def test_every_three_digit_group_encodes_uniquely():
    seen = set()
    for number in range(1000):
        digits = (number // 100, number // 10 % 10, number % 10)
        declet = dpd.declet_encode(*digits)
        assert dpd.declet_decode(declet) == digits
        seen.add(declet)
    assert len(seen) == 1000


def test_declet_examples():
    assert dpd.declet_encode(0, 0, 0) == 0x000
    assert dpd.declet_encode(0, 0, 9) == 0x009
    assert dpd.declet_encode(7, 5, 0) == 0x3D0
    assert dpd.declet_encode(9, 9, 9) == 0x0FF
    assert dpd.declet_decode(0x3FF) == (9, 9, 9)
    assert not dpd.declet_is_canonical(0x3FF)


# ----------------------------------------------------------------------------
# Known encodings
# ----------------------------------------------------------------------------

KNOWN = [
    (64, "1", 0x2238000000000001),
    (64, "-7.50", 0xA2300000000003D0),
    (64, "0", 0x2238000000000000),
    (64, "-0", 0xA238000000000000),
    (64, "9.999999999999999E+384", 0x77FCFF3FCFF3FCFF),
    (64, "1E-398", 0x0000000000000001),
    (64, "Infinity", 0x7800000000000000),
    (64, "-Infinity", 0xF800000000000000),
    (64, "NaN", 0x7C00000000000000),
    (64, "-NaN", 0xFC00000000000000),
    (64, "sNaN", 0x7E00000000000000),
    (64, "NaN123", 0x7C000000000000A3),
    (128, "1", 0x22080000000000000000000000000001),
    (128, "-0", 0xA2080000000000000000000000000000),
    (128, "9.999999999999999999999999999999999E+6144",
     0x77FFCFF3FCFF3FCFF3FCFF3FCFF3FCFF),
    (128, "1E-6176", 0x00000000000000000000000000000001),
    (128, "Infinity", 0x78000000000000000000000000000000),
    (128, "NaN", 0x7C000000000000000000000000000000),
    (128, "sNaN", 0x7E000000000000000000000000000000),
    (128, "-sNaN7", 0xFE000000000000000000000000000007),
]


@pytest.mark.parametrize("width, text, bits", KNOWN)
def test_known_encoding(width, text, bits):
    value = Decimal(text)
    assert dpd.encode(value, width) == bits
    decoded = dpd.decode(bits, width)
    assert str(decoded) == str(value)


def test_non_canonical_fields_decode_as_the_standard_says():
    infinity = 0x7800000000000000 | 0x00FF_0000_0000_1234
    assert dpd.decode(infinity, 64) == Decimal("Infinity")
    assert dpd.canonical(infinity, 64) == 0x7800000000000000

    nan = 0x7C00000000000000 | (0x5A << 49) | 0x3FF
    assert str(dpd.decode(nan, 64)) == "NaN999"
    assert dpd.canonical(nan, 64) == 0x7C000000000000FF

    finite = 0x2238000000000000 | 0x3FF
    assert dpd.decode(finite, 64) == Decimal(999)
    assert not dpd.is_canonical(finite, 64)


def test_unrepresentable_values_are_refused():
    with pytest.raises(ValueError):
        dpd.encode(Decimal("1E+370"), 64)
    with pytest.raises(ValueError):
        dpd.encode(Decimal("1E-399"), 64)
    with pytest.raises(ValueError):
        dpd.encode(Decimal("12345678901234567"), 64)
    with pytest.raises(ValueError):
        dpd.encode(Decimal("NaN" + "1" * 16), 64)
    with pytest.raises(ValueError):
        dpd.decode(1 << 64, 64)


# ----------------------------------------------------------------------------
# Random round trips
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width", [64, 128])
def test_random_values_round_trip(width):
    spec = dpd.get_format(width)
    generator = random.Random(width)
    for _ in range(4000):
        sign = generator.randrange(2)
        length = generator.randint(1, spec.digits)
        coefficient = generator.randrange(10 ** length)
        exponent = generator.randint(spec.etiny, spec.etop)
        value = Decimal((sign, tuple(map(int, str(coefficient))), exponent))
        bits = dpd.encode(value, width)
        again = dpd.decode(bits, width)
        assert again.as_tuple() == value.as_tuple()


@pytest.mark.parametrize("width", [64, 128])
def test_random_bits_decode_and_reencode(width):
    generator = random.Random(width + 1)
    for _ in range(4000):
        bits = generator.getrandbits(width)
        value = dpd.decode(bits, width)
        again = dpd.encode(value, width)
        assert str(dpd.decode(again, width)) == str(value)
        assert dpd.is_canonical(again, width)
        if dpd.declet_is_canonical(bits & 0x3FF) and not value.is_infinite():
            assert again & 0x3FF == bits & 0x3FF


def test_context_matches_format_limits():
    context = dpd.context("decimal64")
    assert context.prec == 16
    assert context.Etiny() == dpd.DECIMAL64.etiny
    assert context.Etop() == dpd.DECIMAL64.etop
    context = dpd.context(dpd.DECIMAL128)
    assert context.Etiny() == -6176
    assert context.Etop() == 6111
