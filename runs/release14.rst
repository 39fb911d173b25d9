.. ===========================================================================
.. release14.rst
.. Release 1.4: roll-up and power recovery
.. ===========================================================================

=======================================
Release 1.4: roll-up and power recovery
=======================================

Release 1.4 builds release 1.3's function from the sources themselves and
lays the macro out again behind release 1.3's abstract, at lower power. This
record gives the roll-up of the two patches, the power breakdown of release
1.3, the levers and their runs, and the sign-off of the new layout.

1 Roll-up
=========

Releases 1.2 and 1.3 were ECOs on release 1.1's layout, so their function
lived in two patches applied to a copy of the frozen sources. Both patches
were applied to the sources in order (``eco/regport.patch``, then
``eco/short_reset.patch``), and the result was compared with the patched
copy that the release 1.3 build makes from commit c1cb945:

::

  git archive c1cb945 rtl tb tests design.json eco | tar -x -C /tmp/p13
  (cd /tmp/p13 && patch -p1 < eco/regport.patch && patch -p1 < eco/short_reset.patch)
  patch -p1 < eco/regport.patch && patch -p1 < eco/short_reset.patch
  diff -r /tmp/p13/rtl rtl && diff -r /tmp/p13/tb tb && diff -r /tmp/p13/tests tests \
    && cmp /tmp/p13/design.json design.json && echo SAME

The comparison printed ``SAME``, and the same held against the patched copy
in the release 1.3 build folder (``build/patch2/src``). Eight files changed:
``design.json``, four RTL files (``dfdiv.sv``, ``dfdiv_regbank.sv``,
``dfdiv_regport.sv``, ``dfdiv_reset_sync.sv``), the testbench, the mutant
prover and the register harness. The roll-up commit is the new RTL freeze,
for the reason that both patches were read and signed off as releases 1.2
and 1.3. ``signoff lock`` passed on it (15 locked files, no pending row).

2 Power breakdown of release 1.3
================================

``make report-power`` (``flow/power.mk``, ``scripts/power_breakdown.tcl``
and ``scripts/power_breakdown.py``) reads a final layout with the TT
parasitics, the workload activity and the SRAM view that a sign-off run
wrote, and times power in one session a corner. Register and SRAM clock-pin
power comes from a second TT pass in which only the clock nets switch. The
classes take the instance-name rules of ``scripts/cell_classes.py``; logic
is given the unit of the registers, gates, SRAMs or outputs that it drives.
The command for release 1.3, on whole run 10's files, was:

::

  make report-power POWER_SIGNOFF=build/signoff/dfdiv-eco2 \
    POWER_DB=build/patch2/final/6_final.odb POWER_REPORT=runs/power_release13.txt

``runs/power_release13.txt`` holds the full tables. The classes add up to
the sign-off figure of 32.389 mW exactly (difference +0.000 %), and the
check was seen to fail on a truncated instance table (-21.7 %) and on an
activity file scaled by 0.9 (-3.9 %). The summary:

====================================  ==========  =====
Class                                 Power, mW   Cells
====================================  ==========  =====
Tree buffers, trunks, spines, feeds   2.577       328
Clock gates                           0.070       23
Register clock pins                   4.670       -
Registers, rest                       0.912       7,079
Combinational logic                   3.697       57,194
Hold buffers                          0.054       2,626
Setup repair buffers and logic        0.812       4,648
Port buffers                          0.007       506
Standard cells                        12.799      -
SRAMs, Liberty part                   1.547       12
SRAMs, stated 1.5 mW each             18.000      -
Total                                 32.389      -
====================================  ==========  =====

Of the 2,626 hold buffers, 1,671 sit on scan links, 800 behind input ports
and 155 elsewhere. Standard-cell leakage is 0.214 mW at TT (SLVT 0.194),
1.391 mW at SS and 0.136 mW at FF. The multiplier array draws 3.52 of the
3.70 mW of logic.

The workload activity shows why the clock dominates: the register clock
pins draw 0.66 uW a register, the figure for a register clocked on every
cycle. 2,334 registers sit on the free clock, and 2,151 of them load through
an enable whose output toggles less than 0.05 times a cycle.

