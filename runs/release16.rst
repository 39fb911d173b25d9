.. ===========================================================================
.. release16.rst
.. Release 1.6: register-port reads under reset, rst_n pin, reset arcs
.. ===========================================================================

========================================================
Release 1.6: register-port reads under reset and rst_n
========================================================

Release 1.6 mends a read that could complete with bits of ``reg_rdata``
cleared when a reset pin fell near a ``reg_clk`` edge, puts ``rst_n`` back
on the south edge and gives the Liberty models the functional arcs of the
reset pins. The macro was laid out once more from synthesis. This record
gives each mend, the check that failed before it, the sign-off of the new
layout and what the locked bench says about it.

1 Reads under a reset
=====================

1.1 Cause
---------

In release 1.5, ``reg_ack`` was ``ack_reg`` gated by the register domain's
reset span and by the core reset flag, and ``reg_rdata`` was ``reg_ack``
gated again. Both spans are set asynchronously by a reset pin. A pin that
fell near a ``reg_clk`` edge therefore changed the 33 outputs at a time
unrelated to the requester's edges, each bit with its own delay, and a
requester could capture ``reg_ack`` high with some data bits already zero.
``rst_n`` has no phase to ``reg_clk``, so at the register port this was the
common case. The same held for ``reg_rst_n`` within its lead.

1.2 Mend
--------

In mode func ``reg_ack`` and ``reg_rdata`` now come from flops of
``reg_clk`` alone. The acknowledge flop is cleared by the port's restart,
which the register domain's synchronous reset and the core reset flag drive,
so no acknowledge rises once the domain has seen a reset. The read data
register loads whenever the request and the synchronized acknowledge are
both high, without the restart term. The core reset flag is set
asynchronously and can rise at any time; an acknowledge that its first edge
still sets then finds the whole word loaded, and ``hs_rdata`` is stable
there, because the core changes it only after it has left reset. In
``test_mode`` either pin still holds both outputs low while it is low,
through a gate after the acknowledge flop.

A first version passed the core reset flag through a two-stage synchronizer
before it restarted the port, so that no flop of the domain saw it change
away from an edge, and kept the core from taking a request after its own
reset until it had seen the request withdrawn. The proofs of the link state and of mutant 108 then
failed. With the restart two edges late, an echo of the flush tag from
before the core reset let the port link while the core still held a table
access of a withdrawn request, and the core rewrote ``hs_rdata`` at the edge
at which the port took it in (``tests/mutants/prove.py 108-func link``, 89
and 41 steps). The flag was kept asynchronous, as in release 1.5, and the
read data load was freed of it instead. With that, both proofs passed.

The test-mode hold was first gated after the acknowledge flop, and
synthesis merged it into an AO32 with ``ack_reg``, which case analysis with
``test_mode`` at 0 does not reduce: on layout run 28 the timer found
``rst_n`` to ``reg_rdata[16]`` in 398.9 ps in mode func. A second version
cleared the flop asynchronously in ``test_mode`` instead, and on layout run
29 the flop had no scan twin and left chain 11 with 72 flops. The hold is
now gated after the flop again, on a net kept through synthesis, so case
analysis holds it at zero and the timer finds no path.

1.3 Check
---------

``make check-resets`` now bounds every path from ``rst_n`` and
``reg_rst_n`` to ``reg_ack`` and ``reg_rdata`` in mode func, with the
synchronizers' clears and the flags' sets in use, and fails on any path
that it finds. On release 1.5's layout, rebuilt from commit ``f89e1c9``:

::

  pass rst_n     to issue_ready                     295.9 ps, bound   348.0 ps, slack   +52.2 ps
  pass rst_n     to accept*/D                       310.7 ps, bound   753.3 ps, slack  +442.6 ps
  pass rst_n     to issue_ready_reg*/D              369.1 ps, bound   750.1 ps, slack  +381.0 ps
  pass rst_n     to u_regport.core_reset_*/SETN     124.1 ps, bound   863.9 ps, slack  +739.8 ps
  FAIL rst_n     to reg_rdata[27]                   752.4 ps, through u_core_reset.release_stage2.../RESETN
       u_core_reset.release_stage2.../QN u_regport.core_reset_seen.../SETN u_regport.core_reset_seen.../QN
  FAIL reg_rst_n to reg_rdata[27]                   445.5 ps, through u_reg_reset.release_stage2.../RESETN
       u_reg_reset.release_stage2.../QN
  RESET PATHS FAILED (2 of 6)

