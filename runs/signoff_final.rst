.. ===========================================================================
.. signoff_final.rst
.. Closure of the final layout to SIGNOFF PASS
.. ===========================================================================

===========================================
Closure of the final layout to SIGNOFF PASS
===========================================

1 Runs
======

Whole run 3 of the first pass failed IR drop only, and the grid at 10.8 um
that mended it left 15 pins over the 320 ps slew limit at SS. The layout was
then rebuilt from an empty build folder, twice: once for the design-rule
repair below, and once after the register-port change that the test-mode run
at a 2 ns ``reg_clk`` asked for (``runs/verification.rst``, section 5). The
table below lists the sign-off runs of this closure. Each used ``-j 8``.

=====  ==========================  ========================  =====================================
Run    Layout, commit              Checks                    Outcome
=====  ==========================  ========================  =====================================
p1     margins, ``ac8cadb``        electrical, slack, ir     slack and ir pass; electrical passes
                                                             its items and fails only the two
                                                             pending rows, which no longer apply
4      ``ac8cadb``                 whole                     stopped after 16 checks passed,
                                                             when the RTL changed under it
5      ``e3a549c``                 whole, ``--record``       SIGNOFF PASS, 28 passed, 6 not
                                                             applicable; figures written to
                                                             ``signoff.csv``
d2     ``e3a549c``                 drc, ``--seed 2``         pass, 36 other windows
d3     ``e3a549c``                 drc, ``--seed 3``         pass, 36 other windows
=====  ==========================  ========================  =====================================

The verdict of run 5 reads::

  PASS  electrical   13 of 13 items passed, 573 s
  PASS  slack        42 of 42 items passed, 581 s
  PASS  ir           2 of 2 items passed, 1815 s
  PASS  clocks       16 of 16 items passed, 2571 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_div128_cycles=70 synth_cells=65318 die_area_um2=15624 core_area_um2=15078
           cell_area_um2=9484.7 wire_length_um=4.1244e+05 power_mw=32.261 period_ns=0.851
           setup_slack_ns=0.026792 hold_slack_ns=0.010928
  SIGNOFF PASS dfdiv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full verdict list of run 5 is in ``signoff_run5.txt``.

2 Slew at its cause
===================

The 15 pins over the limit on the 10.8 um grid were inputs of ``rebuffer``
cells. On the rebuilt layout the worst slew at SS stood on the same kind of
pin, ``rebuffer851/A`` (289.4 ps in sign-off, 296.2 ps on the router's
extraction), on the buffer tree of ``scan_en``. The router's timer gave the
worst slew of the whole design as 212.5 ps on the same database, because it
skips nets that a mode holds constant by case analysis, and both modes hold
``scan_en`` and ``test_mode``. Sign-off judges their slew all the same. No
design-rule repair of the flow therefore saw the scan enable tree, neither
before routing nor after it.

Two changes were made (``ac8cadb``):

- Design-rule repair before routing aims 10 % inside the slew and
  capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``), to cover routed
  detours around the straps.
- The ECO stage opens with a design-rule round on the routed database and
  its extracted parasitics, ahead of its setup and hold rounds. Slew and
  capacitance are judged and repaired with the mode's case analysis lifted,
  against the limit less 10 %, and timing with it in place. A later commit
  (``83948ff``) holds the ECO to the flow's list of barred cells, since its
  hold round had placed 380 HB delay cells that every other stage avoids.

On the final layout the ECO log reads::

  ECO dfdiv_shift: before, setup 5304.3 ps, hold -36.3 ps, slew misses 1 (worst slack -14.9 %), cap misses 0 (worst slack 57.8 %)
  ECO dfdiv_shift: after, setup 5304.2 ps, hold 11.1 ps, slew misses 0 (worst slack 14.5 %), cap misses 0 (worst slack 57.8 %)
  ECO dfdiv_func: before, setup 19.3 ps, hold 11.1 ps, slew misses 0 (worst slack 14.5 %), cap misses 0 (worst slack 57.8 %)

The table below compares the electrical check before and after.

==========================  =========================  =========================
Figure                      10.8 um grid, first pass   Final layout, run 5
==========================  =========================  =========================
Pins over 320 ps at SS      15                         0
Worst slew at SS            328.9 ps,                  267.4 ps,
                            ``rebuffer768/A``          ``u_regbank.tbl_wdata[15]/SE``
Worst capacitance at SS     not recorded               8.80 fF of 23.04 fF
Setup slack, func, SS       +24.9 ps                   +26.8 ps
Hold slack, FF              +11.4 ps                   +10.9 ps
==========================  =========================  =========================

