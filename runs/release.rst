.. ===========================================================================
.. release.rst
.. Releases and their sign-off from a fresh clone
.. ===========================================================================

==============================================
Releases and their sign-off from a fresh clone
==============================================

Each release is a commit. ``git checkout COMMIT && make signoff`` rebuilds it
from an empty build folder and runs its sign-off. The table below lists them. From
release 1.4 on, the lock holds release 1.3's testbench as release 1.3 builds
it, so at the commits of releases 1.0 to 1.3 the lock check fails on
``tb/dfdiv_tb.sv``. From release 1.5 on, it holds release 1.5's exceptions
vectors, so at the commits of releases 1.0 to 1.4 it fails on
``tests/cases/exceptions.vec`` too. From release 1.7 on, it holds release
1.7's testbench, so at the commits of releases 1.0 to 1.6 it fails on
``tb/dfdiv_tb.sv``. Their layouts rebuild by checkout as before.

=======  ===========  ==============================================  =================================
Release  Commit       Change                                          Fresh-clone ``make signoff``
=======  ===========  ==============================================  =================================
1.7      ``fe7c0fd``  release 1.6's RTL and layout with the locked    SIGNOFF PASS, 28 passed, 6 not
                      bench of its reset rule; limit on a request     applicable
                      after a fall of reg_rst_n; proof of mutant 110
1.6      ``aeca224``  register-port outputs from reg_clk flops;       SIGNOFF OPEN, 24 passed; bench,
                      rst_n on the south edge, lead 1,000 ps;         coverage, mutants, gatesim open
                      reset arcs through the clears; slew guard       (the locked bench of the time);
                      in recovery                                     6 not applicable
1.5      ``f89e1c9``  exact quotients below Etiny held at Etiny;      SIGNOFF PASS, 29 passed, 5 not
                      reset pins bounded to the handshake outputs;    applicable
                      outline at 63 %; ``make signoff`` runs every
                      check of the project
1.4      ``2a8ee2d``  release 1.3's function from the rolled-up       SIGNOFF PASS, 29 passed, 5 not
                      sources, laid out again behind release 1.3's    applicable
                      abstract at 25.6 % less standard-cell power
1.3      ``c1cb945``  issue and register handshake outputs held low   SIGNOFF PASS, 30 passed, 4 not
                      over the whole reset span, and coupling at      applicable
                      set and reset pins cured, as an ECO on
                      release 1.2
1.2      ``fdc7e07``  register-port handshake re-linked by a toggled  SIGNOFF PASS, 30 passed, 4 not
                      flush tag after either reset, as an ECO on      applicable
                      release 1.1
1.1      ``452c236``  clock trees re-centred over a clock slew of     SIGNOFF PASS, 28 passed, 6 not
                      10 to 50 ps at the pins                         applicable
1.0      ``4a16212``  first release                                   SIGNOFF PASS, 29 passed, 5 not
                                                                      applicable
=======  ===========  ==============================================  =================================

1 Release 1.7
=============

Release 1.7 is commit ``fe7c0fd``; later commits change documents and
records only. Its sources build release 1.6's layout, layout run 31. The
repository was cloned on 2026-12-23 into a new folder beside the lock, with
an empty build folder and an empty home folder, and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="-j 8 --record"`` ran there from start to
end in 74 minutes (whole run 18), with continuous integration running
beside it on cores 8 to 14.

Its final DEF and synthesized netlist are byte-identical to those of layout
run 31. Every project check passed, and the sign-off command ended with
exit 0 and SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record were not applicable. The run wrote
``signoff.csv``, which equals the one whole run 16 wrote. The project's row
of ``tb/pending`` (a 'tool:' row on the reset paths through the clears)
names no check and changed no verdict. The verdict lines are in
``release17_signoff.txt``; the last read::

  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dfdiv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench check timed its eight runs at 41 s in whole run 17 and the
continuous-integration run gave 45 s, over the 40 s that the command
advises. In a second fresh clone of the same commit, ``.ci/run`` passed in
full with no home folder set at eight threads on cores 8 to 14, in 67
minutes: six steps passed, none failed (``release17.rst``, section 3.2).

2 Release 1.6
=============

Release 1.6 is commit ``aeca224``; later commits change documents and
records only. The repository was cloned on 2026-12-22 into a new folder,
with an empty build folder and an empty home folder, and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="-j 8 --record"`` ran there from start to
end in 68 minutes, with the end of whole run 15 and single checks of the
main folder beside it on other cores.

