.. ===========================================================================
.. synth_widths.rst
.. First synthesis at each array width
.. ===========================================================================

=============================
Synthesis by array width
=============================

1 Result
========

The full design was synthesized at the slow corner, with the functional
constraints, at five values of ``DIGITS_PER_PASS``. The table below gives
the cells (the twelve SRAMs included), registers, cell area, SLVT share and
the slack that synthesis foretells for layout.

======  ======  =========  ==========  =====  =====  =====  =============
Width   Cells   Registers  Area (um2)  LVT    RVT    SLVT   Slack (ps)
======  ======  =========  ==========  =====  =====  =====  =============
8       46,850  6,517      6,789       17.4%  69.2%  13.4%  0
10      51,970  6,747      7,381       23.3%  60.8%  15.9%  +1
12      55,727  7,016      7,868       25.5%  55.6%  18.9%  -2
14      61,130  6,938      8,453       26.2%  47.5%  26.2%  0
16      65,153  7,028      8,920       25.4%  46.3%  28.3%  -3
======  ======  =========  ==========  =====  =====  =====  =============

Every width stays under the SLVT limit of 32% of cells and under the plan's
ceiling of about 100,000 synthesized cells. No width reaches the 80,000
cells that the plan estimated. By the sizing rule the nearest is 16, at
65,153 cells. Each added pair of digits costs about 4,600 cells, almost all
of them in the multiplier's tree.

2 How it was run
================

Each width was built from the same RTL in a folder of its own::

  make widths BUILD=build/flow

The shares come from ``scripts/vt_share.py`` on each netlist, and the cells,
registers, area and slack from the synthesis log. At widths 10 to 16 the
latest path runs from the core reset synchronizer's last stage to
``issue_ready``, through the gate that holds the port low in reset. At
width 8 it lies in the multiplier's tree.

3 Not checked
=============

The cycle counts that each width gives were not measured here. Width 12 is
the only one that was carried on to placement.
