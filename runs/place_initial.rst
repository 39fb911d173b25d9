.. ===========================================================================
.. place_initial.rst
.. First placements of the full design
.. ===========================================================================

===================================
First placements of the full design
===================================

1 Result
========

The full design at ``DIGITS_PER_PASS`` = 12 was taken through the
floorplan and timing-driven placement with ``make place``. The table below
gives the figures of the last run. Timing is at the slow corner in the
functional mode, with ideal clocks and placement parasitics.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells               55,727 (7,016 registers, 12 SRAMs)
Placed cells                    58,913, with 2,419 taps besides
Scan flops                      7,003 in 12 chains (11 of 630 or 631, 1 of 70)
Die                             96.120 x 144.180 um
Core                            93.960 x 142.020 um
Utilization entering placement  63.31%
Utilization after placement     64.92%
SLVT share                      18.9% synthesized, 6.4% placed
Setup WNS, TNS                  -20.17 ps, -268.99 ps
Hold worst slack (fast corner)  +4.87 ps
==============================  ==========================================

The worst setup paths lie in the multiplier. The worst runs from the
carry-save accumulator (``u_mul.acc_sum[26]``) through the carry-propagate
adder to ``u_mul.product[239]``, with three more product bits within 5 ps of
it. The next kind runs from a tree stage register
(``u_mul.g_link[3].g_row[2].g_stage.stored[134]``) through the second half
of the carry-save tree to ``u_mul.tree_carry[137]``, at -18.19 ps. The
placement run before it, on an earlier revision of the RTL, ended at
+3.93 ps, so the misses are of the order that one RTL revision moves.

On the placed DEF the sign-off command's early run (constraints, exceptions
and taps in both modes) ends in PARTIAL with nothing failed, and its
placement, grid and macro checks pass. ``scripts/check_floorplan.py`` passes
all of its checks.

2 Faults found and fixed
========================

The first run placed cells that the flow bars. The floorplan step resizes
cells before any later step applies ``DONT_USE_CELLS``, and it put in
``*xp*`` inverters, NAND2 and NOR2 cells. The barred list is now applied by
``flow/outline.tcl`` at the start of that step.

The scan ports had no buffers, because the flow buffers the ports before
global placement and the chains are stitched after it. ``scan_in[10]``
drove the SI pin of a flop straight from the pin, and hold at the fast
corner failed there::

  Startpoint: scan_in[10] (input port clocked by clk)
  Endpoint: u_mul.tree_carry[199]$_DFF_P_
                                   -8.05   slack (VIOLATED)

``flow/scan_stitch.tcl`` now puts a buffer by each scan pin. Those buffers
come after the power grid, and the sign-off grid check then found their 48
supply pins on no net, so the script ends with ``global_connect``. The table
below compares the first run with the next one, which had both fixes and a
newer revision of the RTL.

==================================  ===============  ===============
Figure                              First run        Next run
==================================  ===============  ===============
Barred ``*xp*`` cells placed        3,690 or more    0
Scan ports without a buffer         24               0
Worst hold slack (fast corner)      -8.05 ps         +2.83 ps
==================================  ===============  ===============

3 Not checked
=============

Clock tree synthesis, routing and extraction were not run, so the slack
above carries no clock skew and no routed wire. The power grid's vias were
not checked against the DRC deck, and its static drop was not computed.
