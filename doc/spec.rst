..
   ========================================================================
   spec.rst
   Specification of the dfdiv macro
   ========================================================================

############################################
dfdiv Decimal Divide and Square Root Macro
############################################

*************
Specification
*************

.. sectnum::
   :suffix: .

======
Design
======

The dfdiv macro divides and takes the square root of IEEE 754-2008 decimal64
and decimal128 operands in DPD encoding. Results are bit-exact, with preferred
exponents, subnormal results, the five exception flags and eight rounding
modes. One operation is in flight at a time. The macro is hardened in the
ASAP7 PDK for a core clock of 851 ps (1.175 GHz), and the same macro is placed
unchanged in the floating-point row of each of the eight processor cores,
between the register file and the result bus.

Division uses the piecewise-linear reciprocal seed, the truncated
Newton-Raphson iteration and the back-multiplication rounding of Wang and
Schulte [WS07]_, sections 3.1 to 3.4. Square root runs an inverse-root
iteration on the same multiplier array. The numerics, the table contents, the
microprogram and the cycle budget of each operation are given in Algorithm.

The macro is hardened as one level, and its top module and its sign-off name
are both ``dfdiv``. A partition around the multiplier array was rejected
because the accumulator loop and the digit-select fan-out would then cross a
partition boundary. The synthesized netlist must stay under 130,000 cells,
twice the 65,000 that the first synthesis gave at 16 digits per pass. The die
area must not exceed 15,625 um2, the outline of the frozen netlist at 63 %
starting utilization.

The array width is set by the parameter ``DIGITS_PER_PASS`` of ``dfdiv``, the
number of multiplier digits retired in one pass. It was planned at 12 and may
take any value from 4 to 16. After the first synthesis it is set to the value
whose cell count comes nearest 80,000, among the values at which a decimal128
divide still meets its latency bound with one multiply stage added during
timing closure. That rule excludes values below 8. The first synthesis gave
55,727 cells at 12 and 65,153 at 16, so the width is 16, at which a decimal128
divide takes 70 cycles (81 with one added stage).

The principal figures of the macro are listed below. Figures marked as
estimates are planned values that the layout runs will replace.

=============================  ===============================================
Parameter                      Value
=============================  ===============================================
Operations                     divide, square root
Formats                        decimal64, decimal128 (DPD)
Core clock ``clk``             851 ps at SS, 0.63 V, 100 °C
Register clock ``reg_clk``     10 ns, asynchronous to ``clk``
Decimal128 divide latency      90 cycles at most
Standard cells                 65,079 synthesized at width 16
SRAM macros                    12 x fakeram7_64x21
Die outline                    101.52 um x 152.28 um at width 16
Utilization                    63 %
SLVT cells                     32 % of all cells at most
Static IR drop                 2 % per rail
=============================  ===============================================

===============
Ports and pins
===============

The ports are grouped by interface in the table below. Their protocols, timing
and encodings are given in Interface. The port names are fixed because the
sign-off limits match on these names and prefixes.

==========  =====================================================  ========  =====
Interface   Ports                                                  Clock     Edge
==========  =====================================================  ========  =====
Clock       clk                                                              west
Issue       issue_valid, issue_ready, issue_opcode, issue_format,  clk       west
            issue_round_mode, issue_operand_a, issue_operand_b,
            issue_tag
Kill        kill                                                   clk       west
Result      result_valid, result_data, result_flags, result_tag,   clk       east
            result_table_error
Register    reg_clk, reg_rst_n, reg_req, reg_write, reg_addr,      reg_clk   south
            reg_wdata, reg_ack, reg_rdata
Reset       rst_n                                                  async     south
Test        scan_en, test_mode, scan_in, scan_out                            south
==========  =====================================================  ========  =====

Operand-A bit i and result bit i are placed on the same M4 track, with bit 0
at the south end and bit 127 at the north end. Operand-B bit i takes the next
pin slot above operand-A bit i. The other issue pins and ``kill`` sit at the
north end of the west edge, and the other result pins at the north end of the
east edge. ``rst_n`` lies on the south edge between the register and the test
pins. Pins on the west and east edges are on M4, and pins on the south
edge are on M5. The north edge carries no pins.

===========================
Clocks, resets and modes
===========================

Clocks and modes
================

The two clocks are asynchronous to each other. Their periods in the two modes
are given below.

===========  ===========  ===========
Clock        func         shift
===========  ===========  ===========
``clk``      0.851 ns     10 ns
``reg_clk``  10 ns        10 ns
===========  ===========  ===========

Each clock pin accepts a slew of 10 ps to 50 ps (10 % to 90 %) at SS and FF.
The insertion window of the clock trees holds over that whole range, and the
Liberty models give both pins a ``max_transition`` of 50 ps.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and
mode ``shift`` holds both at 1. Clock uncertainty is 26 ps for setup and 8 ps
for hold in both modes, with a 5 % OCV derate at each corner. The SRAM arcs
carry a 10 % derate because the SRAM has only a typical view.

Resets
======

