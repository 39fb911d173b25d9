..
   ========================================================================
   algorithm.rst
   Numerics of divide and square root
   ========================================================================

#########
Algorithm
#########

.. sectnum::
   :suffix: .

======
Design
======

Both operations run on one decimal multiplier array. A divide builds an
approximation R of the reciprocal of the divisor significand, starting from a
table seed and improving it by truncated Newton-Raphson iterations. The
dividend is then multiplied by R, and a back-multiplication decides the
rounding. The method is that of Wang and Schulte, sections 3.1 to 3.4, listed
under References. A square root follows the same pattern with an approximation
of the inverse square root. Every multiply is one step of a fixed
microprogram, which the sequencer holds as a table and the reference model
executes with the same widths and truncations.

Unpack normalizes the operands to fractions before any multiply. The
quantities used in this chapter are listed below. n is 34 for decimal128 and
16 for decimal64.

=========  ==================================================================
Symbol     Meaning
=========  ==================================================================
X          divisor or radicand significand, 0.x1 x2 ... x34 with x1 nonzero
Y'         dividend fraction, 35 digits, shifted one digit right when not
           below X, so that Q = Y'/X lies in [0.1, 1)
x          radicand fraction, X or X/10 so that Q = sqrt(x) lies in [0.1, 1)
N          the numerator of the final multiply, Y' or x
R_i        reciprocal or inverse-root iterate, one integer digit
Q'         N times the last iterate
Q''        Q' truncated to p + 1 fraction digits, plus 10^-(p+1)
p          fraction digits kept by rounding, at most n
=========  ==================================================================

The result is Q x 10^e rounded to p fraction digits. Unpack sets p before the
arithmetic starts. It is n for a normal result and e - qmin for a subnormal
one, so a subnormal result is rounded once at its own position. When even the
first digit of Q lies below the smallest subnormal, the result is marked as
below zero and rounds to zero or to the smallest subnormal by mode.

================
Multiplier usage
================

The array forms A x B + addend exactly, where B is truncated to its top P x
``DIGITS_PER_PASS`` digits. The sequencer reads every field as a fixed-point
number, as given below. With these scales the integer digit of a product lands
on digit 72 of P.

============  ======  ==========================================
Field         Digits  Read as
============  ======  ==========================================
A             36      1 integer digit, 35 fraction digits
B             38      1 integer digit, 37 fraction digits
addend, P     74      2 integer digits, 72 fraction digits
carry         1       digit 74 of the sum
============  ======  ==========================================

Only the top digits of B that a step declares are used. The number of passes
of a step is P = ceil(digits / ``DIGITS_PER_PASS``). The widths of all steps
are fixed, so every value of ``DIGITS_PER_PASS`` gives the same results and
only the cycle count changes. The passes field of the array holds at most 7,
so a 38-digit multiplier needs at least 6 digits a pass, and the sequencer
refuses smaller values at elaboration.

===========
Seed tables
===========

Segments
========

The seed is a piecewise-linear approximation. The segment index i is formed
from the top three digits of X, and it selects a segment of base a and width
h as listed below. The midpoint is m = a + h/2.

======  =======================================  =====================  =====
x1      Index i                                  Base a                 Width
======  =======================================  =====================  =====
1       10 x2 + x3                               0.1 + 0.001 i          0.001
2       100 + (10 x2 + x3) div 2                 0.2 + 0.002 (i - 100)  0.002
3 to 5  150 + (100 (x1 - 3) + 10 x2 + x3) div 5  0.3 + 0.005 (i - 150)  0.005
6 to 9  210 + 10 (x1 - 6) + x2                   0.6 + 0.01 (i - 210)   0.01
======  =======================================  =====================  =====

Indices 250 to 255 are unused and their words are zero.

Coefficients
============

Each word holds a coefficient C0 with two integer digits and four fraction
digits. The values are truncated, so each C0 stays at or below its exact
value. The word layout and the parity rule are given in Interface.

================  ===========================================================
Table             C0
================  ===========================================================
reciprocal, i     1/m^2
root, p = 0, i    m^-1.5 / 2
root, p = 1, i    sqrt(10) m^-1.5 / 2, used when the radicand is taken as X/10
================  ===========================================================

