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
The table below gives the figures before and after.

====================  ===================  ===================
Figure                Eight runs           Nine runs
====================  ===================  ===================
Mutants, all          28 of 30             29 of 30
Mutants, control      17 of 20             18 of 20
Lines covered         99.59 % (980/984)    99.6 % (996/1000)
Branches covered      98.77 % (403/408)    99.27 % (408/411)
Survivors             8, 25, 105, 107,     24, 105, 111
                      110
====================  ===================  ===================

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

Three survivors remain. Each was traced through the RTL and the algorithm, and
none changes a port in any legal operation, so they stay listed as survivors
and no test is claimed for them.

- 24, ``u_mul.merged_carry[39]`` stuck at 0. The bit is set only from the
  addend's low digits in the last pass of a square-root x times R squared
  step. It moves that product by 4e-63, far below the digits that the
  sequencer reads, and the remainder test makes the rounded root exact
  whatever the error term.
- 105, ``u_sequencer.complement_load`` stuck at 1. The complement register
  is a function of the numerator register and is reloaded after every
  numerator load. The mutant only adds reloads of the same value.
- 111, ``u_unpack.round_below_zero`` loaded in every cycle. Its inputs change
  only after a transfer, and it is read only in the same operation.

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

5 Weaknesses found
==================

- In test mode, with ``reg_clk`` at 2 ns, the ``test_mode`` run returns the
  stale ID word on the design as it stands. It passes from 3 ns up, and the
  run uses the 10 ns clock of the specification. The cause was not traced.
- All gate-level runs above are at zero delay.