The rebuilt layout gave release 1.5's own figures (295.9 ps, 752.4 ps and
445.5 ps), and its constraints were used, so the first rows keep their old
bounds. The row to the set pins of the core reset flags reports the worst
path that the timer finds there, which runs through the test-mode bypass
gate. The timer does not report the longer path through the clear at those
pins, so the row gives no figure for how close to a ``reg_clk`` edge a fall
may come and still be seen at that edge.

On the release layout both pins have no path to the register port
(section 5).

2 rst_n on the south edge
=========================

``rst_n`` is back in its place on the south edge, between ``reg_rdata`` and
``test_mode``, and the floorplan and pin checks expect it there again. Its
path to ``issue_ready``, at the north end of the west edge, runs through the
core synchronizer's clear and is longer than a ``clk`` period allows with
the output budget of 426 ps. The lead is therefore 1,000 ps, and the
constraints bound ``rst_n`` to the endpoints of ``clk`` at 974 ps. For a
fall launched by a register of ``clk`` at edge k that reaches the pin within
702 ps, edge k + 2 is the first that is sure to see ``issue_ready`` low, and
an operation transferred at edge k + 1 is dropped. The synchronous reset
takes effect at edge k + 3 or k + 4, before the shortest latency of 5
cycles could return its result. The Interface (section Resets) states the
rule once.

On layout run 28, checked against release 1.5's constraints, the path took
391.2 ps, over the 348.0 ps that a lead of 800 ps left. On layout run 31 it
takes 463.5 ps against the 548.0 ps of the new lead (``make
check-resets``). The bench runs at zero delay, so the outcome at edge k + 1
rests on the reasoning above and not on a run.

The outline follows the netlist at the starting utilization of 63 %, and
came out at 100.98 x 151.47 um, 1.08 um narrower and 1.62 um lower than
that of releases 1.3 and 1.4. With ``rst_n`` back, the pins keep the names,
order, layers, shapes and edges of that abstract (``make check-abstract``,
which allows only the new outline). On layout run 29, whose netlist came out
slightly larger, the outline was that of release 1.3 and the abstract
equalled it in full.

3 Reset arcs of the models
==========================

The model writer left the arcs from an asynchronous clear or set unused, so
the models of release 1.5 carried ``rst_n`` to ``issue_ready`` through the
gate of the test-mode bypass. The views now enable those arcs when the
models are written, and ``make check-arcs`` enables them in flat timing, so
both follow the path through the clear. With the new flat timing the check
failed on release 1.5's views:

::

  FAIL issue_ready rst_n combinational_max fall: Liberty 181.0 ps, flat 291.7 ps
  FAIL reg_ack reg_rst_n combinational_max fall: Liberty 190.2 ps, flat 329.5 ps
  FAIL reg_rdata[0] reg_rst_n combinational_max fall: Liberty 229.6 ps, flat 369.0 ps
  FAIL reg_rdata[12] clk rising_edge_max rise: in flat timing, not in the Liberty
  ...
  Worst difference at SS: -770.30 ps (rst_n reg_clk setup_rising rise), 2143 arcs compared
  ARC CHECK FAILED at SS TT FF

The arcs from ``clk`` to the register port that flat timing now finds run
through the core reset flags' sets, from the core's reset pipeline, and are
gone on the release layout.

On the release views it passes (section 5). The register port has no arc
from a reset pin in mode func.

4 The locked bench
==================

The bench is locked. Its register-domain monitor holds the earlier rule that
``reg_ack`` and ``reg_rdata`` fall with ``reg_rst_n`` without waiting for an
edge, and that an access in progress when ``reg_rst_n`` falls is not
acknowledged. Three of its eight runs stop at the first assertion of that
rule:

::

  fail run/test=registers,reg_reset: reg_ack 1 and reg_rdata dfd10001 while reg_rst_n is low
  fail run/test=reset_overlap,reg_period_ns=0.851,overlap_step_ps=1810: reg_ack 1 and
       reg_rdata dfd10001 between edges while the register domain is in reset
  fail run/test=reset_overlap,reg_period_ns=0.3,overlap_leads=6,overlap_step_ps=1610:
       reg_ack 1 and reg_rdata dfd10001 while reg_rst_n is low