The seed unit modifies the operand to X' = 2m - X8 - 10^-8 for a divide and
X' = 3m - X8 - 10^-8 for a square root, where X8 is X truncated to eight
fraction digits. X' has one integer digit and eight fraction digits. The first
multiply gives R0 = C0 X', truncated to one integer digit and five fraction
digits.

Seed error
==========

The exact linear term (2m - X)/m^2 lies below 1/X by (m - X)^2 / (X m^2),
which is at most 2.47e-4 on the narrowest segments near 0.1. Truncating C0
costs less than 10^-4 X', and X8 with the 10^-8 term moves X' down by less
than 10^-8. Truncating R0 costs less than 10^-5. All four errors make R0
smaller. R0 never reaches 1/X. With u = X8 + 10^-8, the function 1/u - C0 (2m
- u) bounds 1/X - C0 X' from below, and it is convex in u with its least value
2 sqrt(C0) (1 - m sqrt(C0)), which is not negative when C0 <= 1/m^2. The same
argument with k u^-0.5 - C0 (3m - u), where k is 1 or sqrt(10), holds for the
root table.

The worst error 1/X - R0 within each segment is taken at the ends of the
segment before the truncation of R0, because the error is convex there, and
one unit of 10^-5 is then added. The largest values over each group of
segments are listed below, in units of R. Every one is below the bound of
0.55e-3 from Wang and Schulte, section 3.1.

======  ==========  ===========  ===========
x1      Reciprocal  Root, p = 0  Root, p = 1
======  ==========  ===========  ===========
1       2.64e-4     0.57e-4      1.10e-4
2       1.47e-4     0.76e-4      1.09e-4
3 to 5  2.42e-4     1.24e-4      1.97e-4
6 to 9  1.58e-4     1.77e-4      2.25e-4
======  ==========  ===========  ===========

Table image
===========

The file ``tests/cases/seed_tables.hex`` holds the firmware image, generated
by ``python3 -m model.tables``. It has one comment line and 768 words of eight
hexadecimal digits. Lines 0 to 255 are the reciprocal words for registers
0x1000 + i, and lines 256 to 767 the root words j for registers 0x2000 + j.

==================
Division iteration
==================

Let delta_i = 1 - X R_i, which stays positive. An iteration takes two
multiplies.

#. W = X R_i, with R_i as the multiplier.
#. V is formed from W by the nine's complement of its fraction digits 1 to
   35, with the integer digit set to 1. This gives V = 2 - W_t - 10^-35 with W_t
   the truncated W, so V never exceeds 2 - X R_i.
#. R_{i+1} = R_i V, with R_i again as the multiplier, truncated to the width
   of the next iterate.

Because R_i V <= R_i (2 - X R_i) = (1 - delta_i^2)/X, the new iterate stays
below 1/X. The error obeys

   delta_{i+1} <= delta_i^2 + 10^-35 + 10^-(r - 1),

where r is the width of R_{i+1}. The widths and the resulting bounds are
listed below.

===========  ======  ================  =======================================
Iterate      Digits  Bound on delta    Multiplier digits
===========  ======  ================  =======================================
R0           6       1.23e-4           C0, 6
R1           8       1.16e-7           R0, 6
R2           14      1.14e-13          R1, 8
R3           26      1.13e-25          R2, 14
R4           38      1.33e-36          R3, 26, then E, 14
===========  ======  ================  =======================================

Last iteration
==============

R4 needs 38 digits, more than the multiplicand holds. It is therefore computed
as R4 = R3 + R3 x E with E = 1 - X R3, so that R3 enters as the addend and the
short error term as the multiplier. E is the nine's complement of the fraction
digits 24 to 37 of W. Its digits 1 to 23 are zero because delta3 < 10^-23, so
14 digits carry all of it.

Placing E at the top of the multiplier field scales the product up by 10^24.
To bring it back, only the top 12 digits of R3 enter the multiplicand, placed
at A[11:0]. This truncation costs less than 10^-11 E, about 1.1e-36, and it
makes R4 smaller, so R4 still lies below 1/X.

Quotient accuracy
=================

The quotient estimate Q' = Y' R lies below Q by Q delta, so the rounding
correction needs delta < 10^-(n+1). Decimal64 therefore stops at
R3 (three iterations), and decimal128 continues to R4 (four iterations).

