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
register file and the result bus, in the same orientation in all cores (R0,
unmirrored). The issue pins face the register file on the west edge, and the
result pins face the result bus on the east edge. The macro is delivered as
GDS, a LEF abstract, Liberty models at the SS, TT and FF corners, the final
netlist, SPEF, the SDC of each mode and the scan chain order
(``dfdiv_scan_chains.txt``), all built by ``make views`` from the final
layout. The Liberty arcs match routed flat timing within 1.41 ps at each
corner on the views of release 1.7, which are release 1.6's
(``make check-arcs``), with the arcs of
the reset pins taken through the synchronizers' clears in both.

The outline is 100.98 um wide and 151.47 um tall (15,295 um2), sized at the
starting utilization of 63 % for the netlist of releases 1.6 and 1.7, with its origin at
the south-west corner. Against the abstract of releases 1.3 and 1.4, the
outline is 1.08 um narrower and 1.62 um lower, the pins keep their names,
order, layers, shapes and edges, and their positions along each edge move
(``make check-abstract``). Signals inside the macro use M1 to M7, and the abstract blocks M1 to M7 over
the whole outline. M8 and M9 carry the power grid, and the supply pins VDD and
VSS are its nine M9 straps each.

=========
Pin map
=========

The pins are placed on three edges as listed below, with the coordinates of
their centres from the LEF abstract. The north edge carries no pins.

=====  =====  ==================================  ================================
Edge   Layer  Pins                                Centres, um
=====  =====  ==================================  ================================
West   M4     ``issue_operand_a[i]``              x 0.042, y 3.084 + 1.008 i
West   M4     ``issue_operand_b[i]``              x 0.042, y 3.132 + 1.008 i
West   M4     ``clk``                             x 0.042, y 75.756
West   M4     ``kill``, ``issue_tag``,            x 0.042, y 144.444 to 149.436,
              ``issue_round_mode``,               in the order given
              ``issue_format``,
              ``issue_opcode``, ``issue_ready``,
              ``issue_valid``
East   M4     ``result_data[i]``                  x 100.938, y 3.084 + 1.008 i
East   M4     ``result_table_error``,             x 100.938, y 144.828 to 149.436,
              ``result_tag``, ``result_flags``,   in the order given
              ``result_valid``
South  M5     ``reg_clk``, ``reg_rst_n``,         y 0.042, x 3.084 to 6.540,
              ``reg_req``, ``reg_write``,         in the order given
              ``reg_ack``
South  M5     ``reg_addr``, ``reg_wdata``,        y 0.042, x 7.404 to 73.932
              ``reg_rdata``
South  M5     ``rst_n``, ``test_mode``,           y 0.042, x 74.796 to 97.260
              ``scan_en``, ``scan_in``,
              ``scan_out``
=====  =====  ==================================  ================================

Operand-A bit i on the west edge and result bit i on the east edge lie on
the same M4 track, 1.008 um apart from one bit to the next, with bit 0 at the
south end. A core whose row is bit-aligned can therefore reach both with
straight M4 wires. ``make check-pins`` reads the LEF abstract and finds all
128 pairs at an offset of 0.000 um and every pin on its edge.

========
Clocks
========

``clk`` enters at mid-height on the west edge and ``reg_clk`` on the south
edge. The two clocks are asynchronous to each other. Every register and SRAM
of the macro captures on the rising edge.

The core's tree must deliver each clock to its pin with a slew of 10 ps to
50 ps (10 % to 90 %) at SS and FF. The Liberty models give both clock pins a
``max_transition`` of 50 ps and a capacitance of 0.87 fF (``clk``) and
1.02 fF (``reg_clk``) at SS. Within that range the macro's registers and SRAMs
see the rising edge within 305 ps to 375 ps of its arrival at the pin at SS,
inside the 300 ps to 380 ps window to which the cores' trees are balanced. The core
should balance its tree to the models' rising clock tree paths at the slew
that it delivers.

The models give each clock pin the earliest and the latest arrival at the
registers and SRAMs (``min_clock_tree_path`` and ``max_clock_tree_path``),
without derates, the earliest at its early and the latest at its late
arrival. The table below gives the rising values of the views of releases
1.6 and 1.7 (layout run 31, as whole runs 16 and 18 rebuilt them), read by
``make check-insertion``.

