..
   ========================================================================
   design_review.rst
   Findings against the dfdiv plan and their fixes
   ========================================================================

############################################
dfdiv Decimal Divide and Square Root Macro
############################################

*************
Design review
*************

.. sectnum::
   :suffix: .

==========
Findings
==========

The plan of the macro was reviewed against the requirements before design work
began. Each finding was shown with a concrete failing case, and the fix is
part of the Specification, the Interface or Algorithm. Findings DR-1 to DR-12
come from the first reading, and R2-1 and R2-2 from a second reading of the
plan. R3-1 to R3-3 come from a reading of the changed clock structure, which
re-centres the insertion delay over a clock slew range of 10 ps to 50 ps.
R4-1 to R4-3 come from a reading of the register-port handshake of release
1.2, given the failing reset-overlap traces of release 1.1 and the Interface,
before its RTL was written, and R4-4 from a proof on its RTL. Because R4-4
was fixed only for a ``reg_clk`` of at least two ``clk`` periods, the flush
was redesigned as a toggled tag, and R5-1 to R5-3 come from a reading of that
design, given the proof traces and the Interface, before its RTL was written.
R5-4 comes from a proof on its RTL. R6-1 to R6-11 come from a reading of the
release 1.3 proposal, given the traced short-reset failures, the RTL of
release 1.2, the Interface and the constraints, before its RTL was written;
two of its questions were settled in a scratch simulation. R7-1 to R7-11 come
from a reading of the release 1.4 power plan (Specification, section Release
1.4 change), its breakdown and the lever scripts, before the release's
layout ran. R8-1 to R8-8 come from a reading of the reset leads of release
1.5 (constraints, the move of ``rst_n`` and the Interface's text), given a
trial layout, before the release layout ran. R9-3 to R9-7 come from a
reading of the release 1.6 change (the RTL, the constraints and the
Interface's text), given the RTL and its first layout, before the release
layout ran, with two questions settled in a scratch simulation. R9-1, R9-2,
R9-8 and R9-9 come from the change's own proofs, checks and sign-off runs.
R10-1 comes from a reading of the register port's link control and reset
synchronizer of release 1.6 against the Interface's reset table, for a
short pulse of ``reg_rst_n`` with a requester that the pin resets.
The table below
gives each finding with its severity, its fix or the reason for none, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Decimal128 divide, round half to even,
       8007756603834199129689385149914659 /
       8681160886728138781696333551484262. The reference is
       9224292359419984869555265789901422E-34, and a 36-digit multiplicand
       gives ...1421, because R4 needs 38 digits to stay within 1e-36 of 1/X.
       A second case is 9488747464918972569308196973308206 /
       9502703893919754700182381243329916 toward zero, with ...493994
       expected.
     - The multiplier takes up to 38 digits and a preloaded addend. The last
       iteration is R4 = R3 + R3 (1 - X R3), and Q' takes the 38-digit R4 as
       its multiplier, so the adder stays at 72 digits. The model uses the
       widths of the RTL.
     - Both cases as directed tests, the cross-check of the model against the
       library, random decimal128 testbench runs.
   * - DR-2
     - high
     - Decimal64 square root of 2, toward positive infinity. The correct
       result is 1.414213562373096, but the library returns
       1.414213562373095 in all modes, because it always rounds half to
       even.
     - The square-root reference is an exact integer root with the remainder
       as sticky, rounded by the library in the requested mode, with
       floor(q / 2) as the preferred exponent of an exact root.
     - Square root of 2 in both formats and all eight modes as directed
       tests, the test of the reference itself.
   * - DR-3
     - high
     - The unit is idle and enabled, ``issue_valid`` and ``issue_ready`` are
       high, and ``rst_n`` falls 200 ps after edge n. The reset reaches the
       synchronous-reset registers only at a later edge, so ``issue_ready``
       is still high at edge n + 1 and the core counts an operation that the
       reset then discards. ``reg_ack`` has the same window under
       ``reg_rst_n``.
     - ``issue_ready`` and ``reg_ack`` are gated after their registers by
       the asynchronously asserted reset of their domain.
     - Testbench runs that assert each reset at several offsets within a
       clock period in mid-traffic and check that no transfer completes
       after the assertion.
   * - DR-4
     - medium
     - A transfer at edge 0 with ``issue_valid`` held high in cycle 1. A
       ready register computed from the idle state keeps ``issue_ready``
       high in cycle 1, and a second operation enters a busy unit.
     - The ready register takes ``issue_valid`` and ``issue_ready`` into
       account.
     - Back-to-back issue test with ``issue_valid`` held high.
   * - DR-5
     - medium
     - ``kill`` high only in the cycle before ``result_valid`` rises. The
       registered kill exists only after that edge, when the result is
       already out.
     - The Interface requires a kill to be sampled at least one edge before
       the edge at which ``result_valid`` would rise.
     - Directed kills two cycles, one cycle and zero cycles before
       ``result_valid``.
   * - DR-6
     - medium
     - Decimal128 4/3 and 2/3 with equal exponents round at 1e-33 and 1e-34.
       7/7 gave a 35-digit coefficient when the rounding position was taken
       from Q'.
     - Unpack compares the normalized significands and shifts the dividend
       one digit right when it is not below the divisor. The quotient then
       lies in [0.1, 1) and the guard is always fraction digit 35.
     - x/x, a dividend one unit above and one unit below the divisor, 4/3
       and 2/3, in both formats.
   * - DR-7
     - medium
     - A first synthesis of 96,000 cells at 12 digits a pass makes 8 or 7
       the width nearest 80,000 cells. At 7 the schedule gives 82 cycles,
       and one added multiply stage makes it 93, over the 90-cycle bound.
     - The width is the value nearest 80,000 cells among those that keep the
       bound with one added stage, which excludes values below 8.
     - The first-synthesis cell count of each width tried, in the run
       records, and the sign-off goal on ``bench_max_div128_cycles``.
   * - DR-8
     - medium
     - A synthesized netlist of 200,000 cells passes the size check, because
       the limit of 160,000 cells admits 1.5 times that.
     - The limit now stands at 130,000 cells, twice the 65,000 measured at
       16 digits per pass, and the die area is held to the outline of the
       frozen netlist (15,625 um2) by a goal of its own.
     - The synthesized cell count in each run record and in the target
       table of the README.
   * - DR-9
     - medium
     - The SRAM Liberty view charges 1.345 pJ on each clock edge, about
       3.2 mW a macro on a free-running 1.175 GHz clock. With the 1.5 mW
       that sign-off adds, each SRAM counts as about 4.8 mW in the drop
       check.
     - ``dfdiv_sram`` gates the SRAM clock with the access enable, which
       leaves about 0.2 mW of Liberty power a macro.
     - The power check of sign-off (the line of each SRAM) and its drop
       check.
   * - DR-10
     - low
     - Gate simulation from all ones leaves ``result_data`` at all ones
       after reset, while the Interface requires zero.
     - The result registers reset to zero, and the reset opens any clock
       gate in front of them.
     - Gate simulation from all ones, with the testbench checking the result
       outputs in each cycle.
   * - DR-11
     - low
     - M6 and M8 are both horizontal, and their straps do not cross, and the
       M9 supply pins reach the logic only where straps happen to overlap.
     - Sparse M7 straps join M6 to M8.
     - The grid and drop checks of sign-off.
   * - DR-12
     - low
     - A clock tree with the kill register at 300 ps and the other registers
       near 360 ps meets the insertion window and the 60 ps skew, but the
       sign-off clock check on ASAP7 wants port registers within 30 ps of
       the mean arrival.
     - A 30 ps target for each port register at both corners.
     - The clock check of sign-off and the skew script of the project.
   * - R2-1
     - high
     - ``rst_n`` falls about 300 ps before the edge at which
       ``result_valid`` is to load 1. The falling reset reaches some of the
       141 result registers before that edge and others after it, so a
       result with some digits cleared is flagged valid.
     - Each reset passes through two more flops of its domain after the
       synchronizer before it reaches the synchronous resets and clock-gate
       enables, and that net is timed. The asynchronously asserted reset
       only gates ``issue_ready`` and ``reg_ack``.
     - The reset runs of the testbench, and static timing of the reset
       pipeline.
   * - R2-2
     - high
     - The request and acknowledge protocol of the register port was not
       defined, and a bridge that holds ``reg_req`` high could lose table
       writes.
     - An access completes at the ``reg_clk`` edge at which ``reg_req`` and
       ``reg_ack`` are both high. ``reg_ack`` lasts one cycle, and
       ``reg_req`` still high afterwards is a new request.
     - The register-port run of the testbench, with a bridge that holds
       ``reg_req`` high and changes the address after each ``reg_ack``.

   * - R3-1
     - medium
     - The falling clock tree paths of the SS model lay outside the window:
       ``clk`` 394.1 ps to 403.0 ps and ``reg_clk`` up to 381.5 ps at a
       50 ps slew, against 353.2 ps to 359.5 ps rising. Neither the change
       nor the Specification said which edge counts, and the insertion check
       read the rising tables only. A core tree balanced to the later edge
       would see the macro outside its window.
     - Every register and SRAM captures on the rising edge, so the window is
       stated for the rising edge in the Specification and the Integration
       note, which also gives the falling values. The insertion check lists
       the falling tables as reported.
     - ``make check-insertion`` and the Integration note.
   * - R3-2
     - low
     - The first three ``clk`` trunk stages (BUFx24) drove 3.7 fF to 4.5 fF,
       under the 23.04 fF at which their delay tables start, and the
       ``reg_clk`` stages and both roots drove under 5.76 fF. The timer
       extrapolates below the table, so about 20 ps of the insertion rested
       on extrapolation. Held at their first table points, those stages would
       put the latest ``clk`` arrival at 380.4 ps at a 50 ps slew.
     - Trunks and roots are built from cells whose tables reach down to
       their loads: BUFx3, BUFx3 and BUFx5 before the last BUFx24 on
       ``clk``, BUFx2 stages 13 um apart on ``reg_clk``, and SLVT BUFx3
       roots. Some of the tree builder's own BUFx12 still drive less than
       5.76 fF, and they are listed open.
     - ``make report-clock-loads`` on the final layout.
   * - R3-3
     - low
     - The clock scripts left registers with ``is_macro`` out of the mean
       arrival, but the SRAM view has no ``is_macro_cell``, so the twelve SRAM
       pins entered the mean (under 0.05 ps).
     - The SRAMs are found by ``is_memory``.
     - The tree stage and the clock check.
   * - R4-1
     - high
     - The proposed restart (``rst`` or ``core_reset_seen``) acted in every
       link state, but only the flush's step from DOWN to UP cleared
       ``core_reset_seen``. After any ``rst_n`` pulse, power-up included, the
       restart held the port in DOWN at every ``reg_clk`` edge, and no access
       was ever acknowledged.
     - A core reset restarts the link only when no flush is raised
       (``core_reset_seen && !hs_flush``). In DOWN only ``rst`` holds the
       state, and the echo of the flush clears the flag.
     - Bench runs ``core_reset``, ``reset_overlap`` and every run that
       follows power-up.
   * - R4-2
     - medium
     - With ``reg_clk`` ten times faster than ``clk``, a table read asked for
       in the first cycle after a ``reg_rst_n`` pulse is acknowledged about
       108 to 118 ``reg_clk`` cycles later (34 of them for the flush), beyond
       the 100 cycles that the Interface let a testbench wait.
     - The Interface bounds the first access after a reset in ``clk`` and
       ``reg_clk`` cycles, and a testbench waits for that bound.
     - The Interface, section Protocol, and ``reset_overlap`` at the ``clk``
       period.
   * - R4-3
     - low
     - A request raised for one ``reg_clk`` cycle before a register reset can
       still be taken by the core after ``hs_req`` has fallen, so the
       crossing reason "held while ``hs_req`` is high" no longer holds, and
       the reason given for ``core_reset_seen`` describes a role it has lost.
       The ``reg_clk`` scan chain grows by one flop.
     - The request fields are held from the rise of ``hs_req`` until the
       flush after its fall has been echoed, and the crossing reasons of the
       release 1.2 configuration say so. The chain lengths of the
       Specification follow the patch.
     - Sign-off check crossings on the release 1.2 layout, ``make scan-sim``.
   * - R4-4
     - high
     - Found after the RTL was written, by an unbounded proof of mutant 108
       with ``reg_clk`` free. A core reset during a flush cleared
       ``hs_flushed`` while the synchronized flush was still high, so the
       core echoed the same flush a second time after the register side had
       already re-linked. A register reset then withdrew a table read that
       the core still took, and the new flush ended at once on the late
       second echo. The next request finished on the acknowledge of the
       withdrawn read.
     - The register side raises a flush only while it sees the echo low,
       and its own reset drops the flush and makes one due. A stale echo can
       then end only a flush raised before the port was last linked, which
       no request follows. A first fix, which set the echo in the core's
       reset, failed the bounded proof, because a short ``rst_n`` pulse set
       it before a slow ``reg_clk`` had raised the flush for that reset.
     - The proofs on mutant 108 with ``reg_clk`` free, bench run
       ``reset_overlap`` at six ``reg_clk`` periods.
   * - R5-1
     - high
     - With ``reg_clk`` at a tenth of ``clk``, a second ``reg_rst_n`` pulse
       during a flush loaded the tag with zero while its toggle to one was
       still in flight. The port linked on the echo of the first change and
       raised a request, and the core, which still had the zero and then the
       one to echo, waited for the request to fall while the request waited
       for the core.
     - The register reset loads the tag from the inverted echo, so it starts
       a flush only when none is open and at most one change of the tag is
       ever in flight.
     - Bench run ``reset_overlap`` at 0.3 ns, the response proof.
   * - R5-2
     - high
     - The core reset clears the echo two ``clk`` edges after
       ``core_in_reset`` falls. A fast register side that had already seen
       the reset end toggled the tag against the echo from before the reset
       and then linked on the value that the reset made. The same lock as in
       R5-1 followed.
     - ``core_reset_seen`` is set over the core's whole reset span, up to the
       release of its synchronous reset, and is released through two
       ``reg_clk`` stages. The echo synchronizer is held clear while it is
       set, so the register side sees only echoes made after the reset.
     - Bench runs ``core_reset`` and ``reset_overlap``, the proofs on mutant
       108 and the response proof.
   * - R5-3
     - low
     - The reason given for ``core_reset_seen`` no longer matches its role,
       and after a register reset that finds the tag at one the port needs
       two round trips rather than one.
     - The crossing reasons of the release 1.2 configuration describe the
       new scheme, and the first-access bound of the Interface (30 ``clk``
       and 16 ``reg_clk`` cycles) is kept.
     - Sign-off check crossings on the patched layout, ``reset_overlap`` at
       the ``clk`` period.
   * - R5-4
     - high
     - Found after the RTL was written, by the unbounded proof of mutant 108
       with ``test_mode`` at 0. A register reset during a core reset loaded
       the tag from an echo that still showed its value from before the
       core reset, and once the echo synchronizer was cleared, loaded it
       again, so two changes of the tag were in flight. The port linked on a
       stale echo, and a later request finished on the acknowledge of a
       withdrawn one.
     - While a core reset is seen, the register reset loads the tag with one.
       The core leaves its reset with the echo at zero and sees at most that
       one change.
     - The proofs on mutant 108 with ``reg_clk`` free.

   * - R6-1
     - high
     - After an ``rst_n`` pulse that no ``clk`` edge samples low, the
       synchronizer is released at the second edge after the rise, while
       ``rst`` takes effect only at the third. ``issue_ready``, gated by the
       synchronizer output, was high in between, and a transfer at the third
       edge was lost. A scratch bench lost 34 of 108 transfers, for pulses
       between edges, a fall or rise at an edge and back-to-back pulses three
       and four edges apart.
     - ``issue_ready`` is gated by the core's reset span, which stays high
       until ``rst`` has been released, so an edge that samples ``rst`` high
       always comes first. After the span falls, ``issue_ready`` rises in the
       first idle cycle with ENABLE set, as before. In ``test_mode`` the
       expression is unchanged.
     - Bench case ``short_reset`` in runs 5, 11 and 12.
   * - R6-2
     - high
     - The register side has the same window. After a ``reg_rst_n`` pulse
       that no ``reg_clk`` edge samples low, an access that finished at the
       second edge after the rise was acknowledged, which the Interface's
       table rules out for an access in progress. The scratch bench showed it
       in 12, 6 and 2 of 140 trials at ``reg_clk`` periods of 10, 0.851 and
       0.3 ns.
     - ``reg_ack`` and ``reg_rdata`` are gated by the register domain's reset
       span. The tag, link and flush logic is unchanged, and the access that
       finished counts as performed and not acknowledged, which the Interface
       allows. The synchronizer output, now unread, is removed.
     - Bench case ``short_reset``, register trials swept over the access.
   * - R6-3
     - low
     - The proposal rejected ``!rst`` as the gate for a hazard, which the
       output timing covers. The real reason is a runt pulse whose fall the
       first pipeline flop misses while the synchronizer catches the rise:
       ``rst`` then rises one edge later and leaves the window open.
     - The span keeps the first pipeline flop in its gate, which covers that
       case. The reason is recorded here.
     - Analysis only; an RTL simulation cannot make a flop miss an edge.
   * - R6-4
     - medium
     - For such a runt pulse the span can dip low just after an edge, so
       ``issue_ready`` can pulse and the set of the register port's core reset
       catcher can be released briefly. The Interface gave no lower bound on
       a reset pulse.
     - The Interface sets a minimum reset pulse of 0.5 ns, which covers the
       minimum pulse width of the synchronizer flops' reset pin at SS, and the
       span's freedom from glitches is claimed only for such pulses. The
       pulses that ``issue_ready`` can carry start at ``clk`` edges on timed
       paths.
     - Interface, section Resets; the bench's shortest pulse keeps to the
       minimum; sign-off check slack on the ``issue_ready`` paths.
   * - R6-5
     - medium
     - ``issue_ready`` now starts at the three flops of the core's reset span,
       and the synchronizer's and pipeline's flops become port registers.
     - On release 1.2's layout the three flops lie beside ``issue_ready_reg``
       and the path from the synchronizer had 143.7 ps of setup slack at SS.
       The port-register spread is bounded by the tree's skew of 13.9 ps, so
       no flop was copied. The Specification's Ports section names the gate.
     - Sign-off checks slack and clocks, ``make check-clocks`` on the patched
       layout.
   * - R6-6
     - low
     - No exception of the constraints covers the new ``clk`` path to
       ``issue_ready`` or the ``reg_clk`` paths to ``reg_ack`` and
       ``reg_rdata``; they are timed against the port budgets.
     - None needed.
     - Sign-off checks slack, exceptions and constrained.
   * - R6-7
     - low
     - Interface and Specification wording: outputs said to come from a
       register, ``reg_ack`` forced low only while the pin is low, pulses
       without a clock edge promised for the register port only, the
       synchronizer named as the gate, and the crossing reason of
       ``rst_n`` into ``accept`` and ``issue_ready_reg``.
     - Each is changed in the Interface, the Specification, the Integration
       note and the release 1.3 configuration.
     - Sign-off check crossings.
   * - R6-8
     - medium
     - In ``test_mode`` a pulse that no edge samples resets nothing; the
       Interface did not say so, and no ``test_mode`` run had short pulses.
     - The Interface states it, and that the pins change away from clock
       edges in ``test_mode``.
     - Bench run ``test_mode`` with short pulses.
   * - R6-9
     - low
     - A monitor that checks an output without a clock edge at the same time
       step as the nonblocking updates reports false failures.
     - The bench's asynchronous checks sample after a small delay, and the
       case fails on release 1.2's RTL on both sides.
     - Bench case ``short_reset`` on release 1.2's RTL.
   * - R6-10
     - low
     - The proposal's trial counts were ambiguous and gave only core-side
       failures.
     - The verification record gives trials and failures per run and per
       side.
     - Verification record, section Short reset pulses.
   * - R6-11
     - low
     - Besides ``accept`` and ``issue_ready_reg``, the patch changes the
       cones of ``issue_ready``, ``reg_ack`` and the 32 bits of
       ``reg_rdata``.
     - The ECO goals were derived from the patch's own netlist difference,
       36 rewired inputs.
     - Sign-off checks goals and frozen, ``make patch2-equiv``.
   * - R7-1
     - high
     - No run showed that equivalence accepts the inferred clock gates in
       place of the enable multiplexers; the checks had met only the gates
       that the RTL instantiates.
     - The synthesized netlist with 140 inferred gates was proved equal to
       the RTL before any layout ran (``make equiv-synth``, exit 0).
     - ``make equiv`` on the final netlist, sign-off checks rtl and equiv.
   * - R7-2
     - high
     - An inferred gate's clock pin sits up to 196 ps ahead of its
       registers in the tree, which synthesis does not see, so the enable
       paths lose that time and setup repair pays for it.
     - None in synthesis. Setup repair after the tree closes the enable
       paths, and the setup-repair buffers are counted against release
       1.3's.
     - Sign-off check slack (gating checks included), the breakdown's
       setup-repair class.
   * - R7-3
     - medium
     - The tree's insertion and skew with 140 more gates are unchecked; a
       trial layout read 72 ps between registers with derates.
     - A trial layout missed the built window (``reg_clk`` 379.5 ps at SS,
       ``clk`` up to 378.7 ps at a 50 ps pin slew), so the first ``clk``
       trunk stage became SLVT and the ``reg_clk`` trunk lost one stage.
     - ``make check-clocks``, sign-off check clocks.
   * - R7-4
     - medium
     - The worst-setup target equalled the +10 ps floor, while the trial
       entered recovery at +16.7 ps and sign-off extraction has read up to
       8 ps worse than the flow's.
     - Target set to +12 ps. Recovery fails if worst setup falls below the
       lesser of its start and its 20 ps margin.
     - Sign-off check slack at SS.
   * - R7-5
     - medium
     - A swap is judged at the swapped cell only; its smaller input load
       speeds sibling paths (hold), register swaps change leaf loads, and
       the greedy order packs endpoints towards the margin.
     - Slower flavours only lower input loads, so setup elsewhere cannot
       fall. Recovery fails on any hold below zero after its own repair,
       and the histogram at SS is reported before and after.
     - Sign-off check slack at SS and FF in both modes, ``make
       check-clocks``.
   * - R7-6
     - low
     - The recovery also swapped fill, decap and tap cells, which skewed
       its counts.
     - Physical cells are left out of the swap.
     - Recovery log of the release run.
   * - R7-7
     - medium
     - The levers sum to 1.39 mW, not the 1.5 mW that the 11.3 mW target
       implied; the gates' own draw may be 0.2 to 0.4 mW; the enable duty
       was taken from output toggles.
     - Target set to 11.4 mW, with the gates' draw stated.
     - Power breakdown of release 1.4, class clock gates.
   * - R7-8
     - low
     - Setup-repair buffers and the SLVT share after repair are left
       unbounded by a lever.
     - Setup-repair buffers held to release 1.3's count as a target, and
       the SLVT share reported at each stage.
     - Power breakdown of release 1.4, recovery log.
   * - R7-9
     - medium
     - The chain file marked every chain inverting, while a chain of even
       length does not invert end to end.
     - Polarity written from each chain's length.
     - ``make scan-sim`` on the final netlist.
   * - R7-10
     - medium
     - An inferred gate before reset registers must open in reset, and an
       unknown enable gives an unknown clock in a four-state run.
     - The enables come from the RTL's load conditions, in which the
       synchronous reset loads the registers, so the reset is in every
       enable.
     - ``make xcheck`` on the final netlist, sign-off check gatesim.
   * - R7-11
     - low
     - The reason for the gate exceptions named the register bank a
       ``reg_clk`` block; the edge of ``scan_en`` to the gates' test
       enables is not timed.
     - Reason corrected. ``scan_en`` is held by case analysis in both
       modes and shift runs at 10 ns.
     - Not covered by a run.
   * - R8-1
     - high
     - ``reg_rdata`` is ``reg_ack`` gated by the same reset spans, and on the
       trial its bits fell 40 ps to 102 ps after ``reg_ack``. With external
       paths of 1,000 ps for ``reg_ack`` and 500 ps for ``reg_rdata[29]``
       and ``rst_n`` falling 1,719 ps before an acknowledge edge, a read is
       acknowledged with bit 29 cleared. ``rst_n`` has no phase to
       ``reg_clk``, so no lead rules it out.
     - Release 1.5 changed no RTL for it. From release 1.6 ``reg_ack``
       and ``reg_rdata`` come from flops of ``reg_clk`` alone in mode func,
       and the read data register loads without the restart term (R9-1).
     - ``make check-resets`` (no path from a reset pin to the register
       port).
   * - R8-2
     - medium
     - A maximum delay leaves out the clock uncertainty, so a bound of
       751 ps gave ``issue_ready`` 325 ps where the stated lead allowed 299 ps.
     - Each bound is the lead less 26 ps (774 ps for a lead of 800 ps, and
       5,974 ps for 6 ns).
     - ``make check-resets`` on the final layout.
   * - R8-3
     - medium
     - Sign-off's timer leaves set and clear arcs unused and times the reset
       pins through a gate of the test-mode bypass, whose arc case analysis
       keeps: 177.9 ps to ``issue_ready`` on the trial against 291.7 ps
       through the clear, and no path from ``rst_n`` to ``reg_ack``. The
       Liberty models carry the bypass arc.
     - ``make check-resets`` times the pins through the clears, and the
       Interface gives its figures. From release 1.6 the models and the arc
       check's flat timing use the clear and set arcs.
     - ``make check-resets``, ``make check-arcs``.
   * - R8-4
     - low
     - No check measured ``accept`` and ``issue_ready_reg``, and the reason
       of the bound named clock-gate enables and issue registers, which
       ``rst_n`` does not reach.
     - ``make check-resets`` reports both D pins, and the reason is
       corrected.
     - ``make check-resets``.
   * - R8-5
     - medium
     - The move of ``rst_n`` to the west edge was not carried into the
       Specification's pin tables or the Integration note's pin map.
     - Both updated, with the move named as a change of the abstract.
     - ``make check-floorplan`` (pin sides), ``make check-abstract`` with
       ``rst_n`` named as moved.
   * - R8-6
     - low
     - The Interface's table of leads had no measured figures.
     - Filled from ``make check-resets`` on the release layout.
     - Interface, section Resets.
   * - R8-7
     - low
     - The rows ``reg_rst_n`` alone and both said that an access in progress
       is not acknowledged, and the new text that an access acknowledged
       within the lead completes.
     - Both rows name the exception.
     - Interface, section Resets.
   * - R8-8
     - low
     - The text on a fall closer than the lead was garbled, and did not say
       that ``rst_n`` is asynchronous to ``reg_clk``, so that the case is
       common at the register port.
     - Reworded.
     - Interface, section Resets.
   * - R9-1
     - high
     - With the core reset flag passed through a two-stage synchronizer
       before it restarts the port, an echo of the flush tag from before a
       core reset let the port link while the core still answered a
       withdrawn table request, and the core rewrote ``hs_rdata`` at the
       edge at which the port took it in (proof traces of 89 and 41 steps).
     - The flag stays asynchronous and restarts the port at the first
       edge. The read data register loads on request and synchronized
       acknowledge alone, so an acknowledge set as the flag rises finds the
       whole word loaded.
     - Proofs ``108-func`` and ``link``.
   * - R9-2
     - medium
     - The test-mode hold of ``reg_ack``, gated after ``ack_reg``, was
       merged by synthesis into an AO32 with ``ack_reg`` that case analysis
       does not reduce, and the timer found ``rst_n`` to ``reg_rdata[16]``
       in 398.9 ps in mode func.
     - The hold net is kept through synthesis, so case analysis holds it at
       zero.
     - ``make check-resets``.
   * - R9-3
     - medium
     - Clearing ``ack_reg`` asynchronously in ``test_mode`` took it off the
       scan chains (chain 11 of 72 flops), against the rule that no scan
       flop has an asynchronous reset.
     - ``ack_reg`` stays a scan flop, with the hold gated after it (R9-2).
     - ``make check-floorplan`` (chains).
   * - R9-4
     - medium
     - The Integration note still gave leads of 800 ps and 6 ns and put
       ``rst_n`` on the west edge. A core register letting ``rst_n`` fall
       51 ps after edge k would expect ``issue_ready`` low at k + 1.
     - Pin map, port budgets and their text updated to the lead of
       1,000 ps and the south edge.
     - Integration note, sections Pin map and Port budgets.
   * - R9-5
     - low
     - The row ``reg_rst_n`` alone said that an access in progress is
       otherwise not acknowledged, but a request still held is performed
       and acknowledged once after the re-link (simulated, 475 ns).
     - Both rows reworded.
     - Interface, section Resets.
   * - R9-6
     - low
     - The ``test_mode`` paragraph said that a pulse no edge samples resets
       no register, but ``rst_n`` still sets the core reset flags and the
       port re-links, and it no longer asked for reset changes away from
       clock edges.
     - Reworded, with the requirement restored.
     - Interface, section Resets.
   * - R9-7
     - low
     - Nothing timed ``rst_n`` to the set pins of the core reset flags.
     - ``make check-resets`` bounds it against the bound on asynchronous
       pins. The timer reports its path through the bypass gate there, so
       the figure does not say how close to an edge a fall may come.
     - ``make check-resets``.
   * - R9-8
     - medium
     - Recovery swapped the SLVT hold buffer on the SRAMs' write enables and
       an inverter on the ``scan_en`` net to RVT, and sign-off found ten
       pins over the slew limit, the worst at 376.6 ps against 320 ps.
     - Recovery takes back a swap whose cell drives a pin above the limit
       less 10 %, read with the case analysis lifted.
     - Sign-off check electrical.
   * - R9-9
     - medium
     - The locked bench asserts the earlier rule that ``reg_ack`` and
       ``reg_rdata`` fall with ``reg_rst_n`` without an edge. Three of its
       runs stop there, and the coverage, mutant and gate-level checks on
       them cannot be judged.
     - The bench was locked anew with release 1.6's rule, and no row of
       ``tb/pending`` is left for it.
     - Sign-off checks bench, gatesim, coverage and mutants.
   * - R10-1
     - high
     - An access that finishes between a fall of ``reg_rst_n`` and the edge
       at which the register domain's reset takes effect still sets
       ``reg_ack``. A requester that withdrew its request at the fall and
       raises a new one before that edge has the new request completed
       with the withdrawn access's read data, or a new write lost.
     - A stated limit: such a requester raises no new request before the
       fourth ``reg_clk`` edge after the fall. Any ``reg_clk`` flop sees the
       fall one or two edges late, and gating ``reg_ack`` with the pin
       would bring back the asynchronous output path of R8-1.
     - Interface, section Resets; the locked bench's check that no
       ``reg_ack`` is sampled after the fourth edge after a fall.

==============================
Coverage on the final layout
==============================

The table below names, for each finding, the test or run that covers it on
the final layout and its result. For DR-1 to R2-2 that is the layout of
commit ``e3a549c`` and whole run 5, which gave SIGNOFF PASS, for R3-1 to
R3-3 the layout of release 1.1 (commit ``0bb4b5a``), for R4-1 to R4-4 the
first patched layout of release 1.2 and whole run 8, for R5-1 to R5-4 the
patched layout of the flush tag and whole run 9, for R6-1 to R6-11 the
layout of release 1.3 and whole run 10, and for R7-1 to R7-11 the layout of
release 1.4 (layout run 21) and whole run 11, for R8-1 to R8-8 the
layout of release 1.5 (layout run 27) and whole run 13, and for R9-1 to
R9-9, and R8-1, R8-3 and R8-5 again, the layout of release 1.6 (layout run
31) and whole run 16, and for R9-9 and R10-1 the same layout and whole
run 18 of release 1.7. The patch targets named for R4-1
to R6-11 exist at the commits of releases 1.2 and 1.3. Bench runs are named by their
``+test`` value, and each passed in the bench check on the RTL and in the
gate-level check on the synthesized and final netlists of run 5.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Test or run
     - Result
   * - DR-1
     - Bench run ``random`` with the review vectors (both cases), the model
       tests of the test command
     - pass
   * - DR-2
     - Bench run ``random`` with the review vectors (square root of 2 in both
       formats and all modes), the tests of the reference
     - pass
   * - DR-3
     - Bench runs ``core_reset`` and ``reg_reset``, which assert each reset at
       several offsets in mid-traffic
     - pass
   * - DR-4
     - Bench run ``workload``, which holds ``issue_valid`` high between
       operations
     - pass
   * - DR-5
     - Bench run ``kill`` (kills two, one and zero cycles before
       ``result_valid``)
     - pass
   * - DR-6
     - Bench run ``random`` with the review vectors (x/x, one unit above and below,
       4/3 and 2/3)
     - pass
   * - DR-7
     - Sign-off goal ``bench_max_div128_cycles``
     - pass, 70 cycles (at most 90)
   * - DR-8
     - Sign-off checks size and goals
     - pass, 65,196 cells of 130,000 planned; die 15,624 um2 of 15,625
   * - DR-9
     - Sign-off checks power and ir
     - pass, 32.26 mW; drop 1.26 % (VDD) and 1.00 % (VSS)
   * - DR-10
     - Sign-off check gatesim (three random starts and all ones, every bench
       run) and ``make xcheck`` (four-state reset)
     - pass, 20 of 20; no control output unknown after reset
   * - DR-11
     - Sign-off checks grid and ir
     - pass, 7 of 7 and 2 of 2
   * - DR-12
     - Sign-off check clocks and ``make check-clocks``
     - pass; port registers within 9.1 ps of the mean (sign-off, SS) and
       10.9 ps (own check)
   * - R2-1
     - Bench run ``core_reset`` (``rst_n`` 30 to 700 ps before the result
       edge) and sign-off check slack (the reset pipeline is timed)
     - pass
   * - R2-2
     - Bench runs ``registers`` (a bridge that holds ``reg_req`` high),
       ``test_mode`` at 10 ns and at 2 ns, and ``reset_overlap`` at 10 ns in
       the test command
     - pass; ``reset_overlap`` fails at 3 ns and 2 ns, below the specified
       ``reg_clk`` (listed in the verification record)
   * - R3-1
     - ``make check-insertion`` on the views of release 1.1 (rising judged,
       falling reported); the Integration note, section Clocks
     - pass; rising ``clk`` 327.1 ps to 361.8 ps and ``reg_clk`` 335.9 ps to
       356.8 ps at SS over 10 ps to 50 ps; falling up to 394.6 ps, reported
   * - R3-2
     - ``make report-clock-loads`` on the final layout of release 1.1
     - every trunk stage and root within its table; 26 of 328 clock buffers
       under it, 25 of them the tree builder's BUFx12 and one SRAM feed
       (listed open)
   * - R3-3
     - The tree stage and ``make check-clocks`` of release 1.1
     - fixed in both scripts; the difference in the mean was not measured
   * - R4-1
     - Bench runs ``core_reset``, ``reg_reset`` and ``reset_overlap`` on the
       patched RTL and in whole run 8 on its netlists
     - pass
   * - R4-2
     - ``reset_overlap`` at the ``clk`` period and at 0.3 ns, whose watchdog
       follows the Interface bound
     - pass, 7776 and 6888 trials
   * - R4-3
     - Sign-off check crossings in whole run 8, ``make patch-scan-sim``
     - pass; chain 11 holds 73 flops
   * - R4-4
     - Proofs on mutant 108 of the patched RTL
     - proved for ``reg_clk`` periods of two to twelve ``clk`` periods; with
       ``reg_clk`` as fast as ``clk`` a trace still finished a request on
       another's acknowledge, so the level flush was replaced by the tag
       (R5-1 to R5-4)
   * - R5-1
     - ``reset_overlap`` at 0.3 ns and 0.851 ns, proof ``link``
     - pass, 6888 and 7776 trials; ``link`` proved
   * - R5-2
     - Bench runs ``core_reset`` and ``reset_overlap``, proofs ``link`` and
       108-func, with ``reg_clk`` free
     - pass; both proved
   * - R5-3
     - Sign-off check crossings in whole run 9, ``reset_overlap`` at the
       ``clk`` period
     - pass
   * - R5-4
     - Proofs 108-func and ``link`` on the patched RTL, and the control of
       ``link``, which restores the register reset of the first tag design
     - proved; the control fails
   * - R6-1
     - Bench case ``short_reset`` after ``reg_reset`` and both
       ``reset_overlap`` runs, in the bench check of whole run 10
     - pass; on release 1.2's RTL 11, 9 and 7 core trials fail
   * - R6-2
     - Register trials of ``short_reset``, withdrawn and held, swept over
       the access
     - pass; on release 1.2's RTL 18 and 13 register trials fail at 10 and
       0.851 ns
   * - R6-3
     - Analysis only
     - not simulated
   * - R6-4
     - Interface, section Resets; the case's pulse-width check; sign-off
       check slack of run 10
     - minimum 0.5 ns set; every pulse of the case at least 0.5 ns (a forced
       85 ps pulse fails the run); slack +19.0 ps at SS
   * - R6-5
     - Sign-off checks slack and clocks of run 10, ``make
       patch2-check-clocks``
     - pass; port registers within 5.3 ps (sign-off) and 7.0 ps (own check)
       of the mean
   * - R6-6
     - Sign-off checks slack, exceptions and constrained of run 10
     - pass
   * - R6-7
     - Sign-off check crossings of run 10
     - pass, 10 of 10
   * - R6-8
     - Short-pulse trials of the ``test_mode`` runs at 10 and 0.851 ns
     - pass, 57 and 77 trials
   * - R6-9
     - Bench case on release 1.2's RTL
     - fails on both sides, with no false failure on release 1.3's RTL
   * - R6-10
     - Verification record, section 9
     - trials and failures given per run and per side
   * - R6-11
     - Sign-off checks goals and frozen of run 10, ``make patch2-equiv``
     - pass; 133 cells added of 193, 81 removed of 81, 329 nets rerouted of
       414; both links exit 0
   * - R7-1
     - ``make equiv-synth`` on the synthesized netlist before layout; ``make
       equiv`` on the final netlist; sign-off checks rtl and equiv of run 11
     - exit 0, exit 0; rtl 6 of 6 and equiv 6 of 6 passed
   * - R7-2
     - Sign-off check slack of run 11 (gating checks included); cell classes
       of the final layout
     - pass, 42 of 42; worst setup +18.9 ps at SS; 3,812 setup-repair buffers and 1,218 gates, against 3,947
       and 701 in release 1.3
   * - R7-3
     - ``make check-clocks`` and check-insertion on the final layout, sign-off
       check clocks of run 11
     - pass; ``clk`` 306.7 to 356.9 ps and ``reg_clk`` 317.6 to 340.4 ps over
       pin slews of 10 to 50 ps; skew 27.8 ps (SS), 20.0 ps (FF); sign-off clocks 16 of 16 passed, skew 18.1 ps
   * - R7-4
     - Sign-off check slack and goal ``setup_slack_func_SS_ns`` of run 11
     - +18.9 ps at SS against the +12 ps target; goal passed
   * - R7-5
     - Recovery log, sign-off check slack of run 11, slack histogram at SS
     - setup 21.8 to 19.1 ps and hold 11.4 to 13.3 ps over the stage;
       endpoints within 50 ps 415 in release 1.3, 1,772 in release 1.4
   * - R7-6
     - Recovery log of run 21
     - 12,350 of 18,595 SLVT cells and 11,766 of 33,636 LVT cells swapped,
       physical cells left out
   * - R7-7
     - ``make report-power`` on release 1.4
     - standard cells 9.522 mW against the 11.4 mW target; the 163 clock gates draw 0.272 mW, and the register clock pins 1.859 mW
   * - R7-8
     - Recovery log and cell classes of run 21
     - SLVT 9.8 % at synthesis, 24.2 % after placement, 27.3 % before
       recovery, 9.3 % final; setup-repair buffers as R7-2
   * - R7-9
     - ``make scan-sim`` on the final netlist, chain file of the views
     - pass, 12 chains; chains 3, 7 and 10 (636 flops) marked
       non-inverting
   * - R7-10
     - ``make xcheck`` on the final netlist, sign-off check gatesim of run 11
     - pass; gatesim 16 of 16 passed
   * - R7-11
     - None
     - not covered
   * - R8-1
     - ``make check-resets`` on release 1.5's layout, rebuilt, and on
       release 1.6's
     - failed on release 1.5 (``rst_n`` to ``reg_rdata[27]`` 752.4 ps,
       ``reg_rst_n`` 445.5 ps); release 1.6: no path from either pin
   * - R8-2
     - ``make check-resets`` on the final layout
     - pass, 7 of 7 paths; ``rst_n`` to ``issue_ready`` 295.9 ps against
       348.0 ps; the check failed (1 of 7) with a lead of 651 ps
   * - R8-3
     - ``make check-resets``; ``make check-arcs``
     - release 1.6: pass; arcs through the clears in the models and in flat
       timing, worst -1.41 ps; the new check failed on release 1.5's views
       (``issue_ready`` from ``rst_n``, 181.0 ps against 291.7 ps)
   * - R8-4
     - ``make check-resets``
     - pass; ``accept`` 310.7 ps, ``issue_ready_reg`` 369.1 ps
   * - R8-5
     - ``make check-floorplan``, ``make check-pins``, ``make check-abstract``
     - release 1.6: pass, with ``rst_n`` on the south edge again and no pin
       named as moved
   * - R8-6
     - Interface, section Resets, read against the log of ``make
       check-resets``
     - figures equal
   * - R8-7
     - Interface, section Resets
     - text only; not covered by a run
   * - R8-8
     - Interface, section Resets
     - text only; not covered by a run
   * - R9-1
     - ``tests/mutants/prove.py 108-func link response response-read``
     - proved on the release RTL; ``link-control`` fails as a control
   * - R9-2
     - ``make check-resets``
     - pass, no path from ``rst_n`` or ``reg_rst_n`` to the register port
   * - R9-3
     - ``make check-floorplan``
     - pass, 12 chains, 73 flops in chain 11
   * - R9-4
     - Integration note, sections Pin map and Port budgets, read against the
       LEF of release 1.6
     - text only; not covered by a run
   * - R9-5
     - Interface, section Resets; register unit tests
     - 10 of 10 register unit tests pass
   * - R9-6
     - Interface, section Resets
     - text only; not covered by a run
   * - R9-7
     - ``make check-resets``
     - pass, 258.7 ps against 865.3 ps, through the bypass gate
   * - R9-8
     - Sign-off check electrical of whole run 16
     - pass, 13 of 13 items; recovery took back 5 swaps
   * - R9-9
     - Sign-off checks bench, gatesim, coverage and mutants of whole run 18,
       with the new bench
     - pass: bench 12 of 12, gatesim 16 of 16, coverage 3 of 3, mutants 2
       of 2; no row of ``tb/pending`` is left for them
   * - R10-1
     - Interface, section Resets; the bench runs ``registers,reg_reset``
       and ``reset_overlap`` of whole run 18, whose monitor fails on a
       ``reg_ack`` sampled after the fourth ``reg_clk`` edge after a fall
       of ``reg_rst_n``
     - pass on the RTL and both netlists; the requester's side is a
       stated limit and is not tested