3 Plan and its review
=====================

The Specification, section Release 1.4 change, derives the levers and
targets from this breakdown (commit ``4835a0b``). A reading of the plan, of
the breakdown and of the lever scripts gave findings R7-1 to R7-11 in the
Design review, with the fix or reason for each and the run that covers it.
Two of them changed the plan: the power target was corrected to the sum of
the levers (11.4 mW, R7-7) and the setup target raised to +12 ps (R7-4).
Three changed scripts: the recovery leaves physical cells alone (R7-6) and
fails on a setup or hold loss (R7-4, R7-5), and the chain file gives each
chain's polarity (R7-9). R7-1 was settled before any layout: the
synthesized netlist with its inferred gates was proved equal to the RTL.

Two trial layouts (A and B below) ran while the plan was being written, to
judge the levers at placement and after routing. The targets were not moved
after them, except for the two corrections of the review.

4 Levers
========

4.1 Synthesis
-------------

Trial syntheses of the rolled-up sources set the threshold price and the
clock gates. The table gives the synthesis tool's own figures (cells, area
in um2 and the clock miss that it foretells for the layout) and the SLVT
share of the netlist from ``scripts/vt_share.py``.

==========================================  ======  =======  ======  =====
Setting                                     Cells   Area     Miss    SLVT
==========================================  ======  =======  ======  =====
Leakiest twin priced 4 % (release 1.3)      65,046  8,903.8  23 ps   27.3%
Priced 15 %                                 65,835  9,019.1  29 ps   11.1%
Priced 40 %                                 67,441  9,227.2  32 ps   2.8%
RVT and LVT only                            68,609  9,325.4  84 ps   0.0%
15 %, gates for 8 bits up, no exception     60,616  8,506.2  951 ps  -
15 %, gates for 8 bits up, port and bank    63,560  8,852.6  31 ps   11.8%
kept
15 %, gates for 16 bits up, port and bank   62,803  8,754.0  29 ps   9.8%
kept (release 1.4)
==========================================  ======  =======  ======  =====

With no exception, the gates on the register port's enables put paths from
``reg_rst_n`` 580 ps over the estimate, and the tool then relaxed the whole
clock (the 951 ps row). The register port and register bank therefore keep
their multiplexers (157 bits). At 16 bits and up, 140 gates take 2,151
bits, the same bits as 276 gates at 8 bits up. Synthesis ties each inferred
gate's test enable low; the scan swap after the floorplan joins all 140 to
``scan_en``, as the RTL's 23 gates are. ``make equiv-synth`` proved the
synthesized netlist with the gates equal to the RTL (exit 0).

4.2 Recovery stage
------------------

The timing repair's own power recovery was tried on trial A's routed
database, with a margin of 20 ps, 12 ps and none, and with a power price:
in each it changed no cell. ``flow/recover.tcl`` therefore swaps flavours
itself. It takes every SLVT cell outside the clock network, in order of
falling setup slack, in its LVT twin, and keeps the swap where the slack
through the cell (at its outputs, and at D for a register) stays at 20 ps
or more; then the LVT cells to RVT. The flavours share footprint and pin
shapes, so no route changes. Both corners are timed after each pass, and
hold is repaired if it fell below zero. Downsizing was not added, since it
moves pins and needs new routes.

4.3 Scan chains
---------------

``flow/scan_restitch.tcl`` stitches the chains again in the clock tree
stage, after the trees and before repair: flops are grouped by leaf clock
net, leaves are ordered in columns, and the path is cut into eleven chains
of equal length for ``clk`` and one for ``reg_clk``. Only SI pins and the
scan output buffers' inputs move. It writes the chain order that the views
hand off (``dfdiv_scan_chains.txt``), and ``make scan-sim`` takes the chain
lengths from that stage's log.

5 Trial layouts
===============

Four trial layouts led to the release layout. Each ran the whole flow at
eight threads from the stage that changed; their figures are the flow's own
after the stage named, and the sign-off command's where it was run with
``--only``.

