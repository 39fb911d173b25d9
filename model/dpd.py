# ----------------------------------------------------------------------------
# dpd.py : decimal64 and decimal128 DPD codec
# ----------------------------------------------------------------------------

from dataclasses import dataclass
from decimal import Context, Decimal, ROUND_HALF_EVEN


@dataclass(frozen=True)
class Format:
    name: str
    width: int
    digits: int
    continuation_bits: int
    bias: int
    emax: int
    emin: int
    etiny: int
    etop: int


DECIMAL64 = Format("decimal64", 64, 16, 8, 398, 384, -383, -398, 369)
DECIMAL128 = Format("decimal128", 128, 34, 12, 6176, 6144, -6143, -6176, 6111)

_FORMATS = {
    "decimal64": DECIMAL64,
    "decimal128": DECIMAL128,
    64: DECIMAL64,
    128: DECIMAL128,
}


def get_format(fmt):
    if isinstance(fmt, Format):
        return fmt
    try:
        return _FORMATS[fmt]
    except (KeyError, TypeError):
        raise ValueError(f"unknown format {fmt!r}") from None


def context(fmt, rounding=ROUND_HALF_EVEN):
    spec = get_format(fmt)
    return Context(prec=spec.digits, rounding=rounding, Emax=spec.emax,
                   Emin=spec.emin, clamp=1, traps=[], flags=[])


# ----------------------------------------------------------------------------
# Declets
# ----------------------------------------------------------------------------

def declet_encode(hundreds, tens, units):
    a, b, c, d = (hundreds >> 3) & 1, (hundreds >> 2) & 1, (hundreds >> 1) & 1, hundreds & 1
    e, f, g, h = (tens >> 3) & 1, (tens >> 2) & 1, (tens >> 1) & 1, tens & 1
    i, j, k, m = (units >> 3) & 1, (units >> 2) & 1, (units >> 1) & 1, units & 1
    for digit in (hundreds, tens, units):
        if not 0 <= digit <= 9:
            raise ValueError(f"digit {digit} out of range")

    large = (a, e, i)
    if large == (0, 0, 0):
        bits = (b, c, d, f, g, h, 0, j, k, m)
    elif large == (0, 0, 1):
        bits = (b, c, d, f, g, h, 1, 0, 0, m)
    elif large == (0, 1, 0):
        bits = (b, c, d, j, k, h, 1, 0, 1, m)
    elif large == (0, 1, 1):
        bits = (b, c, d, 1, 0, h, 1, 1, 1, m)
    elif large == (1, 0, 0):
        bits = (j, k, d, f, g, h, 1, 1, 0, m)
    elif large == (1, 0, 1):
        bits = (f, g, d, 0, 1, h, 1, 1, 1, m)
    elif large == (1, 1, 0):
        bits = (j, k, d, 0, 0, h, 1, 1, 1, m)
    else:
        bits = (0, 0, d, 1, 1, h, 1, 1, 1, m)

    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def declet_decode(declet):
    p, q, r, s, t, u, v, w, x, y = ((declet >> (9 - n)) & 1 for n in range(10))

    def digit(*bits):
        value = 0
        for bit in bits:
            value = (value << 1) | bit
        return value

    if v == 0:
        return digit(p, q, r), digit(s, t, u), digit(w, x, y)
    if (w, x) == (0, 0):
        return digit(p, q, r), digit(s, t, u), 8 + y
    if (w, x) == (0, 1):
        return digit(p, q, r), 8 + u, digit(s, t, y)
    if (w, x) == (1, 0):
        return 8 + r, digit(s, t, u), digit(p, q, y)
    if (s, t) == (0, 0):
        return 8 + r, 8 + u, digit(p, q, y)
    if (s, t) == (0, 1):
        return 8 + r, digit(p, q, u), 8 + y
    if (s, t) == (1, 0):
        return digit(p, q, r), 8 + u, 8 + y
    return 8 + r, 8 + u, 8 + y


