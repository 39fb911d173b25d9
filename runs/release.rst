.. ===========================================================================
.. release.rst
.. Releases and their sign-off from a fresh clone
.. ===========================================================================

==============================================
Releases and their sign-off from a fresh clone
==============================================

Each release is a commit. ``git checkout COMMIT && make signoff`` rebuilds it
from an empty build folder and signs it off. The table below lists them.

=======  ===========  ==============================================  =================================
Release  Commit       Change                                          Fresh-clone ``make signoff``
=======  ===========  ==============================================  =================================
1.1      ``452c236``  clock trees re-centred over a clock slew of     SIGNOFF PASS, 28 passed, 6 not
                      10 to 50 ps at the pins                         applicable
1.0      ``4a16212``  first release                                   SIGNOFF PASS, 29 passed, 5 not
                                                                      applicable
=======  ===========  ==============================================  =================================

1 Release 1.1
=============

1.1 Run
-------

Release 1.1 is commit ``452c236``. The repository was cloned into a new
folder under ``/var/cache``, that commit was checked out with no build folder,
and ``make signoff`` and then ``make views check-arcs check-pins
check-insertion`` were run there on 2026-12-20. ``make signoff`` rebuilt the
layout from synthesis, ran the floorplan, cell and clock checks and the
equivalence of the routed netlist with the RTL, and then the whole sign-off.
It took 50 minutes and ended with exit 0. The full verdict list is in
``release11_signoff.txt``, and its last lines read::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_div128_cycles=70 ... synth_cells=65318 die_area_um2=15624 core_area_um2=15078
           cell_area_um2=9419.6 wire_length_um=4.084e+05 power_mw=32.363 period_ns=0.851
           setup_slack_ns=0.019246 hold_slack_ns=0.010266 ...
  SIGNOFF PASS dfdiv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``signoff.csv``, written by whole
run 7 (``clock_slew.rst``), and each is equal to it. The lock check found no
locked limits beside a folder under ``/var/cache`` and was not applicable
there. A second clone of the same commit, checked out where the locked limits
lie beside it, passed it (``--only lock``: 2 of 2 items passed). The clone's
final DEF is byte-identical to that of run 7, its GDS has the same cells and
shapes (``strmcmp``, exit 0), and its LEF abstract, netlist and three Liberty
models are byte-identical to those built from the layout of run 7.

1.2 Own checks in the same run
------------------------------

The table below gives the project's own checks of the release run.

=======================  ===================================================
Check                    Result
=======================  ===================================================
``check-floorplan``      0 failed; 63.25 % entering placement
``check-cells``          SLVT 29.3 % synthesized, 26.9 % placed
``check-clocks``         CLOCK CHECK PASSED; ``clk`` 327.1 to 361.8 ps and
                         ``reg_clk`` 335.8 to 356.8 ps at SS over slews of 10,
                         30 and 50 ps; skew 12.7 ps (SS) and 10.7 ps (FF)
``equiv``                EQUIVALENT (exit 0)
``check-arcs``           ARC CHECK PASSED; worst -1.49 ps at SS, -1.51 ps at
                         TT, -1.54 ps at FF, 2,144 arcs a corner
``check-pins``           PIN CHECK PASSED; worst pair offset 0.000 um
``check-insertion``      INSERTION CHECK PASSED; SS rising ``clk`` 327.1 to
                         361.8 ps, ``reg_clk`` 335.9 to 356.8 ps at 10, 40
                         and 50 ps
=======================  ===================================================

2 Release 1.0
=============

2.1 Run
-------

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

2.2 Own checks in the same run
------------------------------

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

2.3 Liberty excerpts
--------------------

The models of the release 1.0 run were byte-identical to those built from
the layout of run 5. The views record now quotes the models of release 1.1.