The two clock domains are reset separately. ``rst_n`` resets the core domain
and ``reg_rst_n`` the register-port domain. In each domain the pin enters a
reset synchronizer (``dfdiv_reset_sync``), whose two flops are cleared
asynchronously and released after two edges of the domain clock. Its output
then passes through two more ordinary flops of the domain, the reset pipeline,
which give the active-high synchronous reset ``rst``. All synchronous-reset
registers and clock-gate enables of the domain take ``rst`` from the pipeline.
They therefore see the reset at the same edge, and the pipeline nets are
timed. Synchronous resets are used because no ASAP7 scan flop has an
asynchronous one.

The core reset span, high from the fall of ``rst_n`` until the pipeline has
released ``rst``, gates ``issue_ready`` after its register. It is the NOR of
the second synchronizer flop and the two pipeline flops, so it is set
asynchronously by the pin and cleared at a clock edge. No transfer completes
from the pin's fall until the synchronous reset is released, even after a
pulse that no clock edge samples low, when the synchronizer is released one
edge before ``rst`` takes effect. The span also sets the register port's core
reset catcher.

``reg_ack`` and ``reg_rdata`` come from registers of ``reg_clk`` alone in
mode func, and no reset pin reaches them without passing such a register.
A reset pin that falls near a ``reg_clk`` edge therefore cannot change them
apart, and a requester sees either a complete access or none. The register
domain's span is not used. In ``test_mode`` the synchronizers and pipelines
are bypassed, each pin drives its domain's reset and span directly, and
either pin holds ``reg_ack`` and ``reg_rdata`` low after their registers
while it is low.

Datapath registers have no reset, except the result registers, which reset to
zero. A clock gate in front of a reset register has its enable ORed with
``rst`` and is open during reset. The behaviour of each reset at the ports is
specified in Interface, section 5.

Clock-domain crossing
=====================

The register-port domain reaches the core domain over a four-phase handshake
on level signals. The request carries write, address and write data, which
are loaded when the request rises and held until the next request. Each side
synchronizes the level of the other in two stages (``dfdiv_sync``). The core
side performs the access once, on the rising edge of its synchronized
request, and the register side raises a new request only after it has seen
the acknowledge low.

A flush re-links the handshake after either reset. Its tag ``hs_flush`` is a
level that the register side toggles to start a flush, and the core side
copies the synchronized tag to its echo ``hs_flushed`` once it is idle, with
no table access under way, its acknowledge low and the request withdrawn. The
core side takes no request while the tag and its echo differ. A
register-domain reset, or a core reset seen by the register side's flag
``core_reset_seen``, withdraws the request and makes a flush due. The
register side starts a flush only when it sees the echo equal to the tag, so
at most one change of the tag is in flight and no echo can stand for a later
tag. It raises requests again once a flush started after the last reset has
been echoed and the acknowledge is low. Nothing that the core took before the
flush can then answer a request raised after it. A request that the requester
still holds is raised again after the flush, and an access repeated after a
core reset does no harm, because no register has a read side effect.

The register reset starts a flush at once by loading the tag from the
inverted echo, which also gives the tag a value at power-up. While a core
reset is seen it loads the tag with one instead, because the echo may still
show its value from before that reset. The core reset clears the echo.
``core_reset_seen`` is set asynchronously over the core's whole reset span,
from the fall of ``rst_n`` to the release of the core's synchronous reset, and
released through two ``reg_clk`` stages. The span is the OR of the pin and the
three flops of the core's reset synchronizer and pipeline, which fall at
different edges, so it has no glitch. While the flag is set, the port restarts
at every edge, sets no acknowledge and holds the echo synchronizer clear, so
that the register side sees only echoes made after the core reset. The read
data register loads whenever the request and the synchronized acknowledge are
both high, without the flag. The flag can rise at any time, and an
acknowledge that its first edge still sets then finds the whole word loaded,
while ``hs_rdata`` is stable, because the core changes it only after it has
left reset.

A proof over all reset sequences with ``reg_clk`` free in every step and
``test_mode`` at 0 shows that every acknowledged read returns its own word. A
second proof shows that while the port is linked and no reset is seen, the
core holds no flush to answer, so a raised request never waits on an echo
that waits for the request to fall. A proof that a held request is
acknowledged within the Interface's bound did not end (Mutants, coverage,
scan shift and reset checks, section 8).

The table below gives the handshake registers.

=================================  =======  ========  =========================================
Register                           Clock    Reset     Function
=================================  =======  ========  =========================================
``u_regport.hs_req``               reg_clk  0         request level, withdrawn by either reset
``u_regport.hs_flush``             reg_clk  see text  flush tag, toggled to start a flush
``u_regport.flush_due``            reg_clk  1         flush owed after a reset
``u_regport.linked``               reg_clk  0         requests allowed after a completed flush
``u_regport.core_reset_stage``     reg_clk  1, async  first stage of the core reset's release
``u_regport.core_reset_seen``      reg_clk  1, async  core reset seen, restarts the port
``u_regbank.hs_ack``               clk      0         acknowledge level
``u_regbank.hs_flushed``           clk      0         flush echo
=================================  =======  ========  =========================================

