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
15 %, gates for 8 bits up, port and bank    63,560  8,852.6  31 ps   -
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
