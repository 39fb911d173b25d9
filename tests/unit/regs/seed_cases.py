# ============================================================================
# seed_cases.py
# Table image and seed cases for the register testbench
# ============================================================================

import random
from decimal import Decimal
from fractions import Fraction

RECIP_BASE = 0x1000
ROOT_BASE = 0x2000

# ----------------------------------------------------------------------------
# DPD encoding
# ----------------------------------------------------------------------------


def dpd_encode(d2, d1, d0):
    a, b, c, d = (d2 >> 3) & 1, (d2 >> 2) & 1, (d2 >> 1) & 1, d2 & 1
    e, f, g, h = (d1 >> 3) & 1, (d1 >> 2) & 1, (d1 >> 1) & 1, d1 & 1
    i, j, k, m = (d0 >> 3) & 1, (d0 >> 2) & 1, (d0 >> 1) & 1, d0 & 1
    rows = {
        (0, 0, 0): (b, c, d, f, g, h, 0, j, k, m),
        (0, 0, 1): (b, c, d, f, g, h, 1, 0, 0, m),
        (0, 1, 0): (b, c, d, j, k, h, 1, 0, 1, m),
        (0, 1, 1): (b, c, d, 1, 0, h, 1, 1, 1, m),
        (1, 0, 0): (j, k, d, f, g, h, 1, 1, 0, m),
        (1, 0, 1): (f, g, d, 0, 1, h, 1, 1, 1, m),
        (1, 1, 0): (j, k, d, 0, 0, h, 1, 1, 1, m),
        (1, 1, 1): (0, 0, d, 1, 1, h, 1, 1, 1, m),
    }
    value = 0
    for bit in rows[(a, e, i)]:
        value = (value << 1) | bit
    return value


def table_word(digits):
    """Word for C0 digits d5..d0, with even parity over all 21 bits."""
    d5, d4, d3, d2, d1, d0 = digits
    body = (dpd_encode(d5, d4, d3) << 10) | dpd_encode(d2, d1, d0)
    return body | (bin(body).count("1") & 1) << 20


# ----------------------------------------------------------------------------
# Index and operand modification
# ----------------------------------------------------------------------------


def seed_index(x1, x2, x3):
    if x1 == 1:
        return 10 * x2 + x3
    if x1 == 2:
        return 100 + (10 * x2 + x3) // 2
    if x1 <= 5:
        return 150 + (100 * (x1 - 3) + 10 * x2 + x3) // 5
    return 210 + 10 * (x1 - 6) + x2


def segment_midpoint(index):
    if index < 100:
        base, width = Fraction(1, 10) + Fraction(index, 1000), Fraction(1, 1000)
    elif index < 150:
        base, width = Fraction(2, 10) + Fraction(2 * (index - 100), 1000), Fraction(2, 1000)
    elif index < 210:
        base, width = Fraction(3, 10) + Fraction(5 * (index - 150), 1000), Fraction(5, 1000)
    else:
        base, width = Fraction(6, 10) + Fraction(index - 210, 100), Fraction(1, 100)
    return base + width / 2


def modified_operand(digits, root):
    """X' = k*m - X8 - 1e-8 as nine BCD digits, integer digit first."""
    x8 = Fraction(int("".join(map(str, digits))), 10 ** 8)
    m = segment_midpoint(seed_index(*digits[:3]))
    value = (3 if root else 2) * m - x8 - Fraction(1, 10 ** 8)
    assert value > 0
    scaled = value * 10 ** 8
    assert scaled.denominator == 1
    text = f"{scaled.numerator:09d}"
    assert len(text) == 9
    return [int(ch) for ch in text]


def macro_of(kind, index):
    """SRAM instance number for table kind 0 (recip), 1 (root p0), 2 (root p1)."""
    if kind == 0:
        return index >> 6
    return 4 + ((kind - 1) << 2) + (index >> 6)


# ----------------------------------------------------------------------------
# Test image
# ----------------------------------------------------------------------------


def image_digits(kind, index):
    """Word contents naming their own table and index."""
    tail = (37 * index + 11 * kind) % 100
    return [kind, index // 100, (index // 10) % 10, index % 10, tail // 10, tail % 10]


def table_image():
    entries = []
    for kind in range(3):
        for index in range(256):
            if kind == 0:
                address = RECIP_BASE + index
            else:
                address = ROOT_BASE + 256 * (kind - 1) + index
            entries.append((address, table_word(image_digits(kind, index))))
    return entries


def pack_digits(digits):
    value = 0
    for digit in digits:
        value = (value << 4) | digit
    return value


def seed_cases(seed=1):
    rng = random.Random(seed)
    cases = []
    prefixes = [(x1, x2, x3) for x1 in range(1, 10) for x2 in range(10) for x3 in range(10)]
    for kind in range(3):
        for prefix in prefixes:
            cases.append((kind, list(prefix) + [rng.randrange(10) for _ in range(5)]))
    for _ in range(600):
        digits = [rng.randrange(1, 10)] + [rng.randrange(10) for _ in range(7)]
        cases.append((rng.randrange(3), digits))
    for digits in ([1, 0, 0, 0, 0, 0, 0, 0], [9, 9, 9, 9, 9, 9, 9, 9],
                   [2, 9, 9, 9, 9, 9, 9, 9], [5, 9, 9, 9, 9, 9, 9, 9], [6, 0, 0, 0, 0, 0, 0, 0]):
        for kind in range(3):
            cases.append((kind, digits))
    lines = []
    for kind, digits in cases:
        index = seed_index(*digits[:3])
        root = 1 if kind else 0
        parity = 1 if kind == 2 else 0
        c0 = pack_digits(image_digits(kind, index))
        x_mod = pack_digits(modified_operand(digits, root))
        lines.append(f"{pack_digits(digits):08x}{root:x}{parity:x}{c0:06x}{x_mod:09x}")
    return lines


def write_files(folder):
    with open(f"{folder}/tables.hex", "w") as handle:
        handle.write("// generated by tests/unit/regs/seed_cases.py\n")
        for address, word in table_image():
            handle.write(f"{address:04x}{word:08x}\n")
    lines = seed_cases()
    with open(f"{folder}/seed_cases.hex", "w") as handle:
        handle.write("// generated by tests/unit/regs/seed_cases.py\n")
        handle.write("\n".join(lines) + "\n")
    return len(lines)


if __name__ == "__main__":
    import sys
    print(write_files(sys.argv[1]))
