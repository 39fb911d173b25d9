.. ===========================================================================
.. verification.rst
.. Mutants, coverage, scan shift and reset checks
.. ===========================================================================

==============================================
Mutants, coverage, scan shift and reset checks
==============================================

1 Mutants and coverage
======================

The sign-off command's mutants and coverage checks were run on the RTL with
the bench of eight runs, then again after the bench gained the tests below.
Both runs used ``signoff run signoff/dfdiv.toml --only mutants,coverage -j 4``.
The mutants check alone was run once more, in 621 s, after the register-port
change of section 5 and with the bench of ten runs, and coverage with it in
the release run of ``runs/release.rst``. The table below gives the figures of
all three.

====================  ===================  ===================  ===================
Figure                Eight runs           Nine runs            Ten runs, new port
====================  ===================  ===================  ===================
Mutants, all          28 of 30             29 of 30             29 of 30
Mutants, control      17 of 20             18 of 20             17 of 20
Lines covered         99.59 % (980/984)    99.6 % (996/1000)    99.60 % (1001/1005)
Branches covered      98.77 % (403/408)    99.27 % (408/411)    99.28 % (411/414)
Survivors             8, 25, 105, 107,     24, 105, 111         24, 105, 108, 111
                      110
====================  ===================  ===================  ===================

The command renumbers some mutants between draws (25 became 24, 107 became
108 and 110 became 111). Each new test was applied to a copy of the RTL with
its mutant planted, and it failed there and passed on the design.

==========  ===============================================  ==============================================
Mutant      Change                                           Test that catches it
==========  ===============================================  ==============================================
8           test-mode bypass of the register-domain reset    ``test_mode``: a read is under way when
            stuck inactive                                   ``reg_rst_n`` pulses, and PARITY_ERRORS is
                                                             asked for in the first cycle after it
107         read data register loads on the wrong edge       ``test_mode``: the stale ID word comes back
97          reset value of the sequencer's gap flag          ``core_reset``: first operation issued 0 to 9
            inverted (appeared in the second draw)           cycles after a core reset ends
==========  ===============================================  ==============================================

Mutant 107 of this table, numbered 108 since the second draw, survives the
latest one. The stale ID word that caught it came back only through the
fault that the register-port change of section 5 removed.

Four mutants survive the latest draw. No directed vector or bench check was
added, because no run was found in which any of them changes a port. The
table below gives what was done for each and the result.

======  ===============================================  ===================  ===============================
Mutant  Change                                           Work                 Result
======  ===============================================  ===================  ===============================
24      bit 2 of the 5211 recoding read at digit 9 of    activation count,    survivor, neither caught nor
        the accumulator merge stuck at 0                 analysis             proved
        (``u_mul.merged_carry[39]``)
105     ``u_sequencer.complement_load`` stuck at 1       k-induction,         survivor, proved at every
                                                         depth 8              multiplier start only
108     ``u_regport.rdata_reg`` loads at every           base case of the     survivor, port differs in the
        ``reg_clk`` edge but the finishing one           proof, to 26 steps   proof's environment
111     ``u_unpack.round_below_zero`` loaded in every    k-induction,         proved equivalent
        cycle                                            depth 6
======  ===============================================  ===================  ===============================

The proofs run with ``python3 tests/mutants/prove.py 111 105``, which the
project test command also runs, and any mutant can be given by number. Each
harness is a generated copy of the RTL in which the mutated register stands
beside the original one as a shadow. The shadow follows the mutant's rule from
the original design's signals and feeds a second copy of the logic that reads
the register. Assertions compare the outputs of both copies in every step.
When they hold in every reachable state, the mutated design passes through
the same states as the original one, cycle by cycle, so its ports never
differ. SBY proves them by k-induction with Yices, together with auxiliary
invariants that tie the difference to the state of the sequencer.

Registers start at zero, as in the sign-off command's own proofs. ``scan_en``
is held at 0 and ``clk`` toggles in every step. ``reg_clk``, both resets,
``test_mode`` and all data inputs are free in every step, so ``reg_clk`` runs
no faster than ``clk``, and a reset pulse can be shorter than a clock period.
The SRAM macros are cut out, which leaves their read data free as well. The
multiplier's own assertions are left out. The table below gives the runs.