Its final DEF and synthesized netlist are byte-identical to those of layout
run 31. Every project check passed, with the figures of ``release16.rst``,
section 5.1, and the sign-off command ended with exit 0 and SIGNOFF OPEN:
24 checks passed; bench, coverage, mutants and gatesim stood open, each
failing item on a row of ``tb/pending``; frozen, antenna, rebuilt, levels,
faults and record were not applicable. The open items come from the locked
bench, which asserts the earlier rule that ``reg_ack`` and ``reg_rdata``
fall with ``reg_rst_n`` (``release16.rst``, section 4). Release 1.6 is
therefore not signed off. The run wrote ``signoff.csv``, which equals the
one whole run 15 wrote. The verdict lines are in ``release16_signoff.txt``.

3 Release 1.5
=============

Release 1.5 is commit ``f89e1c9``; later commits change documents and
records only. Its ``make signoff`` synthesizes the sources, runs every
layout stage to the final layout, then the floorplan, cell, clock and
reset-path checks, the views with their arc, pin, abstract and insertion
checks, the scan shift and four-state reset simulations of the final
netlist and the equivalence proof, and then the whole sign-off of
``signoff/dfdiv.toml``. The repository was cloned on 2026-12-22 into a new
folder, with an empty build folder and an empty home folder, and ``make
signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="-j 8"`` ran there from start to
end in 70 minutes, with continuous integration running beside it on cores
8 to 14.

Its final DEF and synthesized netlist are byte-identical to those of layout
run 27, which whole run 13 signed off. Every project check passed, with the
figures of ``release15.rst``, section 5.1, and the sign-off command ended
with exit 0 and SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, levels and faults were not applicable. The record check compared
all 19 figures with ``signoff.csv``, written by whole run 13, and passed.
The project's row of ``signoff/pending`` (a 'tool:' row on the reset paths
through the clears) names no check and changed no verdict. The verdict
lines are in ``release15_signoff.txt``; the last read::

  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfdiv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench check timed its eight runs at 43 s in this run, over the 40 s
that the command advises, with the two runs sharing the machine; whole run
13, alone on it, gave 30.0 s.

In a second fresh clone, of commit ``d50b8df`` (the same sources, flow and
configuration, without the pending row), ``.ci/run`` passed in full with an
empty home folder at eight threads on cores 8 to 14 (``THREADS=8
CPUS=8-14``), in 73 minutes: six steps passed, none failed.

4 Release 1.4
=============

Release 1.4 is commit ``2a8ee2d``. Its ``make signoff`` synthesizes the
rolled-up sources, runs every layout stage to the final layout (with the
recovery and coupling stages), the floorplan, cell, clock and abstract
checks and the equivalence of the routed netlist, and then the whole
sign-off of ``signoff/dfdiv.toml``. In a fresh clone with an empty build
folder it took 84 minutes at eight threads and ended SIGNOFF PASS, 29
checks passed and 5 not applicable (frozen, antenna, rebuilt, levels,
faults); the record check found all 19 figures within 2 % of whole run 11.
Its final DEF and synthesized netlist are byte-identical to those of layout
run 21, which whole run 11 signed off. ``.ci/run`` passed in full in another
fresh clone of the same commit with no home folder set, at six threads, in
89 minutes (six steps passed, none failed).

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dfdiv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Release 1.3
=============

4.1 Run
-------

Release 1.3 is commit ``c1cb945``. Its ``make signoff`` builds release 1.1
and release 1.2's ECO, applies both patches to a second copy, synthesizes
it, writes the netlist patch against release 1.2, runs the layout ECO on
release 1.2's final database, the coupling stage and the final stage, runs
the project's clock, scan, reset and equivalence checks of the patched
layout and the frozen-table check, and then the whole sign-off of
``signoff/dfdiv_eco2.toml``. The repository was cloned on 2026-12-21 into a
new folder beside the locked limits, with no build folder and an empty home
folder, and ``make signoff THREADS=8 CPUS=0-7`` ran there from start to end in
61 minutes.

The clone's final DEFs of release 1.1, release 1.2 and release 1.3 and its
netlist patch of release 1.3 are byte-identical to those of whole run 10; its
GDS differs only in the date in its header.

``make signoff`` ended with exit 0 and SIGNOFF PASS: 30 checks passed, and
antenna, rebuilt, levels and faults were not applicable. The lock check
passed in the clone. The record check compared all 18 figures with
``signoff.csv``, written by whole run 10, and passed. The verdict list is in
``release13_signoff.txt``, and its last lines read::

  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dfdiv-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of whole run 10: setup at SS +19.0 ps, hold at FF
+8.8 ps, 65,034 synthesized cells, power 32.39 mW, and the goals cells added
133, removed 81, moved and resized 0, nets rerouted 329. The bench check
timed the eight runs at 59 s, with the test command running beside it.