Scan
====

Scan has 12 chains. Chain 11 holds the ``reg_clk`` flops and chains 0 to 10
hold the ``clk`` flops, balanced in length. No chain crosses a clock. Flops
inside ``dfdiv_sync`` and ``dfdiv_reset_sync`` stay off the chains. The RTL
contains no scan logic and ties ``scan_out`` to zero, and the scan flops are
swapped in and stitched by location in the layout flow. Clock gates take
``scan_en`` on their test enable.

===================
Units and pipeline
===================

Units
=====

The macro contains the modules listed below. Each module is kept in a file of
the same name.

======================  ==========================================================
Module                  Contents
======================  ==========================================================
``dfdiv_unpack``        DPD to BCD, special-value detection, leading-zero count,
                        digit normalization, significand comparison
``dfdiv_seed``          table index, 12 SRAM wrappers, read multiplexer, DPD to BCD,
                        parity check, operand modification
``dfdiv_mul``           multiples, recoded digit selects, carry-save tree and
                        accumulator, carry-propagate adder
``dfdiv_round``         remainder sign and zero, round decision, 34-digit
                        incrementer and decrementer
``dfdiv_pack``          exponent, preferred exponent, subnormal and overflow
                        results, BCD to DPD, flags
``dfdiv_sequencer``     operation steps, precision schedule, operand registers, kill
``dfdiv_regport``       register-port protocol in the ``reg_clk`` domain
``dfdiv_regbank``       core-domain registers and table access
``dfdiv_sram``          SRAM macro with its clock gate
``dfdiv_clock_gate``    ICG cell
``dfdiv_sync``          two-stage synchronizer
``dfdiv_reset_sync``    reset synchronizer and reset pipeline
``dfdiv``               top level, issue, kill and result registers
======================  ==========================================================

Only two kit cells are instantiated in the RTL: ``ICGx1_ASAP7_75t_R`` inside
``dfdiv_clock_gate`` and ``fakeram7_64x21`` inside ``dfdiv_sram``.

Multiplier array
================

The multiplier takes a multiplicand of up to 36 digits and a multiplier of up
to 38 digits, and its accumulator can be preloaded with an addend of up to 74
digits. The result is exact, including the carry digit. Each pass retires
``DIGITS_PER_PASS`` multiplier digits. Each digit is recoded into at most two
signed partial products taken from the easy multiples (1x, 2x, 5x and their
complements), and a pass of 12 digits adds 24 partial products. A multiply
runs through the stages below.

=====  =======================================================================
Stage  Work
=====  =======================================================================
M0     recode the multiplier digits of the pass into replicated select
       registers, form the multiples of a new multiplicand
M1     select partial products, first half of the decimal carry-save tree
M2     second half of the tree, down to two vectors
M3     accumulate, repeated once a pass
CPA    72-digit carry-propagate adder, which keeps the top 72 digits
=====  =======================================================================

A multiply of P passes takes P + 4 cycles, and a new multiply may start in the
cycle in which the previous one completes. If the adder needs a second cycle,
the latency becomes P + 5, and the multiplier declares it in the local
parameter ``MUL_EXTRA_STAGES``, which the sequencer reads.

The accumulator loop in M3 contains only a decimal 4:2 compressor, which adds
the two tree vectors to the sum and carry of the accumulator, and a fixed
shift of ``DIGITS_PER_PASS`` digits by wiring. Its logic is estimated at about
150 ps at the slow corner against the stage budget of section 9. The clock is
therefore set by the tree stages and the select fan-out, not by the loop. Each
stage added to the multiply pipeline costs one cycle in each multiply, about
11 cycles in a decimal128 divide. The cycle budget in Algorithm leaves room
for one such stage within the latency bound at 12 digits a pass, and not for a
second one.

Operation flow
==============

Unpack compares the normalized significands of the two operands. When the
dividend significand is not below the divisor significand, it is shifted one
digit right and the quotient exponent is raised by one. The quotient then
always lies in [0.1, 1) and the guard digit is always fraction digit 35. The
rounding position is fixed from the quotient exponent after this comparison
and before the back-multiplication. A result that becomes subnormal is
therefore rounded once, at the subnormal position.

Special operands (NaN, infinity, zero) and exact zero results leave the
sequencer within 5 cycles without using the multiplier. Overflow, the
fold-down of a large exponent for exact results and
round-for-shorter-precision are handled in the pack stage.

``kill`` goes straight into a register at the west edge and acts one cycle
after it is sampled. Clock gates (``dfdiv_clock_gate``) are placed in front of
the multiplier stage registers and the operand registers.

=====================
Tables and memories
=====================

The seed tables hold 256 reciprocal words and 512 inverse-root words. Each
word contains six BCD digits as two DPD declets and one parity bit, 21 bits in
all. The root table is indexed by the exponent parity of the radicand and by
the same segment index as the reciprocal table. The segment index divides
[0.1, 1) into 250 segments of unequal width, and the error of the seed over
each segment is derived in Algorithm. The word format, the index mapping and
the parity rule are given in Interface, section 4.

