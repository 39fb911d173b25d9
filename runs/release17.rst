.. ===========================================================================
.. release17.rst
.. Release 1.7: a limit on requests after a fall of reg_rst_n, the new bench
.. ===========================================================================

==========================================================================
Release 1.7: requests after a fall of reg_rst_n and the new locked bench
==========================================================================

Release 1.7 states a limit on the register requester after a fall of
``reg_rst_n`` and is judged with the locked bench of release 1.6's reset
rule. Its RTL, constraints and flow are those of release 1.6, so its layout
is layout run 31. This record gives the case behind the limit, the bench's
results and the sign-off.

1 An acknowledge after a fall of reg_rst_n
==========================================

1.1 Case
--------

The register port sets ``ack_reg`` for an access that finishes at any
``reg_clk`` edge until the port restarts, and the register domain's
synchronous reset restarts it only at the third ``reg_clk`` edge after a
fall of ``reg_rst_n``, or the fourth when the fall is close to an edge
(Interface, section Resets). A requester that is reset by ``reg_rst_n``
withdraws its request at the fall. If it leaves its own reset and raises a
new request before that edge, the acknowledge set for the withdrawn access
is sampled with the new request: the new read completes with the withdrawn
access's read data, and a new write is lost.

The case, at zero delay with ``reg_clk`` at 10 ns: a read of ID is raised
in cycle 0; ``reg_rst_n`` falls 6.47 ns after edge 2 and rises 0.67 ns
later; the requester drops its request at the fall and raises a read of
ROOT_TABLE[255] in cycle 3; the port finishes the ID read at edge 4 and
sets ``reg_ack``; at edge 5, where the domain's reset takes effect,
``reg_req`` and ``reg_ack`` are both high and ``reg_rdata`` is
``0xDFD1_0001``, the ID word. This sequence follows from the RTL of the
link control (``rtl/dfdiv_regport.sv``) and the reset synchronizer
(``rtl/dfdiv_reset_sync.sv``); it was not simulated in the project.

1.2 Limit
---------

No flop of ``reg_clk`` sees the fall before the first ``reg_clk`` edge
after it, or the second when it is close to an edge, and an acknowledge set
at the first edge after the fall can meet a request raised in the cycle
after that edge. Gating ``reg_ack`` with the pin would close the case, but
it is the asynchronous output path that release 1.6 removed so that a read
that completes carries its whole word. The Interface (section Resets, rows
``reg_rst_n`` alone and both) therefore states a limit instead: a requester
that withdraws its request when ``reg_rst_n`` falls raises no new request
before the fourth ``reg_clk`` edge after the fall, by which the register
domain has seen the reset; from that edge no ``reg_ack`` rises until the
domain has left reset and the port has re-linked, and a request then held
or made is performed and acknowledged once. The RTL, the layout and the
tests are unchanged. The locked bench asserts the port's side of the limit,
that no ``reg_ack`` is sampled after the fourth edge after a fall of
``reg_rst_n`` until the domain has left reset (section 2).

2 The locked bench
==================

The lock now holds a bench that asserts release 1.6's rule: outside
``test_mode`` ``reg_ack`` and ``reg_rdata`` change only at ``reg_clk``
edges; no ``reg_ack`` is sampled from the fourth ``reg_clk`` edge after a
fall of ``reg_rst_n``, or the second after a fall of ``rst_n``, until the
domain has left reset; an acknowledge up to that edge for a request
withdrawn at the fall of ``reg_rst_n`` is accepted; a CONTROL write
acknowledged within two ``reg_clk`` edges of a fall of ``rst_n`` counts as
performed before that reset; after power-up both outputs are judged from
the fifth ``reg_clk`` edge with ``reg_rst_n`` low; and in ``test_mode``
either reset pin holds both low while it is low. It was copied unchanged
into ``tb/dfdiv_tb.sv``.

On the unchanged RTL and layout run 31, before any row was taken out of
``tb/pending``:

- ``signoff run --only lock,design,bench``: lock and design passed, and the
  eight bench runs passed; the bench check failed only on its two rows of
  ``tb/pending``, under which nothing failed.