=====================
Square-root iteration
=====================

Let epsilon_i = 1 - R_i sqrt(x). An iteration takes three multiplies.

#. T = R_i R_i. It is exact while 2 r_i fits the multiplier, and T is
   truncated to 36 fraction digits only in the fourth decimal128 iteration.
#. U = x T + x 10^-36. The addend makes U at least x R_i^2 in every
   iteration, which keeps the next iterate below the true value.
#. V = 3 - U_t - 10^-35 is formed by the nine's complement of the fraction
   digits 1 to 35 of U, with integer digit 2 - u0. R_{i+1} = R_i V / 2 is
   truncated to the next width. The halving is done on the product, digit k
   of P/2 being 5 (P[k+1] mod 2) + floor(P[k]/2), so it needs no carry.

The function R (3 - x R^2)/2 never exceeds 1/sqrt(x), and V never exceeds
3 - x R^2, so the iterates stay below the inverse root. The error obeys

   epsilon_{i+1} <= 1.5 epsilon_i^2 + 0.55 x 10^-35 + 10^-(r - 1).

===========  ======  =================  ================
Iterate      Digits  Bound on epsilon   T digits used
===========  ======  =================  ================
R0           6       1.68e-4            none
R1           8       1.42e-7            12
R2           14      1.30e-13           16
R3           26      1.25e-25           28
R4           38      5.60e-36           38
===========  ======  =================  ================

Decimal64 stops at R3 and decimal128 at R4. Q' = x R lies below sqrt(x) by at
most sqrt(x) epsilon < 10^-(n+1).

============
Microprogram
============

Operand sources
===============

Every step selects one source for each multiplier input, and it may write R
from the product. The sources are listed below. P is the product of the
previous step, held by the array.

=================  ===================================================
Source             Digits placed
=================  ===================================================
A seed             X' at A[35:27]
A divisor          X at A[34:1]
A complement       A[35] = 1 (divide) or 2 - P[72] (root),
                   A[34:0] = 9 - P[71:37]
A numerator        N at A[34:0]
A numerator up     N at A[35:1]
A reciprocal       R[37:2] at A[35:0]
A reciprocal top   R[37:26] at A[11:0]
A adjusted         Q'' at A[35:0]
B coefficient      C0 at B[37:32]
B reciprocal       R at B[37:0]
B seed product     P[71:34]
B product          P[72:35]
B error            9 - P[48:35] at B[37:24]
B square           P[73:36]
B adjusted         Q'' at B[37:2]
addend reciprocal  R[37:12] at [72:47]
addend numerator   N at [35:1]
addend remainder   10^37 - N at [73:37]
=================  ===================================================

B is masked to the step's digit count. A capture writes R from P[71:34] after
the seed step, from P[72:35] in a divide, or from the halved product in a
square root, masked to the width of the new iterate. The quotient capture
hands P[72:37] to the rounding unit as Q'.

Divide steps
============

The divide program is listed below. Passes are given at 12 digits a pass.
Decimal64 omits steps w4 and r4, takes R3 as the quotient multiplier (26
digits, 3 passes) and checks with 18 digits (2 passes).

========  ================  ==============  ======  ======  ==============  =========
Step      A                 B               Digits  Passes  Addend          Capture
========  ================  ==============  ======  ======  ==============  =========
seed      seed              coefficient     6       1                       R0, 6
w1        divisor           seed product    6       1
r1        complement        reciprocal      6       1                       R1, 8
w2        divisor           product         8       1
r2        complement        reciprocal      8       1                       R2, 14
w3        divisor           product         14      2
r3        complement        reciprocal      14      2                       R3, 26
w4        divisor           product         26      3
r4        reciprocal top    error           14      2       reciprocal
quotient  numerator         product         38      4                       Q'
check     divisor           adjusted        36      3       remainder       remainder
========  ================  ==============  ======  ======  ==============  =========

Square-root steps
=================

The square-root program repeats three steps per iteration, as listed below
for iteration i with iterate width r_i (6, 8, 14, 26). Decimal64 runs three
iterations and decimal128 four.