The tables fill twelve fakeram7_64x21 macros (64 words of 21 bits), mapped as
listed below. The macro address is ``i[5:0]`` in each case.

=============================  =========  ===============================
Instances                      Table      Selected by
=============================  =========  ===============================
``u_sram_recip_0`` to ``_3``   recip      ``i[7:6]``
``u_sram_root_0`` to ``_7``    root       ``{p, i[7:6]}``
=============================  =========  ===============================

Each SRAM sits behind ``dfdiv_sram``, which gates the SRAM clock with the
access enable. The Liberty view charges 1.345 pJ on each clock edge, rising
and falling, which on a free-running clock would cost 2 x 1.345 pJ x 1.175 GHz
= 3.2 mW a macro. With the gate each macro draws about 0.2 mW (estimate).
Figures that depend on SRAM timing or power are estimates, because the SRAM
view is typical only. Sign-off adds the stated 1.5 mW to the Liberty power of
each SRAM, which makes the drop check slightly conservative.

A seed read has priority over a register access to the tables, and the
register access waits one cycle at most. Firmware loads the tables through the
register port after reset and writes the parity bit with each word, so that a
test can plant a parity error. Each seed read checks parity, and an error is
returned with the result and counted in a status register.

===========
Floorplan
===========

Outline
=======

The outline is a rectangle 1.5 times as tall as it is wide, sized for 63 %
utilization. Utilization is the standard-cell area of the netlist that enters
placement, scan flops included, plus the area of the twelve SRAMs, over the
core area. The outline of the chosen width is derived below from the
netlist that enters placement (width 16, scan flops included).

===================================  ======================================  ============
Quantity                             Derivation                              Value
===================================  ======================================  ============
Standard-cell area                   65,079 cells with scan flops            8,774 um²
SRAM area                            12 x 5.51 um x 11.20 um                 740 um²
Placed area                          sum of the above                        9,515 um²
Core area                            9,515 um² / 0.63                        15,103 um²
Core width W                         (15,103 um² / 1.5) :sup:`1/2`           100.3 um
Core height H                        1.5 W                                   150.5 um
===================================  ======================================  ============

The flow computes the outline from the netlist that enters placement by the
same rule and snaps it to whole sites and rows. Release 1.5 enters with
8,621 um² of cells and 740 um² of SRAMs, which gives a core of 14,916 um²
(62.76 %) and a die of 101.52 um x 152.28 um with a margin of 1.08 um on
every side.

Regions
=======

Data flows from west to east along the bit order of the pins, with digit
positions rising from south to north. The regions are placed as below.

=============================================  ========================================
Region                                         Place
=============================================  ========================================
Issue registers, unpack, normalize             west strip, 15 um to 20 um wide
Multiples, selects, tree, accumulator, adder   centre, west to east, most of the width
Round, incrementer, pack, result registers     east strip
SRAMs, seed logic, exponent path, sequencer    north strip, above the top digits
Register port and its synchronizers            south strip, by the register pins
Core reset synchronizer                        west strip, below the issue controls
=============================================  ========================================

SRAM row
========

The twelve SRAMs stand in one row along the north core edge, as six mirrored
pairs. The SRAM pins lie on one side edge, and the two macros of a pair face
each other across a shared channel of about 4 um. The pairs are flush with the
core edge to avoid short rows above them. The row is sized below.

===================================  ======================================  ============
Quantity                             Derivation                              Value
===================================  ======================================  ============
Pair width                           2 x 5.51 um + 4 um                      15.0 um
Row length                           6 x 15.0 um                             90.1 um
Spare width in the row               99.4 um - 90.1 um                       9.3 um
Row height                           macro height                            11.2 um
Hold buffers per macro               29 inputs x 5 buffers                   145
Buffer area per pair                 2 x 145 x 0.073 um² (BUFx2)             21 um²
Channel area per pair                4 um x 11.2 um                          45 um²
===================================  ======================================  ============

Each SRAM input needs room for about five hold buffers. If all of them were
placed in the channel, it would be about 47 % full, which leaves room for the
routing of both pin edges.

Pin edges
=========

The edges carry the pins below. Tracks are counted on the pin layer of each
edge, and each pin is allowed two tracks to keep pins off adjacent tracks.

======  =====  ====  ==================================  =============  =======
Edge    Layer  Pins  Tracks on the edge                  Tracks needed  Share
======  =====  ====  ==================================  =============  =======
West    M4     272   150.1 um / 48 nm = 3,127            544            17 %
East    M4     141   150.1 um / 48 nm = 3,127            282            9 %
South   M5     109   99.4 um / 48 nm = 2,070             218            11 %
======  =====  ====  ==================================  =============  =======

The 256 operand pins on the west edge therefore fit with a wide margin.
Spread evenly over the edge, each bit position gets about 1.18 um, or 24 M4
tracks, for its two operand pins on the west and its result pin on the same
track on the east.

