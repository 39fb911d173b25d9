..
   ========================================================================
   interface.rst
   Ports, protocols and registers of dfdiv
   ========================================================================

############################################
dfdiv Decimal Divide and Square Root Macro
############################################

*********
Interface
*********

.. sectnum::
   :suffix: .

=======
Ports
=======

The macro has the ports listed below. An input with a clock in the table is
sampled on the rising edge of that clock, and each output except ``scan_out``
comes from a register. ``issue_ready`` is gated after its register by the
core reset of section 5. A decimal64 operand uses bits 63 to 0 of its port,
and bits 127 to 64 are ignored.

======================  ===  =====  =======  ====================================================
Port                    Dir  Width  Clock    Function
======================  ===  =====  =======  ====================================================
``clk``                 in   1               core clock
``rst_n``               in   1      async    core-domain reset, active low
``issue_valid``         in   1      clk      an operation is offered
``issue_ready``         out  1      clk      the unit can accept an operation
``issue_opcode``        in   1      clk      0 divide, 1 square root
``issue_format``        in   1      clk      0 decimal64, 1 decimal128
``issue_round_mode``    in   3      clk      rounding mode, section 3
``issue_operand_a``     in   128    clk      dividend or radicand
``issue_operand_b``     in   128    clk      divisor, ignored for square root
``issue_tag``           in   6      clk      tag returned with the result
``kill``                in   1      clk      drop the operation in flight
``result_valid``        out  1      clk      one-cycle pulse for each result
``result_data``         out  128    clk      result, decimal64 in bits 63 to 0 with bits 127
                                             to 64 zero
``result_flags``        out  5      clk      exception flags, section 3
``result_tag``          out  6      clk      tag of the operation
``result_table_error``  out  1      clk      parity error on the seed read
``reg_clk``             in   1               register-port clock, asynchronous to ``clk``,
                                             period 10 ns or longer, and it may stop
``reg_rst_n``           in   1      async    register-domain reset, active low
``reg_req``             in   1      reg_clk  access request
``reg_write``           in   1      reg_clk  1 write, 0 read
``reg_addr``            in   14     reg_clk  word address
``reg_wdata``           in   32     reg_clk  write data
``reg_ack``             out  1      reg_clk  one-cycle pulse completing an access
``reg_rdata``           out  32     reg_clk  read data in the ``reg_ack`` cycle, zero otherwise
``scan_en``             in   1               scan shift enable, 0 in functional use
``test_mode``           in   1               test mode, 0 in functional use
``scan_in``             in   12              scan chain inputs
``scan_out``            out  12              scan chain outputs
======================  ===  =====  =======  ====================================================

All result outputs hold their values between results and are zero after a core
reset. In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held
at 0. ``clk`` and ``reg_clk`` accept a slew of 10 ps to 50 ps at the pin
(Specification, section Clocks and modes).

=========================
Issue, kill and result
=========================

Edges and cycles
================

Edges of ``clk`` are numbered, and cycle n is the interval that follows edge
n. A signal that is high in cycle n - 1 is said to be sampled at edge n. A
registered output that loads a value at edge n shows it in cycle n.

Issue
=====

An operation is transferred at an edge at which ``issue_valid`` and
``issue_ready`` are both sampled high. The opcode, format, rounding mode,
operands and tag are taken at that edge. The pins alone decide a transfer,
whatever makes ``issue_ready`` fall afterwards.

One operation is in flight at a time. ``issue_ready`` is low in the cycle
after a transfer and stays low until the operation has finished. It is high
again in the cycle after the one in which ``result_valid`` is high, if ENABLE
is 1. A core that holds ``issue_valid`` high therefore cannot transfer a
second operation into a busy unit. ``issue_ready`` is also low while the core
domain is in reset and while ``CONTROL.ENABLE`` is 0.

Result
======

Each operation that is not killed returns one result. ``result_valid`` is high
for one cycle, and ``result_data``, ``result_flags``, ``result_tag`` and
``result_table_error`` show the result in that cycle and hold it until the
next result. The result port has no ready, and the core must accept each
result.

The latency of an operation is the number of edges from its transfer edge to
the edge at which ``result_valid`` rises. A decimal128 divide completes within
the bound of Specification, section 1. The other latencies are listed in the
cycle budget of Algorithm and are not bounded at the ports.

Kill
====

``kill`` is registered at each edge and acts one cycle after it is sampled.
The operation in flight is dropped, and no result is returned for it, when
``kill`` is sampled at least one edge before the edge at which
``result_valid`` would rise. A kill sampled at that edge or later has no
effect. The table below gives the outcome for a one-cycle kill pulse, with r
the edge at which ``result_valid`` would rise.

