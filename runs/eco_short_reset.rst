.. ===========================================================================
.. eco_short_reset.rst
.. Release 1.3: short reset pulses and coupling at set and reset pins
.. ===========================================================================

==================================================================
Release 1.3: short reset pulses and coupling at set and reset pins
==================================================================

Release 1.3 carries the short-reset patch (``eco/short_reset.patch``) into
the signed-off layout of release 1.2, and cures the nets ahead of
asynchronous set and reset pins that the repair flags for coupling. This
record gives the failing case and its trace, the reading of the proposal,
the netlist patch, the layout ECO, the coupling stage, the checks of the
patched layout and the sign-off runs. The bench changes are in Mutants,
coverage, scan shift and reset checks, section 9.

1 Failing case
==============

In scratch runs outside the bench of release 1.2, ``rst_n`` pulses shorter
than five ``clk`` cycles sometimes gave the bench's message
"issue_ready high while CONTROL.ENABLE is clear". The bench case
``short_reset`` (section 9 of the verification record) was written from the
Interface to find the cause. It pulses ``rst_n`` for one to five ``clk``
cycles, holding edges and also falling and rising between two edges, at
several phases to a running operation, to an issue transfer with
``issue_valid`` held and to a CONTROL write that sets or clears ENABLE, held
through the reset; and ``reg_rst_n`` over a register access. It runs at the
end of the ``reg_reset`` test and of both ``reset_overlap`` runs, at
``reg_clk`` periods of 10, 0.851 and 0.3 ns.