============
Power grid
============

The power grid is built from the layers below. Signals are routed on M1 to M7,
and M8 and M9 carry power only. Each pitch holds one VDD and one VSS strap.

=====  ==========  ==========  ==========  ==============================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==============================================
M1     horizontal  0.018       row         standard-cell rails along the rows
M2     horizontal  0.018       row         standard-cell rails along the rows
M5     vertical    0.120       5.4         straps over the logic, 1.2 over each SRAM
M6     horizontal  0.288       5.4         straps over the logic and the SRAMs
M7     vertical    0.544       10.8        straps joining M6 to M8
M8     horizontal  1.600       10.8        straps across the whole die
M9     vertical    1.600       10.8        straps across the whole die, the supply pins
=====  ==========  ==========  ==========  ==============================================

M6 and M8 are both horizontal and do not cross, so the M7 straps join them.
They take about 10 % of the M7 tracks. The static drop limit is 2 % per rail at
the power of the sustained workload, with each SRAM taken as 1.5 mW. The
twelve SRAMs then draw about 19.6 mW of the macro's 32.5 mW, all of it along
the north edge, which sets the pitch of M7 to M9. At a pitch of 21.6 um the
drop was 5.48 % on VSS, because no VSS strap on M8 crossed the SRAM row. At
10.8 um each rail has an M8 strap over the row, and the drop is 1.27 %.

=================
Clock structure
=================

``clk`` enters at mid-height on the west edge. An SLVT root buffer (BUFx3)
next to the pin drives a trunk of four stages to the centre of the die, where
a balanced tree starts. The root's delay changes by about 6 ps over the slew
range, against about 15 ps for an RVT BUFx12. The first three stages drive
only a wire and the next stage and are small buffers, each loaded at least to
the first point of its delay table. The last, a BUFx24, drives the tree.
Clock gates are placed next to their register groups. The SRAM gates lie
along the SRAM row, and each half of the row has a spine buffer that drives
its six gates. A feed buffer next to a tree buffer drives each spine, from the
tree net that brings those SRAMs nearest the mean arrival of the registers.
``reg_clk`` enters on the south edge and drives a small tree in the south
strip, behind its own SLVT root and a trunk of buffers 13 um apart that brings
it into the same window. From release 1.4 the first ``clk`` stage is an SLVT
BUFx3, and the ``reg_clk`` trunk starts with three BUFx2. The tree stage
then adds BUFx2 stages behind it until the mean arrival of ``reg_clk`` lies
within 10 ps below that of ``clk`` at the slow corner, because the builder's
``reg_clk`` tree varied by 96 ps over trial layouts of one trunk. A stage
adds about 45 ps, so one that would leave the mean further from ``clk``'s
is taken out again. Release
1.4 also gates 2,151 register bits behind 140 clock gates that synthesis
infers from their enables, placed with their groups like the RTL's gates.

The clock trees must meet the targets below.

========================================  ==============  ==================
Target                                    Corners         Value
========================================  ==============  ==================
Insertion delay at each flop and SRAM     slow, pin slew  300 ps to 380 ps
                                          10 to 50 ps
Skew                                      slow and fast   60 ps at most
Port register from the mean arrival       slow and fast   30 ps at most
========================================  ==============  ==================

The trees are built to 305 ps to 375 ps, so that 5 ps are left at each end of
the window. The window applies to the rising edge, at which every register
and SRAM captures. The earliest sink is read at its early arrival and the
latest at its late arrival, without derates, as the Liberty models give them.
A clock gate's own pin lies ahead of its registers and is not a sink.

The insertion window applies to both clocks, because the core tree is balanced
to it. The port registers are those of the issue, ``kill``, ``issue_ready``,
result and register ports. The 30 ps bound on them is what the sign-off clock
check requires on ASAP7. The fast-corner insertion delay is reported in the
Integration note.

================
Timing budgets
================

Register to register
====================

The logic budget of one ``clk`` stage at the slow corner is derived below,
with the scan flop SDFHx1 at both ends.

===================================  ============
Item                                 Value
===================================  ============
Period                               851 ps
Setup uncertainty                    -26 ps
Setup time (SDFHx1)                  about -35 ps
Clock to output (SDFHx1)             about -75 ps
Remaining                            715 ps
After the 5 % OCV derate             about 680 ps
===================================  ============

Local skew between the two registers comes off this figure, and about 650 ps
of logic and wire is planned for each stage. A path that starts at an SRAM
output has a clock-to-output of 218 ps in the typical view and 240 ps with
the SRAM derate, which leaves about 550 ps before the first register.

Ports
=====

The port budgets count from the mean clock arrival at the registers. Issue and
``kill`` inputs go straight into a register at the west edge, and result
outputs come straight from a register at their edge. ``issue_ready`` comes
from its register through the gate of the core's reset span. The
port register can lie 30 ps from the mean arrival, on the side that shortens
the path. The delays and the time left inside the macro are given below.

