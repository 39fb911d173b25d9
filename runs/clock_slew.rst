.. ===========================================================================
.. clock_slew.rst
.. Clock insertion over the clock slew range
.. ===========================================================================

=========================================
Clock insertion over the clock slew range
=========================================

1 Result
========

Release 1.0 met the 300 ps to 380 ps insertion window only for the sharp edge
of the SDC's BUFx8 driving cell. Its SS model put the latest ``clk`` register
at 386.9 ps for a clock slew of 40 ps at the pin. The trees were rebuilt from
the clock tree stage on, with the RTL and the placement unchanged, and now
hold the window with its 5 ps guard band over the whole slew range of 10 ps to
50 ps. The table below gives the arrivals that ``make check-clocks`` reads at
SS with the clock ports driven at each slew, without derates, the earliest
sink at its early and the latest at its late arrival, as the timing model
gives them. Release 1.0 is the final layout of ``e3a549c``, and the new one
that of ``0bb4b5a``.

=========  ==========  ==================  ==================
Clock      Pin slew    Release 1.0, ps     New layout, ps
=========  ==========  ==================  ==================
clk        10 ps       322.0 to 375.4      327.1 to 355.1
clk        30 ps       329.5 to 382.9      331.1 to 359.1
clk        50 ps       336.8 to 390.2      333.8 to 361.8
reg_clk    10 ps       302.0 to 311.7      335.8 to 350.1
reg_clk    30 ps       309.5 to 319.2      339.8 to 354.1
reg_clk    50 ps       316.8 to 326.6      342.5 to 356.8
=========  ==========  ==================  ==================

The first part of the check, with the SDC's driving cells and the midpoint
of derated early and late arrival, gives the figures below.

==================================  ===========  ===========
Figure                              Release 1.0  New layout
==================================  ===========  ===========
clk insertion at SS, ps             332.2-370.0  336.3-349.0
clk skew at SS and FF, ps           37.8, 25.5   12.7, 10.7
reg_clk insertion at SS, ps         307.3-310.8  342.8-346.9
reg_clk skew at SS and FF, ps       3.5, 2.0     4.2, 4.0
Port registers from the mean, ps    10.9         6.7
==================================  ===========  ===========

2 Trace of the 17 ps
====================

The latest ``clk`` register of release 1.0 was
``u_seed.data_select[11]$_DFF_P_``. The clock check gave it 370.0 ps and the
model 386.9 ps. Both its clock paths were reported in OpenROAD at SS on the
routed layout and its SPEF, without derates, once with the SDC's BUFx8
driving cell and once with a 40 ps transition on the port instead, by
``make report-clock-trace TRACE_PIN='u_seed.data_select[11]*/CLK'`` without
and with ``TRACE_SLEW=40``. Their first lines read::

  Clock ports driven by the SDC's driving cell, no derate
  (clk ^) r 360.72:378.40 f ---:---
       1    1.7   13.9    2.0    2.0 ^ clk (in)
       1    3.9   15.6   31.2   33.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_R)

  Clock ports driven at 40 ps, no driving cell, no derate
  (clk ^) r 369.58:386.81 f ---:---
       1    1.7   40.0    0.2    0.2 ^ clk (in)
       1    3.9   15.9   41.3   41.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_R)

The table below gives the late arrivals at the points of the path, in ps.

===========================================  ===========  ===========  ======
Point                                        BUFx8 cell   40 ps slew   Change
===========================================  ===========  ===========  ======
``clk`` port (slew 13.9 and 40.0 ps)         2.0          0.2          -1.8
``clkbuf_0_clk/Y``, root BUFx12              33.2         41.5         +8.3
``clk_trunk_25649/Y``, end of the trunk      146.2        154.6        +8.4
``clkbuf_1_0__f``, first level               206.8        215.2        +8.4
``clkbuf_4_1__f``, 18 loads, 49.3 fF         299.9        308.3        +8.4
``clkbuf_leaf_13``                           377.7        386.1        +8.4
Flop clock pin                               378.4        386.8        +8.4
===========================================  ===========  ===========  ======

The root buffer takes all of the slew. Its delay rises from 31.2 ps to 41.3 ps
between the 13.9 ps slew of the BUFx8 cell and 40 ps, and the driving cell's
own 2.0 ps drop out. The pin-to-root wire adds 0.2 ps at most (the root
stands 4.5 um from the pin, 1.7 fF on the port net), and from the root's
output on the two paths are equal, so the clock gates and the first level
take nothing. That accounts for 8.4 ps. The other 8.5 ps lie between the two
ways of reading the pin. The clock check takes the midpoint of the derated
early and late arrival (360.7 ps times 0.95 and 378.4 ps times 1.05, or
342.7 ps and 397.3 ps, mean 370.0 ps), the model the late arrival without
derate (378.4 ps with the driving cell). Early and late
differ by 17.7 ps at this pin even without derates, because the cell
libraries give each pin a capacitance range (``rise_capacitance_range``), and
the early arrival takes its lower end at every stage.

3 Trace of 333.3 ps
===================