==================  ===============  ========================================
``kill`` high in    Sampled at edge  Outcome
==================  ===============  ========================================
cycle r - 3         r - 2            operation dropped, no result
cycle r - 2         r - 1            operation dropped, no result
cycle r - 1         r                result returned, kill has no effect
cycle r             r + 1            result returned, kill has no effect
==================  ===============  ========================================

A kill sampled while the unit is idle has no effect and is not remembered. An
operation transferred at the edge at which a kill is sampled is not killed.
``kill`` is a level. A kill that is still high at the next edge applies to the
operation transferred at the edge before. After a kill that drops an
operation, ``issue_ready`` is high again by cycle k + 3, where k is the edge at
which the kill was sampled.

=========
Results
=========

Reference results
=================

Results follow IEEE 754-2008 for decimal64 and decimal128. The reference for a
divide is Python's ``decimal`` module, computing operand A divided by operand
B in the context below with all traps disabled.

============  ===========  ======  =======  =====  =====  =====
Format        Precision n  Emax    Emin     Etiny  Etop   clamp
============  ===========  ======  =======  =====  =====  =====
decimal64     16           384     -383     -398   369    1
decimal128    34           6144    -6143    -6176  6111   1
============  ===========  ======  =======  =====  =====  =====

The library rounds each square root half-even whatever the context says. The
square-root reference is therefore computed from an exact integer root. The
coefficient of the radicand is scaled by 10\ :sup:`s`, with q - s even, so
that its integer square root (``math.isqrt``) has n + 1 digits. A nonzero
remainder is kept as sticky by adding one to the last root digit when that
digit is 0 or 5. The library then rounds that value to n digits in the
requested mode. An exact root takes the preferred exponent floor(q / 2), where
q is the exponent of the radicand.

Rounding modes
==============

``issue_round_mode`` selects one of the modes below. The last column names the
rounding constant of the reference.

====  ===================================  ==================
Code  Mode                                 Reference
====  ===================================  ==================
0     round half to even                   ROUND_HALF_EVEN
1     round half away from zero            ROUND_HALF_UP
2     round half toward zero               ROUND_HALF_DOWN
3     toward positive infinity             ROUND_CEILING
4     toward negative infinity             ROUND_FLOOR
5     toward zero                          ROUND_DOWN
6     away from zero                       ROUND_UP
7     round for shorter precision          ROUND_05UP
====  ===================================  ==================

Flags
=====

``result_flags`` carries the exceptions below, each set when the reference
signals the condition named. The conditions Clamped, Rounded and Subnormal of
the reference are not reported.

===  ==================  ====================
Bit  Flag                Reference condition
===  ==================  ====================
4    invalid             InvalidOperation
3    division by zero    DivisionByZero
2    overflow            Overflow
1    underflow           Underflow
0    inexact             Inexact
===  ==================  ====================

Encodings
=========

Results are written in canonical DPD. The encodings of the special results and
the flags that come with them are given below. A quiet NaN with payload 0 has
the top byte 0x7C and all other bits zero (``0x7C00_0000_0000_0000`` in
decimal64).

.. list-table::
   :header-rows: 1
   :widths: 28 42 16 14

   * - Case
     - ``result_data``
     - ``result_flags``
     - ``result_table_error``
   * - finite result
     - reference value in canonical encoding
     - reference flags
     - 0
   * - infinite result
     - G = 11110, sign of the reference, all bits below G zero
     - reference flags
     - 0
   * - NaN operand
     - the NaN chosen in the order sNaN in A, sNaN in B, qNaN in A, qNaN in
       B, made quiet, with its sign and payload kept, exponent
       continuation bits zero, and the payload in canonical declets
     - invalid when an operand is an sNaN, otherwise 0
     - 0
   * - invalid operation without a NaN operand
     - positive quiet NaN with payload 0
     - invalid
     - 0
   * - parity error on the seed read
     - positive quiet NaN with payload 0
     - 0
     - 1

Non-canonical declets in an operand are decoded as the standard specifies.
Only an operation that reads a seed table can see a parity error. That is a
divide with finite nonzero operands, or a square root of a finite positive
nonzero radicand.

===================================
Register port and seed tables
===================================

Protocol
========

The requester drives ``reg_req`` high together with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds all four constant until it samples
``reg_ack`` high. The access completes at the ``reg_clk`` edge at which
``reg_req`` and ``reg_ack`` are both sampled high. ``reg_ack`` is high for one
cycle for each access, and ``reg_rdata`` carries the read data in that cycle
(zero for a write) and is zero in all other cycles. If ``reg_req`` is still
high in the cycle after the ``reg_ack`` cycle, it is a new request with the
address and data then on the pins.