The same runs were repeated outside the sign-off command with the
simulator's error limit raised, so that they go on past the first
assertion. Every message is of the kinds below, which follow from the old
rule: an acknowledge high while ``reg_rst_n`` is low or before the domain's
synchronous reset, an acknowledge of a request that the bench withdrew at
the fall, and an acknowledge after a short pulse that the bench expects to
cancel the access. No message reports wrong read data or a second
acknowledge for one access. In the first overlap run the watchdog ended the
run 4.3 us after the last of its 32 failed trials. That stall was not
traced, and it is listed as open; the bench's later steps rest on state
that the failed trials left.

::

  message                                          registers,  overlap   overlap
                                                   reg_reset   0.851 ns  0.3 ns
  outputs not zero between edges, pin low              28          82        31
  outputs not zero between edges, domain in reset      56          76        11
  reg_ack high at an edge, pin low                     12          61        22
  reg_ack high at an edge, domain in reset             56          76        11
  reg_ack without a request                            12          12        11
  reg_ack for the access in progress after a pulse     12          12        11
  watchdog                                              0           1         0

The other five runs pass on the RTL. The coverage and mutant checks need
every run to pass, and the gate-level check repeats the three runs on both
netlists, and three more of its runs fail from random starts (section 5.2),
so all four checks stand open in ``tb/pending``, whose locked copy lets the
project list any item. The seven overlap and short-reset runs of continuous
integration stop at the same rule, and stand there as listed misses. The proofs of the link state, of mutants 105, 108 and 111 and of the
response bound ran on the new RTL (section 5).

5 Layout and sign-off
=====================

5.1 Layout runs 28 to 31
------------------------

Layout run 28 came from the first version of the register port (section
1.2) and was used only to try the reset-path check. Layout run 29, from the
second version, failed the clock check: ``reg_clk`` reached its registers
at 290.3 ps to 294.3 ps at SS, under the window's 300 ps, and the earliest
``clk`` register at 301.3 ps for a pin slew of 10 ps, under the 305 ps to
which the trees are built.

::

  reg_clk  slow      83     70     290.3     292.2     294.3      4.0      2.1  insertion outside 300 380
  clk             10   10.000   7008     301.3     340.9     39.5  insertion outside 305 to 375

With the SLVT first stage of the ``clk`` trunk made RVT again, layout run 30
put ``clk`` at 319.7 ps to 370.0 ps over pin slews of 10 ps to 50 ps, and
the ``reg_clk`` trunk tuning added one stage (348.5 ps to 368.0 ps). Its
whole run 14 failed the electrical check on ten pins over the slew limit
(``hold10422/Y`` 376.6 ps against 320 ps), which recovery had swapped from
SLVT to RVT, and was stopped. Layout run 31 reran recovery with the slew
guard, which took back five swaps, and the coupling and final stages.

=======================  =================  =================
Stage                    Run 30             Run 31
=======================  =================  =================
Synthesis                62,644 cells       same
ECO, mode func           setup +18.9 ps,    same
                         hold +12.9 ps
Recovery                 setup +18.8 ps,    setup +18.8 ps,
                         hold +12.9 ps,     hold +12.9 ps,
                         SLVT 10.6 %        SLVT 10.6 %
Slew guard               none               5 swaps taken back
Coupling                 30 nets, 0         30 nets, 0
                         flagged            flagged
=======================  =================  =================

The project's checks on layout run 31, each run by ``make signoff``:

=======================  ===================================================
Check                    Result
=======================  ===================================================
``check-floorplan``      0 failed; utilization 63.07 %, 12 chains (73 flops
                         in chain 11)
``check-cells``          SLVT 10.6 % synthesized, 27.0 % placed
``check-clocks``         CLOCK CHECK PASSED; ``clk`` 319.7 to 370.0 ps,
                         ``reg_clk`` 348.5 to 368.0 ps at 10 to 50 ps;
                         skew 25.9 / 18.5 ps and 3.5 / 3.2 ps
