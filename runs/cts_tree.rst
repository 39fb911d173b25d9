.. ===========================================================================
.. cts_tree.rst
.. Clock trees of the placed design
.. ===========================================================================

================================
Clock trees of the placed design
================================

1 Result
========

The clock trees were built on the placed design at ``DIGITS_PER_PASS`` = 16
by ``flow/cts_tree.tcl``. ``clk`` has 7,005 sinks (6,993 flops and 12 SRAMs)
and ``reg_clk`` has 77. The table below gives the arrivals that
``scripts/clock_check.tcl`` measured after the tree, with placement estimates.
Times are midway between early and late arrival, in ps.

========  ======  =======  =======  =======  =====  ============
Clock     Corner  Min      Mean     Max      Skew   Port spread
========  ======  =======  =======  =======  =====  ============
clk       slow    350.0    356.6    379.6    29.7   4.8
clk       fast    185.7    192.5    210.0    24.3   5.6
reg_clk   slow    322.6    324.2    325.3    2.7    1.6
reg_clk   fast    178.4    181.6    182.9    4.5    3.2
========  ======  =======  =======  =======  =====  ============

2 Trees built net by net
========================

The first tree listed the net behind the trunk and every gated net to the
tree builder. Each net then got a tree of its own, balanced only within
itself, so the flops behind a clock gate came one gate and one tree later than
the free flops. The timer put the earliest register clock pin at 120.2 ps and
the latest at 504.3 ps, 384.2 ps apart, derates included.

Repair then inserted 8,311 hold buffers. The trees are now built by one call
from the clock pins. The trunk buffers are dont_touch, so the builder keeps
them and only adds a buffer at each pin, and it balances the gated branches
against the free flops.

3 SRAM clocks
=============

With one call the tree builder gave the flops a skew of 24 ps, but the SRAMs
came 200 ps after them, because each SRAM gate was an ``ICGx1`` driving
27 fF. The tree builder warned that twelve clock nets might not reach the
rails within a pulse, the worst with slews of 268 and 187 ps.

The SRAM gates are now sized to ``ICGx4_ASAP7_75t_SL``, which brings the
slew to about 80 ps. The gate still adds 60 to 70 ps, so the gates were next
moved one or two levels up the tree. That loaded the upper nets with the long
wires to the SRAM row, and the registers under them came late: ``result_valid``,
``issue_ready_reg`` and the core reset synchronizer lay 41 ps from the mean.

``flow/cts_hang.tcl`` replaces the fixed levels. It moves each SRAM gate, and
each register on a port path that lies over 10 ps from the mean, to the tree
net within 20 um whose arrival brings it nearest the mean at both corners. The
table below compares the three runs at the slow corner.

==============================  =============  ==========  ===========
Figure (ps)                     One call,      Two levels  Moved by
                                ``ICGx1``      up          timing
==============================  =============  ==========  ===========
Mean arrival                    293.4          384.8       356.6
Latest sink over the mean       203.8          41.7        23.0
Skew                            215.5          73.6        29.7
Farthest port register          10.2           41.3        4.8
==============================  =============  ==========  ===========

The mean differs between the runs because the trunk had two, four and three
stages.

The equivalence check later found that the first version of that script had
hung six SRAM gates on nets behind the multiplier's clock gates, which gated
the SRAM clocks with the multiplier's enables. It named the SRAM clock pins as
the points that differ, with the multiplier's gate ``u_mul.u_gate_m1.u_icg``
among the suspects.

A pin now moves only between nets that come from the same source, past the
buffers of the trunk and the tree.

4 Insertion delay
=================

The insertion delay is set by the stages of each trunk. Two ``clk`` stages
gave a mean of 288 ps at the slow corner, below the 300 ps floor, and four gave
385 ps. Three give 357 ps after the tree and 336 ps once routed and extracted.
``reg_clk`` has a small tree, so a chain of buffers by its pin brings it into
the same window. Five stages gave 368 ps once routed, close to the 380 ps
ceiling, so it now has four.

5 Not checked
=============

The arrivals above are placement estimates. The routed figures are in
``layout_first.rst``. Clock-pin slew at the typical corner is left to the
sign-off clock check.