================  ==========  =====  ================================  ======
Harness           Mode        Depth  Result                            Time
================  ==========  =====  ================================  ======
111               prove       6      PASS                              3 min
111               cover       30     registers differ at step 16       3 min
111, control      prove       6      induction fails, not proved       2 min
105               prove       8      PASS                              2 min
105               cover       34     registers differ at step 18       3 min
108               prove       12     port differs at step 11           3 min
108, func         prove       26     port differs at step 25           5 min
================  ==========  =====  ================================  ======

The control harness gives the shadow the inverted value, which the round unit
does read, and must not prove. The cover runs show that the registers of 111
and 105 do differ in reachable states, so those proofs are not vacuous.

Mutant 111 loads ``round_below_zero`` in every cycle instead of only with
``s2_valid``. It differs from the original after a core reset that cuts an
operand out of the unpack pipeline, until the next operand reaches stage 2.
The register is read only by the round unit, and both copies of that unit
give the same outputs in every step, so the mutant is equivalent at the ports
of the top. The sign-off command does not decide it within its own limit, so
it still counts it as a survivor.

Mutant 105 reloads the complement register in every cycle. The registers
differ after a core reset that catches the numerator register loading a new
operand, until the cycle after the next numerator load, and special
operations in between leave them so. The proof covers every multiplier start
whose addend takes the complement. The multiplier's operand registers also
load while a core reset or a flush is asserted. A second reset, or a kill,
that comes while the registers differ and while the sequencer still holds the
remainder row of an operation cut short before, loads a different addend
there, and from there a different accumulator and product while the reset
lasts. Each operation reloads these registers before it reads them, but that
was argued and not proved, so the mutant is not proved equivalent.

Mutant 24 clears the carry bit that the accumulator merge forms at digit 9
from the 5211 recoding. Below digit 22 only the addend and the fed-back sum
meet there, and only the x times R squared steps of a square root add
anything that low, in their last pass. Forcing the bit to 0 takes 4 x 10^9
units of the lowest product digit off the product, which is 4e-63 with the
integer digit at digit 72. The next step reads digits 72 to 37 only, so the
result can change only when digits 10 to 36 of the exact product are all
zero, which is not known to happen for any operand. A probe in a copy of the
bench counted the bit high at 10 accumulator loads in ``random``, 5 in
``specials``, 10 in ``workload`` and none in ``parity``, all in last passes,
and every run passes with the mutant. A proof would have to reason about
decimal products, which the harnesses above can't do, so the mutant is
neither caught nor proved equivalent.

Mutant 108 loads ``rdata_reg`` at every ``reg_clk`` edge except the one that
finishes a handshake. While the acknowledge belongs to the request, the core's
read data is steady from two edges before, so the mutant gives the same word,
and no bench run tells them apart. The harness compares ``reg_rdata`` only,
with no auxiliary invariant. Its base case finds a trace of 11 steps in which
the two differ, and one of 25 steps with ``test_mode`` held at 0
(``108-func``). In both, core and register resets come close together while a
request is pending. The register side drops or restarts its request while the
core is still answering the old one, so the next request finishes on an
acknowledge that is not its own, which is the stale acknowledge of section 5
by another way. The original design returns the right word in these traces
only because the core has already written the new read data, as at 3 and 10 ns
in section 5. The traces let ``rst_n`` pulse between two ``clk`` edges and run
``reg_clk`` close to the speed of ``clk``. Whether a trace of this kind exists
with the clocks and reset pulses of the specification was not settled, so the
mutant is not proved equivalent, and the bench has no run that catches it.

2 Review cases in the bench
===========================

``core_reset`` asserts ``rst_n`` 30, 150, 300, 450 and 700 ps before the edge
at which ``result_valid`` would load. Every time the core sees the whole
correct result or none, with data, flags and tag compared exactly.
``registers`` drives a bridge that holds ``reg_req`` high and changes the
address and data 20 ps after each ``reg_ack``. It writes 32 table words and
PARITY_ERRORS, reads them all back and restores the tables. All pass.

3 Scan shift
============

The netlist of the placed database at width 16 (7,057 scan flops) was run in
shift mode (``scan_en`` and ``test_mode`` high) in the four-state simulator,
from X, with ``make scan-sim``. Each ``scan_out`` must follow ``scan_in``
after exactly its chain's length, inverted when the length is odd, because
the scan flops have only an inverted output.