=====================  ========  ==================================  ========
Ports                  External  Derivation (ps)                     Inside
=====================  ========  ==================================  ========
``issue_*`` inputs     383 ps    851 - 383 - 26 - 35 - 30            377 ps
``kill``               468 ps    851 - 468 - 26 - 35 - 30            292 ps
``result_*`` outputs   426 ps    851 - 426 - 26 - 30 - 75            294 ps
``issue_ready``        426 ps    851 - 426 - 26 - 30 - 75            294 ps
``reg_*``              4 ns      10,000 - 4,000 - 26 - 35            5.9 ns
All ports, shift       4 ns      10,000 - 4,000 - 26 - 35            5.9 ns
=====================  ========  ==================================  ========

The inside figure is the time for the input buffer and the wire to the
register, or for the wire and output buffer from the register to the pin. The
AND gate that the reset places after the ``issue_ready`` register is part of
that output path.

Exceptions
==========

The reset nets from the synchronizers and the handshake crossings carry a
``set_max_delay`` of one ``clk`` period with ``set_false_path -hold``. Hold
has no meaning on an asynchronous crossing, and the maximum delay keeps the
held request data settled before the synchronized request is seen. There is no
multicycle path and no clock group. ``rst_n`` enters on the south edge, far
from ``issue_ready``, and carries a bound of 974 ps to the endpoints of
``clk``, which is its lead of 1,000 ps (Interface, section Resets) less the
setup uncertainty.

=====================
Release 1.2 change
=====================

Scope
=====

Release 1.2 changes the register-port handshake of section 3 and nothing
else. It is carried into the signed-off layout of release 1.1 as a functional
ECO. The frozen RTL, tests and scripts of release 1.1 stay as they are, so
that the layout stages still rebuild its database. The RTL and test change is
the patch ``eco/regport.patch``, which the build applies to a copy of the
sources. The copy is synthesized with the release's script and settings, the
changed registers' fan-in cones are written into the routed database, dead
gates are swept, and only the new cells are placed and routed. Placement,
pins, outline, power grid and clock trees of release 1.1 are kept.

Patch size
==========

The netlist difference below was taken from the synthesized copy against the
synthesized and routed netlists of release 1.1 before the layout ECO ran.
Synthesis is not local, so every register whose cone differs in structure was
compared by function, and only those whose next state changed are patched.
The release nets are counted on the routed netlist.

==============================================  =====
Item                                            Count
==============================================  =====
Register inputs rewired                         155
Gates added                                     608
Flops added, scan                               4
Flops added, synchronizer and reset stages      5
Gates removed                                   444
Flops removed (``u_regport.abandoned``)         1
Nets made                                       617
Release nets removed                            445
Release nets whose loads change                 564
Register-port inputs that the new cones load    37
==============================================  =====

The scan flops ``u_regport.hs_flush``, ``flush_due`` and ``linked`` join
chain 11 and ``u_regport.abandoned`` leaves it, so chain 11 holds 73 flops
against 71 in release 1.1. ``u_regport.core_reset_stage`` has an
asynchronous set and stays off the chains. ``u_regbank.hs_flushed`` joins the
``clk`` chain of its nearest flop, which then holds one flop more than in
release 1.1. The other chains keep their lengths of 635 and 636.

ECO targets
===========

The layout ECO is held to the goals below, which follow from the patch size.
Each register-port input that the new cones load gets a buffer of its own in
the ECO, which adds a cell and a net and changes the port net. Each new flop
joins a clock leaf net, and each new scan flop splits a chain net. The hold
and slew repair of the new paths can add at most one buffer for each rewired
input and new flop (164), each with a net of its own. The router also
reroutes release nets that only lie next to the new wiring. The first ECO of
this release, with a level flush, rerouted 75 such nets for 1,652 that it
changed, and the bound allows for 10 %.

===================  ==================================================  =====
Figure               Derivation                                          Bound
===================  ==================================================  =====
``cells_moved``      release cells are held in place                     0
``cells_resized``    release cells are not sized                         0
``cells_added``      608 + 9 flops + 37 port buffers + 164 repair        818
``cells_removed``    444 + 1 flop                                        445
``nets_rerouted``    1.1 x (617 made + 445 removed + 564 changed         2,030
                     + 37 port + 9 clock + 9 scan + 164 repair)
===================  ==================================================  =====

The goals were fixed before the layout ECO of this patch ran. The first ECO
of the release, with the level flush, was held to goals derived in the same
way but with only the rewired register inputs counted among the changed
release nets, and missed ``nets_rerouted`` (1,727 against 1,500) because its
new cones loaded 568 release nets. The count of changed release nets is now
taken from the netlist patch.

Besides these, the release's limits hold unchanged for the patched layout:
setup at SS at 851 ps, hold at every corner, scan shift, insertion delay of
305 ps to 375 ps over clock pin slews of 10 ps to 50 ps, skew, port registers
within 30 ps of their mean, IR drop, SLVT share, die area and pin alignment.

=====================
Release 1.3 change
=====================

Scope
=====