- ``signoff run --only gatesim,coverage,mutants``: every item passed, and
  the checks failed only on the five gate-level rows and the coverage and
  mutant rows, under which nothing failed. Coverage is 99.61 % of lines and
  99.29 % of branches; the mutant check caught 29 of 30 over all modules and
  18 of 20 in control logic.
- The seven overlap and short-reset runs of continuous integration
  (``tests/mutants/run_bench.sh rtl``) passed, 7 of 7.

Every row that no longer failed was taken out of ``tb/pending``, which now
holds only the project's 'tool:' row on the sign-off timer's reset arcs.

The survivors of the draw are 24, 107 and 110. On release 1.6's RTL, 110
inverts ``capture``, the load condition of ``rdata_reg``, where release
1.5's 110 inverted ``finish``, which harness 108-func models. The new
harness 110-func models the draw's mutant with ``reg_clk`` free and
``test_mode`` at 0, and PDR proves the ports equal the original's in
2 min 31 s. Its control, whose shadow loads only when a request starts,
fails, as it must. 107 is proved at every multiplier start by harness 105.
For 24, the directed vectors of the verification record (section 9.4) did
not reach it, and it is not proved equivalent.

3 Sign-off
==========

3.1 Whole runs 17 and 18
------------------------

Whole run 17 is ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="-j 8
--record"`` in a fresh clone of commit ``5d243e3`` (the new bench and
``tb/pending`` with only the 'tool:' row), with empty build and home
folders, in a folder with no lock beside it. It rebuilt layout run 31 byte
for byte (final DEF and synthesized netlist), passed every project check,
and the sign-off command ended SIGNOFF PASS with 27 checks passed and
lock, frozen, antenna, rebuilt, levels, faults and record not applicable;
the lock check found no lock to compare.

Whole run 18 is the same command in a fresh clone of the release commit
``fe7c0fd`` (commit ``5d243e3`` with the proof of mutant 110 and its step
in continuous integration, which no sign-off input reads), made beside the
lock, with empty build and home folders (``release.rst``, section 1). It
took 74 minutes with continuous integration beside it on cores 8 to 14,
rebuilt layout run 31 byte for byte again, and passed every project check:
floorplan, cells, clocks, reset paths (``rst_n`` to ``issue_ready`` 463.5
ps against 548.0 ps; no path from a reset pin to ``reg_ack`` or
``reg_rdata``), views with their arc, pin, abstract and insertion checks,
the scan shift and four-state reset simulations, and the equivalence of
the routed netlist with the RTL (exit 0). The sign-off command ended with
exit 0:

::

  PASS  lock         3 of 3 items passed
  PASS  bench        12 of 12 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS dfdiv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of runs 17 and 18 equals the other's but the simulation
time, and each equals whole run 16's: setup +18.7 ps at SS and hold
+12.8 ps at FF in mode func, 62,644 synthesized cells, die 15,295 um2,
standard-cell area 9,179.5 um2, power 29.28 mW at TT (9.69 mW standard
cells), IR drop 1.28 %, port registers within 12.0 ps of the mean. The
``signoff.csv`` that run 18 wrote equals the one whole run 16 wrote. The
verdict lines of run 18 are in ``release17_signoff.txt``.

The project's 'tool:' row was tried again in both runs. The sign-off
command (1.6d) still times ``rst_n`` to ``issue_ready`` through the gate of
the test-mode bypass, with a slack of +207.3 ps at SS (about 340.7 ps of
path, against 463.5 ps through the synchronizer's clear), so the row stays
and ``make check-resets`` stands in.

3.2 Continuous integration
--------------------------

``.ci/run`` ran in a fresh clone of the release commit ``fe7c0fd`` with no
home folder set, at eight threads on cores 8 to 14, and passed its six
steps in 67 minutes: the model and unit tests (131 passed), the multiplier
test, the sign-off command's function checks (SIGNOFF PARTIAL: design,
bench, coverage and mutants passed, and the lock not applicable, since CI
has no lock beside it), the proofs on 111, 105, 108-func, 110-func and
``link``, the seven overlap and short-reset runs (7 passed, none listed as
a miss), and the flow with its checks and the early run.

::

  === reset-overlap
  7 passed, 0 failed
  === reset-overlap: pass
  === flow: pass
  6 passed, 0 failed