=========  ==========  ================  ================  ================
Clock      Pin slew    SS, ps            TT, ps            FF, ps
=========  ==========  ================  ================  ================
clk        10 ps       319.6 to 363.3    227.9 to 258.4    173.9 to 199.0
clk        40 ps       325.2 to 368.9    232.0 to 262.6    177.2 to 202.2
clk        50 ps       326.3 to 369.9    232.8 to 263.3    177.8 to 202.8
reg_clk    10 ps       348.6 to 361.4    242.4 to 252.0    181.9 to 190.0
reg_clk    40 ps       354.2 to 367.0    246.6 to 256.1    185.2 to 193.2
reg_clk    50 ps       355.3 to 368.1    247.4 to 256.9    185.8 to 193.8
=========  ==========  ================  ================  ================

The falling paths come later, because the RVT buffers of the trees fall
slower than they rise: at SS and 50 ps ``clk`` falls at 355.8 ps to 405.7 ps
and ``reg_clk`` at 380.9 ps to 392.6 ps. They matter only for the pulse-width
checks, which the models carry.

The project's clock check (``make check-clocks``) judges the same layout in
OpenROAD at 10, 30 and 50 ps and finds ``clk`` at 319.7 ps to 370.0 ps and
``reg_clk`` at 348.5 ps to 368.0 ps. With the SDC's BUFx8 driving cell and
midpoints of derated early and late arrival it gives a skew of 25.9 ps at SS
and 18.5 ps at FF for ``clk`` and 3.5 ps and 3.2 ps for ``reg_clk``, and
the port registers lie within 10.3 ps of the mean arrival.

==============
Port budgets
==============

The budgets below count from the mean clock arrival at the registers of the
macro. The external share is the part of the period that the core may use
outside the macro, for an input from its launching register to the pin and for
an output from the pin to its capturing register, setup included. ``rst_n``
has a lead instead, the time by which a fall must precede the ``clk`` edge
that is to see ``issue_ready`` low, with the output budget included
(Interface, section Resets).

=====================================  =========  =========  ==============
Ports                                  Direction  Clock      External share
=====================================  =========  =========  ==============
``issue_*`` except ``issue_ready``     in         clk        383 ps
``kill``                               in         clk        468 ps
``issue_ready``, ``result_*``          out        clk        426 ps
``reg_*``                              in and     reg_clk    4 ns
                                       out
All ports in scan shift                in and     10 ns      4 ns
                                       out        clock
``rst_n`` to ``issue_ready``           in         clk        lead 1,000 ps
=====================================  =========  =========  ==============

Every port path meets its budget in whole sign-off run 18 of release 1.7,
and the worst setup slack of mode func (+18.7 ps at SS) lies inside the
macro. At FF the models' hold tables give the issue inputs up to 150.6 ps
at the pin (``issue_operand_a[50]``), against an insertion delay of about
180 ps, because 994 hold buffers sit behind the input ports to meet a
minimum input delay of 0 ps (``make report-cells``).

Each issue and ``kill`` input goes straight into a register at the west edge,
and each result output comes straight from a register at its edge.
``issue_ready`` comes from its register through the gate of the core's reset
span. ``rst_n`` enters on the south edge, and an edge sees ``issue_ready``
low when the pin falls at least 1,000 ps before it, the output budget above
included. A fall that a core register launches at edge k and that reaches
the pin within 702 ps is therefore seen at edge k + 2, and an operation
transferred at edge k + 1 is dropped (Interface, section Resets).
``reg_ack`` and ``reg_rdata`` come from registers of ``reg_clk`` alone, so
``reg_rst_n`` needs no lead and either reset pin may fall at any phase of
``reg_clk``. In functional use ``scan_en``, ``test_mode`` and ``scan_in``
must be tied to 0.

=============
Scan chains
=============

The macro has twelve scan chains. Chains 0 to 10 hold the 6,988 scan flops
of ``clk`` (635 or 636 each) and chain 11 the 73 of ``reg_clk``. Each chain
runs from ``scan_in[n]`` to ``scan_out[n]`` through the flops of a few
neighbouring clock leaves, so that a shift crosses between leaves rarely.
The flops pass their data on inverted, so a chain of odd length inverts
from input to output. The order is delivered in ``dfdiv_scan_chains.txt``,
in which each chain starts with a line such as ``chain 3 flops 636
non-inverting``, followed by its scan input, its flops in shift order and
its scan output. Every clock gate passes the clock while ``scan_en`` is
high.

===========================
Reset and enable sequence
===========================

After power-up the tables hold no valid data, and ENABLE is 0. Firmware brings
the unit into use in the steps below.

#. Run both clocks and hold ``rst_n`` and ``reg_rst_n`` low for at least four
   edges of the clock of each domain. The synchronous resets take effect
   within that time. Until then ``reg_ack`` and ``reg_rdata`` may show any
   value, and the requester ignores them.
#. Release both resets. A register request can be made at once, and it is
   served when both domains have left reset.