On release 1.2's RTL every failing trial has a pulse that no rising clock
edge samples low: it falls and rises between two edges, or rises exactly at
an edge. The trace below, taken from a Poppy waveform of the operation trial
on release 1.2, shows the values after each event (edges R1 to R4 follow the
pin's rise).

::

  after      rst_n release_stage2 rst core_in_reset issue_ready_reg issue_ready
  edge         1         1         0        0              0              0
  rst_n 0      0         0         0        1              0              0
  rst_n 1      1         0         0        1              0              0
  edge R1      1         0         0        1              0              0
  edge R2      1         1         1        1              1              1   <- high in reset
  edge R3      1         1         1        1              0              0
  edge R4      1         1         0        0              0              0

The pin's fall clears the synchronizer asynchronously, so ``issue_ready``
falls at once, as the Interface (section Resets) says. No edge sees the pin
low, so the reset pipeline, which samples the synchronizer, asserts ``rst``
only at R2, and the synchronizer itself is released at R2 too.
``issue_ready`` was ``issue_ready_reg`` gated by the synchronizer output, and
``issue_ready_reg`` is cleared only by the synchronous reset at R3, so
``issue_ready`` is high from R2 to R3. An issue transfer at R3 is lost: the
synchronous reset clears ``accept`` at that edge and no result comes. The
first signal that leaves the Interface's reset table is ``issue_ready``. The
old message of the scratch runs came from the same window, whenever ENABLE
had been cleared by the bench's model of the reset.

The register side has the same window. ``reg_ack`` was ``ack_reg`` gated by
the register domain's synchronizer output. After a ``reg_rst_n`` pulse that
no ``reg_clk`` edge samples low, an access that finishes at R2 sets
``ack_reg`` while the synchronizer is already released, so ``reg_ack`` is high
from R2 to R3 and acknowledges an access that was in progress at the pin's
fall, which the Interface's table rules out for ``reg_rst_n``.

Verdict: the design is at fault on both ports. The bench was at fault too:
its core and register monitors counted a reset only at edges that sampled the
pin low, so they missed such pulses; both were corrected (verification
record, section 9). With the corrected bench, release 1.2's RTL fails the
three runs that carry the case and passes the others.

=============================  ==================  ======================  ============================
``short_reset`` after          Core trials failed  Register trials failed  First signal
=============================  ==================  ======================  ============================
``reg_reset``, 10 ns           11                  18                      ``issue_ready``, ``reg_ack``
``reset_overlap``, 0.851 ns    9                   13                      ``issue_ready``, ``reg_ack``
``reset_overlap``, 0.3 ns      7                   0                       ``issue_ready``
=============================  ==================  ======================  ============================

At 0.3 ns every register pulse of at least the Interface's minimum of 0.5 ns
holds a ``reg_clk`` edge, so that run cannot show the register fault. At
0.851 ns the ``reset_overlap`` trials, whose register pulses of 255 ps lie
below that minimum, also fail 22 of 774 on release 1.2 with the corrected
monitor. These counts come from the bench of twelve runs, before the runs
were merged (verification record, section 9.5); the merged bench of eight
runs fails the same three runs on release 1.2.

2 Fix and its reading
=====================

The proposal gated ``issue_ready`` with the core's reset span, which is high
from the pin's fall until the pipeline has released ``rst``, and asked
whether the register side needed the same. It was read against the RTL, the
Interface and the constraints before the RTL was written. The findings are
R6-1 to R6-11 of the Design review. The register-side window was confirmed
(R6-2), so ``reg_ack`` and ``reg_rdata`` are gated by the register domain's
span in the same patch, and the synchronizer output, which nothing reads any
more, is removed. The Interface now says that both outputs stay low until
the domain leaves reset, sets a minimum reset pulse of 0.5 ns (R6-4), which
covers the synchronizer flops' minimum pulse width on their reset pin at SS,
and says what a short pulse does in ``test_mode`` (R6-8).

Before the RTL was frozen, the paths behind R6-5 were measured on release
1.2's final layout at SS: the synchronizer's path to ``issue_ready`` had
143.7 ps of setup slack, and the three flops of the span lie within 3 um of
``issue_ready_reg``.

3 Netlist patch
===============

``make patch2-netlist`` compares the synthesized netlist of the copy with
both patches against the synthesized and routed netlists of release 1.2. Of
7,672 register inputs, macro inputs and output ports, 36 change in function:
``issue_ready``, ``reg_ack``, the 32 bits of ``reg_rdata``, and ``accept`` and
``issue_ready_reg``, whose next state reads ``issue_ready``.

=====================================  =====
Item                                   Count
=====================================  =====
Register and port inputs rewired       36
Gates made                             124
Gates removed                          81
Flops made or removed                  0
Nets made                              124
Release nets removed                   81
Release nets whose loads change        69
=====================================  =====

The Specification's section Release 1.3 change derives the goals from these
counts, and they were committed (commit ``058dd19``) before the layout ECO
ran.

4 Layout ECO
============

``make patch2-route`` runs ``flow/eco_layout.tcl`` on a copy of release 1.2's
final database, as for release 1.2: every release cell is locked, the new
cells are placed and legalized, the new logic alone is repaired, and the nets
whose pins changed are routed again.

============================================  ================
Figure                                        Value
============================================  ================
Cells added (patch and repair)                127
Cells removed                                 81
Release cells moved or resized                0
Nets with changed pins, removed               196, 81
Router violations, first pass and last        29, 0
Setup at SS before, estimated and after       +15.0, -62.8, +0.1 ps
Hold at SS and FF after, ECO's timer          +26.7, +10.6 ps
Scan chains                                   unchanged
============================================  ================

The new path from ``u_core_reset.pipeline_stage2`` to ``issue_ready`` was the
worst after the ECO. That flop also drives the core's reset tree, so its
output slewed at 167 ps. The repair could size only new cells and left
0.1 ps. The coupling stage, which gives that flop's net a strong buffer for
coupling, brought the path back to +10.7 ps (section 5).

5 Coupling at asynchronous set and reset pins
=============================================

5.1 What the repair measures
----------------------------

The design repair of release 1.2's ECO warned that switching neighbours could
flip five new nets ahead of set or reset pins. The help of the layout tool's
repair describes slew, capacitance, fanout and wire-length repair only, and
neither it nor the flow's documents describe the check; the warning names
only the worst net, its figure and a count. Its behaviour was therefore
measured, on a test block of 2,500 cells with weak reset drivers and on
release 1.2's routed database.

- The figure is the peak move of the net, as a fraction of the supply, that
  switching neighbours could cause through the coupling capacitance of
  whatever parasitics the timer holds (0.77 from placement, 0.71 from global
  routes and 0.67 extracted on the same test net).
- The nets are those that lead to a set or reset pin, through buffers,
  inverters and gates.
- The limit is not printed. The lowest figure named in about 90 calls was
  0.62.
- The figure does not follow the capacitance alone: a sweep of driver size
  against added load flagged each driver at one load only, so it depends on
  when the net switches against its neighbours, and any change of timing can
  move it.
- Twice and four times the spacing moved the figure on the test net from 0.67
  to 0.68 and back; a strong buffer beside the driver cleared it.

The tools' README, section Notes from runs, quotes the messages.

5.2 Stage
---------

``flow/coupling_eco.tcl`` runs on the routed ECO database
(``make patch2-coupling``). It lists every net ahead of an asynchronous set
or reset pin, from each such pin back through combinational cells to
registers, blocks and ports, and asks the repair's check which of them it
flags, on the extracted wires and on the global routes' estimate. A net whose
largest neighbour carries at least 30 % of its coupling gets twice the
spacing by a routing rule; any other gets a BUFx12f beside its driver, which
takes all its loads. The stage routes the change, checks again, and repeats
for up to three rounds. It fails if a net stays flagged, if the router leaves
a violation, if a cell of the start database moved or changed master, or if
setup or hold got worse wherever it is below zero. The layout tool's check
and trials are in ``tools/coupling.tcl``.

5.3 Release 1.2's layout
------------------------

On release 1.2's routed database, 33 nets lie ahead of the six flops with a
set or reset pin: the synchronizer stages of both domains and the register
port's core reset catcher. The table gives the flagged ones with the figure
on extracted wires and on the global routes' estimate (- where the warning
does not name the net). The core and register reset trees reset their
registers synchronously and reach no set or reset pin. The other 28 nets,
among them the pins, their input buffers and the span's nets from
``pipeline_stage1`` and ``release_stage2``, were not flagged.

