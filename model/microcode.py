# ----------------------------------------------------------------------------
# microcode.py : multiply steps of divide and square root
# ----------------------------------------------------------------------------

import sys
from dataclasses import dataclass
from math import ceil

DIVIDE = 0
SQUARE_ROOT = 1

DECIMAL64 = 0
DECIMAL128 = 1

PRECISION = {DECIMAL64: 16, DECIMAL128: 34}


# ----------------------------------------------------------------------------
# Multiplier fields
# ----------------------------------------------------------------------------

# Every field is an integer of BCD digits, digit 0 least significant. Reading
# A as 1 integer digit and 35 fraction digits and B as 1 integer digit and
# 37 fraction digits puts the integer digit of the product at P[72].
MULTIPLICAND_DIGITS = 36
MULTIPLIER_DIGITS = 38
PRODUCT_DIGITS = 74

DIGITS_PER_PASS_RANGE = range(4, 17)

# Multiplicand sources
A_SEED = "seed"                      # X' at A[35:27]
A_DIVISOR = "divisor"                # X at A[34:1]
A_COMPLEMENT = "complement"          # A[35] = base - P[72], A[34:0] = 9 - P[71:37]
A_NUMERATOR = "numerator"            # N at A[34:0]
A_NUMERATOR_UP = "numerator_up"      # N at A[35:1]
A_RECIPROCAL = "reciprocal"          # R[37:2] at A[35:0]
A_RECIPROCAL_TOP = "reciprocal_top"  # R[37:26] at A[11:0]
A_ADJUSTED = "adjusted"              # Q'' at A[35:0]

# Multiplier sources, masked to the top `digits` digits of B
B_COEFFICIENT = "coefficient"        # C0 at B[37:32]
B_RECIPROCAL = "reciprocal"          # R at B[37:0]
B_SEED_PRODUCT = "seed_product"      # P[71:34]
B_PRODUCT = "product"                # P[72:35]
B_ERROR = "error"                    # 9 - P[48:35] at B[37:24]
B_SQUARE = "square"                  # P[73:36]
B_ADJUSTED = "adjusted"              # Q'' at B[37:2]

# Addend sources
ADD_NONE = "none"
ADD_RECIPROCAL = "reciprocal"        # R[37:12] at [72:47]
ADD_NUMERATOR = "numerator"          # N at [35:1]
ADD_REMAINDER = "remainder"          # 10^37 - N at [73:37]

# Product captures
CAPTURE_NONE = "none"
CAPTURE_SEED = "seed"                # R <- P[71:34]
CAPTURE_PRODUCT = "product"          # R <- P[72:35]
CAPTURE_HALF = "half"                # R <- (P / 2)[72:35]
CAPTURE_QUOTIENT = "quotient"        # Q' = P[72:37] to the rounder
CAPTURE_REMAINDER = "remainder"      # carry and zero to the rounder

CAPTURES_OF_RECIPROCAL = (CAPTURE_SEED, CAPTURE_PRODUCT, CAPTURE_HALF)


@dataclass(frozen=True)
class Step:
    name: str
    a: str
    b: str
    digits: int
    addend: str = ADD_NONE
    capture: str = CAPTURE_NONE
    keep: int = 0

    def passes(self, digits_per_pass):
        return ceil(self.digits / digits_per_pass)

    def reads_reciprocal(self):
        return (self.a in (A_RECIPROCAL, A_RECIPROCAL_TOP)
                or self.b == B_RECIPROCAL
                or self.addend == ADD_RECIPROCAL)

    def reads_adjusted(self):
        return self.a == A_ADJUSTED or self.b == B_ADJUSTED


# ----------------------------------------------------------------------------
# Reciprocal widths
# ----------------------------------------------------------------------------

# R0 to R4 in digits, one integer digit each
RECIPROCAL_DIGITS = (6, 8, 14, 26, 38)

# E = 1 - X R3 has 23 leading zero fraction digits, and only R3's top 12
# digits multiply it, so that its product lands on the scale of R3 itself.
ERROR_DIGITS = 14
RECIPROCAL_TOP_DIGITS = 12

ITERATIONS = {DECIMAL64: 3, DECIMAL128: 4}


# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

def _adjusted_digits(format_code):
    # Q'' has one integer digit and at most n + 1 fraction digits
    return PRECISION[format_code] + 2