An access takes about ten ``reg_clk`` cycles, because the request and the
acknowledge each pass two synchronizer stages. After a reset of either domain
the port first re-links its two sides, and the first access is acknowledged
within 30 ``clk`` cycles plus 16 ``reg_clk`` cycles of the later of the two
domains leaving reset. Any other access is acknowledged within 100
``reg_clk`` cycles of its request.

Register map
============

The registers are listed below. Addresses are word addresses and data is 32
bits wide. Unlisted addresses read 0 and ignore writes, and accesses to them
are acknowledged. Writes to read-only registers are ignored. Unused bits read
0.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - 0 (core)
     - [0] ENABLE. The unit accepts operations while it is 1. With the
       unit idle, ``issue_ready`` is high before the write that sets it is
       acknowledged.
   * - 0x0001
     - STATUS
     - RO
     -
     - [0] BUSY. An operation is in flight.
   * - 0x0002
     - PARITY_ERRORS
     - RW
     - 0 (core)
     - [15:0] number of seed reads with a parity error, saturating at
       0xFFFF. A write sets it to ``reg_wdata[15:0]``.
   * - 0x0003
     - ID
     - RO
     -
     - 0xDFD1_0001
   * - 0x1000 to 0x10FF
     - RECIP_TABLE[i]
     - RW
     - not reset
     - [20:0] reciprocal table word i
   * - 0x2000 to 0x21FF
     - ROOT_TABLE[j]
     - RW
     - not reset
     - [20:0] root table word j, with j = 256 p + i

No register has a read side effect. A table word reads back as it was written,
parity bit included. The tables keep their contents through a reset of either
domain.

Table word
==========

Each table word holds a coefficient C0 = d5 d4 . d3 d2 d1 d0, with two integer
digits and four fraction digits, in the format below. The values of C0 are
defined in Algorithm.

========  ============================================================
Bits      Content
========  ============================================================
[9:0]     DPD declet of digits d2 d1 d0
[19:10]   DPD declet of digits d5 d4 d3
[20]      parity, the XOR of bits [19:0]
========  ============================================================

A word is good when the XOR of all 21 bits is 0. Indices 250 to 255 of each
table are unused and are loaded with 0, which is a good word.

Table index
===========

The index i is taken from the normalized significand X = 0.x1 x2 x3 ... of the
divisor or the radicand, with x1 nonzero, as listed below.

===========  ==================================================  ==========
x1           Index i                                             Range
===========  ==================================================  ==========
1            10 x2 + x3                                          0 to 99
2            100 + (10 x2 + x3) div 2                            100 to 149
3 to 5       150 + (100 (x1 - 3) + 10 x2 + x3) div 5              150 to 209
6 to 9       210 + 10 (x1 - 6) + x2                              210 to 249
===========  ==================================================  ==========

A divide reads RECIP_TABLE[i]. A square root writes the radicand as X x
10\ :sup:`e` with 0.1 <= X < 1, takes p = 1 when e is odd and p = 0 when e is
even, and reads ROOT_TABLE[256 p + i].

Parity
======

Each seed read checks the parity of the word it reads. On an error the
operation returns the parity-error result of section 3, and PARITY_ERRORS
counts one.

========
Resets
========

Each domain enters reset when its reset pin falls. The synchronous reset of
the domain takes effect at the third edge of its clock after the fall, or
the fourth when the pin falls close to an edge, and the domain runs on until
then. A domain leaves reset at the fourth edge of its clock after its pin
rises, or the fifth when the pin rises close to an edge. A pulse that no
clock edge samples low, because it falls and rises between two edges, resets
its domain in full, as a longer one does. Each reset pin is held low for at
least 0.5 ns, which covers the minimum pulse width of the synchronizer
flops' reset pin at the slow corner with margin.

The handshake outputs follow the rules below in mode func.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Rule
   * - ``issue_ready``
     - Falls with ``rst_n``, without waiting for a clock edge, and stays low
       until the core domain has left reset and ENABLE is set again. A
       ``clk`` edge that the fall leads by 1,000 ps or more sees
       ``issue_ready`` low, with the output budget of the capturing register
       included (Integration note, section Port budgets), and no issue
       transfer completes at it or at any later edge until then.
   * - ``reg_ack``, ``reg_rdata``
     - Come from registers of ``reg_clk`` alone, so a reset pin changes them
       only at ``reg_clk`` edges, whatever its phase to ``reg_clk``. An
       access completes with its full read data or is not acknowledged. The
       register domain sees a fall of ``reg_rst_n`` at the edge at which its
       synchronous reset takes effect, and a fall of ``rst_n`` at the first
       ``reg_clk`` edge after it, or the second when the fall is close to an
       edge. From that edge no ``reg_ack`` rises until both domains have
       left reset and the port has re-linked. A ``reg_ack`` that is already
       high completes its access at that edge. After power-up both are
       unknown until the register domain's synchronous reset has taken
       effect, so a requester ignores them while ``reg_rst_n`` is first held
       low.