The model's earliest ``clk`` arrival of 333.3 ps at a 40 ps slew is the early
arrival of the earliest register, ``operand_b_reg[35]$_DFF_P_``, and the
347.6 ps named before as the earliest register is the late arrival of the
same pin. OpenROAD gives it 333.41:347.61 at that slew without derates. Its
path runs from the trunk through ``clkbuf_1_0__f`` and ``clkbuf_leaf_6`` into
the issue register gate ``u_issue_gate.u_icg`` (ICGx8DC, 293.2 ps late) and on
through ``clkbuf_leaf_4__007325_`` (27 loads). The gated branches came about
10 ps before the free ones. No register or SRAM pin lies below it, and the
clock gates' own pins (188.6 ps to 317.5 ps at 10 ps) lie ahead of their
registers, so the model does not count them.

4 Cause of the late tail
========================

Release 1.0 hung each SRAM gate on the tree net within 20 um that brought its
SRAM nearest the mean arrival. Ten of the twelve gates went onto the same
level-4 net, ``clknet_4_1__f_clk_trunk_05648``, which then carried eight leaf
buffers and ten gates along 62 um of the SRAM row: 49.3 fF, with a slew of
78.6 ps at its leaves. The 250 flops under it arrived at 379 ps to 387 ps at a
40 ps slew, and the ten SRAMs at 371 ps to 383 ps, while every other flop lay
at or below 364.3 ps. The model's latest arrival came from that net.

5 Tree changes
==============

Three changes were made at their causes, and a fourth after a review of the
changed plan.

- Root. The builder's buffer next to each clock pin is now an SLVT cell. At
  SS its delay changes by about 6 ps from a 10 ps to a 50 ps input slew,
  against 14.5 ps for the RVT BUFx12 before. On the final layout ``clk``
  moves by 6.7 ps over the range, against 14.8 ps in release 1.0.
- SRAM branches. Each half of the SRAM row has a spine buffer (BUFx12) at the
  centre of its six gates. A feed buffer stands next to the driver of a tree
  net and drives the spine, so the tree carries one pin for six SRAMs. The
  tree net and the feed cell (one of seven buffers) are those that bring the
  half's SRAMs nearest the mean arrival of the registers at SS and FF, among
  the nets of the free tree whose arrival puts them within 25 ps. The west
  half is fed by a BUFx10 from ``clknet_2_3_0`` (1.4 ps from the mean after
  the tree), the east half by a BUFx16f from ``clknet_leaf_3`` (6.9 ps).
- Latency. With the faster root the tree came early, so the ``clk`` trunk
  got a fourth stage.
- Table range. The review of the changed plan (finding R3-2 of the design
  review) found that the BUFx24 stages of tree E drove 3.7 fF to 4.5 fF,
  under the 23.04 fF at which their delay tables start, so the timer
  extrapolated their delay. The ``clk`` trunk is now BUFx3, BUFx3, BUFx5 and
  a BUFx24 that drives the tree, both roots are SLVT BUFx3, and ``reg_clk``
  has four BUFx2 stages 13 um apart. ``make report-clock-loads`` finds every
  trunk stage and the ``clk`` root within its table on the final layout
  (section 7).

Each tree was judged after the clock tree stage, on placement estimates, at
the two ends of the slew range. The table below gives the earliest early and
latest late arrival of ``clk`` at SS, in ps. On release 1.0 the estimates lay
about 3 ps above the routed figures for ``clk`` and 6 ps to 8 ps above them
for ``reg_clk``. Trees C, D and F were built at four threads, the others at
eight.

=====  ===============================================  ========  ========  =================================
Tree   Change against the one before                    10 ps     50 ps     Outcome
=====  ===============================================  ========  ========  =================================
1.0    release 1.0                                      325.2     392.7     late tail of the SRAM net
A      BUFx24 SLVT root, SRAM spines with BUFx12        314.5     363.3     east SRAMs 20.6 ps from the mean
       feeds, reg_clk five stages
B      feed cell chosen of seven, clk trunk 3 x BUFx24  304.6     336.9     SRAMs within 6.9 ps; 20 ps early
C      B with a clk trunk of 4 x BUFx24                 335.0     367.6     8 ps late
D      B with a clk trunk of 3 x BUFx8                  344.2     385.8     the builder's tree changed,
                                                                            skew 33 ps
E      C with a BUFx12f SLVT root                       327.9     358.1     routed and signed off in part
F      E with trunks and roots within their tables      330.6     362.5     taken
=====  ===============================================  ========  ========  =================================

Tree E was routed at commit ``efeb6fb`` and gave 321.6 ps to 359.6 ps for
``clk`` and 317.9 ps to 333.9 ps for ``reg_clk`` over the range. Whole
sign-off run 6 on it passed its first 17 checks, parasitics, slack and
electrical among them, and was stopped for tree F. An earlier build of tree
E had failed the parasitics check on two nets that shared their names with
the feed buffers, and the feed nets were renamed. Tree F was routed once in a
trial build, with the ``reg_clk`` stages 6 um apart, and then in the main
build, where routing gave the figures of section 1.

