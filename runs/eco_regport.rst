.. ===========================================================================
.. eco_regport.rst
.. Functional ECO of the register-port handshake
.. ===========================================================================

==================================================
Functional ECO of the register-port handshake
==================================================

Release 1.2 carries the register-port patch (``eco/regport.patch``) into the
signed-off layout of release 1.1 without moving any of its cells. This record
gives the netlist patch, the layout ECO and its two sign-off runs. The change
itself and its verification are in Mutants, coverage, scan shift and reset
checks, section 8.

1 Netlist patch
===============

``make patch-netlist`` compares the synthesized netlists of the frozen and the
patched RTL at every register input, clock-gate enable, macro input and
output port, 7,661 in all. Synthesis of the copy is not local: 6,017 of them
differ in structure, mostly in the multiplier and the unpack unit, which the
patch does not touch. A graph of both cones with simulation, sweeping and a
SAT proof decides them, and 154 register inputs change in function, all in
``u_regport`` and ``u_regbank``. Their new cones are written into the routed
netlist of release 1.1, and the gates that then drive nothing are removed.
It took 15 minutes on one core.

=====================================  =====
Item                                   Count
=====================================  =====
Register inputs rewired                154
Cells made (590 gates, 8 flops)        598
Cells removed (444 gates, 1 flop)      445
=====================================  =====

2 Layout ECO
============

``make patch-final`` runs ``flow/eco_layout.tcl`` on a copy of release 1.1's
final database and then the release's own final stage. All fill is lifted
and recorded, the edits are applied, and each new cell is placed at the
centroid of the pins it joins. Every release cell is locked while the new
ones are legalized, and the script checks that none of them moved. New flops
take the nearest leaf of their own clock's tree within 10 ps of the clock's
mean arrival, and each scan flop joins the chain of its nearest flop of the
same clock. Release cells are held with ``dont_touch`` while the new logic is
repaired. Nets whose pins changed lose their wires and are routed again, and
the recorded fill is restored wherever no new cell stands. The ECO stage took
60 s and the final stage 40 s at four threads.

The first layout tied the new cones to the register-port input nets. The
cell that repair had put on each of those ports in release 1.1 is an
inverter, so the new gates met the ports with no buffer, and the first whole
run failed the electrical check's port-buffer item on 37 inputs
(``reg_addr``, ``reg_wdata[20:0]``, ``reg_req`` and ``reg_write``). The ECO now
adds one BUFx2 for each input port that the patch loads and moves the new
loads behind it. The table below gives both layouts.

============================================  ===============  ===============
Figure                                        First layout     Released layout
============================================  ===============  ===============
Cells added (patch, port buffers, repair)     604              639
Cells removed                                 445              445
Release cells moved or resized                0                0
Fill cells lifted for new cells, added        677, 1,255       705, 1,313
Router violations                             0                0
Setup at SS before and after, ECO's timer     +15.3, +15.4 ps  +15.3, +8.1 ps
Hold at SS and FF after, ECO's timer          +29.7, +11.3 ps  +29.7, +11.3 ps
Chains 3 and 11                               636, 73 flops    636, 73 flops
============================================  ===============  ===============

Repair resized 71 of the new cells and added five buffers, one of which it
removed again. Timing before repair read -53.2 ps at SS, from the
unsized cones that drive ``u_regbank.hs_rdata``.

3 Changes against release 1.1
=============================

``make report-patch-changes`` compares the final DEFs of both releases. No
cell of release 1.1 moved or changed its master. Of the release's nets, 568
carry pins that the patch changed, because the new cones take their inputs
from them, and 75 more were rerouted by the router without being asked. The
patch makes 639 nets and removes 445. The 75 neighbours lie beside the new
wires, where the router's first pass left 191 violations and its later
passes ripped up and rerouted nearby nets to clear them. One of them is a
leaf net behind a clock gate (``clknet_leaf_3__007332_``), whose sinks did not
change. The other 74 are signal nets. All 75 are listed below::

  _000524_ _000545_ _000548_ _000839_ _002187_ _002659_ _003166_ _003176_
  _003178_ _006338_ _006590_ _009396_ _009401_ _009403_ _010040_ _010198_
  _014948_ _015004_ _015019_ _015051_ _015487_ _015563_ _015567_ _016996_
  _017111_ _018781_ _018962_ _019685_ _019747_ _025649_ _025665_ _033470_
  _033487_ _037490_ _037533_ _037660_ _037847_ _047435_ _050571_ _051474_
  _053596_ _057510_ _057513_ _057514_ _059332_ _059427_ _064973_ _069484_
  clknet_leaf_3__007332_ net1044 net1057 net1098 net1106 net1111 net1359
  net1379 net1885 net2187 net2498 net3039 net344 net4231 net4692 net4968
  net4979 net5354 net5423 net5715 net6192 net6229 net641 net6490 net9052
  result_tag[1] scan_in_0_buffer_net

