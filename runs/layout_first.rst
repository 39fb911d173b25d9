.. ===========================================================================
.. layout_first.rst
.. First routed layouts of the full design
.. ===========================================================================

==================================
First routed layouts of the design
==================================

1 Result
========

The full design at ``DIGITS_PER_PASS`` = 16 was taken from synthesis to the
final DEF and GDS with ``make final``, in about six minutes on four threads.
The table below gives the figures of the last run. Slack is that of the flow's
own extraction after the ECO stage, and the clock figures are those of
``make check-clocks`` on the final DEF and SPEF. The run was repeated in a
scratch folder after the ECO had moved to plain extraction and SPEF, and the
tree builder's options to the tool layer, and it gave the same slack at every
stage.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Cells, without fill and taps          72,328, the 12 SRAMs included
Cell area with the SRAMs              10,243 um2 (SRAMs 740.5, taps 73.9)
Global route overflow                 0
Router violations                     0
Setup WNS, TNS (functional)           +20.5 ps, 0
Hold worst slack (functional)         +11.0 ps
Hold worst slack (shift)              +11.0 ps
clk insertion, slow corner            338.8 to 370.2 ps (mean 348.8)
clk skew, slow and fast               31.3 ps, 20.6 ps
clk port registers from the mean      10.0 ps slow, 5.5 ps fast
reg_clk insertion, slow corner        312.7 to 314.2 ps
reg_clk skew, slow and fast           1.5 ps, 3.7 ps
====================================  ==========================================

2 SRAM row
==========

The first route ended with five M4 spacing violations, one at each edge where
two SRAM pairs stand back to back. Each marker was 0.05 um wide and ran the
height of the SRAM (x = 20.74, 35.86, 50.98, 66.10 and 81.22 um, y = 140.78
to 151.98 um).

Rounding the pair pitch up to whole sites had left 0.052 um between the
macros, and the supply bars of two SRAMs then lie closer than the 0.072 um
that wide M4 needs. ``flow/macros.tcl`` now adds that spacing before rounding,
which moves each pair by one site. The next route had no violation.

3 Scan inputs in shift mode
===========================

On the first final layout the sign-off run found ten scan inputs without a
buffer, and hold misses from them in shift mode at every corner::

  fail port_buffers: 10 ports meet logic with no buffer or pad between:
    scan_in[10], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 5 more
  fail hold/shift/SS: -0.067326 ns (at least 0), scan_in[10] to
    u_mul.g_link[4].g_row[4].g_stage.stored[74]$_DFF_P_/SI

The flow times the functional mode only, in which the scan inputs carry no
hold check. Repair therefore took out the buffers that
``flow/scan_stitch.tcl`` puts by each scan pin, and nothing mended the hold
of the first flop of each chain. The buffers are now dont_touch. The ECO
stage (``flow/eco.tcl``) times each mode on extracted wires in turn, shift
first, and repairs what misses. The table below gives its figures on the last
run.

==========  ================  ================  ================
Mode        Setup before      Hold before       Hold after
==========  ================  ================  ================
shift       +5306.1 ps        -37.9 ps          +11.0 ps
func        +20.5 ps          +11.0 ps          no round
==========  ================  ================  ================

4 Equivalence
=============

``make equiv`` found the first final layout not equivalent to the RTL. The
first version of ``flow/cts_hang.tcl`` had moved SRAM clock gates onto tree
nets behind the multiplier's clock gates (see ``cts_tree.rst``). With that
mended, the check ended without an answer after 13 minutes. It found no
relation between the registers and asked for the resets to be named.

Synthesis drops 77 register bits that are constant (such as
``u_unpack.s1_base_reference[16:15]``), which the reference keeps. The job now
names both resets, and synthesis writes its inner stages, which the job
gives as hints. The check then passed in 68 s on four threads, in functional
mode (``scan_en`` held at 0) and from a reset of both domains.

5 Clock check
=============

``make check-clocks`` times the final DEF with the final SPEF in OpenROAD and
passed with the figures of section 1. Given a window of 340 to 360 ps, which
the layout misses, it failed as it should::

  clk      slow    7005    412     338.8     348.8     370.2     31.3     10.0  insertion outside 340 360
  reg_clk  slow      77     72     312.7     313.7     314.2      1.5      0.8  insertion outside 340 360
  CLOCK CHECK FAILED

6 Not checked
=============

The whole sign-off run was not made. On the last layout the sign-off command
was run for slack, electrical and clocks only. Slack and electrical passed,
and the clocks check was stopped unfinished after 37 minutes, to leave the
machine to a whole sign-off run, so only the project's own clock check has
judged the tree. On run 6 of ``runs.rst`` grid, macros and routing passed as
well, while the constraint audit (sdc, constrained, exceptions) was stopped
after 30 minutes without a verdict. ``scripts/ci_flow.sh`` was not run from a
clean checkout. The GDS was not run through the DRC and LVS decks, and the
static drop was not computed, since the configuration names no supply sources.
The ECO stage has not yet met a setup miss in the functional mode, so its
setup round is untried.
