.. ===========================================================================
.. release.rst
.. Release 1.0 and its sign-off from a fresh clone
.. ===========================================================================

================================================
Release 1.0 and its sign-off from a fresh clone
================================================

1 Run
=====

Release 1.0 is commit ``4a16212``. The repository was cloned, that commit
was checked out in a new folder with an empty build folder, and the commands
below were run there on 2026-12-20, one after the other.

::

  make signoff
  make views check-arcs check-pins

``make signoff`` rebuilt the layout from synthesis, ran the floorplan, cell
and clock checks and the equivalence of the routed netlist with the RTL, and
then the whole sign-off. It took 44 minutes and ended with exit 0. The views
and their checks took under a minute. The full verdict list is in
``release_signoff.txt``, and its last lines read::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_div128_cycles=70 synth_cells=65318 die_area_um2=15624 core_area_um2=15078
           cell_area_um2=9484.7 wire_length_um=4.1244e+05 power_mw=32.261 period_ns=0.851
           setup_slack_ns=0.026792 hold_slack_ns=0.010928
  SIGNOFF PASS dfdiv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``signoff.csv``, written by whole
run 5 (``signoff_final.rst``), and each is equal to it. The final DEF of the
clone is byte-identical to that of run 5, its GDS has the same cells and
shapes (``strmcmp``), and the LEF abstract and the three Liberty models are
byte-identical to those built from the layout of run 5.

2 Own checks in the same run
============================

The table below gives the project's own checks of the release run.

=====================  ===================================================
Check                  Result
=====================  ===================================================
``check-floorplan``    0 failed; 63.25 % entering placement, 128 of 128
                       pairs on one track, 12 chains
``check-cells``        SLVT 29.3 % synthesized, 26.9 % placed
``check-clocks``       CLOCK CHECK PASSED; ``clk`` 332.2 to 370.0 ps at
                       SS (skew 37.8 ps), 172.5 to 198.0 ps at FF (25.5 ps)
``equiv``              EQUIVALENT (exit 0)
``check-arcs``         ARC CHECK PASSED; worst -1.93 ps at SS, -1.95 ps at
                       TT, -1.97 ps at FF, 2,144 arcs a corner
``check-pins``         PIN CHECK PASSED; worst pair offset 0.000 um
=====================  ===================================================

Coverage in this run was 99.60 % of lines (1001 of 1005) and 99.28 % of
branches (411 of 414). The mutants check caught 29 of 30 mutants and 17 of
20 control mutants, with two further control mutants proved equivalent by the
command.

3 Liberty excerpts
==================

The models of the release run equal those of ``views.rst``, whose section 8
gives the clock pin and one arc of each kind at each corner.