=================  ====================  ======  ==========  =========  ==================
Net                Driver                Length  Figure      Largest    After a BUFx12f
                                         (um)                neighbour  beside the driver
=================  ====================  ======  ==========  =========  ==================
``eco_net_401``    AND3x2 of the span    18.7    0.96, 1.00  11 %       not flagged
``eco_net_14``     INVx2 of the span     4.6     0.73, 0.76  18 %       not flagged
``eco_net_540``    OA222x2 of the span   19.5    0.84, 0.88  10 %       not flagged
``net948``         BUFx2 of ``rst_n``    68.8    0.67, 0.68  6 %        not flagged
``_006978_``       ``pipeline_stage2``   55.3    -, 0.63     8 %        not flagged
=================  ====================  ======  ==========  =========  ==================

In each the coupling was spread along the wire, and the net's own weak drive
was the cause, so each got a buffer. The stage then flagged nothing, left 0
router violations, moved no start cell, rerouted only those five nets, and
kept setup and hold at both corners (15.0 and 245.1 ps setup, 29.7 and
11.3 ps hold at SS and FF). ``make patch-coupling`` runs the stage on
release 1.2's routed database in ``build/patch/coupling``, and release 1.2's
final stage does not take its result. The full table of the nets, with
driver, loads, length, coupling, figure and the three largest neighbours of
each, before and after, is ``coupling_release12.txt``. A scratch run of the
stage on the same database followed by the final stage ended with 15.02 ps
at SS, and one on release 1.1's final database found 28 such nets and
flagged none.

5.4 Release 1.3's layout
------------------------

On the routed database of the short-reset ECO the stage found the same 33
nets and flagged six. ``_007044_``, from ``release_stage2``, carried 32 % of
its coupling on one neighbour and got the wider spacing; the others got
buffers. The buffer of ``eco_net_540`` stands beside its driver, near the
core's reset synchronizer, so its 94 um wire to the register port was flagged
in the second round and got a second buffer near the port.

==================  ==========  ========  =========  ==================
Net                 Figure      Length    Largest    Cure, round
                                (um)      neighbour
==================  ==========  ========  =========  ==================
``_006978_``        0.71, 0.71  93.9      10 %       buffer, 1
``_007043_``        -, 0.66     35.0      13 %       buffer, 1
``_007044_``        0.62, -     36.4      32 %       twice the spacing, 1
``eco_net_14``      0.89, 0.88  4.6       18 %       buffer, 1
``eco_net_401``     1.00, 1.00  18.7      11 %       buffer, 1
``eco_net_540``     -, 0.65     19.5      11 %       buffer, 1
buffer's output     0.72, 0.77  94.3      19 %       buffer, 2
==================  ==========  ========  =========  ==================

