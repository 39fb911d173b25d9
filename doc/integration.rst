..
   ========================================================================
   integration.rst
   Integration note for placing dfdiv in a core
   ========================================================================

############################################
dfdiv Decimal Divide and Square Root Macro
############################################

****************
Integration note
****************

.. sectnum::
   :suffix: .

========
Macro
========

One dfdiv macro is placed in the floating-point row of each core, between the
register file and the result bus, in the same orientation in all cores. The
issue pins face the register file on the west edge, and the result pins face
the result bus on the east edge. The macro is delivered as GDS, a LEF
abstract, Liberty models at the SS, TT and FF corners and a netlist. The
Liberty arcs match routed flat timing within 10 ps.

The outline is 102.06 um wide and 153.09 um tall (15,624 um2), set at 63 %
utilization of the frozen netlist. The LEF abstract gives the same size. Signals inside the macro
use M1 to M7, and M8 and M9 carry its power grid, with the supply pins on M9.

=========
Pin map
=========

The pins are placed on three edges as listed below. The north edge carries no
pins. Exact coordinates are in the LEF abstract.

======  =====  =====================================================================
Edge    Layer  Pins, from south to north or from west to east
======  =====  =====================================================================
West    M4     operand bits 0 to 127, each operand-A bit i with operand-B bit i in
               the next slot above, ``clk`` at mid-height among them, and the
               other issue pins and ``kill`` at the north end
East    M4     result bits 0 to 127, then at the north end ``result_valid``,
               ``result_flags``, ``result_tag`` and ``result_table_error``
South   M5     register port, ``rst_n``, ``reg_rst_n``, ``scan_en``,
               ``test_mode``, ``scan_in`` and ``scan_out``
======  =====  =====================================================================

Operand-A bit i on the west edge and result bit i on the east edge are placed
on the same M4 track, with bit 0 at the south end and bit 127 at the north
end. A core whose row is bit-aligned can therefore reach both with straight M4
wires. The pin check of the hand-off accepts no pair that is more than one
track apart.

========
Clocks
========

``clk`` enters at mid-height on the west edge and ``reg_clk`` on the south
edge. The two clocks are asynchronous to each other. The clock trees inside
the macro are balanced to the window below, and the core can treat each clock
pin as a sink with a fixed latency.

====================================================  ================  ==================
Figure                                                Corners           Value
====================================================  ================  ==================
Insertion delay at each flop and SRAM, both clocks    slow              300 ps to 380 ps
Skew, both clocks                                     slow and fast     60 ps at most
Port register from the mean arrival                   slow and fast     30 ps at most
Insertion delay at the fast corner                    fast              section 7
====================================================  ================  ==================

==============
Port budgets
==============

The budgets below count from the mean clock arrival at the registers of the
macro. The external share is the part of the period that the core may use
outside the macro, for an input from its launching register to the pin and for
an output from the pin to its capturing register, setup included.

=====================================  ===========  ===========  ==============
Ports                                  Direction    Clock        External share
=====================================  ===========  ===========  ==============
``issue_*`` except ``issue_ready``     in           clk          383 ps
``kill``                               in           clk          468 ps
``issue_ready``                        out          clk          426 ps
``result_*``                           out          clk          426 ps
``reg_*``                              in and out   reg_clk      4 ns
All ports in scan shift                in and out   10 ns clock  4 ns
=====================================  ===========  ===========  ==============

Each issue and ``kill`` input goes straight into a register at the west edge,
and each result output and ``issue_ready`` comes straight from a register at
its edge. The resets are asynchronous and have no budget. In functional use
``scan_en``, ``test_mode`` and ``scan_in`` must be tied to 0.

===========================
Reset and enable sequence
===========================

After power-up the tables hold no valid data, and ENABLE is 0. Firmware brings
the unit into use in the steps below.

#. Run both clocks and hold ``rst_n`` and ``reg_rst_n`` low for at least four
   edges of the clock of each domain. The synchronous resets take effect
   within that time.
#. Release both resets. A register request can be made at once, and it is
   served when both domains have left reset.
#. Load both seed tables through the register port (section 6).
#. Read some words back and compare them with the image.
#. Write 1 to CONTROL.ENABLE. ``issue_ready`` then rises and operations can
   be issued.

A reset of the core domain alone clears ENABLE and PARITY_ERRORS, drops the
operation in flight and keeps the tables. Firmware then repeats step 5 only. A
reset of the register domain alone does not disturb the core, and nothing
needs to be repeated.

============
Table load
============

The seed tables hold 768 words of 21 bits. The image is generated by the
reference model and kept in the repository as ``tests/cases/seed_tables.hex``,
one 32-bit word per line. Lines 0 to 255 are written to addresses 0x1000 to
0x10FF, and lines 256 to 767 to addresses 0x2000 to 0x21FF. Each word carries
its parity bit, which is written as it stands.

A register access takes about ten ``reg_clk`` cycles. The load therefore takes
768 x 10 x 10 ns, about 77 us (estimate). Tables should be written while the
unit is idle, because an operation that runs during a write may use the old or
the new word.

===================
Measured figures
===================

The figures below were measured on the final layout at 16 digits per pass
(the run recorded as run 7 in the layout runs) and in the sustained workload
run of the testbench. Clock figures come from the project's clock check on
the final DEF and SPEF, as midpoints of early and late arrival.

============================================  ====================  ======================
Figure                                        Target                Measured
============================================  ====================  ======================
Die outline                                   1.5 x as tall as      102.06 um x 153.09 um
                                              wide
Synthesized standard cells                    130,000 at most       65,079
Utilization entering placement                63 %                  63.10 %
``clk`` insertion delay, slow corner          300 ps to 380 ps      338.8 ps to 370.2 ps
``clk`` insertion delay, fast corner          reported              177.1 ps to 197.7 ps
``clk`` skew, slow and fast corners           60 ps at most         31.3 ps and 20.6 ps
``reg_clk`` insertion delay, slow corner      300 ps to 380 ps      312.7 ps to 314.2 ps
``reg_clk`` insertion delay, fast corner      reported              169.6 ps to 173.3 ps
``reg_clk`` skew, slow and fast corners       60 ps at most         1.5 ps and 3.7 ps
Port registers from the mean arrival          30 ps at most         10.0 ps (``clk``, slow)
Setup slack, mode func, slow corner           0 ps or more          +26.1 ps
Hold slack, fast corner                       0 ps or more          +11.0 ps
Static IR drop                                2 % per rail          see the README
Decimal128 divide latency                     90 cycles at most     70 cycles
Square-root latency, decimal128               reported              99 cycles
Liberty arcs against routed flat timing       10 ps at most         not yet measured
Matched pin pairs                             one track at most     128 of 128 on one track
============================================  ====================  ======================

Figures that depend on SRAM timing or power rest on the typical-only SRAM
model and are estimates.
