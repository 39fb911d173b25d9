#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py : unpack, round and pack test vector generator
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys
from decimal import (Decimal, DivisionByZero, Inexact, InvalidOperation,
                     Overflow, Underflow, ROUND_05UP, ROUND_CEILING, ROUND_DOWN,
                     ROUND_FLOOR, ROUND_HALF_DOWN, ROUND_HALF_EVEN, ROUND_HALF_UP,
                     ROUND_UP)
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import dpd

MODES = [ROUND_HALF_EVEN, ROUND_HALF_UP, ROUND_HALF_DOWN, ROUND_CEILING,
         ROUND_FLOOR, ROUND_DOWN, ROUND_UP, ROUND_05UP]

FORMATS = {0: dpd.DECIMAL64, 1: dpd.DECIMAL128}

FLAG_BITS = [(InvalidOperation, 4), (DivisionByZero, 3), (Overflow, 2),
             (Underflow, 1), (Inexact, 0)]

DIVIDE = 0
ROOT = 1


# ----------------------------------------------------------------------------
# Oracle
# ----------------------------------------------------------------------------

def flag_word(context):
    return sum(1 << bit for signal, bit in FLAG_BITS if context.flags[signal])


def root_oracle(value, context):
    """Square root rounded in the context's own mode, exact roots at floor(q/2)."""
    if value.is_nan() or value.is_infinite() or value.is_zero() or value < 0:
        return context.sqrt(value)
    _, digits, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digits)))
    ideal = exponent // 2
    scaled = coefficient * 10 ** (exponent - 2 * ideal)
    root = math.isqrt(scaled)
    if root * root == scaled:
        return context.plus(Decimal((0, tuple(map(int, str(root))), ideal)))
    extra = context.prec + 2
    root = math.isqrt(scaled * 100 ** extra) * 10 + 1
    return context.plus(Decimal((0, tuple(map(int, str(root))), ideal - extra - 1)))


def library_result(opcode, spec, mode, a, b):
    context = dpd.context(spec, MODES[mode])
    if opcode == DIVIDE:
        result = context.divide(a, b)
    else:
        result = root_oracle(a, context)
    return dpd.encode(result, spec), flag_word(context)


# ----------------------------------------------------------------------------
# Reference unpack
# ----------------------------------------------------------------------------

def digits_of(number, count):
    text = str(number).rjust(count, "0")
    assert len(text) == count
    return int(text, 16)


def normalized(value):
    _, digits, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digits)))
    length = len(str(coefficient))
    return coefficient * 10 ** (34 - length), exponent + length


def is_special(opcode, a, b):
    if opcode == ROOT:
        return not a.is_finite() or a.is_zero() or a.is_signed()
    return not a.is_finite() or not b.is_finite() or a.is_zero() or b.is_zero()


class Case:
    def __init__(self, opcode, fmt, mode, a_bits, b_bits, table_error=0):
        self.opcode = opcode
        self.fmt = fmt
        self.mode = mode
        self.a_bits = a_bits
        self.b_bits = b_bits
        self.table_error = table_error