Both pending rows were removed, and ``signoff/pending`` is empty.

3 Violations by class
=====================

Run 5 failed nothing, so no class needed a further fix. The partial run p1
failed only on the two pending rows, once nothing failed under them. The
earlier classes were closed in the first pass: IR drop by the grid at 10.8 um
(1.26 % on VDD and 1.00 % on VSS in run 5), structure and equivalence by the
renamed scan tie net, and crossings by their seven entries. No pending row,
exception or ``[[allow]]`` entry was added in this closure. One
``[[crossing]]`` reason was rewritten for the new use of
``u_regport.core_reset_seen`` in the register-port change.

4 Figures by mode and corner
============================

The table below gives the worst slack of run 5 in ps. TNS is 0 at every corner
and in both modes, since no endpoint fails.

======  ======  ========  ========  ============  ============
Mode    Corner  Setup     Hold      Output setup  Output hold
======  ======  ========  ========  ============  ============
func    SS      +26.8     +28.9     +171.2        +124.2
func    TT      +197.3    +17.5     +240.8        +87.7
func    FF      +236.4    +10.9     +280.7        +66.4
shift   SS      +5448.3   +28.9     +5336.4       +124.0
shift   TT      +5627.0   +17.5     +5549.1       +81.5
shift   FF      +5723.6   +10.9     +5670.1       +56.9
======  ======  ========  ========  ============  ============

