.. ===========================================================================
.. eco_regport.rst
.. Functional ECO of the register-port handshake
.. ===========================================================================

==================================================
Functional ECO of the register-port handshake
==================================================

Release 1.2 carries the register-port patch (``eco/regport.patch``) into the
signed-off layout of release 1.1 without moving any of its cells. This record
gives the netlist patch, the layout ECO and its sign-off runs. The change
itself and its verification are in Mutants, coverage, scan shift and reset
checks, section 8. The patch was carried into the layout twice: first with a
level flush pair, whose whole run 8 ended SIGNOFF OPEN on the rerouted-net
goal (section 5), and then with the flush tag of the release.

1 Netlist patch
===============

``make patch-netlist`` compares the synthesized netlists of the frozen and the
patched RTL at every register input, clock-gate enable, macro input and
output port, 7,661 in all. Synthesis of the copy is not local: 6,122 of them
differ in structure, mostly in the multiplier and the unpack unit, which the
patch does not touch. A graph of both cones with simulation, sweeping and a
SAT proof decides them, and 155 register inputs change in function, all in
``u_regport`` and ``u_regbank``. Their new cones are written into the routed
netlist of release 1.1, and the gates that then drive nothing are removed.
The script now also counts the release nets that the patch removes or whose
loads it changes, which the goals of the Specification take. It took 8
minutes on one core.

=====================================  =====
Item                                   Count
=====================================  =====
Register inputs rewired                155
Cells made (608 gates, 9 flops)        617
Cells removed (444 gates, 1 flop)      445
Nets made                              617
Release nets removed                   445
Release nets whose loads change        564
=====================================  =====

2 Layout ECO
============

``make patch-final`` runs ``flow/eco_layout.tcl`` on a copy of release 1.1's
final database and then the release's own final stage. All fill is lifted
and recorded, the edits are applied, and each new cell is placed at the
centroid of the pins it joins. Every release cell is locked while the new
ones are legalized, and the script checks that none of them moved. New flops
take the nearest leaf of their own clock's tree whose arrival lies within
10 ps of the clock's mean, and each scan flop joins the chain of its nearest
flop of the same clock. Each register-port input that the new cones load
gets a BUFx2 of its own, 37 in all. Release cells are held with
``dont_touch`` while the new logic is repaired. Nets whose pins changed lose
their wires and are routed again, and the recorded fill is restored wherever
no new cell stands. The ECO stage took about 2 minutes at eight threads.

The table below gives the layout ECO's own figures.

============================================  ================
Figure                                        Value
============================================  ================
Cells added (patch, port buffers, repair)     663
Cells removed                                 445
Release cells moved or resized                0
Fill cells lifted for new cells, added        749, 1,356
Router violations, first pass and last        214, 0
Setup at SS before, estimated and after       +15.3, -89.6, +15.0 ps
Hold at SS and FF after, ECO's timer          +29.7, +11.3 ps
New flops' clock arrival at SS                345.4 to 357.0 ps
Chains 5 and 11                               637, 73 flops
============================================  ================

Repair sized 7 new cells and added 9 buffers for slew, and then sized 134 new
cells for setup. Before it, the unsized cones that drive
``u_regbank.hs_rdata`` missed setup by 89.6 ps. The new ``reg_clk`` flops sit
on leaves whose arrival was within 1 ps of the mean when they were chosen, and
land 12 ps to 13 ps above it once routed, still inside the insertion window of
305 ps to 375 ps. The design repair warned that coupling from switching
neighbours could flip five new nets ahead of set or reset pins, the worst
being ``eco_net_401`` (the message is quoted in the tools' README, section
Notes from runs). This was not analysed further here. The sign-off command's
electrical check passes, and it does not judge crosstalk. The release 1.3
record, section 5, lists every net ahead of a set or reset pin of this
layout and cures the flagged ones.

3 Changes against release 1.1
=============================