``check-resets``         RESET PATHS PASSED; ``rst_n`` to ``issue_ready``
                         463.5 ps against 548.0 ps, no path from either
                         pin to ``reg_ack`` or ``reg_rdata``
``check-arcs``           ARC CHECK PASSED; worst -1.37 ps at SS, -1.39 ps at
                         TT, -1.41 ps at FF
``check-pins``           PIN CHECK PASSED; 128 pairs at 0.000 um
``check-abstract``       ABSTRACT CHECK PASSED (new outline)
``check-insertion``      INSERTION CHECK PASSED
``scan-sim``             SCAN PASS, 12 chains
``xcheck``               XCHECK PASS
``equiv``                EQUIVALENT (exit 0)
=======================  ===================================================

5.2 Whole runs 14 to 16
-----------------------

Whole run 14 (``make signoff`` with ``--record`` at commit ``b1eef06``, on
layout run 30) failed the electrical check and was stopped:

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 10 pins over; worst hold10422/Y 0.3766 ns (at most 0.32),
               rebuffer795/A 0.3227 ns (at most 0.32)

Whole run 15 (at commit ``d7dff72``, on layout run 31) passed the
electrical check and failed two others:

::

  FAIL  crossings    8 of 9 items passed
          fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous)
               to issue_ready_reg (clk)
  FAIL  gatesim      4 of 16 items passed
          fail synth/test=specials,parity,reg_period_ns=2: fails from seed2, seed3:
               reg_ack 1 and reg_rdata 9a77973e while reg_rst_n is low

Every other check of run 15 passed, and the bench, coverage and mutant
checks stood open on their rows. Its figures: setup +18.7 ps at SS and hold
+12.8 ps at FF in mode func, 62,644 synthesized cells, die 15,295 um2,
standard-cell area 9,179.5 um2, power 29.28 mW at TT (9.69 mW standard
cells), IR drop 1.28 %, port registers within 12.0 ps of the mean.

With the lead longer than a ``clk`` period, the crossing check no longer
takes the bound from ``rst_n`` to ``clk`` as making the paths to ``accept``
and ``issue_ready_reg`` synchronous; the entry that release 1.5 removed is
back, with the outcome at the first edge after a fall as its reason
(``--only crossings``: 10 of 10 items passed). From a random start,
``ack_reg`` and ``rdata_reg`` hold their power-up values until the register
domain's synchronous reset takes effect, and the locked bench asserts the
outputs zero whenever ``reg_rst_n`` is low. The gate-level runs of the
specials, workload and core-reset tests failed only from random starts, on
both netlists, and stand in ``tb/pending``; the Interface states that the
outputs are unknown after power-up until that reset has acted.

Whole run 16 is ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="-j 8
--record"`` in a fresh clone of the release commit ``aeca224``, with empty
build and home folders (``release.rst``, section 2). It rebuilt layout run
31 byte for byte, passed every project check, and the sign-off command
ended with exit 0:

::

  PASS  crossings    10 of 10 items passed
  OPEN  bench        9 of 12 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      4 of 16 items passed
  PASS  electrical   13 of 13 items passed
  SIGNOFF OPEN dfdiv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run 15, and ``signoff.csv`` as run 16 wrote it
equals run 15's. The verdict lines are in ``release16_signoff.txt``. The
sign-off command's timer gives ``rst_n`` to ``issue_ready`` a slack of
+207.3 ps against the bound less the output budget, through the bypass
gate, about 340.7 ps of path against 463.5 ps through the clear.

5.3 Continuous integration
--------------------------

``.ci/run`` ran in a fresh clone of commit ``5d4534b`` with no home folder
set, at eight threads on cores 0 to 7, and passed its six steps in 56
minutes: the model and unit tests, the multiplier test, the sign-off
command's function checks (SIGNOFF PARTIAL, bench, coverage and mutants
open on the rows of ``tb/pending``), the proofs on 111, 105, 108-func and
``link``, the seven overlap and short-reset runs (all failed on the locked
bench's earlier rule, and the step passed on its listed misses; a wrong
list was seen to fail the step), and the flow with its checks and the early
run.

::

  reset-overlap: listed misses in tb/pending: test=reset_overlap ...
  === flow: pass
  6 passed, 0 failed