4.2 Own checks in the same run
------------------------------

=========================  =================================================
Check                      Result
=========================  =================================================
``check-floorplan``        0 failed
``check-cells``            SLVT 29.3 % synthesized, 26.9 % placed (release
                           1.1)
``patch2-check-clocks``    CLOCK CHECK PASSED
``patch2-scan-sim``        SCAN PASS, 12 chains
``patch2-xcheck``          XCHECK PASS
``patch2-equiv``           exit 0 on both links
``check-patch2-frozen``    the committed frozen table equals the one written
                           from the ECO's report
=========================  =================================================

The views of release 1.3 and their arc, pin and insertion checks were run on
the layout of whole run 10, which the clone rebuilt byte for byte, and not
again in the clone. In a second clone of the same commit, ``.ci/run`` passed in
full with an empty home folder (9 steps passed, 0 failed) in 52 minutes, at
six threads on cores that the first clone did not use, while the first clone
ran.

6 Release 1.2
=============

5.1 Run
-------

Release 1.2 is commit ``fdc7e07``. Its ``make signoff`` builds release 1.1,
applies the register-port patch to a copy, synthesizes it, writes the netlist
patch, runs the layout ECO and the release's final stage on the patched
database, runs the project's clock, scan and reset checks of the patched
layout and the frozen-table check, and then the whole sign-off of
``signoff/dfdiv_eco.toml``. The repository was cloned into a new folder beside
the locked limits on 2026-12-21, with an empty build folder (a link to a new
folder under ``/var/cache``) and an empty home folder, and ``make signoff``
ran there from start to end in 68 minutes.

The clone's final layout of release 1.1 is byte-identical to the one that
release 1.1 signed off, and its netlist patch and patched DEF are
byte-identical to those of whole run 9.

``make signoff`` ended with exit 0 and SIGNOFF PASS: 30
checks passed, and antenna, rebuilt, levels and faults were not applicable.
The lock check passed in the clone. The record check compared all 18 figures
with ``signoff.csv``, written by whole run 9, and passed. The verdict
list is in ``release12_signoff.txt``, and its last lines read::

  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dfdiv-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of whole run 9: setup at SS +19.4 ps, hold at FF
+10.2 ps, 65,114 synthesized cells, power 32.38 mW, and the goals cells added
663, removed 445, moved and resized 0, nets rerouted 1,756.

5.2 Own checks in the same run
------------------------------

The table below gives the project's own checks of the release run.

=========================  =================================================
Check                      Result
=========================  =================================================
``check-floorplan``        0 failed
``check-cells``            SLVT 29.3 % synthesized, 26.9 % placed (release
                           1.1)
``patch-check-clocks``     CLOCK CHECK PASSED; 328.0 to 367.3 ps at SS over
                           slews of 10, 30 and 50 ps
``patch-scan-sim``         SCAN PASS, 12 chains, chain 5 with 637 flops and
                           chain 11 with 73
``patch-xcheck``           XCHECK PASS
``check-patch-frozen``     the committed frozen table equals the one written
                           from the ECO's report
=========================  =================================================

``make patch-equiv`` is not part of ``make signoff`` since it ends
INCONCLUSIVE on this layout (``eco_regport.rst``), and it was not run in the
clone. The views of the patched layout and their checks were run on the
layout of whole run 9, which the clone rebuilt byte for byte, and not again
in the clone. In a second clone of the same commit, the test command's steps
for the patch (patch copy, register unit tests, the proofs on mutants 111,
105 and 108-func and of the link state, and the overlapping-reset runs)
passed with an empty home folder.

5.3 Earlier build with the level flush
--------------------------------------

An earlier build of release 1.2, commit ``9183447``, carried a level flush
pair. Its fresh-clone ``make signoff`` on 2026-12-21 took 49 minutes and
ended SIGNOFF OPEN: 29 checks passed and the goals check was open on
``nets_rerouted`` (1,727 against 1,500), which ``signoff/pending`` then
listed. Its record check matched all 18 figures of whole run 8, its final
and patched DEFs were byte-identical to those of run 8, and its own checks,
``patch-equiv`` among them (EQUIVALENT), passed. Its verdict list is in
``release12_first_signoff.txt``. It was replaced by the flush tag because its
handshake was proved only for a ``reg_clk`` of two ``clk`` periods or more.

7 Release 1.1
=============

6.1 Run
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

6.2 Own checks in the same run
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

8 Release 1.0
=============

7.1 Run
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

7.2 Own checks in the same run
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

7.3 Liberty excerpts
--------------------

The models of the release 1.0 run were byte-identical to those built from
the layout of run 5. The views record now quotes the models of release 1.1.