=======================  ========  ========  ================
Chains                   Length    Measured  Unknown samples
=======================  ========  ========  ================
0 to 4, 6 to 9           635       635       0
5, 10                    636       636       0
11 (``reg_clk``)         70        70        0
=======================  ========  ========  ================

A copy of the netlist with the scan inputs of two flops swapped failed chains
0 and 2 (SCAN FAIL, exit 1). The netlist after the clock tree also passed.
Capture mode was not simulated.

4 Four-state reset check
========================

``make xcheck`` runs the placed netlist from X through the reset sequence,
eight idle register-clock cycles, an ID read and a CONTROL write. The outputs
checked are ``issue_ready``, ``result_valid``, ``reg_ack``, ``result_data``,
``result_flags``, ``result_tag``, ``result_table_error`` and ``reg_rdata``.
None was unknown in 275 core and 23 register samples. A copy in which the
``result_valid`` register gets no reset was unknown in 275 of 275 samples
(XCHECK FAIL). The check runs no operation.

5 Register port after a test-mode reset
=======================================

The ``test_mode`` run passed with ``reg_clk`` periods of 3, 5 and 10 ns and
failed at 2 ns on the RTL before commit 7871267, in both the simulator and
Verilator, with one message::

  [207000] %Error: dfdiv_tb.sv:167: Assertion failed in dfdiv_tb.fail: read of
  PARITY_ERRORS after a test-mode register reset returned dfd10001, expected 00000777

A copy of the bench with a probe on the handshake printed the lines below, one
for each edge, with the values that the edge samples. Columns were trimmed,
and ``ack_sync`` gives both stages of the acknowledge synchronizer. The ID
read starts at 199.377 ns and the core acknowledges it at 202.113 ns, but
``reg_rst_n`` is low at the edge of 201.377 ns, which cleared ``hs_req``. At
203.377 ns the second stage still reads low, so the PARITY_ERRORS request
starts. The next edge finishes it on the acknowledge of the aborted read and
loads the ID word, which ``hs_rdata`` still holds. The core reads
PARITY_ERRORS only at 205.517 ns.

::

  199.377 reg_clk  rst_n=1 addr=0003 start=1 hs_req=0 hs_addr=0002 ack_sync=00 finish=0
  201.262 clk      req_sync=11 request_new=1 hs_ack=0 hs_rdata=00000000
  201.377 reg_clk  rst_n=0 addr=0003 start=0 hs_req=1 hs_addr=0003 ack_sync=00 finish=0
  202.113 clk      req_sync=11 request_new=0 hs_ack=1 hs_rdata=dfd10001
  203.377 reg_clk  rst_n=1 addr=0002 start=1 hs_req=0 hs_addr=0003 ack_sync=10 finish=0
  205.377 reg_clk  rst_n=1 addr=0002 start=0 hs_req=1 hs_addr=0002 ack_sync=11 finish=1
  205.517 clk      req_sync=11 request_new=1 hs_ack=0 hs_rdata=dfd10001
  206.368 clk      req_sync=01 request_new=0 hs_ack=1 hs_rdata=00000777

The fault was in the design. In test mode the register-domain reset acts at
the first edge at which ``reg_rst_n`` is low, and ``dfdiv_regport`` cleared
``hs_req`` at once, while the acknowledge of the aborted access was still in
the acknowledge synchronizer, which has no reset. The start condition looks
only at the synchronized level, so the first request after the reset took
that acknowledge as its own. The bench follows Interface, section 5, which
asks that such a request be performed and acknowledged once. The stale
acknowledge was also taken at 3 and 10 ns, where the core had already written
the new read data. Whether the run fails depends on the ratio and phase of
the two clocks, so a sweep of ``clk`` and ``reg_clk`` was run as well. Its
failures on the old RTL were at 0.851 and 2, 4.255 and 10, 8.5 and 10, 10 and
12, 10 and 13, and 10 and 27 ns (``clk`` and ``reg_clk``).

The change keeps ``hs_req`` high through a reset of the register domain alone
until its acknowledge arrives, and drops that acknowledge (``abandoned``). No
request starts while ``rst`` is high, and ``hs_req`` is cleared at once only
while ``core_reset_seen`` shows a core reset as well. The 2 ns case is the
tenth run of the bench (``+test=test_mode +reg_period_ns=2``), so the sign-off
bench, coverage and mutants checks run it. The table below gives the runs
before and after the change.