def declet_is_canonical(declet):
    return declet_encode(*declet_decode(declet)) == declet


def _declets_to_int(trailing, count):
    value = 0
    for index in reversed(range(count)):
        hundreds, tens, units = declet_decode((trailing >> (10 * index)) & 0x3FF)
        value = value * 1000 + hundreds * 100 + tens * 10 + units
    return value


def _int_to_declets(value, count):
    trailing = 0
    for index in range(count):
        group = value % 1000
        value //= 1000
        trailing |= declet_encode(group // 100, group // 10 % 10, group % 10) << (10 * index)
    return trailing


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

def _layout(spec):
    trailing_bits = spec.width - 6 - spec.continuation_bits
    return trailing_bits, trailing_bits // 10


def _combination(bits, spec):
    return (bits >> (spec.width - 6)) & 0x1F


def decode(bits, fmt):
    spec = get_format(fmt)
    trailing_bits, declets = _layout(spec)
    if not 0 <= bits < (1 << spec.width):
        raise ValueError(f"encoding wider than {spec.width} bits")

    sign = bits >> (spec.width - 1)
    combination = _combination(bits, spec)
    continuation = (bits >> trailing_bits) & ((1 << spec.continuation_bits) - 1)
    trailing = bits & ((1 << trailing_bits) - 1)
    sign_text = "-" if sign else ""

    if combination == 0b11110:
        return Decimal(sign_text + "Infinity")

    if combination == 0b11111:
        signaling = (continuation >> (spec.continuation_bits - 1)) & 1
        payload = _declets_to_int(trailing, declets)
        text = sign_text + ("sNaN" if signaling else "NaN")
        return Decimal(text + (str(payload) if payload else ""))

    if combination >> 3 == 0b11:
        exponent_top = (combination >> 1) & 0b11
        leading = 8 + (combination & 1)
    else:
        exponent_top = combination >> 3
        leading = combination & 0b111

    biased = (exponent_top << spec.continuation_bits) | continuation
    coefficient = leading * 10 ** (3 * declets) + _declets_to_int(trailing, declets)
    digits = tuple(int(character) for character in str(coefficient))
    return Decimal((sign, digits, biased - spec.bias))


def encode(value, fmt):
    spec = get_format(fmt)
    trailing_bits, declets = _layout(spec)
    value = Decimal(value)
    sign, digits, exponent = value.as_tuple()
    top = sign << (spec.width - 1)

    if value.is_infinite():
        return top | (0b11110 << (spec.width - 6))

    if value.is_nan():
        payload = int("".join(map(str, digits))) if digits else 0
        if payload >= 10 ** (spec.digits - 1):
            raise ValueError(f"NaN payload {payload} too long for {spec.name}")
        signaling = 1 if value.is_snan() else 0
        return (top | (0b11111 << (spec.width - 6))
                | (signaling << (spec.width - 7))
                | _int_to_declets(payload, declets))

    coefficient = int("".join(map(str, digits)))
    if coefficient >= 10 ** spec.digits:
        raise ValueError(f"coefficient {coefficient} too long for {spec.name}")
    if not spec.etiny <= exponent <= spec.etop:
        raise ValueError(f"exponent {exponent} outside {spec.name}")

    biased = exponent + spec.bias
    leading = coefficient // 10 ** (3 * declets)
    exponent_top = biased >> spec.continuation_bits
    if leading >= 8:
        combination = 0b11000 | (exponent_top << 1) | (leading & 1)
    else:
        combination = (exponent_top << 3) | leading

    continuation = biased & ((1 << spec.continuation_bits) - 1)
    return (top | (combination << (spec.width - 6))
            | (continuation << trailing_bits)
            | _int_to_declets(coefficient % 10 ** (3 * declets), declets))


def canonical(bits, fmt):
    return encode(decode(bits, fmt), fmt)


def is_canonical(bits, fmt):
    return canonical(bits, fmt) == bits