#. Load both seed tables through the register port (section 6).
#. Read some words back and compare them with the image.
#. Write 1 to CONTROL.ENABLE. ``issue_ready`` then rises and operations can
   be issued.

A reset of the core domain alone clears ENABLE and PARITY_ERRORS, drops the
operation in flight and keeps the tables. Firmware then repeats step 5 only. A
reset of the register domain alone does not disturb the core, and nothing
needs to be repeated. Both ports keep their reset outcomes for any order of
the two resets, any ``reg_clk`` period of 10 ns or longer and any pulse of at
least 0.5 ns, even one that no clock edge samples low (Interface, section
Resets).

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

=======================
Parity errors and kill
=======================

Each seed read checks the parity of its word. An operation that meets a
parity error returns the parity-error result with ``result_table_error`` high,
and PARITY_ERRORS counts the error (Interface, section Parity). Firmware
should then reload the tables and clear PARITY_ERRORS.

``kill`` drops the operation in flight when it is sampled at least one edge
before the edge at which ``result_valid`` would rise, and ``issue_ready`` is
high again by cycle k + 3, where k is the edge at which the kill was sampled
(Interface, section Kill). A kill sampled later,
or while the unit is idle, has no effect.

===================
Measured figures
===================

The figures below were measured on the final layout of releases 1.6 and
1.7 (layout run 31) in whole sign-off run 18 of release 1.7
(``runs/release17.rst``) and, for the
clocks and the reset paths, by the project's checks, unless the row names
another source.

============================================  ====================  ======================
Figure                                        Target                Measured
============================================  ====================  ======================
Die outline                                   15,625 um2 at most    100.98 um x 151.47 um
                                                                    (15,295 um2)
Synthesized standard cells                    130,000 at most       62,644
Utilization entering placement                63 %                  63.07 %
                                                                    (``make check-floorplan``)
``clk`` insertion, SS, slew 10 to 50 ps       300 ps to 380 ps      319.7 ps to 370.0 ps
``clk`` skew, slow and fast corners           60 ps at most         25.9 ps and 18.5 ps
``reg_clk`` insertion, SS, slew 10 to 50 ps   300 ps to 380 ps      348.5 ps to 368.0 ps
``reg_clk`` skew, slow and fast corners       60 ps at most         3.5 ps and 3.2 ps
Port registers from the mean arrival          30 ps at most         10.3 ps (``clk``, slow)
Setup slack, mode func, slow corner           +10 ps or more        +18.7 ps
Hold slack, every mode and corner             0 ps or more          +12.8 ps (FF)
Static IR drop                                2 % per rail          1.28 % worst rail
Power, workload run at TT                     reported              29.28 mW (estimate),
                                                                    9.69 mW standard cells
Decimal128 divide latency                     90 cycles at most     70 cycles
Square-root latency, decimal128               reported              99 cycles
Liberty arcs against routed flat timing       10 ps at most         1.41 ps worst (FF)
                                                                    (``make check-arcs``)
Matched pin pairs                             one track at most     128 of 128, 0.000 um
                                                                    (``make check-pins``)
``rst_n`` to ``issue_ready``, SS              548 ps at most        463.5 ps
                                              (lead less budget)    (``make check-resets``)
Reset pins to ``reg_ack``, ``reg_rdata``      no path in mode func  no path
                                                                    (``make check-resets``)
============================================  ====================  ======================

The power and the IR drop rest on the typical-only SRAM model (with 1.5 mW
added for each SRAM in the drop), as do the paths through the SRAMs, and are
estimates.

==================================
Not signed off or not checked
==================================

- The DRC deck ran on three draws of 36 of the die's 176 windows, and ASAP7
  has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
  pins.
- The SRAMs have a typical view only, so their paths, power and drop are
  estimates.
- The LEF abstract carries no antenna values, and its clock pins are marked
  ``USE SIGNAL``.
- The Liberty models hold the functional mode only. The scan shift mode has
  no model.
- Some of the tree builder's own BUFx12 drive less than the first load point
  of their delay tables (81 of layout run 31's 454 clock buffers, the least at
  8 % of it), so their delays are extrapolated by the timer and in the
  models alike (``make report-clock-loads``).
- The falling clock tree paths lie up to 405.7 ps at SS. No register or SRAM
  captures on the falling edge (section 3).
- Scan capture is not simulated. Gate-level runs are at zero delay.
- The sign-off command's timer leaves the arcs of asynchronous clears and
  sets unused and times ``rst_n`` to ``issue_ready`` through the gate of the
  test-mode bypass; the project's reset-path check stands in for the path
  through the clear.