========================================================  ==========  ==========
Runs                                                      Before      After
========================================================  ==========  ==========
``test_mode`` at ``reg_clk`` 10, 5 and 3 ns               pass        pass
``test_mode`` at ``reg_clk`` 2 ns                         fail        pass
``test_mode``, ``clk`` 0.851, 4.255 and 10 ns by          5 fail      0 fail
``reg_clk`` 1.5 to 31 ns, 51 runs
the eight other runs, ``reg_reset`` and ``registers`` at  pass        pass
2 ns
register unit tests (10)                                  not run     pass
mutant 8 (test-mode reset bypass)                         caught      caught
mutant 108 (``rdata_reg`` load condition)                 caught      survives
========================================================  ==========  ==========

The failing run can be repeated on the RTL before the change with
``tests/mutants/run_bench.sh``, which builds the bench in Verilator from any
copy of the RTL::

  mkdir -p /tmp/before && git archive 7871267^ rtl | tar -x -C /tmp/before
  bash tests/mutants/run_bench.sh /tmp/before/rtl build/bench-before "+test=test_mode +reg_period_ns=2"

Synthesis, equivalence and the layout were not rerun for this record. A
short ``reg_rst_n`` pulse in functional mode with a fast ``reg_clk`` was not
analysed, and section 1 (mutant 108) gives traces with both resets in which a
request still finishes on an acknowledge that is not its own.

6 Weaknesses found
==================

- With core and register resets close together under a pending request, a
  request can still finish on the acknowledge of an earlier one in the
  proof's environment (section 1, mutant 108), where reset pulses may fall
  between clock edges and ``reg_clk`` may run as fast as ``clk``. The right
  word came back in the traces found, but only through timing. No bench run
  covers such resets.
- The same hazard was traced by reasoning and then driven at the ports by
  the ``reset_overlap`` run of section 7. It is not reached at the specified
  ``reg_clk`` of 10 ns and needs a period below about 5.1 ns (six ``clk``
  cycles). At 3 ns and 2 ns the run fails (48 and 106 failed trials), which
  stays a listed miss, and the register port is specified for the longer
  periods only (Interface, section Resets). A complete fix, such as a tagged
  or toggle handshake, is open.
- Mutants 24, 105 and 108 survive and are not proved equivalent.
- All gate-level runs above are at zero delay.

7 Core and register resets close together
=========================================

The ``reset_overlap`` run tests the second hazard of section 6 at the ports.
A first read is raised, and a ``reg_rst_n`` pulse of 0.3 of a ``reg_clk``
period, placed inside one period, gives the shortest synchronous reset of the
register domain, two edges long. Its first edge falls 1 to 4 cycles after the
read starts. A ``rst_n`` pulse of 300 ps is swept in steps of 100 ps from one
``reg_clk`` period plus 8 ns before that edge to one period plus 1 ns after
it. The requester holds ``reg_req`` high, moves to a second read in the first
cycle after the reset and, after its ``reg_ack``, to a third read. Every
``reg_ack`` must carry the data of the address then on the pins, and the
second and third reads must be acknowledged exactly once. Each grid point is
run with two sets of reads, ID then PARITY_ERRORS, and RECIP_TABLE[5] then
ROOT_TABLE[7], both followed by ROOT_TABLE[300]. A table read takes three
``clk`` cycles longer in the core. ``+overlap_step_ps`` and
``+overlap_first_ps`` set the step and shift the grid.

The table below gives the results on the current RTL. The last column comes
from a copy of the bench with a probe, not kept, that counts the edges at
which a request starts while ``hs_ack`` or either stage of the acknowledge
synchronizer is still high.

==============================  =======  ======  ==========================
``reg_clk``                     Trials   Failed  Starts with an acknowledge
                                                 on its way
==============================  =======  ======  ==========================
10 ns                           2328     0       0
10 ns, grid shifted by 50 ps    2320     0       not probed
3 ns                            1208     48      54
2 ns                            1008     106     166
==============================  =======  ======  ==========================

At the specified clocks the window is not reached. The stale acknowledge must
be low at the first reset edge and high at the second, one ``reg_clk`` period
later. It can come about in two ways, and each needs a period shorter than
about 5.1 ns, which is six ``clk`` cycles.

