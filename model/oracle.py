# ----------------------------------------------------------------------------
# oracle.py : library reference for divide and square root
# ----------------------------------------------------------------------------

from decimal import (Decimal, DivisionByZero, Inexact, InvalidOperation,
                     Overflow, ROUND_05UP, ROUND_CEILING, ROUND_DOWN,
                     ROUND_FLOOR, ROUND_HALF_DOWN, ROUND_HALF_EVEN,
                     ROUND_HALF_UP, ROUND_UP, Underflow)
from math import isqrt

from model import dpd

DIVIDE = 0
SQUARE_ROOT = 1

DECIMAL64 = 0
DECIMAL128 = 1

ROUNDING = (
    ROUND_HALF_EVEN,
    ROUND_HALF_UP,
    ROUND_HALF_DOWN,
    ROUND_CEILING,
    ROUND_FLOOR,
    ROUND_DOWN,
    ROUND_UP,
    ROUND_05UP,
)

FLAG_INVALID = 0x10
FLAG_DIVISION_BY_ZERO = 0x08
FLAG_OVERFLOW = 0x04
FLAG_UNDERFLOW = 0x02
FLAG_INEXACT = 0x01

_FLAG_BITS = (
    (InvalidOperation, FLAG_INVALID),
    (DivisionByZero, FLAG_DIVISION_BY_ZERO),
    (Overflow, FLAG_OVERFLOW),
    (Underflow, FLAG_UNDERFLOW),
    (Inexact, FLAG_INEXACT),
)


def format_spec(format_code):
    return dpd.DECIMAL128 if format_code == DECIMAL128 else dpd.DECIMAL64


def context(format_code, mode):
    return dpd.context(format_spec(format_code), ROUNDING[mode])


def flag_bits(ctx):
    return sum(bit for signal, bit in _FLAG_BITS if ctx.flags[signal])


def decode(bits, format_code):
    spec = format_spec(format_code)
    return dpd.decode(bits & ((1 << spec.width) - 1), spec)


def encode(value, format_code):
    return dpd.encode(value, format_spec(format_code))


# ----------------------------------------------------------------------------
# Square root
# ----------------------------------------------------------------------------

def _digits(number):
    return tuple(int(character) for character in str(number))


def square_root_value(value, ctx):
    """Correctly rounded root in ctx's own mode, unlike Context.sqrt."""
    if not value.is_finite() or value.is_zero() or value.is_signed():
        return ctx.sqrt(value)

    _, digits, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digits)))
    ideal = exponent // 2
    shift = ctx.prec + 2
    scaled = coefficient * 10 ** (exponent - 2 * ideal + 2 * shift)
    root = isqrt(scaled)
    root_exponent = ideal - shift

    # exact root at the ideal exponent
    if root * root == scaled:
        while root % 10 == 0 and root_exponent < ideal:
            root //= 10
            root_exponent += 1
        return ctx.plus(Decimal((0, _digits(root), root_exponent)))

    # Keep one digit beyond the precision and fold the nonzero remainder into
    # it, so that a guard of 0 or 5 cannot pass for an exact zero or tie.
    drop = len(str(root)) - (ctx.prec + 1)
    kept = root // 10 ** drop
    if kept % 10 in (0, 5):
        kept += 1
    return ctx.plus(Decimal((0, _digits(kept), root_exponent + drop)))


# ----------------------------------------------------------------------------
# Operations on encodings
# ----------------------------------------------------------------------------

def divide(a_bits, b_bits, format_code, mode):
    ctx = context(format_code, mode)
    result = ctx.divide(decode(a_bits, format_code), decode(b_bits, format_code))
    return encode(result, format_code), flag_bits(ctx)


def square_root(a_bits, format_code, mode):
    ctx = context(format_code, mode)
    result = square_root_value(decode(a_bits, format_code), ctx)
    return encode(result, format_code), flag_bits(ctx)


def evaluate(opcode, format_code, mode, a_bits, b_bits):
    if opcode == SQUARE_ROOT:
        return square_root(a_bits, format_code, mode)
    return divide(a_bits, b_bits, format_code, mode)


def parity_error_result(format_code):
    return encode(Decimal("NaN"), format_code)