Release 1.3 changes the gating of the handshake outputs of section Resets
and nothing else. In release 1.2 the asynchronously asserted output of the
synchronizer gated ``issue_ready``, ``reg_ack`` and ``reg_rdata``. After a
reset pulse that no clock edge samples low, the synchronizer is released at
the second edge after the pin rises, one edge before the synchronous reset
takes effect. In that cycle ``issue_ready`` was high again and an issue
transfer at the next edge was lost, and on the register side an access that
finished in that cycle was acknowledged. Release 1.3 gates the three outputs
with the domain's reset span, which stays high until the synchronous reset
has been released. The RTL and test change is the patch
``eco/short_reset.patch``, which the build applies after
``eco/regport.patch``. It is carried into the signed-off layout of release
1.2 as release 1.2 was carried into release 1.1's: the copy is synthesized
with the release's script and settings, the changed cones are written into
the routed database, and only the new cells are placed and routed.
Placement, pins, outline, power grid and clock trees of release 1.2 are
kept. A coupling stage then gives each net ahead of an asynchronous set or
reset pin that the repair's coupling check flags a strong buffer beside its
driver, or a wider spacing where one neighbour causes most of its coupling.

Patch size
==========

The netlist difference below was taken from the synthesized copy against the
synthesized and routed netlists of release 1.2 before the layout ECO ran, as
for release 1.2. No flop is added or removed, and the scan chains keep their
lengths.

==============================================  =====
Item                                            Count
==============================================  =====
Register and port inputs rewired                36
  of them ``issue_ready``, ``reg_ack``          2
  of them ``reg_rdata``                         32
  of them ``accept`` and ``issue_ready_reg``    2
Gates added                                     124
Gates removed                                   81
Nets made                                       124
Release nets removed                            81
Release nets whose loads change                 69
Register-port inputs that the new cones load    0
==============================================  =====

ECO targets
===========

The layout ECO and the coupling stage are held to the goals below, which
follow from the patch size. The hold and slew repair of the new paths can add
at most one buffer for each rewired input (36), each with a net of its own.
Release 1.2's layout has 33 nets ahead of an asynchronous set or reset pin:
the pins, the synchronizers' reset nets, the reset span and the register
port's core reset catcher. The patch adds none, so the coupling stage can add
at most one buffer for each of them, each with a net of its own and a
rerouted release net. As for release 1.2, the bound on rerouted nets allows
10 % for release nets that only lie next to the new wiring.

===================  ==================================================  =====
Figure               Derivation                                          Bound
===================  ==================================================  =====
``cells_moved``      release cells are held in place                     0
``cells_resized``    release cells are not sized                         0
``cells_added``      124 + 36 repair + 33 coupling                       193
``cells_removed``    81                                                  81
``nets_rerouted``    1.1 x (124 made + 81 removed + 69 changed           414
                     + 36 repair + 33 coupling made + 33 coupling
                     rerouted)
===================  ==================================================  =====

The goals were fixed before the layout ECO of this patch ran. Besides them,
the release's limits hold unchanged for the patched layout.

Release 1.4 change
=====================

Scope
=====

Release 1.4 has release 1.3's function, built from sources into which both
patches were rolled, and is laid out again from synthesis behind release
1.3's abstract. Outline, pins, pin order, supply pins, constraints, port
budgets, derates, clock window and skew limits, the floorplan of section
Floorplan and the repair margins are kept. The new layout aims at lower
power, and its levers and targets are derived here from the power of
release 1.3 by class, measured at TT over the workload window of the
sign-off run with the breakdown of the release record.

Power of release 1.3
====================

The table gives release 1.3's standard-cell power by class, in mW. The
classes add up to the sign-off figure of 32.389 mW, of which 19.590 mW is
the SRAMs' (the stated 18.0 mW and 1.590 mW of Liberty leakage and clock
pin power).

===================================  ========  =========  =======  ======
Class                                Internal  Switching  Leakage  Total
===================================  ========  =========  =======  ======
Clock tree and clock gates           1.022     1.623      0.001    2.647
Register clock pins                  4.670     0          0        4.670
Registers, rest                      0.563     0.331      0.019    0.912
Combinational logic                  1.565     1.965      0.168    3.697
Hold buffers (2,626)                 0.041     0.012      0.000    0.054
Setup repair buffers and gates       0.140     0.646      0.026    0.812
Port and other buffers               0.002     0.005      0.000    0.007
Standard cells                       8.003     4.582      0.214    12.799
===================================  ========  =========  =======  ======

The clock network draws 7.36 mW, 57 % of the standard-cell power, and
4.67 mW of that is the clock pins of the 7,079 registers. That is 0.66 uW a
register, the draw of a register clocked on every cycle. In the workload
run, 2,334 registers sit on the free clock, and 2,151 of them load through
an enable whose outputs toggle less than 0.05 times a cycle: the operand,
unpack, round and pack registers, which load about once an operation.
Leakage is small at TT (0.214 mW, 0.194 mW of it in SLVT cells, which leak
about ten times as much as LVT and a hundred times as much as RVT) but is
1.391 mW at SS. An SLVT register also draws about 50 % more at its clock
pin than an RVT one. Hold buffers draw little, and most of their cost is
area (1,671 on scan links).