def expand(case, generator):
    spec = FORMATS[case.fmt]
    a = dpd.decode(case.a_bits, spec)
    b = dpd.decode(case.b_bits, spec)
    result, flags = library_result(case.opcode, spec, case.mode, a, b)
    fields = dict(special=0, digits=0, below=0, fx=0, fy=0, x_eff=0, parity=0,
                  estimate=0, trial=0, carry=0, product=0, result=result, flags=flags)

    if is_special(case.opcode, a, b):
        fields["special"] = 1
        return fields

    normal_a, exponent_a = normalized(a)
    if case.opcode == DIVIDE:
        normal_b, exponent_b = normalized(b)
        raise_exponent = normal_a >= normal_b
        exponent = exponent_a - exponent_b + raise_exponent
        quotient = abs(Fraction(a) / Fraction(b)) / Fraction(10) ** exponent
        assert Fraction(1, 10) <= quotient < 1
        fields["fx"] = digits_of(normal_b, 34)
        fields["fy"] = digits_of(normal_a * (1 if raise_exponent else 10), 35)
        square_of = None
    else:
        parity = exponent_a % 2
        exponent = (exponent_a + parity) // 2
        radicand = Fraction(normal_a * (1 if parity else 10), 10 ** 35)
        assert Fraction(1, 100) <= radicand < 1
        fields["fx"] = digits_of(normal_a, 34)
        fields["x_eff"] = digits_of(normal_a * (1 if parity else 10), 35)
        fields["parity"] = parity
        square_of = radicand
        quotient = None

    below_zero = exponent - spec.etiny < 0
    digits = 0 if below_zero else min(exponent - spec.etiny, spec.digits)
    fields["digits"] = digits
    fields["below"] = int(below_zero)

    def floor_scaled(power):
        if square_of is not None:
            return math.isqrt(square_of.numerator * 10 ** (2 * power) // square_of.denominator)
        return quotient.numerator * 10 ** power // quotient.denominator

    def compare(numerator, power):
        if square_of is not None:
            left = square_of * 10 ** (2 * power)
            right = numerator * numerator
        else:
            left = quotient * 10 ** power
            right = numerator
        return (left > right) - (left < right)

    # Trial quotient: truncation at p+1 digits lies in (Q - 2 ulp, Q)
    kept = digits + 1
    truncated = floor_scaled(kept)
    if compare(truncated, kept) == 0 or generator.random() < 0.4:
        truncated -= 1
    tail_length = 35 - kept
    tail = generator.randrange(10 ** tail_length) if tail_length else 0
    if generator.random() < 0.2 and tail_length:
        tail = generator.choice([0, 10 ** tail_length - 1])
    fields["estimate"] = digits_of(truncated * 10 ** tail_length + tail, 36)
    trial = truncated + 1
    fields["trial"] = digits_of(trial * 10 ** tail_length, 36)

    sign = compare(trial, kept)
    product = 0
    while sign != 0 and product == 0:
        product = generator.randrange(10 ** 74)
    fields["carry"] = 0 if sign > 0 else 1
    fields["product"] = digits_of(product, 74)

    if case.table_error:
        fields["result"] = (0x7C << 120) if case.fmt else (0x7C << 56)
        fields["flags"] = 0
    return fields


# ----------------------------------------------------------------------------
# Operand builders
# ----------------------------------------------------------------------------

def finite(spec, sign, coefficient, exponent):
    return dpd.encode(Decimal((sign, tuple(map(int, str(coefficient))), exponent)), spec)


def random_coefficient(generator, spec, length=None):
    length = length or generator.randint(1, spec.digits)
    if generator.random() < 0.15:
        return int(generator.choice("19") * length)
    return generator.randrange(10 ** (length - 1), 10 ** length)


def random_finite(generator, spec, low=None, high=None):
    low = spec.etiny if low is None else low
    high = spec.etop if high is None else high
    return finite(spec, generator.randrange(2), random_coefficient(generator, spec),
                  generator.randint(low, high))


def with_noncanonical_declets(generator, bits, spec):
    declets = spec.digits // 3
    for index in range(declets):
        if generator.random() < 0.3:
            declet = (bits >> (10 * index)) & 0x3FF
            if (declet & 0x6E) == 0x6E:
                bits |= generator.randrange(1, 4) << (10 * index + 8)
    return bits


def special_operand(generator, spec, kind):
    top = spec.width - 1
    sign = generator.randrange(2) << top
    declets = spec.digits // 3
    payload = 0
    if generator.random() < 0.7:
        payload = generator.randrange(10 ** (spec.digits - 1))
    if kind == "zero":
        exponent = generator.choice([spec.etiny, spec.etop, 0, generator.randint(spec.etiny, spec.etop)])
        return sign | finite(spec, 0, 0, exponent)
    if kind == "inf":
        bits = sign | dpd.encode(Decimal("Infinity"), spec)
        if generator.random() < 0.5:
            bits |= generator.getrandbits(spec.width - 6)
        return bits
    text = ("sNaN" if kind == "snan" else "NaN") + (str(payload) if payload else "")
    bits = sign | dpd.encode(Decimal(text), spec)
    if generator.random() < 0.3:
        bits = with_noncanonical_declets(generator, bits | 0x3FF, spec)
    if generator.random() < 0.3:
        bits |= generator.getrandbits(spec.continuation_bits - 1) << (10 * declets)
    return bits


# ----------------------------------------------------------------------------
# Case groups
# ----------------------------------------------------------------------------

def directed_cases():
    cases = []
    spec128 = FORMATS[1]
    spec64 = FORMATS[0]
    for mode in range(8):
        for a, b in [("8007756603834199129689385149914659", "8681160886728138781696333551484262"),
                     ("9488747464918972569308196973308206", "9502703893919754700182381243329916"),
                     ("4", "3"), ("2", "3"), ("7", "7"), ("1", "1"),
                     ("9999999999999999999999999999999999", "9999999999999999999999999999999998"),
                     ("9999999999999999999999999999999998", "9999999999999999999999999999999999")]:
            cases.append(Case(DIVIDE, 1, mode, dpd.encode(Decimal(a), spec128), dpd.encode(Decimal(b), spec128)))
        for a, b in [("4", "3"), ("2", "3"), ("7", "7"), ("9999999999999999", "9999999999999998"),
                     ("9999999999999998", "9999999999999999"), ("1", "3"), ("10", "4")]:
            cases.append(Case(DIVIDE, 0, mode, dpd.encode(Decimal(a), spec64), dpd.encode(Decimal(b), spec64)))
        for fmt, spec in ((0, spec64), (1, spec128)):
            for text in ("2", "1", "4", "100", "1E+1", "0.01", "1E-1", "9" * spec.digits,
                         "1E" + str(spec.etiny), "1E" + str(spec.etop),
                         "9" * spec.digits + "E" + str(spec.etop)):
                cases.append(Case(ROOT, fmt, mode, dpd.encode(Decimal(text), spec), 0))
    return cases


def random_divide(generator):
    fmt = generator.randrange(2)
    spec = FORMATS[fmt]
    mode = generator.randrange(8)
    kind = generator.random()
    if kind < 0.35:
        a = random_finite(generator, spec, -spec.digits * 3, spec.digits * 3)
        b = random_finite(generator, spec, -spec.digits * 3, spec.digits * 3)
    elif kind < 0.55:
        a = random_finite(generator, spec)
        b = random_finite(generator, spec)
    elif kind < 0.70:
        a, b = near_limit(generator, spec)
    elif kind < 0.85:
        a, b = exact_quotient(generator, spec)
    else:
        a = generator.getrandbits(spec.width)
        b = generator.getrandbits(spec.width)
    return Case(DIVIDE, fmt, mode, a, b, table_error=int(generator.random() < 0.02))


def near_limit(generator, spec):
    """Quotients whose exponent lies near the overflow or the subnormal range."""
    target = generator.choice([
        spec.emax + generator.randint(-2, 3),
        spec.etiny + generator.randint(-3, spec.digits + 2),
    ])
    b_coefficient = random_coefficient(generator, spec)
    a_coefficient = random_coefficient(generator, spec)
    if generator.random() < 0.3:
        a_coefficient = int("9" * generator.randint(1, spec.digits))
        b_coefficient = int("1" + "0" * generator.randint(0, spec.digits - 1))
    if generator.random() < 0.2:
        a_coefficient = int("9" * spec.digits)
        b_coefficient = int("9" * (spec.digits - 1) + "8")
    a_length = len(str(a_coefficient))
    b_length = len(str(b_coefficient))
    spread = target - (a_length - b_length)
    low = max(spec.etiny, spec.etiny + spread)
    high = min(spec.etop, spec.etop + spread)
    if low > high:
        return random_finite(generator, spec), random_finite(generator, spec)
    a_exponent = generator.randint(low, high)
    b_exponent = a_exponent - spread
    sign_a = generator.randrange(2)
    sign_b = generator.randrange(2)
    return (finite(spec, sign_a, a_coefficient, a_exponent),
            finite(spec, sign_b, b_coefficient, b_exponent))


def exact_quotient(generator, spec):
    """A = B x C, so the quotient is exact, often with trailing zeros."""
    for _ in range(100):
        b_coefficient = random_coefficient(generator, spec, generator.randint(1, spec.digits // 2))
        c_coefficient = random_coefficient(generator, spec, generator.randint(1, spec.digits // 2))
        c_coefficient *= 10 ** generator.randint(0, 4)
        a_coefficient = b_coefficient * c_coefficient
        if generator.random() < 0.3:
            a_coefficient *= 10 ** generator.randint(0, 3)
        if len(str(a_coefficient)) <= spec.digits:
            break
    else:
        return random_finite(generator, spec), random_finite(generator, spec)
    choice = generator.random()
    if choice < 0.3:
        a_exponent = generator.randint(spec.etop - 10, spec.etop)
        b_exponent = generator.randint(spec.etiny, spec.etiny + 40)
    elif choice < 0.5:
        a_exponent = generator.randint(spec.etiny, spec.etiny + 40)
        b_exponent = generator.randint(spec.etop - 30, spec.etop)
    else:
        a_exponent = generator.randint(-20, 20)
        b_exponent = generator.randint(-20, 20)
    return (finite(spec, generator.randrange(2), a_coefficient, a_exponent),
            finite(spec, generator.randrange(2), b_coefficient, b_exponent))


def random_root(generator):
    fmt = generator.randrange(2)
    spec = FORMATS[fmt]
    mode = generator.randrange(8)
    kind = generator.random()
    if kind < 0.45:
        bits = random_finite(generator, spec)
        bits &= ~(1 << (spec.width - 1))
    elif kind < 0.75:
        root = random_coefficient(generator, spec, generator.randint(1, spec.digits // 2))
        root *= 10 ** generator.randint(0, 3)
        square = root * root
        while len(str(square)) > spec.digits:
            square //= 10
        bits = finite(spec, 0, square, generator.randint(spec.etiny, spec.etop))
    elif kind < 0.85:
        bits = with_noncanonical_declets(generator, random_finite(generator, spec) & ~(1 << (spec.width - 1)), spec)
    else:
        bits = generator.getrandbits(spec.width)
    return Case(ROOT, fmt, mode, bits, generator.getrandbits(spec.width),
                table_error=int(generator.random() < 0.02))


def special_cases(generator):
    cases = []
    kinds = ["zero", "inf", "qnan", "snan", "finite"]
    for fmt in (0, 1):
        spec = FORMATS[fmt]
        for kind_a in kinds:
            for kind_b in kinds:
                for repeat in range(6):
                    def operand(kind):
                        if kind == "finite":
                            return with_noncanonical_declets(generator, random_finite(generator, spec), spec)
                        return special_operand(generator, spec, kind)
                    cases.append(Case(DIVIDE, fmt, generator.randrange(8), operand(kind_a), operand(kind_b)))
            for repeat in range(10):
                bits = special_operand(generator, spec, kind_a) if kind_a != "finite" else \
                    random_finite(generator, spec) | (1 << (spec.width - 1))
                cases.append(Case(ROOT, fmt, generator.randrange(8), bits, generator.getrandbits(spec.width)))
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def line(number, case, fields):
    return " ".join([
        str(number),
        f"{case.opcode:x}", f"{case.fmt:x}", f"{case.mode:x}",
        f"{case.a_bits:032x}", f"{case.b_bits:032x}", f"{case.table_error:x}",
        f"{fields['special']:x}", f"{fields['digits']:x}", f"{fields['below']:x}",
        f"{fields['fx']:034x}", f"{fields['fy']:035x}", f"{fields['x_eff']:035x}",
        f"{fields['parity']:x}",
        f"{fields['estimate']:036x}", f"{fields['trial']:036x}",
        f"{fields['carry']:x}", f"{fields['product']:074x}",
        f"{fields['result']:032x}", f"{fields['flags']:02x}",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = directed_cases() + special_cases(generator)
    for _ in range(arguments.count):
        cases.append(random_root(generator) if generator.random() < 0.3 else random_divide(generator))

    with open(arguments.output, "w") as handle:
        for number, case in enumerate(cases):
            handle.write(line(number, case, expand(case, generator)) + "\n")
    print(f"{len(cases)} vectors in {arguments.output}")


if __name__ == "__main__":
    main()