6 Clock check over the slew range
=================================

``make check-clocks`` now takes the driving cells off ``clk`` and
``reg_clk``, sets each slew of the range's two ends and its middle on them in
turn, confirms the slew at the ports, and judges every flop and SRAM clock
pin at SS against 305 ps to 375 ps. On the final layout of release 1.0 it
failed, as below.

::

  clk             10   10.000   7005     322.0     375.4     53.4  insertion outside 305 to 375
  reg_clk         10   10.000     78     302.0     311.7      9.7  insertion outside 305 to 375
  clk             30   30.000   7005     329.5     382.9     53.4  insertion outside 305 to 375
  clk             50   50.000   7005     336.8     390.2     53.4  insertion outside 305 to 375
  CLOCK CHECK FAILED

On the new layout it passes at 10, 30 and 50 ps (section 1). A slew that the
ports do not take, or a slew list that holds no time, also fails the check.

7 Sign-off of the new layout
============================

Whole run 7 (``signoff run signoff/dfdiv.toml -j 8 --record``) on the final
layout of ``0bb4b5a`` gave SIGNOFF PASS, with 28 checks passed and 6 not
applicable, and wrote its figures to ``signoff.csv``. Its verdict list is in
``signoff_run7.txt``, and its last lines read::

  PASS  clocks       16 of 16 items passed, 2550 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_div128_cycles=70 ... synth_cells=65318 die_area_um2=15624 core_area_um2=15078
           cell_area_um2=9419.6 wire_length_um=4.084e+05 power_mw=32.363 period_ns=0.851
           setup_slack_ns=0.019246 hold_slack_ns=0.010266 ...
  SIGNOFF PASS dfdiv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives the worst slack in ps by mode and corner, against whole
run 5 of release 1.0. TNS is 0 everywhere.

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, 1.0   Setup, new   Hold, 1.0    Hold, new
======  ======  ===========  ===========  ===========  ===========
func    SS      +26.8        +19.2        +28.9        +29.3
func    TT      +197.3       +207.3       +17.5        +18.0
func    FF      +236.4       +246.7       +10.9        +10.3
shift   SS      +5448.3      +5278.1      +28.9        +29.3
shift   TT      +5627.0      +5510.5      +17.5        +18.0
shift   FF      +5723.6      +5643.6      +10.9        +10.3
======  ======  ===========  ===========  ===========  ===========

The other figures moved as below. Hold buffers are classed by ``make
report-cells`` by the pin at the end of their chain, and cells count the
final layout without taps, end caps, fill and decap.

===================================  ===============  ===============
Figure                               Release 1.0      New layout
===================================  ===============  ===============
Hold buffers, total                  2,622            2,628
Hold buffers on scan links           1,635            1,663
Hold buffers behind input ports      820              801
Hold buffers, other                  167              164
Clock tree cells                     315              328
Cells, final                         72,652           72,226
Cell area (sign-off), um2            9,484.7          9,419.6
Utilization, final                   68.3 %           67.9 %
Wire length, um                      412,439          408,399
Power at TT, workload run (est.)     32.26 mW         32.36 mW
Static IR drop, VDD and VSS          1.26 %, 1.00 %   1.27 %, 1.00 %
Port registers from the mean (SS)    9.1 ps           5.3 ps
Worst slew at SS                     267.4 ps         277.4 ps
===================================  ===============  ===============

Setup at SS lost 7.6 ps. The worst path now runs from ``format_reg``, whose
clock passes the issue register gate, to
``u_unpack.s1_base_reference[14]`` on a free branch. With the derates the
launch clock arrives at 362.8 ps and the capture clock at 311.7 ps, and the
two part after the trunk's last stage, so only 20.7 ps return as
reconvergence pessimism. Nothing that release 1.0 closed was given up: every
check of run 5 passed again, and the project's own checks below passed on the
same layout.

=========================  ====================================================
Check                      Result
=========================  ====================================================
``check-clocks``           CLOCK CHECK PASSED (section 1)
``check-insertion``        INSERTION CHECK PASSED; SS rising ``clk`` 327.1 to
                           361.8 ps, ``reg_clk`` 335.9 to 356.8 ps
``check-arcs``             ARC CHECK PASSED; worst -1.49 ps at SS, -1.51 ps at
                           TT, -1.54 ps at FF, 2,144 arcs a corner
``check-pins``             PIN CHECK PASSED; worst pair offset 0.000 um
``report-clock-loads``     26 of 328 clock buffers under their table, none of
                           them a trunk stage or root
``scan-sim``, ``xcheck``   SCAN PASS (12 chains) and XCHECK PASS on the final
                           netlist (``SIM_DB`` set to the final database)
=========================  ====================================================

8 Not checked
=============

The arrivals at slews other than 10, 30 and 50 ps (in the clock check) and 10,
40 and 50 ps (in the models) were not read. Tree E's whole sign-off was
stopped before its last eleven checks. The tree builder's own buffers that
drive under their tables' first point were not resized. The falling clock
paths are reported, not judged. The fresh-clone sign-off of this layout is
recorded in ``release.rst``.