def divide_program(format_code):
    r = RECIPROCAL_DIGITS
    steps = [
        Step("seed", A_SEED, B_COEFFICIENT, 6, capture=CAPTURE_SEED, keep=r[0]),
        Step("w1", A_DIVISOR, B_SEED_PRODUCT, r[0]),
        Step("r1", A_COMPLEMENT, B_RECIPROCAL, r[0], capture=CAPTURE_PRODUCT, keep=r[1]),
        Step("w2", A_DIVISOR, B_PRODUCT, r[1]),
        Step("r2", A_COMPLEMENT, B_RECIPROCAL, r[1], capture=CAPTURE_PRODUCT, keep=r[2]),
        Step("w3", A_DIVISOR, B_PRODUCT, r[2]),
        Step("r3", A_COMPLEMENT, B_RECIPROCAL, r[2], capture=CAPTURE_PRODUCT, keep=r[3]),
    ]
    if format_code == DECIMAL128:
        steps += [
            Step("w4", A_DIVISOR, B_PRODUCT, r[3]),
            Step("r4", A_RECIPROCAL_TOP, B_ERROR, ERROR_DIGITS, addend=ADD_RECIPROCAL),
        ]
    steps += [
        Step("quotient", A_NUMERATOR, B_PRODUCT, r[ITERATIONS[format_code]],
             capture=CAPTURE_QUOTIENT),
        Step("check", A_DIVISOR, B_ADJUSTED, _adjusted_digits(format_code),
             addend=ADD_REMAINDER, capture=CAPTURE_REMAINDER),
    ]
    return tuple(steps)


def root_program(format_code):
    r = RECIPROCAL_DIGITS
    steps = [Step("seed", A_SEED, B_COEFFICIENT, 6, capture=CAPTURE_SEED, keep=r[0])]
    for index in range(ITERATIONS[format_code]):
        width = r[index]
        # R*R is exact while it fits the multiplier, and truncated only in
        # the last decimal128 iteration, where the addend restores the bound.
        square_digits = min(2 * width, MULTIPLIER_DIGITS)
        steps += [
            Step(f"t{index + 1}", A_RECIPROCAL, B_RECIPROCAL, width),
            Step(f"u{index + 1}", A_NUMERATOR_UP, B_SQUARE, square_digits,
                 addend=ADD_NUMERATOR),
            Step(f"r{index + 1}", A_COMPLEMENT, B_RECIPROCAL, width,
                 capture=CAPTURE_HALF, keep=r[index + 1]),
        ]
    steps += [
        Step("quotient", A_NUMERATOR, B_RECIPROCAL, r[ITERATIONS[format_code]],
             capture=CAPTURE_QUOTIENT),
        Step("check", A_ADJUSTED, B_ADJUSTED, _adjusted_digits(format_code),
             addend=ADD_REMAINDER, capture=CAPTURE_REMAINDER),
    ]
    return tuple(steps)


def program(opcode, format_code):
    if opcode == SQUARE_ROOT:
        return root_program(format_code)
    return divide_program(format_code)


# ----------------------------------------------------------------------------
# Cycle budget
# ----------------------------------------------------------------------------

# Cycles counted from the transfer edge, at which the issue registers load.
UNPACK_LATENCY = 2
SEED_LATENCY = 3
MULTIPLY_OVERHEAD = 4
ADJUST_LATENCY = 1
ROUND_LATENCY = 1
PACK_LATENCY = 2
RESULT_REGISTER = 1
SPECIAL_LATENCY = UNPACK_LATENCY + PACK_LATENCY + RESULT_REGISTER


def waits(steps):
    """Idle cycles in front of each step, after the previous step's done."""
    result = []
    previous = None
    for step in steps:
        wait = 0
        if step.reads_adjusted():
            wait = ADJUST_LATENCY
        elif previous is not None and previous.capture in CAPTURES_OF_RECIPROCAL \
                and step.reads_reciprocal():
            wait = 1
        result.append(wait)
        previous = step
    return tuple(result)


def schedule(opcode, format_code, digits_per_pass, extra_stages=0):
    """(name, start, done) of every step, in cycles after the transfer edge."""
    steps = program(opcode, format_code)
    start = UNPACK_LATENCY + SEED_LATENCY
    rows = []
    for step, wait in zip(steps, waits(steps)):
        start += wait
        done = start + step.passes(digits_per_pass) + MULTIPLY_OVERHEAD + extra_stages
        rows.append((step.name, start, done))
        start = done
    return rows


def latency(opcode, format_code, digits_per_pass, extra_stages=0):
    rows = schedule(opcode, format_code, digits_per_pass, extra_stages)
    return rows[-1][2] + ROUND_LATENCY + PACK_LATENCY + RESULT_REGISTER


def print_latencies(digits_per_pass, extra_stages=0, stream=sys.stdout):
    names = {DIVIDE: "divide", SQUARE_ROOT: "square root"}
    formats = {DECIMAL64: "decimal64", DECIMAL128: "decimal128"}
    print(f"DIGITS_PER_PASS {digits_per_pass}, added multiply stages {extra_stages}",
          file=stream)
    for opcode in (DIVIDE, SQUARE_ROOT):
        for format_code in (DECIMAL64, DECIMAL128):
            cycles = latency(opcode, format_code, digits_per_pass, extra_stages)
            print(f"  {names[opcode]:<12} {formats[format_code]:<11} {cycles:4d} cycles",
                  file=stream)
    print(f"  special results          {SPECIAL_LATENCY:4d} cycles", file=stream)


if __name__ == "__main__":
    for value in [int(argument) for argument in sys.argv[1:]] or [12]:
        print_latencies(value)