============================================  ================
Figure                                        Value
============================================  ================
Nets ahead of set or reset pins               33 (39 after)
Nets flagged before, after                    6, 0
Buffers added                                 6
Nets given a spacing rule                     1
Start nets rerouted                           31
Router violations                             0
Setup at SS before, after (stage's timer)     +6.2, +10.7 ps
Setup at FF before, after                     +172.6, +190.9 ps
Hold at SS and FF                             +29.7, +11.3 ps
============================================  ================

The stage's timer extracts with coupling pairs, so its setup figure before
differs from the ECO's (+6.2 against +0.1 ps). The stage's full table, with
the driver, length, coupling and three largest neighbours of each of the 39
nets before and after, is ``coupling_release13.txt``.
The final stage ended with 10.66 ps at SS (``6_finish.rpt``).

6 Checks of the patched layout
==============================

The project's own checks ran on the final layout of release 1.3
(``make patch2-checks``, ``make patch2-views``).

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``patch2-check-clocks``                pass; insertion 337.5 to 351.6 ps (clk,
                                       SS), skew 14.2 and 11.0 ps (clk), 13.0
                                       and 8.3 ps (reg_clk), port registers
                                       within 7.0 ps of the mean
``patch2-scan-sim``                    SCAN PASS, twelve chains
``patch2-xcheck``                      XCHECK PASS
``patch2-equiv``                       both links exit 0: the last routed
                                       netlist against the patched synthesized
                                       netlist, registers paired, and that
                                       netlist against the RTL with the hints
``patch2-views``                       check-arcs, check-pins (128 of 128
                                       aligned), check-insertion pass
=====================================  ==========================================

7 Sign-off
==========

Whole run 10 judged the layout of commit ``abb755c`` with ``signoff run
signoff/dfdiv_eco2.toml -j 8 --record`` in 39 minutes and ended SIGNOFF PASS:
29 checks passed, and antenna, rebuilt, levels, faults and record were not
applicable (the record check wrote the configuration's first 16 figures to
``signoff.csv``). The frozen check passed with ports, pins, pin order,
outline, placement and clock tree of release 1.2 unchanged but for the 81
listed cells, and every goal held. Its verdict lines are in
``signoff_run10.txt``, and its goals read::

  cells_moved      0 (at most 0)
  cells_resized    0 (at most 0)
  cells_added      133 (at most 193)
  cells_removed    81 (at most 81)
  nets_rerouted    329 (at most 414)

The 133 added cells are the 127 of the layout ECO and the 6 buffers of the
coupling stage. ``make report-patch2-changes`` finds 115 nets of release 1.2
whose routing differs in the final DEF (72 with changed pins and 43
neighbours) and 133 new nets; the command's count of 329 is its own.

The table below compares run 10 with whole run 9 of release 1.2. Slack is in
ps.

==========================================  ====================  ====================
Figure                                      Run 9, release 1.2    Run 10, release 1.3
==========================================  ====================  ====================
Setup, func, SS / TT / FF                   +19.4 / n/a / n/a     +19.0 / +149.7 /
                                                                  +207.1
Hold, worst (FF)                            +10.2                 +8.8
Hold, SS / TT                               n/a                   +29.3 / +17.1
Setup, shift, SS                            n/a                   +5161.9
Worst slew (SS), of 320 ps                  276.5 ps              281.9 ps
Port registers, clk at SS (sign-off)        6.5 ps                5.3 ps
Clock skew, clk (sign-off)                  n/a                   13.4 ps
IR drop VDD / VSS                           1.27 / 1.00 %         1.27 / 1.00 %
Power at TT, workload (estimate)            32.38 mW              32.39 mW
Synthesized cells                           65,114                65,034
Placed cells                                n/a                   72,484
Cell area                                   9,445.9 um2           9,451.4 um2
Wire length                                 421,214 um            422,946 um
Die area                                    15,624 um2            15,624 um2
Decimal128 divide latency                   70 cycles             70 cycles
Lines, branches covered                     99.61, 99.29 %        99.61, 99.28 %
Mutants, all and control                    29 of 30, 18 of 20    29 of 30, 18 of 20
Bench runs, time in the command             12, 52 s              8, 51 s
Sign-off                                    SIGNOFF PASS, 29      SIGNOFF PASS, 29
                                            passed                passed
==========================================  ====================  ====================

The survivors of the mutant draw keep their numbers: 24 (the multiplier's
merge bit, section 9.4 of the verification record), 107 (the sequencer's
``complement_load`` stuck at one, proved at every multiplier start) and 110
(the load condition of the read data register inverted, proved equivalent in
functional use). The bench's time in the command fell by only 1 s: the merged
runs cut 13 % of the simulated instructions, but the command runs them beside
its other checks on a loaded machine. Hold at FF lost 1.4 ps, on paths that
the ECO did not change.

8 Open
======

- The bench still takes 51 s in the sign-off command, over the 40 s that it
  advises (verification record, section 9.5).
- Mutant 24 survives; no operand was found that reaches it (verification
  record, section 9.4).
- The coupling check's formula and limit are not documented by the tool;
  the figures above come from its warning alone. The check runs on the
  functional constraints, at the slow and fast corners only.
- The runt pulses of R6-3 and R6-4 rest on analysis; an RTL simulation
  cannot make a flop miss an edge.
