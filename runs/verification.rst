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

Release 1.2 re-links the register-port handshake after either reset with a
flush tag, as the Specification, section Clock-domain crossing, describes. The
RTL and test change is ``eco/regport.patch``, and every run below was made on
the patched copy that ``make patch-copy`` writes to ``build/patch/src``. A
first design of the release used a level flush pair. Its results are kept in
the proof table below, and its layout in the ECO record, because they are the
reason for the tag.

The testbench of the copy widens ``reset_overlap``: the register reset begins
1 to 3 plus six ``clk`` periods' worth of ``reg_clk`` cycles after the first
read starts, each reset pulse is either shorter than a period of its own
clock and placed between edges or several periods long, and the ``rst_n``
fall is swept across the register reset in both orders. The register-port
watchdog follows the Interface bound for the first access after a reset, and
``reg_ack`` and ``reg_rdata`` are checked at zero whenever ``reg_rst_n`` is
low.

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

Each run took 68 s to 76 s. The runs are repeated from the project root with
the copy's script, which builds the bench from the copy's testbench and the RTL
folder it is given::

  make patch-copy
  bash build/patch/src/tests/mutants/run_bench.sh rtl build/overlap-1.1 \
    "+test=reset_overlap +reg_period_ns=3 +verilator+error+limit+100000"
  bash build/patch/src/tests/mutants/run_bench.sh build/patch/src/rtl build/overlap-1.2 \
    "+test=reset_overlap +reg_period_ns=3 +verilator+error+limit+100000"

and likewise for the other periods (``+overlap_first_ps=740`` for the shifted
grid). The script stops a run after 120 s, so on a loaded machine the longer
runs are started from its build folder directly. Two short ``reset_overlap``
runs, at 0.851 ns with a step of 1810 ps (774 trials) and at 0.3 ns with six
leads and a step of 1610 ps (444 trials), are in the bench list of the copy.
On release 1.1 they fail 33 and 2 trials.

The proof harnesses are in the copy's ``tests/mutants/prove.py``. They run
PDR, which is unbounded, because k-induction stopped at UNKNOWN, and start
with both resets held for 15 steps, as at power-up. ``clk`` toggles in every
step. In 108 every other input is free in every step, ``reg_clk`` and both
resets included. 108-func holds ``test_mode`` at 0, as in functional use, and
108-bounded gives ``reg_clk`` phases of 2 to 12 steps. ``link`` asserts that
while the port is linked and no reset is seen, the core's synchronized tag,
its echo and the register side's tag all agree, so a raised request never
waits for an echo that in turn waits for the request to fall (the lock of
R5-1 and R5-2). ``response`` asserts that a request held with both resets
released is acknowledged within the Interface's first-access bound, with
``reg_clk`` phases of 1 to 4 steps. 108-bounded, ``link`` and ``response``
each have a control that must fail. The table below gives the results on
each version of the release.

=========================================  =====================  =======================
Version                                    Harness                Result
=========================================  =====================  =======================
Release 1.1                                108, 108-func          differs at 11, 25 steps
Level flush, raised at once                108, 108-func          differs at 42, 50 steps
Level flush, raised at once                108-bounded            proved, control fails
Level flush, echo set in a core reset      108-bounded            differs at 37 steps
Level flush, no reset on the echo          108                    differs at 53 steps
Level flush, dropped by a register reset   108                    differs at 69 steps
Level flush, held through a register       108, 108-func          differs at 47, 67 steps
reset
Level flush, both of the last two          108, 108-func          differs at 50, 77 steps
Level flush, both of the last two          regular ``reg_clk``    differs at 56 steps
Level flush, both of the last two          108-bounded            proved (4 min)
Tag, loaded from the echo in any           108, 108-func          differs at 56, 84 steps
register reset
Release 1.2 (tag loaded with one under a   108-func               proved (3 min)
core reset)
Release 1.2                                108-bounded            proved (4 min)
Release 1.2                                108                    differs at 69 steps
Release 1.2                                link                   proved (3 min)
Release 1.2                                response               undecided after 60 min
=========================================  =====================  =======================