========  ================  ==============  ================  ==============  ===========
Step      A                 B               Digits            Addend          Capture
========  ================  ==============  ================  ==============  ===========
seed      seed              coefficient     6                                 R0, 6
t         reciprocal        reciprocal      r_i
u         numerator up      square          min(2 r_i, 38)    numerator
r         complement        reciprocal      r_i                               half, r_i+1
quotient  numerator         reciprocal      26 or 38                          Q'
check     adjusted          adjusted        18 or 36          remainder       remainder
========  ================  ==============  ================  ==============  ===========

A step that reads R right after the step that wrote it starts one cycle after
the done, because R is a register. That applies to t and to the square-root
quotient step. The check step always waits one cycle for Q''.

===================
Rounding correction
===================

The rounding unit forms Q'' from Q' by truncation to p + 1 fraction digits and
the addition of 10^-(p+1). Since Q' lies below Q by less than 10^-(n+1), Q''
lies within 10^-(p+1) of Q on either side. The check step multiplies Q'' by X
(or by Q'') and adds 10^74 - N 10^72, so that the carry digit and the product
give the sign of the remainder N - Q'' X, as listed below.

=====  ===============  ==============
Carry  Product          Remainder
=====  ===============  ==============
0      any              positive
1      zero             zero
1      nonzero          negative
=====  ===============  ==============

With g the digit p + 1 of Q'' and Q''_T its truncation to p digits, the exact
quotient is described by a guard digit and a sticky bit as listed below. The
round decision then follows the eight modes in the ordinary way.

==============  ===========  =============  ======
Remainder       Kept digits  Guard          Sticky
==============  ===========  =============  ======
positive        Q''_T        g              1
zero            Q''_T        g              0
negative, g>0   Q''_T        g - 1          1
negative, g=0   Q''_T - 1    9              1
==============  ===========  =============  ======

The result is exact only when the remainder is zero and g is zero. Only then
are trailing zeros removed toward the ideal exponent.

============
Cycle budget
============

Latencies count the edges from the transfer edge to the edge at which
``result_valid`` rises. The fixed parts are listed below.

=====================================  ======
Stage                                  Cycles
=====================================  ======
issue register and unpack              2
seed table read                        3
each multiply                          P + 4
Q'' before the check step              1
round                                  1
pack                                   2
result register                        1
=====================================  ======

Every multiply starts in the cycle in which the previous one is done, except
where the microprogram gives a wait. The latencies of each operation are listed
below for three widths, without and with one stage added to the multiply
pipeline. Special results (NaN, infinity, zero operands and invalid cases)
take 5 cycles. A parity error ends the operation 3 cycles after the seed
result, with a latency of 8 cycles.

==================  ======  ======  ======  ======  ======  ======
Operation           8       12      16      8 +1    12 +1   16 +1
==================  ======  ======  ======  ======  ======  ======
divide, decimal64   62      60      57      71      69      66
divide, decimal128  79      75      70      90      86      81
root, decimal64     86      82      77      98      94      89
root, decimal128    115     107     99      130     122     114
==================  ======  ======  ======  ======  ======  ======

The decimal128 divide at 16 digits a pass, the chosen width, runs as listed
below, in cycles after the transfer edge. It takes 70 cycles against the bound
of 90.

========  =====  ====
Step      Start  Done
========  =====  ====
seed      5      10
w1        10     15
r1        15     20
w2        20     25
r2        25     30
w3        30     35
r3        35     40
w4        40     46
r4        46     51
quotient  51     58
check     59     66
========  =====  ====

The command ``python3 -m model.microcode 8 12 16`` prints these latencies from
the microprogram.

============
Verification
============

The reference model ``model/dfdiv_model.py`` executes the microprogram of
``model/microcode.py`` on BCD fields of the widths above, including the
truncation of B to its passes. It is compared with the library oracle on
random operands in both formats, all eight modes, divide and square root, and
on the directed cases of the design review. The seed test checks every
segment of the committed table image, and it checks that every iterate stays
below its true value on random divisors and on both ends of every segment. A
test also compares the step table of ``rtl/dfdiv_sequencer.sv`` with the
microprogram.

==========
References
==========

L.-K. Wang and M. J. Schulte, "A Decimal Floating-Point Divider Using
Newton-Raphson Iteration", Journal of VLSI Signal Processing 49, 2007.