- ``core_reset_seen`` is already set and ``hs_req`` is cleared at the first
  reset edge. The acknowledge must then still be high one period after
  ``hs_req`` fell. The core drops it within 3 cycles of that fall, or within
  6 cycles for a table read that was already under way.
- The ``rst_n`` pulse falls between the two edges, so ``hs_req`` is cleared at
  the second. The read must then not yet be answered at the first edge,
  although it started at least one period before. The core answers within
  6 cycles of the start.

At 3 ns only the table reads fail. They fail in the second way with
``rst_n`` 0.8 to 2.9 ns after the first reset edge, and in the first way with
``rst_n`` 5.2 to 6.3 ns before it. At 2 ns both sets of reads fail. Two
of the messages are given below. In the second, the third read took the
acknowledge of the second, which was answered twice::

  reset_overlap, read of 1005, reset edge 1 cycles after it starts, rst_n 800 ps
  from that edge, then 2007: read of 2007 returned 0001fa52, expected 0003063f
  reset_overlap, read of 0003, reset edge 1 cycles after it starts, rst_n 600 ps
  from that edge, then 0002: read of 212c returned 00000000, expected 0015ac5d

A change was tried on a copy of the RTL. It clears ``hs_req`` in a
register-domain reset only while the core is still in reset, as shown by a
two-flop synchronizer in ``reg_clk`` that is cleared at once when
``core_in_reset`` falls. In every other case the request is held until its
acknowledge, which is dropped. The table below gives the result.

===========  ================  ================
``reg_clk``  Current RTL       Change tried
===========  ================  ================
10 ns        0 of 2328 fail    0 of 2328 fail
3 ns         48 of 1208 fail   11 of 1208 fail
2 ns         106 of 1008 fail  52 of 1008 fail
===========  ================  ================

The change is not enough. In the failures left, the core answers the first
read both before and after the ``rst_n`` pulse, the first answer ends the
held request, and the second answer ends the next request with the old read
data. The RTL was not changed, and the hazard stays open below a ``reg_clk``
period of about 5 ns. The ``reset_overlap`` run is not in the bench list of
the sign-off command, because it fails at 2 and 3 ns and takes about a minute
at the RTL. The project test command runs it at 10 ns on both grids, where it
passes. The ten runs of the bench, the register unit
tests and the sweep of section 5 were not run with the change.

The runs are repeated with::

  bash tests/mutants/run_bench.sh rtl build/overlap "+test=reset_overlap" \
    "+test=reset_overlap +overlap_first_ps=50" \
    "+test=reset_overlap +reg_period_ns=3 +verilator+error+limit+100000" \
    "+test=reset_overlap +reg_period_ns=2 +verilator+error+limit+100000"

8 Register port of release 1.2
==============================

Release 1.2 replaces the handshake's reset handling with a flush pair, as the
Specification, section Clock-domain crossing, describes. The RTL and test
change is ``eco/regport.patch``, and every run below was made on the patched
copy that ``make patch-copy`` writes to ``build/patch/src``. The testbench of
the copy widens ``reset_overlap``: the register reset begins 1 to 3 plus six
``clk`` periods' worth of ``reg_clk`` cycles after the first read starts, each
reset pulse is either shorter than a period of its own clock and placed
between edges or several periods long, and the ``rst_n`` fall is swept across
the register reset in both orders. The register-port watchdog follows the
Interface bound for the first access after a reset, and ``reg_ack`` and
``reg_rdata`` are checked at zero whenever ``reg_rst_n`` is low.

The table below gives the ``reset_overlap`` runs with that testbench on the
RTL of release 1.1 and of release 1.2. Every failure on release 1.1 is a read
that returned the word of the read before it.

==========================  ======  ==================  ==================
``reg_clk``                 Trials  Release 1.1 failed  Release 1.2 failed
==========================  ======  ==================  ==================
10 ns                       1880    0                   0
10 ns, grid shifted 740 ps  1856    not run             0
3 ns                        4740    24                  0
2 ns                        5880    135                 0
0.907 ns                    7560    304                 0
0.851 ns (``clk``)          7776    328                 0
0.3 ns                      6888    14                  0
==========================  ======  ==================  ==================