The frozen check counts the same change as ``nets_rerouted``, 1,727, against
the goal of 1,500 that the Specification derived from the patch's size
before the ECO ran. The derivation counted the 154 rewired register inputs
as the release nets whose pins change, but the new cones also load 414 more
release nets, and the 37 port buffers add their own nets. The goal is missed
and stands in ``signoff/pending``. The other four goals hold.

4 Sign-off
==========

A first whole run on the first layout was stopped once its electrical check
had failed on the 37 unbuffered ports. Whole run 8 judged the released layout
(commit ``7615f0d``) with ``signoff run signoff/dfdiv_eco.toml -j 8
--record`` in 44 minutes. It passed 28 checks, the frozen check among them
with ports, pins, pin order, outline, placement and clock tree unchanged but
for the listed cells, and ended SIGNOFF OPEN on one goal, ``nets_rerouted``.
Its verdict lines are in ``signoff_run8.txt``. The pending row printed there
still gave the counts of the first layout, and was brought to the released
one after the run. The table below compares it with whole run 7 of release
1.1. Slack is in ps.

=====================================  ===================  ===================
Figure                                 Release 1.1, run 7   Release 1.2, run 8
=====================================  ===================  ===================
Setup, func, SS / TT / FF              +19.2 / +207.3 /     +19.4 / +208.2 /
                                       +246.7               +247.0
Hold, func and shift, SS / TT / FF     +29.3 / +18.0 /      +29.3 / +18.0 /
                                       +10.3                +10.0
Setup, shift, SS                       +5278.1              +5236.8
Worst slew at SS (limit 320 ps)        277.4 ps             276.5 ps
Clock skew of clk at SS, own check     12.7 ps              12.6 ps
Port registers from the mean           5.3 ps               6.8 ps
IR drop, VDD / VSS                     1.27 % / 1.00 %      1.27 % / 1.00 %
Power at TT (estimate)                 32.36 mW             32.38 mW
Synthesized cells                      65,318               65,531
Die area                               15,624 um2           15,624 um2
Cells added / removed / moved          n/a                  639 / 445 / 0
Cells resized / nets rerouted          n/a                  0 / 1,727
=====================================  ===================  ===================

The project's own checks on the released layout all pass. ``make
patch-check-clocks`` gives insertion delays of 327.5 ps to 362.2 ps at SS over
clock pin slews of 10 ps to 50 ps (release 1.1: 327.1 ps to 361.8 ps), skew of
12.6 ps on ``clk`` and 8.0 ps on ``reg_clk`` (12.7 and 4.2 ps) and port
registers within 6.9 ps of the mean (6.7 ps). The new ``reg_clk`` flops land
at 349 ps to 352 ps, the latest of that clock, which accounts for its larger
skew. ``make patch-scan-sim`` passes on all twelve chains, ``make
patch-xcheck`` finds no control output unknown after reset, and ``make
patch-equiv`` proves the routed netlist equal to the patched RTL. The SLVT
share is 26.3 % of the patched synthesis and 31.5 % of the final cells
(release 1.1: 29.3 % and 31.6 %).

``make patch-views`` wrote the hand-off views of the patched layout and
passed their checks. ``check-arcs`` is worst at -2.39 ps (FF, a ``reg_wdata``
setup arc) against -1.54 ps before, ``check-pins`` finds 128 of 128 pairs at
0.000 um, and ``check-insertion`` gives ``clk`` 327.5 ps to 362.3 ps and
``reg_clk`` 336.8 ps to 361.8 ps at SS over slews of 10 ps to 50 ps.

Not done: no design-rule check beyond the sign-off command's sampled windows,
no LVS deck (ASAP7 has none), and the views were not committed, since none is
listed for the rebuilt check.