In the trace of the first tag design, a register reset during a core reset
loaded the tag from an echo that still showed its value from before the core
reset, and loaded it again once the echo synchronizer was cleared, so two
changes of the tag were in flight and the port linked on a stale echo (R5-4).
In the trace of 108 on release 1.2, ``test_mode`` changes every few steps and
moves each domain's reset between its pin and its synchronizer, which
functional use, with ``test_mode`` held at 0, does not do. 108-func is proved,
so mutant 108 (110 in the new draw) is equivalent in functional use for any
``reg_clk``, and the Interface's bound for close resets is removed. The cover
run of 108-func reaches a state in which the two read data registers differ
within 100 steps, and the controls of 108-bounded, ``link`` and ``response``
fail, the control of ``link`` being the register reset of the first tag
design, so none of the proofs is vacuous. ``response`` did not end: PDR
reached frame 188 in the hour that the script allows without a trace, and its
control, with a bound of 20 steps, fails. The lock that it looks for is ruled
out by ``link`` instead, and by the bench's watchdog in every run.

The proofs are repeated with ``python3 build/patch/src/tests/mutants/prove.py
108 108-func 108-bounded link response``, the controls with
``108-bounded-control link-control response-control``, and the cover run with
``108-func --cover --depth 100``.

The sign-off command's function checks judge the copy in whole run 9
(``signoff run signoff/dfdiv_eco.toml -j 8 --record``): lock, design, bench
(twelve runs), coverage and mutants pass, as do the gate-level runs. Coverage
is 99.61 % of lines and 99.29 % of branches. A first draw on the tag RTL, with
the bench of the level flush, left mutants 8 (the test-mode term of the core's
reset span stuck at zero) and 101 (the tag's toggle stuck at one) alive beside
24, 107 and 110. Two cases, written from the Interface without the RTL, were
added to the ``test_mode`` run. A read held while ``rst_n`` falls 1 to 6
``reg_clk`` cycles after the request must be acknowledged once, after the
reset, and no ``reg_ack`` may come while ``rst_n`` is low in test mode. A
bridge reads a table word, ID and a second table word back to back while
``rst_n`` pulses low inside one ``clk`` cycle, with no ``clk`` edge in the
pulse, so the register side sees a core reset that the core never takes, and
each read must return its own word once. Mutant 8 then fails at 10 ns and at
0.851 ns, and mutant 101 only at 0.851 ns, in 2 of its 8 trials, because the
port re-links after about 5 ``reg_clk`` cycles against about 7 ``clk`` cycles
for the table read. A ``test_mode`` run at 0.851 ns therefore replaces the one
at 2 ns, which keeps the bench at the twelve runs that the design check
allows. The twelve runs took 52 s together in whole run 9, over the 40 s that
the command advises.

In whole run 9 the mutants check catches 29 of 30 over all modules and 18 of
20 in control logic. The survivors are 24 (a carry bit of the multiplier's
merged memory read), 107 (``complement_load`` of the sequencer stuck at one,
105 before) and 110 (the load condition of ``rdata_reg`` inverted, 108
before), which 108-func proves equivalent in functional use. The register
unit tests (10) pass on the copy.

On the final netlist of the patched layout, ``make patch-scan-sim`` passes on
all twelve chains (chain 5 with 637 flops and chain 11 with 73), and ``make
patch-xcheck`` passes (no control output unknown in 275 core and 23 register
samples). ``make patch-equiv`` ends INCONCLUSIVE (exit 2) on the routed netlist of
the tag: the equivalence checker's search for a relation between the
registers ran out of its share of the 1,800 s budget three times, once with
six reset cycles instead of three, and used 3,484 s of a 4,800 s budget in a
fourth run without a relation. A chain through the patched synthesized netlist later decided
it, with exit 0 on both links (ECO record, section 6). The sign-off command's equiv and rtl checks pass
in whole run 9. On the layout of the level flush, the same target had proved
the routed netlist equivalent to its RTL. A first try on the tag compared the
new RTL with the netlist of the level flush, because make did not write the
routed netlist again, and found the expected difference. That was fixed in
``eco/eco.mk``.
Capture mode was not simulated, and all gate
simulations run at zero delay.

The weaknesses of release 1.2 that these runs leave are listed below.

- The ``response`` proof did not end, so freedom from a lock rests on
  ``link``, which covers the lock that the review found, and on the bench's
  watchdog, not on a proof of the bound.
- 108 with ``test_mode`` changing during operation still differs.
- Mutant 101 is caught in only 2 of 8 trials of one bench run, at the bench's
  fixed phase between the clocks.
- In scratch runs outside the bench, ``rst_n`` pulses shorter than five
  ``clk`` cycles that held ``clk`` edges sometimes gave the bench's message
  "issue_ready high while CONTROL.ENABLE is clear", on the design and on a
  mutant alike. It was not traced to the bench or the design.
- The layout ECO's repair warned that coupling could flip the reset span net
  and four other new nets ahead of set or reset pins (``runs/eco_regport.rst``).