The clock figures below come from ``make check-clocks`` on the final DEF and
SPEF (midpoints of early and late arrival, with the SDC's driving cell).

=========  ======  ================  ========  ===========================
Clock      Corner  Insertion, ps     Skew, ps  Port registers from mean
=========  ======  ================  ========  ===========================
clk        SS      332.2 to 370.0    37.8      10.9 ps
clk        FF      172.5 to 198.0    25.5      5.7 ps
reg_clk    SS      307.3 to 310.8    3.5       2.2 ps
reg_clk    FF      166.0 to 168.0    2.0       1.3 ps
=========  ======  ================  ========  ===========================

The other figures of the final layout are listed below.

=======================================  =============================================
Figure                                   Value
=======================================  =============================================
Static IR drop                           VDD 1.26 %, VSS 1.00 % (limit 2 %)
Power, workload run at TT                32.26 mW (estimate: typical-only SRAM view)
Synthesized cells                        65,318 (65,196 without buffers and ties)
Cells after placement                    69,439
Cells in the final layout                72,640 without taps, fill and decap
Utilization entering placement           63.25 %
Utilization, final                       68 %
SLVT share                               29.3 % synthesized, 26.9 % placed,
                                         26.1 % final
Die area                                 15,624 um2 (102.06 x 153.09 um), goal
                                         15,625 um2
=======================================  =============================================

5 Worst paths
=============

``make report-paths`` times the final layout with one corner a session. The
five worst setup paths at SS in mode func are listed below, in ps.

==  ======  ============================================  ==================================================
#   Slack   Start to end                                  Limited by
==  ======  ============================================  ==================================================
1   +19.6   ``u_mul.select_copy[2][2][2]`` to             select fan-out into the first tree stage,
            ``g_link[4].g_row[3].g_stage.stored[114]``    48 stages, clock 47 ps earlier at capture
2   +20.1   ``u_mul.select_copy[2][5][3]`` to             as path 1
            ``g_link[4].g_row[3].g_stage.stored[109]``
3   +20.2   ``u_mul.double_held[15]`` to                  multiplier tree (digit multiple into the
            ``g_link[4].g_row[5].g_stage.stored[51]``     first stage)
4   +21.5   ``u_mul.select_copy[1][0][0]`` to             as path 1
            ``g_link[4].g_row[1].g_stage.stored[43]``
5   +21.6   ``u_mul.select_copy[2][5][2]`` to             as path 1
            ``g_link[4].g_row[3].g_stage.stored[129]``
==  ======  ============================================  ==================================================

Each of these paths spends 745 ps in about 48 stages, and no stage takes more
than 12 % of it. The largest are the clock-to-output of the select register
(84 to 87 ps) and the AO32 and OA211 cells of the digit-multiple select. The
capture registers sit behind the clock gate ``u_mul.u_gate_m1`` and get the
clock at about 318 ps against 365 ps at the launch, with the derates of the
mode, so the clock takes 29 to 31 ps of each path after pessimism removal.
Sign-off's own worst path (+26.8 ps) is path 2 of this list with its own
derate model. The accumulator loop and the SRAM paths are not among the
five.

The five worst hold paths at FF in mode func are scan links into SI pins,
given below in ps.

==  ======  ================================================================
#   Slack   Start to end
==  ======  ================================================================
1   +11.1   ``u_sequencer.quotient_running`` to ``u_mul.done/SI``
2   +11.2   ``u_mul.single_held[6]`` to ``u_mul.double_held[7]/SI``
3   +11.3   ``u_mul.done`` to ``u_round.quotient_trial[48]/SI``
4   +11.8   ``result_data[22]`` to ``result_data[4]/SI``
5   +11.9   ``u_mul.product[254]`` to ``u_mul.product[231]/SI``
==  ======  ================================================================

Each is a short link from one flop's output to the next flop's SI pin, held
by the hold buffers of the ECO at the 10 ps margin of the flow (``HOLD_SLACK_
MARGIN``) less the ECO's 5 ps.

6 Cells the layout inserted
===========================

``make report-cells`` compares the synthesized netlist with the final DEF and
puts each inserted cell into one class. Its table is given below.

==============================  ======  ==========
Class                           Cells   Area, um2
==============================  ======  ==========
Clock tree                      315     73.5
Hold buffers                    2,622   223.5
Setup repair, buffers           3,929   287.7
Setup repair, logic             2,867   308.0
Design-rule repair              15      1.4
Port buffers                    469     35.2
Ties                            44      1.9
Taps                            772     22.5
Endcaps                         1,762   51.4
Fill                            30,635  629.8
Decap                           25,980  3,963.3
==============================  ======  ==========

Of the 2,622 hold buffers, 1,635 end at scan inputs (1,424 SI pins of 7,058),
820 at 268 registers behind input ports, 60 at register data pins and 54 at
SRAM inputs. About 1,300 scan links cross between leaf clock nets, and about
half of those have the later clock at the capture end, so about 1,500 buffers
on scan links is what such a design needs. The 820 buffers behind input ports
come from the minimum input delay of 0 ps at FF, against about 180 ps of
insertion delay inside the macro. A minimum input delay that counts the
launching register of the core would remove most of them, so that part of the
count is set by the constraints and not by the layout.

7 DRC draws
===========

The DRC deck runs on 36 of the die's 176 windows, and ``--seed`` draws
others. Run 5 and the two further draws each passed, with the markers below
in rules that stock blocks break too, which the check does not judge.

=====================  ==========  ==========  ==========
Rule                   Run 5       Seed 2      Seed 3
=====================  ==========  ==========  ==========
V7.M8.AUX.2            7,897       7,972       8,290
V5.M6.AUX.2            7,182       7,176       7,037
V4.M5.AUX.2            4,334       4,530       4,126
V6.M7.AUX.2            3,129       3,006       3,200
V2.M3.AUX.2            2,127       2,075       2,031
M4.S.5                 1,771       1,852       1,809
M1.S.2                 1,735       1,433       1,425
LIG.S.4-5              1,625       1,317       1,343
M5.S.5                 577         588         565
LIG.LISD.S.7           24          4           84
V0.S.1                 8           4           27
M4.S.3                 8           6           21
M4.S.4                 4           6           11
V1.S.4                 0           0           14
LIG.SDT.S.8            0           0           5
GATE.ACTIVE.S.4        0           2           1
Total                  30,421      29,971      29,989
=====================  ==========  ==========  ==========

Together the three draws cover at most 108 of the 176 windows, so part of
the die has not been through the deck.

8 Pictures
==========

``doc/figures/layout.png`` shows the standard cells of the final layout
coloured by unit, the SRAM row and the pins, drawn by
``scripts/layout_picture.py``. Only 9.8 % of the cells keep a unit in their
names, since synthesis flattens the design, so each unnamed gate takes the
unit of most of its named neighbours in the netlist (79.4 % of the cells). The
buffers and inverters of the flow (10.8 %) stay grey. ``runs/congestion.png``
is the global-route congestion of the final layout, drawn by
``scripts/congestion_map.py`` from the route guides and the free tracks of the
DEF. Each gcell shows its worst layer of M2 to M7. Against the tracks less the
platform's 25 % hold-back, 28 gcells are over 100 % (beside M6 and M7 straps
with one free track), and none is over all its free tracks. The router
reported no overflow.

9 Not checked
=============

- The DRC deck ran on three draws of 36 windows, not on the whole die, and
  ASAP7 has no LVS deck (sign-off traced the GDS's metal to the cells' pins).
- Power, IR drop and paths through the SRAMs rest on the typical-only SRAM
  view and are estimates.
- Scan capture is not simulated, and the gate-level runs are at zero delay.