Levers
======

Each lever below acts on a class of the table. Estimates are from the
figures of release 1.3, the kit's Liberty and trial syntheses of the
rolled-up sources.

========================  ============================================  =============
Lever                     Action                                        Estimate
========================  ============================================  =============
Clock gates for           Synthesis infers a clock gate for each        -1.2 mW
enable registers          enable of at least 16 register bits on clk,
                          2,151 bits behind 140 gates, whose test
                          enable is joined to ``scan_en``. The gated
                          registers lose their clock pin power when
                          idle (up to 1.42 mW) less the gates' own
                          draw (about 0.2 mW). The enable
                          multiplexers go (synthesis area -3 %).
Threshold plan            Synthesis prices the leakiest twin of a       -0.15 mW
                          cell 15 % larger (SLVT 27.3 % to 11.1 % of
                          the synthesized cells). A recovery stage on
                          the routed database swaps cells with setup
                          slack beyond 20 ps at SS from SLVT to LVT
                          and from LVT to RVT, same footprint, the
                          clock network aside, timed at SS and FF.
Scan chains stitched      Chains stitched again along the clock         -0.04 mW,
after the clock trees     leaves once the trees exist (links across     about -80 um2
                          leaves 2,875 to 248 on release 1.1's
                          placement, scan-link hold buffers of that
                          stage 786 to 32).
Setup repair buffers      No lever of its own. The gates remove the     none claimed
                          enable multiplexers from the loading paths,
                          and repair margins stay as they are.
Clock tree strength       Kept: the tree cells drive the leaf nets      none claimed
                          that the register pins load, and the trunks
                          set the insertion window.
========================  ============================================  =============

An RTL change for power is not planned. The clock gates come from synthesis
of the unchanged RTL, and the final netlist is proved equal to it.

Targets
=======

The targets below are derived from the levers, and the floors are the
release's requirements. The levers sum to 1.39 mW, which sets the target
for standard-cell power. The gates' own draw may reach 0.4 mW, at the
3.0 uW that each of release 1.3's gates draws, which would leave the
target 0.2 mW short but still under the floor. Recovery keeps 20 ps of
setup slack at SS, and sign-off extraction has read up to 8 ps worse than
the flow's, which gives the setup target. All power figures are at TT over
the workload window of the sign-off run, measured as for release 1.3.

=================================  ==============  ===========  ==============
Figure                             Release 1.3     Floor        Target
=================================  ==============  ===========  ==============
Standard-cell power                12.799 mW       11.519 mW    11.4 mW
Register clock pins                4.670 mW        -            3.5 mW
Standard-cell leakage at SS        1.391 mW        -            1.0 mW
Hold buffers on scan links         1,671           835          300
Longest scan chain                 637 flops       637          637
SLVT share of final cells          31.5 %          25 %         20 %
Standard-cell area                 9,451.4 um2     < 9,451.4    9,300 um2
Setup-repair buffers               3,947           -            3,947
Worst setup at SS                  +19.0 ps        +10 ps       +12 ps
=================================  ==============  ===========  ==============

Scan-link hold buffers are counted as chains of hold buffers that end at a
scan input, and the longest chain in flops. The standard-cell area leaves
out fill, decap, taps and endcaps. The clock window, skew, port-register
spread, IR drop, latency and every other limit hold unchanged, and the
coupling stage at asynchronous set and reset pins leaves no net flagged on
the new layout.

=============================
Verification and sign-off
=============================

The specification and a Python reference model come before the RTL. The model
follows the algorithm, tables, widths and truncations of the unit, and is
cross-checked against the decimal arithmetic of the Python standard library.
The reference results and the square-root oracle are defined in Interface,
section 3.

The self-checking testbench is written from this specification and from
Interface by an engineer other than the author of the RTL. Its runs cover the
special operands and exceptions, random divides and square roots in both
formats and all eight rounding modes, the cases of the Design review,
back-to-back issue, kill timing, each reset alone and in mid-traffic, the
table load and the register port, a planted parity error and a sustained
workload. The workload run prints ``FIGURE div128_cycles N``, where N is the
longest decimal128 divide latency of the run, measured as Interface, section 2
defines it. The same run gives the activity for power.

Sign-off runs with the configuration ``signoff/dfdiv.toml`` in modes
``func`` and ``shift``, and the final netlist is proved equal to the RTL by equivalence
checking. Scripts of the project cover the scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after
reset, insertion delay and skew, utilization, the SLVT share, the pin
alignment and the floorplan targets. Figures that rest on the typical-only
SRAM model are reported as estimates.

.. [WS07] L.-K. Wang and M. J. Schulte, "A Decimal Floating-Point Divider
   Using Newton-Raphson Iteration", Journal of VLSI Signal Processing 49,
   pp. 3-18, 2007.
