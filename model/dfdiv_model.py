# ----------------------------------------------------------------------------
# dfdiv_model.py : reference model of the divide and square-root unit
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field
from decimal import Decimal

from model import dpd, tables
from model import microcode as mc

ROUND_HALF_EVEN = 0
ROUND_HALF_UP = 1
ROUND_HALF_DOWN = 2
ROUND_CEILING = 3
ROUND_FLOOR = 4
ROUND_DOWN = 5
ROUND_UP = 6
ROUND_05UP = 7

FLAG_INVALID = 0x10
FLAG_DIVISION_BY_ZERO = 0x08
FLAG_OVERFLOW = 0x04
FLAG_UNDERFLOW = 0x02
FLAG_INEXACT = 0x01

FIELD_DIGITS = 34


def spec_of(format_code):
    return dpd.DECIMAL128 if format_code == mc.DECIMAL128 else dpd.DECIMAL64


# ----------------------------------------------------------------------------
# Digit fields
# ----------------------------------------------------------------------------

def digits(value, high, low):
    """Digits high..low of a BCD field, as an integer."""
    return value // 10 ** low % 10 ** (high - low + 1)


def nines(count):
    return 10 ** count - 1


def keep_top(value, width, count):
    """Zero every digit of a width-digit field below its top count digits."""
    unit = 10 ** (width - count)
    return value // unit * unit


def half(value):
    """Times five and one digit to the right, the same as value // 2."""
    return value * 5 // 10


# ----------------------------------------------------------------------------
# Unpack
# ----------------------------------------------------------------------------

@dataclass
class Operation:
    opcode: int
    format_code: int
    mode: int
    sign: int = 0
    divisor: int = 0          # X, 34 fraction digits, top digit nonzero
    numerator: int = 0        # Y' or x_eff, 35 fraction digits
    parity: int = 0           # root only: radicand taken as X / 10
    exponent: int = 0         # result = 0.q1 q2 ... x 10^exponent
    precision: int = 0        # fraction digits kept by rounding
    below_zero: bool = False  # even q1 lies below the smallest subnormal
    ideal: int = 0            # preferred exponent of an exact result
    special: tuple = None     # (result bits, flags) when no arithmetic runs


def _quiet_nan(value, format_code):
    sign, payload, _ = value.as_tuple()
    return dpd.encode(Decimal((sign, payload or (0,), "n")), spec_of(format_code))


def _encode(value, format_code):
    return dpd.encode(value, spec_of(format_code))


def _default_nan(format_code):
    return _encode(Decimal("NaN"), format_code)


def _infinity(sign, format_code):
    return _encode(Decimal("-Infinity" if sign else "Infinity"), format_code)


def _zero(sign, exponent, format_code):
    spec = spec_of(format_code)
    exponent = max(spec.etiny, min(spec.etop, exponent))
    return _encode(Decimal((sign, (0,), exponent)), format_code)


def _coefficient(value):
    _, digit_tuple, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digit_tuple)))
    return coefficient, len(str(coefficient)), exponent


def _divide_special(a, b, format_code):
    sign = a.is_signed() ^ b.is_signed()
    if a.is_nan() or b.is_nan():
        invalid = a.is_snan() or b.is_snan()
        for candidate in (a, b):
            if candidate.is_snan():
                return _quiet_nan(candidate, format_code), FLAG_INVALID
        chosen = a if a.is_nan() else b
        return _quiet_nan(chosen, format_code), FLAG_INVALID if invalid else 0
    if a.is_infinite() and b.is_infinite():
        return _default_nan(format_code), FLAG_INVALID
    if a.is_infinite():
        return _infinity(sign, format_code), 0
    if b.is_infinite():
        return _zero(sign, spec_of(format_code).etiny, format_code), 0
    if a.is_zero() and b.is_zero():
        return _default_nan(format_code), FLAG_INVALID
    if b.is_zero():
        return _infinity(sign, format_code), FLAG_DIVISION_BY_ZERO
    if a.is_zero():
        return _zero(sign, a.as_tuple()[2] - b.as_tuple()[2], format_code), 0
    return None