``rst_n`` is driven by a register of ``clk``. For a fall launched at edge k
that reaches the pin within 702 ps, edge k + 2 is the first that is sure to
see ``issue_ready`` low. Edge k + 1 may see it high or low, and an operation
transferred at edge k + 1 is dropped and returns no result. The delay from
``rst_n`` through the core synchronizer's clear to ``issue_ready`` is
463.5 ps at the slow corner on the layout of releases 1.6 and 1.7 (layout
run 31, ``make check-resets``), within the 548 ps that the lead leaves
after the output budget.

The effect of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect
     - First cycle after the reset ends
   * - ``rst_n`` alone
     - The operation in flight is dropped and returns no result. A result
       whose ``result_valid`` rises before the synchronous reset takes effect
       is complete and correct. The result outputs then read zero, and
       ENABLE and PARITY_ERRORS are cleared. The tables keep their contents.
       An access in progress when ``rst_n`` falls is acknowledged once,
       either before the register domain sees the core reset or after the
       core leaves reset.
     - ``issue_ready`` stays low until firmware sets ENABLE, and an issue is
       not accepted. A register request held during the reset is performed
       and acknowledged once.
   * - ``reg_rst_n`` alone
     - The core domain, the tables and the operation in flight are not
       affected, and the result is returned. An access in progress
       completes if its ``reg_ack`` rises before the register domain sees
       the reset. Otherwise it is not acknowledged before the domain leaves
       reset, and it may or may not have been performed. A requester that
       withdraws its request when ``reg_rst_n`` falls raises no new request
       before the fourth ``reg_clk`` edge after the fall, by which the
       register domain has seen the reset: a ``reg_ack`` up to that edge
       belongs to the withdrawn access, and a request sampled with it would
       complete with that access's read data.
     - A request held through the reset, or made in the first cycle, is
       performed and acknowledged once. The issue port is not affected.
   * - both
     - An access in progress when ``reg_rst_n`` falls completes before the
       reset only as for ``reg_rst_n`` alone, and a requester that withdraws
       its request at that fall keeps the same limit. If ``rst_n`` falls before the
       register domain's synchronous reset takes effect, the access may also
       be performed after the core leaves reset.
     - As for ``rst_n`` alone.

In ``test_mode`` the synchronizers are bypassed, each domain is in reset
while its pin is low, and the reset pins change away from clock edges.
Either pin then holds ``reg_ack`` and ``reg_rdata`` low while it is low, as
``rst_n`` holds ``issue_ready`` low. A pulse that no clock edge samples
resets no register of its domain. A pulse of ``rst_n`` still makes the
register port re-link, and a request held through it is then performed and
acknowledged once. With ``test_mode`` at 1 and ``scan_en`` at 0 the ports
work as in functional use, apart from the resets.

Both ports keep these outcomes for any order, length and overlap of the two
reset pulses of at least the minimum width, including pulses that contain no
clock edge, and for any ``reg_clk`` period of 10 ns or longer in any phase to
``clk``.

=================================
Concurrent requests
=================================

Where two requests meet on one resource, the outcome is as listed below.
"Free" means that either order can occur and a testbench must accept both
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``kill`` and the result of the same operation
     - As in the kill table of section 2.
   * - ``kill`` and a transfer at the same edge
     - The new operation is not killed.
   * - seed read and register access to a table
     - The seed read goes first. The register access waits one ``clk``
       cycle at most, and the operation is not delayed.
   * - table write while an operation runs
     - The word is written. Whether the running operation uses the old or
       the new word is free. An operation transferred after the
       ``reg_ack`` of the write uses the new word.
   * - table read while an operation runs
     - The stored word is returned, and the operation is not affected.
   * - PARITY_ERRORS write and a parity error counted at the same edge
     - The write wins. The counter holds ``reg_wdata[15:0]`` and the error
       is not counted.
   * - kill of an operation whose seed read had a parity error
     - No result is returned. Whether PARITY_ERRORS counts the error is
       free.
   * - ENABLE cleared while an operation runs
     - The operation completes and returns its result. ``issue_ready``
       stays low after it.
   * - STATUS read near a transfer or a result
     - BUSY shows the state at the ``clk`` edge at which the access is
       performed. Either value is correct. After a kill sampled at edge k,
       BUSY reads 0 in an access performed at edge k + 2 or later.
   * - ``rst_n`` during an operation or a register access
     - As in section 5. An access acknowledged after the core leaves reset
       is performed then. It may also have been performed before the reset,
       which leaves no trace because reads have no side effect and the later
       write wins.
   * - ``reg_rst_n`` during an operation or a register access
     - As in section 5.