====  ===============================  =======================================================
Run   Change                           Outcome
====  ===============================  =======================================================
A     leakage price 15 % only          SLVT 11.1 % at synthesis, 26.5 % after routing; the
                                       timing repair's power recovery changed no cell
B     clock gates, chains stitched     SLVT 23.4 % before recovery, 9.0 % after; sign-off
      after the trees, own recovery    (``--only power,slack,clocks,electrical``): setup
                                       +20.7 ps at SS, hold +12.5 ps at FF, power 29.287 mW,
                                       standard cells 9.697 mW; own clock check failed:
                                       ``reg_clk`` 378.1 to 383.0 ps at SS
C     first ``clk`` trunk stage SLVT,  clock check passed (``clk`` 328.2 to 348.7 ps,
      ``reg_clk`` trunk one stage      ``reg_clk`` 348.5 to 352.6 ps at SS); the abstract
      shorter                          check failed: die 100.98 x 151.47 um
D     outline fixed at release 1.3's   ``reg_clk`` tree at 304.9 to 311.9 ps at the tree
                                       stage against ``clk``'s 339.9 to 362.3 ps; stopped
                                       after routing
====  ===============================  =======================================================

The outline followed the netlist's area at 63 % (``flow/outline.tcl``). The
gates took the enable multiplexers out, the area fell, and trials B and C
came out on a die 1 % smaller in each direction. The abstract check caught
it on trial C (349 differences, the outline, 171 pins and both supplies);
``DIE_WIDTH`` now holds the outline. On that die the tree builder placed
``reg_clk`` 40 ps earlier than ``clk``. Over trials A to D its ``reg_clk``
tree came out between 305 and 401 ps at the tree stage with the same trunk,
as the register port's flops moved, so the tree stage now adds trunk stages
until ``reg_clk``'s mean meets ``clk``'s.

6 Release layout and sign-off
=============================

Layout run 21 is the release layout: synthesis to the final layout at
eight threads, with the outline held and ``reg_clk``'s trunk stages added
as needed (one stage, 292.5 to 338.5 ps at the tree stage against
``clk``'s mean of 331.8 ps). Recovery swapped 12,350 of 18,595 SLVT cells
to LVT and 11,766 of 33,636 LVT cells to RVT, taking SLVT from 27.3 % to
9.3 % of the cells, with setup at SS from +21.8 to +19.1 ps and hold at FF
from +11.4 to +13.3 ps in the flow's timer. The coupling stage found 31
nets ahead of asynchronous set and reset pins and flagged none. Global
routing left four edges over the adjusted capacity, all with free tracks,
and detailed routing ended with no violation.

Whole run 11 (``signoff run signoff/dfdiv.toml -j 8 --record``) on this
layout ended SIGNOFF PASS, 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record), with the three floor goals
passing. The last lines of its log:

::

  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dfdiv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares release 1.4 with release 1.3 (whole run 10).

====================================  ===============  ===============
Figure                                Release 1.3      Release 1.4
====================================  ===============  ===============
Power at TT, workload                 32.389 mW        29.113 mW
Standard-cell power                   12.799 mW        9.522 mW
Workload energy                       323.1 nJ         290.4 nJ
Worst setup, func SS                  +19.0 ps         +18.9 ps
Worst hold, FF                        +8.8 ps          +12.7 ps
Clock mean arrival at SS              341.8 ps         324.9 ps
(``clk``)
Clock skew, port skew                 13.4, 6.5 ps     18.1, 5.3 ps
Clock slew                            31.2 ps          31.1 ps
IR drop                               1.27 %           1.27 %
Synthesized cells                     65,034           62,791
Placed cells                          72,484           68,322
Standard-cell area                    9,451.4 um2      9,167.9 um2
Utilization                           68.1 %           66.2 %
Wire length                           422,946 um       400,372 um
Decimal128 divide                     70 cycles        70 cycles
Lines, branches covered               99.61, 99.28 %   99.61, 99.28 %
Mutants caught (all, control)         96.7, 90.0 %     96.7, 90.0 %
Bench time                            51 s             64 s
====================================  ===============  ===============

