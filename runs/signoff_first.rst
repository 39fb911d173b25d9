.. ===========================================================================
.. signoff_first.rst
.. First whole sign-off runs of the final layout
.. ===========================================================================

=============================================
First whole sign-off runs of the final layout
=============================================

1 Runs
======

Three whole runs of ``signoff run signoff/dfdiv.toml`` were made on the
final layout at 16 digits per pass, each with ``-j 6`` or ``-j 8``. The table
below gives what each one judged and what it found.

=====  =====================================  ===========================================
Run    Layout                                 Outcome
=====  =====================================  ===========================================
1      first final layout (run 7 of the       stopped after 14 of 33 checks: structure,
       layout runs)                           equivalence and crossings failed
2      scan stitch mended, crossings listed   26 passed; power and IR drop could not run,
                                              and the record file was missing
3      same layout, power workload at the     27 passed, IR drop failed: 2.62 % on VDD and
       signed-off ``reg_clk`` period,         5.48 % on VSS (limit 2 %); figures written
       ``--record``                           to ``signoff.csv``; see section 4
=====  =====================================  ===========================================

2 Run 1
=======

The structure check failed on two items, and the equivalence check on one
register::

  fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[21], ...
  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
  fail registers: 1 of 7082 registers' next states differ from the synthesised netlist: u_mul.addend_held[144]

Synthesis had tied ``scan_out[0]`` and 34 constant register inputs to one
tie cell, and the net kept the port's name. The scan stitch freed the port
from that net but left the name, so the final netlist showed the net as a
second driver of ``scan_out[0]``, and the equivalence check took the input of
``u_mul.addend_held[144]`` for the scan output it does not compare. The stitch
now renames such a net (``scan_tie_low_0``), and both items passed in run 2.
No register of the RTL is wider than the 21-bit table word, so
``reg_wdata[31:21]`` are listed as unread with that reason.

The crossing search found 983 crossings with no entry. They are now listed in
seven entries: the two reset synchronizers, the handshake synchronizers, the
held write data and read data qualified by them, and two asynchronous uses of
the core reset (the flag that holds back ``reg_ack`` after a core reset, and
the gating of ``issue_ready``), each with its reason. The run was then stopped
to judge the mended layout.

3 Run 2
=======

Every check but three passed. The table below gives its main figures.

===========================================  ==============================
Figure                                       Run 2
===========================================  ==============================
Setup slack, func, SS / TT / FF              +26.1 / +200.1 / +239.8 ps
Hold slack, func and shift, SS / TT / FF     +28.4 / +18.8 / +11.0 ps
Setup slack, shift, SS                       +5,319 ps
Clock latency, ``clk``, SS / FF (mean)       348.3 / 187.2 ps
Clock skew                                   30.3 ps
Port skew                                    8.6 ps
Clock slew at the registers                  28.8 ps
Router violations, DRC violations            0, 0
Synthesized cells, placed cells              65,079, 72,316
Die                                          102.06 x 153.09 um
Wire length                                  408,526 um
Coverage, lines and branches                 99.6 %, 99.27 %
Mutants, all and control                     96.7 %, 90.0 %
===========================================  ==============================

Power and IR drop could not run::

  error run: the workload's power is not known (period/reg_clk: the workload test=workload,reg_period_ns=2
  runs reg_clk at 2 ns, and the mode func signs it off at 10 ns; pass the bench that period in power.workload)

The bench's workload run loads the tables on a 2 ns ``reg_clk`` to stay within
the bench's time budget. ``[power]`` now runs the workload again with
``+test=workload +reg_period_ns=10``. The record check failed because
``runs/signoff.csv`` had no row yet, so run 3 was made with ``--record``.

The DRC deck ran on 36 of the die's 176 windows, and 21,992 markers in rules
that stock blocks break too were not judged. The LVS check traced metal and
vias to the cells' pins, since ASAP7 has no LVS deck, and the SRAMs were taken
as their LEF pins. Paths through the SRAMs rest on their typical-only timing
view and are estimates.

4 Run 3 and the power grid
===========================

Run 3 repeated run 2 on the same layout with the power workload run again at
the 10 ns ``reg_clk``. Power passed at 32.6 mW, of which the twelve SRAMs
(taken at 1.5 mW each on top of their Liberty power) drew about 19.6 mW. The
static drop missed on both rails::

  fail drop/VDD: 2.6167 % (at most 2), 18.3 mV at u_seed.g_root[4].u_sram_root.u_macro (68.959, 146.208)
  fail drop/VSS: 5.4761 % (at most 2), 38.3 mV at u_seed.g_root[2].u_sram_root.u_macro (53.785, 146.208)

Both peaks lie in the SRAM row at the north edge. The M7, M8 and M9 straps
stood 21.6 um apart. The highest VSS strap on M8 ran at y = 136.1 um, below
the row (y = 139.7 to 150.9 um), while a VDD strap ran at y = 146.9 um over
it. VSS current from the row therefore crossed the M6 straps over the macros
to the nearest M7 strap, up to 21.6 um away, and then went down to y = 136.1 um.
The grid now has its M7, M8 and M9 straps at a pitch of 10.8 um, so each rail
has an M8 strap over the row and twice the M6 to M7 joins.

The layout was rebuilt with that grid and judged by ``--only
grid,routing,power,ir,slack`` and then ``--only
drc,lvs,placement,macros,electrical,equiv``. The table below compares it with
run 3.

==========================================  ==============  ==============
Figure                                      Run 3           10.8 um grid
==========================================  ==============  ==============
Static drop, worst rail                     5.48 %          1.27 %
Power                                       32.6 mW         32.5 mW
Setup slack, func, SS                       +26.1 ps        +24.9 ps
Hold slack, worst corner                    +11.0 ps        +11.4 ps
Slew over the Liberty limit at SS           0 pins          15 pins, 328.9 ps
``clk`` insertion at SS (own check)         338.8-370.2 ps  327.6-353.9 ps
``clk`` skew at SS and FF (own check)       31.3, 20.6 ps   26.3, 18.7 ps
Wire length                                 408,526 um      407,265 um
==========================================  ==============  ==============

The ir check of the first partial run reports FAIL only because the two
pending rows written for run 3 no longer had a miss under them. Both drop
items passed, and the rows were removed. The verdict lines of run 3 and of
both partial runs are kept in ``signoff_run3.txt`` and ``signoff_grid.txt``.

The second partial run found a slew miss that the old grid did not have::

  fail slew/func/SS: 15 pins over; worst rebuffer768/A 0.3289 ns (at most 0.32), rebuffer766/A 0.3289 ns (at most 0.32)

The denser M7 straps moved routes that the flow had repaired on estimated
wires, and the ECO stage repairs only setup and hold. The two items stand in
``signoff/pending``, and a slew round in the ECO stage comes next. Its DRC,
LVS, placement, macros and equivalence checks passed.

No whole run has judged the rebuilt layout yet. Its clocks, constraint audit,
gate simulation and RTL checks were not rerun, and those of run 3 stand for
a layout that differs only in the grid and in the routes that the denser M7
straps moved.