def _root_special(a, format_code):
    if a.is_snan():
        return _quiet_nan(a, format_code), FLAG_INVALID
    if a.is_nan():
        return _quiet_nan(a, format_code), 0
    if a.is_zero():
        return _zero(a.is_signed(), a.as_tuple()[2] // 2, format_code), 0
    if a.is_signed():
        return _default_nan(format_code), FLAG_INVALID
    if a.is_infinite():
        return _infinity(0, format_code), 0
    return None


def unpack(opcode, format_code, mode, a_bits, b_bits=0):
    spec = spec_of(format_code)
    operation = Operation(opcode, format_code, mode)
    a = dpd.decode(a_bits & ((1 << spec.width) - 1), spec)

    if opcode == mc.SQUARE_ROOT:
        operation.special = _root_special(a, format_code)
        if operation.special:
            return operation
        coefficient, length, exponent = _coefficient(a)
        operation.divisor = coefficient * 10 ** (FIELD_DIGITS - length)
        scaled = exponent + length
        operation.parity = scaled & 1
        operation.numerator = operation.divisor * (1 if operation.parity else 10)
        operation.exponent = (scaled + operation.parity) // 2
        operation.precision = spec.digits
        operation.ideal = exponent // 2
        return operation

    b = dpd.decode(b_bits & ((1 << spec.width) - 1), spec)
    operation.special = _divide_special(a, b, format_code)
    if operation.special:
        return operation
    operation.sign = int(a.is_signed() ^ b.is_signed())
    a_coefficient, a_length, a_exponent = _coefficient(a)
    b_coefficient, b_length, b_exponent = _coefficient(b)
    dividend = a_coefficient * 10 ** (FIELD_DIGITS - a_length)
    operation.divisor = b_coefficient * 10 ** (FIELD_DIGITS - b_length)

    # Y' < X keeps the quotient in [0.1, 1)
    shift = int(dividend >= operation.divisor)
    operation.numerator = dividend * (1 if shift else 10)
    operation.exponent = (a_exponent + a_length) - (b_exponent + b_length) + shift
    precision = min(spec.digits, operation.exponent - spec.etiny)
    operation.below_zero = precision < 0
    operation.precision = max(precision, 0)
    operation.ideal = a_exponent - b_exponent
    return operation


# ----------------------------------------------------------------------------
# Seed
# ----------------------------------------------------------------------------

def seed(divisor, root, parity, reciprocal_words, root_words):
    """(C0 times 10^4, X' times 10^8, parity error) for a 34-digit X."""
    top = [digits(divisor, 33 - position, 33 - position) for position in range(3)]
    index = tables.index_of(top)
    table_word = root_words[256 * parity + index] if root else reciprocal_words[index]
    coefficient = tables.word_coefficient(table_word)

    # X' = 2m - X8 - 1e-8 or 3m - X8 - 1e-8
    base, width = tables.segment(index)
    twice_midpoint = 2 * base + width
    multiple = twice_midpoint + (base + width / 2 if root else 0)
    scaled = multiple * tables.OPERAND_SCALE
    modified = scaled.numerator // scaled.denominator - digits(divisor, 33, 26) - 1
    return coefficient, modified, tables.word_parity_error(table_word)


# ----------------------------------------------------------------------------
# Microprogram
# ----------------------------------------------------------------------------

@dataclass
class Datapath:
    divisor: int
    numerator: int
    complement_base: int
    coefficient: int = 0
    modified: int = 0
    reciprocal: int = 0
    adjusted: int = 0
    product: int = 0
    carry: int = 0
    trace: list = field(default_factory=list)

    @property
    def remainder_complement(self):
        return 10 ** 37 - self.numerator


def multiplicand(step, path):
    p = path.product
    if step.a == mc.A_SEED:
        return path.modified * 10 ** 27
    if step.a == mc.A_DIVISOR:
        return path.divisor * 10
    if step.a == mc.A_COMPLEMENT:
        integer = path.complement_base - digits(p, 72, 72)
        return integer * 10 ** 35 + nines(35) - digits(p, 71, 37)
    if step.a == mc.A_NUMERATOR:
        return path.numerator
    if step.a == mc.A_NUMERATOR_UP:
        return path.numerator * 10
    if step.a == mc.A_RECIPROCAL:
        return digits(path.reciprocal, 37, 2)
    if step.a == mc.A_RECIPROCAL_TOP:
        return digits(path.reciprocal, 37, 26)
    if step.a == mc.A_ADJUSTED:
        return path.adjusted
    raise ValueError(step.a)


def multiplier(step, path):
    p = path.product
    if step.b == mc.B_COEFFICIENT:
        value = path.coefficient * 10 ** 32
    elif step.b == mc.B_RECIPROCAL:
        value = path.reciprocal
    elif step.b == mc.B_SEED_PRODUCT:
        value = digits(p, 71, 34)
    elif step.b == mc.B_PRODUCT:
        value = digits(p, 72, 35)
    elif step.b == mc.B_ERROR:
        value = (nines(14) - digits(p, 48, 35)) * 10 ** 24
    elif step.b == mc.B_SQUARE:
        value = digits(p, 73, 36)
    elif step.b == mc.B_ADJUSTED:
        value = path.adjusted * 100
    else:
        raise ValueError(step.b)
    return keep_top(value, mc.MULTIPLIER_DIGITS, step.digits)


def addend(step, path):
    if step.addend == mc.ADD_NONE:
        return 0
    if step.addend == mc.ADD_RECIPROCAL:
        return digits(path.reciprocal, 37, 12) * 10 ** 47
    if step.addend == mc.ADD_NUMERATOR:
        return path.numerator * 10
    if step.addend == mc.ADD_REMAINDER:
        return path.remainder_complement * 10 ** 37
    raise ValueError(step.addend)


def multiply(a, b, add, passes, digits_per_pass):
    """The array: exact A * B + addend over the top passes * DPP digits of B."""
    assert 0 <= a < 10 ** mc.MULTIPLICAND_DIGITS
    assert 0 <= b < 10 ** mc.MULTIPLIER_DIGITS
    assert 0 <= add < 10 ** mc.PRODUCT_DIGITS
    used = min(passes * digits_per_pass, mc.MULTIPLIER_DIGITS)
    total = a * keep_top(b, mc.MULTIPLIER_DIGITS, used) + add
    return total % 10 ** mc.PRODUCT_DIGITS, total // 10 ** mc.PRODUCT_DIGITS


def adjust(quotient, precision):
    """Q'' = Q' truncated to p + 1 fraction digits, plus 10^-(p+1)."""
    unit = 10 ** (mc.MULTIPLICAND_DIGITS - 2 - precision)
    return quotient // unit * unit + unit


def run(operation, digits_per_pass, reciprocal_words, root_words):
    root = operation.opcode == mc.SQUARE_ROOT
    path = Datapath(operation.divisor, operation.numerator, 2 if root else 1)
    path.coefficient, path.modified, parity_error = seed(
        operation.divisor, root, operation.parity, reciprocal_words, root_words)
    if parity_error:
        return path, True

    for step in mc.program(operation.opcode, operation.format_code):
        path.product, path.carry = multiply(multiplicand(step, path), multiplier(step, path),
                                            addend(step, path), step.passes(digits_per_pass),
                                            digits_per_pass)
        if step.capture == mc.CAPTURE_SEED:
            captured = digits(path.product, 71, 34)
        elif step.capture == mc.CAPTURE_PRODUCT:
            captured = digits(path.product, 72, 35)
        elif step.capture == mc.CAPTURE_HALF:
            captured = digits(half(path.product), 72, 35)
        else:
            captured = None
        if captured is not None:
            path.reciprocal = keep_top(captured, mc.MULTIPLIER_DIGITS, step.keep)
            path.trace.append((step.name, path.reciprocal))
        if step.capture == mc.CAPTURE_QUOTIENT:
            quotient = digits(path.product, 72, 37)
            path.trace.append((step.name, quotient))
            path.adjusted = adjust(quotient, operation.precision)
    return path, False


# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

def round_increment(mode, sign, last_digit, guard, sticky):
    inexact = guard != 0 or sticky
    if mode == ROUND_HALF_EVEN:
        return guard > 5 or (guard == 5 and (sticky or last_digit & 1 == 1))
    if mode == ROUND_HALF_UP:
        return guard >= 5
    if mode == ROUND_HALF_DOWN:
        return guard > 5 or (guard == 5 and sticky)
    if mode == ROUND_CEILING:
        return inexact and sign == 0
    if mode == ROUND_FLOOR:
        return inexact and sign == 1
    if mode == ROUND_DOWN:
        return False
    if mode == ROUND_UP:
        return inexact
    return inexact and last_digit in (0, 5)


def round_quotient(operation, path):
    """(coefficient of p digits, possibly 10^p, and inexact) from Q'' and the remainder."""
    p = operation.precision
    if operation.below_zero:
        truncated, guard, sticky = 0, 0, True
    else:
        scale = 10 ** (mc.MULTIPLICAND_DIGITS - 1 - p)
        truncated = path.adjusted // scale
        guard = path.adjusted // (scale // 10) % 10
        zero = path.product == 0
        if path.carry == 0:
            sticky = True
        elif zero:
            sticky = False
        elif guard:
            guard, sticky = guard - 1, True
        else:
            truncated, guard, sticky = truncated - 1, 9, True
    inexact = guard != 0 or sticky
    increment = round_increment(operation.mode, operation.sign, truncated % 10, guard, sticky)
    return truncated + int(increment), inexact


# ----------------------------------------------------------------------------
# Pack
# ----------------------------------------------------------------------------

def _overflow(operation):
    spec = spec_of(operation.format_code)
    mode, sign = operation.mode, operation.sign
    infinite = mode in (ROUND_HALF_EVEN, ROUND_HALF_UP, ROUND_HALF_DOWN, ROUND_UP) \
        or (mode == ROUND_CEILING and sign == 0) or (mode == ROUND_FLOOR and sign == 1)
    if infinite:
        result = _infinity(sign, operation.format_code)
    else:
        largest = Decimal((sign, (9,) * spec.digits, spec.etop))
        result = _encode(largest, operation.format_code)
    return result, FLAG_OVERFLOW | FLAG_INEXACT


def pack(operation, coefficient, inexact):
    spec = spec_of(operation.format_code)
    p = operation.precision
    if operation.exponent - 1 > spec.emax:
        return _overflow(operation)

    exponent = spec.etiny if operation.below_zero else operation.exponent - p
    if coefficient == 10 ** p and p == spec.digits:
        coefficient //= 10
        exponent += 1
        if exponent > spec.etop:
            return _overflow(operation)

    if not inexact:
        while coefficient and coefficient % 10 == 0 and exponent < operation.ideal:
            coefficient //= 10
            exponent += 1
    if exponent > spec.etop:
        coefficient *= 10 ** (exponent - spec.etop)
        exponent = spec.etop

    flags = FLAG_INEXACT if inexact else 0
    if inexact and (p < spec.digits or operation.below_zero):
        flags |= FLAG_UNDERFLOW
    digit_tuple = tuple(int(character) for character in str(coefficient))
    result = Decimal((operation.sign, digit_tuple, exponent))
    return _encode(result, operation.format_code), flags


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

@dataclass
class Result:
    data: int
    flags: int
    table_error: bool = False
    operation: Operation = None
    path: Datapath = None


_DEFAULT_TABLES = None


def default_tables():
    global _DEFAULT_TABLES
    if _DEFAULT_TABLES is None:
        _DEFAULT_TABLES = (tables.reciprocal_words(), tables.root_words())
    return _DEFAULT_TABLES


def evaluate(opcode, format_code, mode, a_bits, b_bits=0, digits_per_pass=12,
             table_words=None):
    reciprocal_words, root_words = table_words or default_tables()
    operation = unpack(opcode, format_code, mode, a_bits, b_bits)
    if operation.special:
        data, flags = operation.special
        return Result(data, flags, False, operation)

    path, parity_error = run(operation, digits_per_pass, reciprocal_words, root_words)
    if parity_error:
        return Result(_default_nan(format_code), 0, True, operation, path)
    coefficient, inexact = round_quotient(operation, path)
    data, flags = pack(operation, coefficient, inexact)
    return Result(data, flags, False, operation, path)


def divide(a_bits, b_bits, format_code, mode, **options):
    return evaluate(mc.DIVIDE, format_code, mode, a_bits, b_bits, **options)


def square_root(a_bits, format_code, mode, **options):
    return evaluate(mc.SQUARE_ROOT, format_code, mode, a_bits, 0, **options)