``make report-patch-changes`` compares the final DEFs of both releases. No
cell of release 1.1 moved or changed its master. The patch makes 663 nets
and removes 445. Of the release's nets, 571 carry pins that the patch
changed: the 564 that its cones load or leave, and seven clock leaf and scan
chain nets of the new flops. A further 77 were rerouted by the router without
being asked, because they lie beside the new wires, where its first pass left
214 violations and its later passes ripped up and rerouted nearby nets to
clear them. Two of them are clock leaf nets of ``clk`` whose sinks did not
change. The other 75 are signal nets. All 77 are listed below::

  _000139_ _000145_ _000524_ _000548_ _001444_ _001465_ _003129_ _003131_
  _005014_ _006198_ _006308_ _006549_ _006653_ _007046_ _008964_ _009090_
  _009831_ _009867_ _010039_ _010042_ _010053_ _011883_ _011893_ _011894_
  _011897_ _012487_ _013209_ _015044_ _018723_ _018976_ _019685_ _024626_
  _037990_ _040536_ _040696_ _047200_ _047343_ _047424_ _047435_ _047531_
  _051070_ _051474_ _059332_ _059337_ _064973_ _069540_ _069828_ _069935_
  clknet_leaf_27_clk_trunk_05648 clknet_leaf_45_clk_trunk_05648 net1022
  net1042 net1050 net1057 net1099 net1114 net1147 net1317 net1334 net1471
  net1472 net2704 net3083 net3210 net4007 net4091 net4692 net4699 net4922
  net5021 net5906 net771 net862 net958 result_data[87] result_table_error
  result_tag[3]

The frozen check counts the same 1,756 nets as ``nets_rerouted``, against the
goal of 2,030 that the Specification derived from the netlist patch before
the layout ECO ran.

4 Sign-off
==========

Whole run 9 judged the layout of commit ``ecc1143`` with ``signoff run
signoff/dfdiv_eco.toml -j 8 --record`` in 49 minutes and ended SIGNOFF PASS:
29 checks passed, and antenna, rebuilt, levels and faults were not
applicable. The frozen check passed with ports, pins, pin order, outline,
placement and clock tree unchanged but for the listed cells, and every goal
held. Its verdict lines are in ``signoff_run9.txt``, and its goals read::

  cells_moved      0 (at most 0)
  cells_resized    0 (at most 0)
  cells_added      663 (at most 818)
  cells_removed    445 (at most 445)
  nets_rerouted    1756 (at most 2030)

A dry whole run before it, on the same layout with the bench of the tag RTL
before its two test-mode cases, passed 28 checks and failed only the goals
check, on the pending row left from run 8, and the record check, on run 8's
figures. The row was removed. A first start of run 9 stopped after the design
check had failed on a thirteenth bench run, and the bench was brought back to
twelve.

The table below compares run 9 with whole run 7 of release 1.1 and whole
run 8 of the level flush. Slack is in ps.

=====================================  ===================  ===================  ===================
Figure                                 Release 1.1, run 7   Level flush, run 8   Release 1.2, run 9
=====================================  ===================  ===================  ===================
Setup, func, SS / TT / FF              +19.2 / +207.3 /     +19.4 / +208.2 /     +19.4 / +208.7 /
                                       +246.7               +247.0               +247.4
Hold, func and shift, SS / TT / FF     +29.3 / +18.0 /      +29.3 / +18.0 /      +29.3 / +18.0 /
                                       +10.3                +10.0                +10.2
Setup, shift, SS                       +5278.1              +5236.8              +5252.4
Worst slew at SS (limit 320 ps)        277.4 ps             276.5 ps             276.5 ps
Port registers from the mean, SS       5.3 ps               6.8 ps               6.5 ps
IR drop, VDD / VSS                     1.27 % / 1.00 %      1.27 % / 1.00 %      1.27 % / 1.00 %
Power at TT (estimate)                 32.36 mW             32.38 mW             32.38 mW
Synthesized cells                      65,318               65,531               65,114
Die area                               15,624 um2           15,624 um2           15,624 um2
Cells added / removed / moved          n/a                  639 / 445 / 0        663 / 445 / 0
Cells resized / nets rerouted          n/a                  0 / 1,727            0 / 1,756
Verdict                                SIGNOFF PASS         SIGNOFF OPEN         SIGNOFF PASS
=====================================  ===================  ===================  ===================

The project's own checks of the layout pass, except equivalence.
``make patch-check-clocks`` gives insertion delays of 328.0 ps to 367.3 ps at
SS over clock pin slews of 10 ps to 50 ps (release 1.1: 327.1 ps to 361.8
ps), skew of 13.9 ps on ``clk`` and 13.0 ps on ``reg_clk`` (12.7 and 4.2 ps)
and port registers within 6.9 ps of the mean (6.7 ps). The new ``reg_clk``
flops land at 356 ps to 357 ps, the latest of that clock, which accounts for
its larger skew and the higher end of the insertion range. ``make
patch-scan-sim`` passes on all twelve chains, and ``make patch-xcheck`` finds
no control output unknown after reset. ``make patch-equiv`` ends
INCONCLUSIVE: the equivalence checker's search for a relation between the
registers ran out of its share of the 1,800 s budget, twice with three reset
cycles and once with six, and of a 4,800 s budget once. It is listed open and is no longer among the checks
that ``make signoff`` waits for, and the sign-off command's equiv and rtl
checks pass. The SLVT share is 31.5 % of the final cells.