The breakdown of the new layout (``runs/power_release14.txt``, made by
``make report-power`` from whole run 11's files) adds up to the sign-off
figure exactly. By class, in mW:

====================================  ===========  ===========
Class                                 Release 1.3  Release 1.4
====================================  ===========  ===========
Tree buffers, trunks, spines, feeds   2.577        2.372
Clock gates                           0.070        0.272
Register clock pins                   4.670        1.859
Registers, rest                       0.912        0.900
Combinational logic                   3.697        3.387
Hold buffers                          0.054        0.013
Setup repair buffers and logic        0.812        0.712
Port buffers                          0.007        0.007
Standard cells                        12.799       9.522
Leakage at TT, SS, FF                 0.214,       0.095,
                                      1.391,       0.686,
                                      0.136        0.059
====================================  ===========  ===========

The floors and targets of the Specification, section Release 1.4 change:

=================================  ===========  ============  ===========  ======
Figure                             Release 1.3  Floor         Release 1.4  Target
=================================  ===========  ============  ===========  ======
Standard-cell power                12.799 mW    11.519 mW     9.522 mW     met
Register clock pins                4.670 mW     -             1.859 mW     met
Standard-cell leakage at SS        1.391 mW     -             0.686 mW     met
Hold buffers on scan links         1,671        835           161          met
Longest scan chain                 637 flops    637           636          met
SLVT share of final cells          31.5 %       25 %          9.3 %        met
Standard-cell area                 9,451.4 um2  < 9,451.4     9,167.9 um2  met
Setup-repair buffers               3,947        -             3,812        met
Worst setup at SS                  +19.0 ps     +10 ps        +18.9 ps     met
=================================  ===========  ============  ===========  ======

The gates draw 0.20 mW more than release 1.3's gates did, within the 0.2 to
0.4 mW that the plan allowed, and the register clock pins fell by 2.81 mW,
twice the 1.42 mW estimated. Over the workload window the register clock
pins see 2,728 transitions a cycle, against 6,928 in release 1.3 (-61 %,
against -60 % in power). The estimate took the average draw of a register,
0.66 uW, but that average includes the 4,745 registers that were already
behind the RTL's gates; a register on the free clock draws about 1.35 uW.

7 Unchecked and open
====================

- The recovery stage swaps threshold flavours only; downsizing was not
  added. It packs setup endpoints towards its margin: at SS, 1,772 of
  14,800 endpoints lie within 50 ps of zero, against 415 of 14,724 in
  release 1.3 (``scripts/slack_histogram.tcl`` on the sign-off run's SS
  parasitics; worst 18.9 and 17.7 ps, 1 and 2 endpoints within 20 ps, none
  within 10 ps).
- A register's flavour swap changes its leaf's load, which took worst setup
  from +21.8 to +19.1 ps during recovery, under the 20 ps that each swap
  keeps at its own cell. The stage's floor (the lesser of its start and the
  margin, less 1 ps) allowed it.
- Hold buffers behind input ports rose from 800 to 950, and setup-repair
  gates from 701 to 1,218; neither had a lever.
- The ``reg_clk`` trunk's added stage overshot: ``reg_clk``'s mean lies
  2.4 ps after ``clk``'s at sign-off, where the stage aimed at up to 10 ps
  before it.
- ``clk``'s earliest register lies 1.7 ps inside the built window at a
  10 ps pin slew (306.7 ps against 305 ps).
- The bench took 64 s in whole run 11, against 51 s in whole run 10, with
  the same eight runs; the two runs shared the machine with other jobs.

8 Fresh clone
=============

``make signoff`` in a fresh clone of the release commit ``2a8ee2d``, with
an empty build folder, took 84 minutes at eight threads and ended SIGNOFF
PASS, 29 checks passed (the record check found all 19 figures within 2 %
of whole run 11) and 5 not applicable. Its final DEF and synthesized
netlist are byte-identical to layout run 21's. ``.ci/run`` passed in full
in another fresh clone of that commit, with no home folder set, at six
threads, in 89 minutes: model and unit tests, the multiplier test, the
function checks, the mutant proofs, the reset-overlap runs and the flow
with its checks.
