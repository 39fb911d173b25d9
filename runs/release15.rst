.. ===========================================================================
.. release15.rst
.. Release 1.5: subnormal exact quotients, reset leads, outline and sign-off
.. ===========================================================================

======================================================
Release 1.5: exact subnormal quotients and reset leads
======================================================

Release 1.5 mends a wrong result of the pack stage, bounds the paths from the
reset pins to the handshake outputs, sizes the outline at the required 63 %
again and makes ``make signoff`` run every check of the project. The macro
was laid out once from synthesis. This record gives each mend, the test that
failed before it, and the sign-off of the new layout.

1 Exact quotients below Etiny
=============================

An exact divide whose preferred exponent qa - qb lies below Etiny came out
with a wrapped exponent. Stage 1 of the pack took the least of the trailing
zero count, the ideal shift and the fold-down shift, and nothing held the
shift at the subnormal rounding position, 35 - ``round_digits``, which the
inexact path uses. The biased exponent then went below zero and its top bits
landed in the combination field. The exact shift is now raised to that
position whenever the result is subnormal.

The eleven vectors appended to ``exceptions.vec`` (both formats, six rounding
modes) are written by ``model/vectors.py`` after its loop over the formats,
without drawing from the generator, and the file equals the generator's
output. Before the mend the bench failed on the first of them:

::

  %Error: dfdiv_tb.sv:202: Assertion failed in dfdiv_tb.fail: edge 82150:
  exceptions.vec vector 307 (op 0 fmt 0 mode 0 a ...0080 b ...2240000000000001):
  expected data ...0000000000000001 flags 00, got data ...63f8000000000080 flags 00

After it, ``+test=specials`` and ``+test=test_mode`` passed, as did the model
tests (130 passed).

2 Reset leads
=============

2.1 Paths
---------

The functional constraints bounded the reset pins only to asynchronous pins.
The paths from ``rst_n`` to ``issue_ready`` and, through ``transfer``, to the
D pins of ``accept`` and ``issue_ready_reg`` and to the enables of the clock
gates that ``transfer`` drives, and from ``reg_rst_n`` to ``reg_ack`` and
``reg_rdata``, had no bound. The timer sees them through the test-mode bypass
of the reset span, whose arc case analysis does not remove although
``test_mode`` at 0 masks it. The path that works in mode func runs through
the synchronizer's asynchronous clear, and from ``rst_n`` to the register
port through the core reset flag's set. The timer leaves set and clear arcs
unused, so sign-off does not time these paths, and the project's own check
``make check-resets`` does (section 2.4).

2.2 Trials
----------

Run 22 put input delays on the reset pins (200 ps on ``rst_n``, 4 ns on
``reg_rst_n``), which time the same paths without exceptions. The early
sign-off run on its placement failed three checks:

::

  FAIL  exceptions   fail paths: 1 of 22 exceptions match no path in any mode
  FAIL  constrained  fail port_hold: 2 ports are timed against a clock for setup,
                     with hold cut (give an asynchronous one a set_max_delay): reg_rst_n, rst_n
  FAIL  sdc          fail input_delay/func: rst_n: no [[timing.port]] gives input_ns

The reset pins therefore keep ``set_max_delay`` bounds, as asynchronous
inputs must. With ``rst_n`` on the south edge, the repair brought the
bypass path to 213 ps, but the path through the clear took 405 ps from pin
to ``issue_ready``: 135 ps of wire to the synchronizer, 100 ps from its
clear to its output and 170 ps on to the port. A lead of 405 + 426 + 26 ps
is longer than a clock period, so no core register could make the next
edge see ``issue_ready`` low. ``rst_n`` moved to the west edge beside
``issue_ready``.

A bound on the D pins of ``accept`` and ``issue_ready_reg`` by name cost 33
of the 140 clock gates (513 bits of the unpack stage and the tag, whose
enable is ``accept``), because synthesis keeps the multiplexer of an enable
that lies on an excepted path. A bound to the clock ``clk`` kept all 140,
and the synthesized netlist equals that of the sources without the bounds
(63,161 cells).

Run 23 (``rst_n`` on the west edge, a bound of 751 ps) was read before the
release layout (Design review, R8-1 to R8-8). A maximum delay leaves out the
clock uncertainty, so the bound is the lead less 26 ps, and the lead was
raised to 800 ps to keep a margin on the path through the clear, which no
layout step sees. Run 24 stopped in recovery at 18.9 ps against the stage's
floor of 19.0 ps, and the stage now takes swaps back along the worst path
(13 swaps in two rounds on that database). Run 25 failed the clock check:
one ``reg_clk`` trunk stage took the mean from 327.9 ps to 371.3 ps against
``clk``'s 338.0 ps, and ``reg_clk`` reached 380.4 ps at 50 ps of pin slew.
The tree stage now takes out a stage that leaves the mean further from
``clk``'s. Run 26 passed the clock check and failed the reset check:

::

  FAIL rst_n     to issue_ready          356.7 ps, bound   348.0 ps, slack    -8.7 ps,
       through u_core_reset.release_stage2$_DFF_PN0_/RESETN u_core_reset.release_stage2$_DFF_PN0_/QN

Recovery had swapped every cell of that path to RVT (the input buffer, the
synchronizer's driver, the span's OR3, OA222 and NOR2 and the output
buffer), since the timer sees only the slack of the bypass and of the
clocked path from the synchronizer. The recovery stage now leaves the 120
cells between the reset pins, the synchronizers and the core reset flag on
one side and ``issue_ready``, ``reg_ack`` and ``reg_rdata`` on the other in
their flavour.

2.3 Mend
--------

The functional constraints give:

- ``rst_n`` to clock ``clk``: 774 ps, a lead of 800 ps less the uncertainty,
  with the output budget of 426 ps counted. A core register beside the pin
  that lets it fall within 51 ps of an edge then has ``issue_ready`` low at
  the next edge with its setup kept, and ``accept`` and ``issue_ready_reg``
  see ``transfer`` low at that edge.
- ``reg_rst_n`` to ``reg_ack`` and ``reg_rdata``: 5,974 ps, a lead of 6 ns
  less the uncertainty, with the output budget of 4 ns counted. Firmware
  drives the pin within the register port's input budget of 4 ns.

``make check-resets`` times the pins through the clears at SS on the final
layout against the same bounds, and ``rst_n`` to the register port against
``reg_rst_n``'s. It fails on a path over its bound and on a path that it
cannot find. With a constraint file whose ``rst_n`` lead is 651 ps (a core
register letting the pin fall 200 ps after the edge), it failed on the
release layout:

::

  FAIL rst_n     to issue_ready          295.9 ps, bound   199.0 ps, slack   -96.8 ps,
       through u_core_reset.release_stage2$_DFF_PN0_/RESETN u_core_reset.release_stage2$_DFF_PN0_/QN
  RESET PATHS FAILED (1 of 7)

2.4 Figures
-----------

``make check-resets`` on layout run 27, at SS through the clears:

::

  pass rst_n     to issue_ready          295.9 ps, bound   348.0 ps, slack   +52.2 ps
  pass rst_n     to accept*/D            310.7 ps, bound   753.3 ps, slack  +442.6 ps
  pass rst_n     to issue_ready_reg*/D   369.1 ps, bound   750.1 ps, slack  +381.0 ps
  pass rst_n     to reg_ack              642.7 ps, bound  1973.7 ps, slack +1331.0 ps
  pass rst_n     to reg_rdata*           752.4 ps, bound  1974.4 ps, slack +1222.0 ps
  pass reg_rst_n to reg_ack              335.8 ps, bound  1973.8 ps, slack +1638.0 ps
  pass reg_rst_n to reg_rdata*           445.5 ps, bound  1973.5 ps, slack +1528.0 ps
  RESET PATHS PASSED

The sign-off command's timer (whole run 13, mode func, SS) times the same
pins through the bypass gate: ``rst_n`` to ``issue_ready`` 178.3 ps (slack
+169.7 ps against the bound less the output budget), ``reg_rst_n`` to
``reg_ack`` 198.9 ps and to ``reg_rdata[27]`` 305.6 ps. It reports no path
from ``rst_n`` to the register port, which runs through the set pins of the
core reset flags. The models' arcs from the reset pins (``rst_n`` to
``issue_ready``, ``reg_rst_n`` to ``reg_ack`` and ``reg_rdata``) lie within
0.31 ps of flat timing at every corner (``make check-arcs``).

3 Starting utilization
======================

Release 1.4 held release 1.3's outline and entered placement at 61.92 %, and
the floorplan check had been changed to pass any utilization below the
target plus 1 % while an outline was held. The check is two-sided again,
within 1 % of 63 %, and fails on release 1.4's floorplan (commit 3a871b0,
placed again):

::

  utilization            FAIL  61.92% entering placement (cells 8595.3 + SRAMs 740.5
                               over core 15077.9 um2), target 63%

The outline now follows the netlist: 101.52 x 152.28 um (15,459 um2), and
layout run 27 enters placement at 62.76 %:

::

  outline                pass  die 101.520 x 152.280 um, height/width 1.5000 (target 1.50)
  utilization            pass  62.76% entering placement (cells 8621.3 + SRAMs 740.5
                               over core 14915.9 um2), target 63%

The abstract check compares
the pins with release 1.3's by layer, size, die edge and order, since the
positions along each edge move with the outline, and names ``rst_n`` as
moved.

4 make signoff
==============

``make signoff`` now runs every check of the project on the layout that it
builds, before the sign-off command, and stops at the first that fails. In
make's database:

::

  before: signoff: final check-floorplan check-cells check-clocks check-abstract equiv
  after:  signoff: final check-floorplan check-cells check-clocks check-resets views
                   check-arcs check-pins check-abstract check-insertion scan-sim xcheck equiv

5 Layout and sign-off
=====================

5.1 Layout run 27
-----------------

Layout run 27 is the flow at commit ``d3dc28f`` from synthesis, at eight
threads on cores 0 to 7. Synthesis gave 63,149 cells (140 clock gates over
2,151 bits). The ECO stage ended with setup +17.8 ps and hold +13.0 ps in
mode func, recovery kept the 120 reset-path cells and swapped 10,621 of
31,879 LVT cells to RVT, ending at setup +17.6 ps (SS) and hold +12.9 ps
(FF) with SLVT on 10.0 % of the cells, and the coupling stage found 23 nets
ahead of set or reset pins and flagged none. Global routing ended with one
edge over the adjusted capacity, with free tracks, and detailed routing
with no violation.

The project's checks on it, each run by ``make signoff``:

=======================  ===================================================
Check                    Result
=======================  ===================================================
``check-floorplan``      0 failed; utilization 62.76 %
``check-cells``          SLVT 12.6 % synthesized, 25.2 % placed
``check-clocks``         CLOCK CHECK PASSED; ``clk`` 311.6 to 360.2 ps,
                         ``reg_clk`` 310.7 to 330.9 ps at 10 to 50 ps;
                         skew 25.7 / 16.0 ps and 4.1 / 4.1 ps
``check-resets``         RESET PATHS PASSED (section 2.4)
``check-arcs``           ARC CHECK PASSED; worst -1.39 ps at SS, -1.40 ps at
                         TT, -1.43 ps at FF
``check-pins``           PIN CHECK PASSED; 128 pairs at 0.000 um
``check-abstract``       ABSTRACT CHECK PASSED (new outline, ``rst_n``
                         moved)
``check-insertion``      INSERTION CHECK PASSED
``scan-sim``             SCAN PASS, 12 chains
``xcheck``               XCHECK PASS
``equiv``                EQUIVALENT (exit 0)
=======================  ===================================================

5.2 Whole runs 12 and 13
------------------------

Whole run 12 (``signoff run signoff/dfdiv.toml -j 8 --record``, layout run
27 built at commit ``d3dc28f``) failed one check:

::

  FAIL  crossings    9 of 10 items passed
          fail other/rst_n#2: rst_n, accept, issue_ready_reg: matches no crossing that
               an earlier entry has not taken

The bound from ``rst_n`` to clock ``clk`` makes the sign-off command time
the paths from ``rst_n`` to the D pins of ``accept`` and ``issue_ready_reg``,
so they are no longer crossings, and the configuration's entry for them
matched nothing. With the entry removed (commit ``1ed9b98``) the check
passed, 9 of 9 items.

Whole run 13 is ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="-j 8
--record"`` at commit ``750ee61`` (documents uncommitted), on the same
layout. Every project check above passed, and the sign-off command ended:

::

  PASS  slack        42 of 42 items passed
  PASS  goals        5 of 5 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dfdiv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +18.5 ps at SS and hold +12.4 ps at FF in mode func,
63,149 synthesized cells, die 15,459 um2, standard-cell area 9,205.4 um2,
power 28.92 mW at TT (9.33 mW standard cells), decimal128 divide 70 cycles,
IR drop 1.27 % (VDD), mutants 29 of 30 and 18 of 20 caught, line coverage
99.6 %, and the bench's RTL runs 30.0 s. ``make report-power`` adds the
classes up to the sign-off figure (``power_release15.txt``).

5.3 Fresh clone
---------------

``make signoff`` in a fresh clone of the release commit ``f89e1c9`` rebuilt
layout run 27 byte for byte and ended SIGNOFF PASS, 29 checks passed and 5
not applicable, with the record check equal to whole run 13
(``release.rst``, section 3).