``make patch-views`` wrote the hand-off views of the layout and passed their
checks. ``check-arcs`` is worst at -2.45 ps (FF, the ``reg_wdata[19]`` setup
arc) against -2.39 ps on the level flush's layout, ``check-pins`` finds 128 of
128 pairs at 0.000 um, and ``check-insertion`` gives ``clk`` 327.9 ps to
364.2 ps and ``reg_clk`` 337.1 ps to 367.3 ps at SS over slews of 10 ps to
50 ps. The views are not committed, since none is listed for the rebuilt
check. Not done: no design-rule check beyond the sign-off
command's sampled windows, no LVS deck (ASAP7 has none), and no crosstalk
analysis of the nets that the design repair named in its coupling warning.

5 First ECO of the release, with the level flush
================================================

The first patch of release 1.2 re-linked the handshake with a level flush
pair. Its netlist patch rewired 154 register inputs, made 598 cells and
removed 445. The first layout tied the new cones to the register-port input
nets, whose release cell is an inverter, and a first whole run failed the
electrical check's port-buffer item on 37 inputs. The ECO then added the
BUFx2 for each loaded input port that it still adds. Whole run 8 (commit
``7615f0d``) passed 28 checks and ended SIGNOFF OPEN on ``nets_rerouted``,
1,727 against a goal of 1,500, because the goal had counted only the 154
rewired inputs among the 568 release nets whose pins changed. The router
rerouted 75 neighbours. On that layout ``make patch-equiv`` proved the routed
netlist equivalent to its RTL, and ``make patch-views`` passed its checks:
``check-arcs`` worst at -2.39 ps (FF, a ``reg_wdata`` setup arc),
``check-pins`` 128 of 128 pairs at 0.000 um, and ``check-insertion`` ``clk``
327.5 ps to 362.3 ps and ``reg_clk`` 336.8 ps to 361.8 ps at SS. The level
flush was then replaced by the tag, because its proofs held only for a
``reg_clk`` of two ``clk`` periods or more (Mutants, coverage, scan shift and
reset checks, section 8). Run 8's verdict lines stay in ``signoff_run8.txt``.

6 Equivalence of the patched layout decided
===========================================

The direct check of the routed netlist against the patched RTL ran out of
budget four times (section 2) because the routed logic outside the patched
cones is release 1.1's synthesis. The ECO's netlist patch lists 6,122 sinks
whose cones differ in structure between the two syntheses, 3,503 of them in
the multiplier, and the hints are the stages of the patched synthesis, which
describe logic that the layout no longer follows. ``make patch-equiv`` now
runs a chain of two checks, each of which must end with exit 0.

The table below gives both links on release 1.2's routed netlist, run by
``make patch-equiv CPUS=8-11 THREADS=4`` at commit ``aa4a8ed`` (79 s in all).

=====  ==============================  ===================================  ======  ====
Link   Compared                        Claim                                Wall    Exit
=====  ==============================  ===================================  ======  ====
1      routed netlist against the      7,102 stores paired by name (7,079   9.6 s   0
       patched synthesized netlist     flops, 23 clock gates), every next
                                       state and output equal
2      patched synthesized netlist     every power-up after a reset of      68.6 s  0
       against the patched RTL         both domains acts as one of the RTL
=====  ==============================  ===================================  ======  ====

Link 1 holds for any common state, so together the links make the claim of
the direct check, with ``scan_en`` at 0 and ``scan_out`` taken off both
sides. The chain was seen to fail on bad inputs, each in a run folder of its
own with the passing job. An ECO gate of the ``PARITY_ERRORS`` cone turned
from AND to OR in the routed netlist ended with exit 2 (a register's data
differs), also through ``make equiv-routed``. The gate that drives
``reg_rdata[0]`` changed in the same way ended with exit 1. A scan flop whose
enable pin was moved to ``test_mode`` ended with exit 2. The counterpart of
the first gate changed in the synthesized netlist ended link 2 with exit 2
after its 900 s budget. In each case the checker's diagnosis named the
changed cell. ``make patch-equiv`` is again among the checks that ``make
signoff`` waits for.