The runs are repeated from the project root with the copy's script, which
builds the bench from the copy's testbench and the RTL folder it is given::

  make patch-copy
  bash build/patch/src/tests/mutants/run_bench.sh rtl build/overlap-1.1 \
    "+test=reset_overlap +reg_period_ns=3 +verilator+error+limit+100000"
  bash build/patch/src/tests/mutants/run_bench.sh build/patch/src/rtl build/overlap-1.2 \
    "+test=reset_overlap +reg_period_ns=3 +verilator+error+limit+100000"

and likewise for the other periods (``+overlap_first_ps=740`` for the shifted
grid). Two short ``reset_overlap`` runs, at 0.851 ns with a step of 1810 ps
(774 trials) and at 0.3 ns with six leads and a step of 1610 ps (444
trials), join the bench list of the copy, which then has twelve runs. On
release 1.1 they fail 33 and 2 trials.

The sign-off command's function checks were run on the copy with
``signoff run signoff/dfdiv_eco.toml --only lock,design,bench,coverage,mutants
-j 4``. All five pass. The twelve bench runs took 52 s together on a loaded
machine, over the 40 s that the command advises. Coverage is 99.61 % of lines
(1018 of 1022) and 99.29 % of branches (419 of 422). The mutants check catches
29 of 30 over all modules and 17 of 20 in control logic. The survivors are 24,
105, 108 and 111, as before the change. Mutant 97 (the reset value of the
sequencer's gap flag inverted) was no longer caught by the old ``core_reset``
run, because the ENABLE write after a core reset now waits for a flush and no
operation could be issued early enough. A loop of 128 rounds was added to
``core_reset``, which issues an operation 16 to 47 cycles after resets of
four lengths that follow a decimal128 divide. The mutant's stray multiply then
meets the new operation's first multiply and the multiplier's own assertion
fails. The loop catches it at ``reg_clk`` 2 ns, the period of the bench run,
and not at 5 or 10 ns. The register unit tests (10) pass on the copy.

The proof harnesses of mutant 108 were rerun on each version of the change
with ``python3 build/patch/src/tests/mutants/prove.py 108 108-func
108-bounded``. They now start with both resets held for 15 steps, as at
power-up, and run PDR, which is unbounded, because k-induction stopped at
UNKNOWN and the first difference lies deeper than its base case. The table
below gives the results. ``reg_clk`` is free in every step in 108 and
108-func, steps between its edges are fixed in the regular harness (one to
twelve ``clk`` periods), and its phases last 2 to 12 steps in 108-bounded,
which is a period of two to twelve ``clk`` periods in any phase.

=========================================  ===================  =======================
Version                                    Harness              Result
=========================================  ===================  =======================
Release 1.1                                108, 108-func        differs at 11, 25 steps
First patch (flush raised at once)         108, 108-func        differs at 42, 50 steps
First patch                                108-bounded          proved, control fails
Echo set in a core reset                   108-bounded          differs at 37 steps
Echo and flush synchronizer without reset  108                  differs at 53 steps
Flush dropped by a register reset          108                  differs at 69 steps
Flush held through a register reset        108, 108-func        differs at 47, 67 steps
Release 1.2 (both of the last two)         108, 108-func        differs at 50, 77 steps
Release 1.2                                regular ``reg_clk``  differs at 56 steps
Release 1.2                                108-bounded          proved (PDR, 4 min)
=========================================  ===================  =======================

The cover run of 108-bounded reaches a state in which the two read data
registers differ, and its control harness, whose shadow loads at the start
of a request, fails, so the proof is not vacuous. In every trace that fails
on release 1.2, ``reg_clk`` runs as fast as ``clk``. Both resets fall while
the echo of a finished flush is still high, the flush that the register side
raises at once under both resets meets that echo, the port re-links, and the
echo of the second flush later ends a third one after a request has been
raised. The core answers the withdrawn request, and the next request
finishes on that acknowledge. Mutant 108 therefore stays a survivor: it is
proved equivalent for ``reg_clk`` periods of two to twelve ``clk`` periods,
and it is not equivalent at shorter periods, where the design itself can
still return the wrong word. The Interface keeps a bound of two ``clk``
periods for close resets.

On the final netlist of the patched layout, ``make patch-scan-sim`` passes on
all twelve chains (chain 3 with 636 flops and chain 11 with 73),
``make patch-xcheck`` passes (no control output unknown in 275 core and 23
register samples), and ``make patch-equiv`` proves the routed netlist
equivalent to the patched RTL. Capture mode was not simulated, and all gate
simulations run at zero delay.
