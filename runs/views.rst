.. ===========================================================================
.. views.rst
.. Hand-off views of the final layout and their checks
.. ===========================================================================

==================================
Hand-off views of the final layout
==================================

1 Views
=======

The views were built by ``make views`` from the final layout of
``DIGITS_PER_PASS`` = 16 (102.06 um x 153.09 um, 12 SRAMs) in the run of
2026-12-20 at commit ``0bb4b5a``, the layout of release 1.1. Those of
release 1.0 (commit ``e3a549c``) are quoted where they differ. They read only
the final stage's database, parasitics, netlist and GDS, and the committed
scripts and constraints. The table below lists what ``build/views`` holds.

=======================  ====================================================
File                     Contents
=======================  ====================================================
``dfdiv.gds``            The merged GDS of the final stage, as it stands
``dfdiv.lef``            LEF abstract (section 5)
``dfdiv_ss.lib``         Timing model at SS (section 2)
``dfdiv_tt.lib``         Timing model at TT
``dfdiv_ff.lib``         Timing model at FF
``dfdiv_views.sdc``      The SDC of the three models
``dfdiv_ss.spef``        Routed parasitics at SS
``dfdiv_tt.spef``        Routed parasitics at TT
``dfdiv_ff.spef``        Routed parasitics at FF
``dfdiv.v``              Final netlist, without taps and fillers
``dfdiv_func.sdc``       Constraints of the functional mode
``dfdiv_shift.sdc``      Constraints of the scan shift mode
=======================  ====================================================

ASAP7 has one set of extraction rules, so the three SPEF files are the same
extraction. A stamp of the final files and the view scripts decides what is
written again, and ``make views`` never rebuilds a layout stage.

2 Timing models
===============

Each model is written by ``write_timing_model`` in a session of its own, with
only that corner's libraries loaded, the routed database and its SPEF. Each
corner reads the LVT, RVT and SLVT libraries of the kit at its own corner and
the SRAM view, which is typical only. SS takes the slow lists of the flow and
FF the fast lists.

The SDC of the models, ``dfdiv_views.sdc``, is made at build time from
``constraints/dfdiv_func.sdc`` without its two ``set_driving_cell`` commands,
and each model names it in its ``comment``. The mode's derates stay in it.
The models carry them in their setup and hold tables and not in their delays,
since the integrating design derates the delays of a cell itself. Clock
uncertainty is left to the integrating design. The model writer leaves out
exceptions with ``-to`` or ``-through``, so the reset pins carry plain
recovery checks, written as ``setup_rising``, in place of the one-period bound
of the mode.

The arcs of each model are listed below.

=============================================  ========================================
Pins                                           Arcs
=============================================  ========================================
``issue_*`` inputs and ``kill`` (269)          setup and hold to ``clk``
``reg_req``, ``reg_write``, ``reg_addr``,      setup and hold to ``reg_clk``
``reg_wdata[20:0]`` (37)
``scan_in[10:0]``                              setup to ``clk``
``scan_in[11]``                                setup to ``reg_clk``
``rst_n``                                      setup (recovery) to ``clk`` and
                                               ``reg_clk``
``reg_rst_n``                                  setup (recovery) to ``reg_clk``
``result_*``, ``issue_ready``,                 clock to output from ``clk``, early
``scan_out[10:0]`` (153)                       and late
``reg_ack``, ``reg_rdata``,                    clock to output from ``reg_clk``,
``scan_out[11]`` (34)                          early and late
``issue_ready`` from ``rst_n``, ``reg_ack``    combinational (asynchronous clear),
and ``reg_rdata`` from ``reg_rst_n``           early and late
``clk``, ``reg_clk``                           clock tree path, early and late,
                                               minimum pulse width and period
``scan_en``, ``test_mode``,                    none (held by case analysis, unread)
``reg_wdata[31:21]``
=============================================  ========================================

The late and early clock to output come in two timing groups of each pin.
The early one carries ``sdf_cond``, as the header comment of each model says.

3 Insertion delay
=================

The model writer gives each clock pin its ``min_clock_tree_path`` and
``max_clock_tree_path`` tables, so no group is added afterwards. They hold the
earliest and the latest arrival at the clock pins of the registers and SRAMs,
without derates, the earliest at its early and the latest at its late
arrival. ``make views`` sets the ``max_transition`` of both clock pins to
50 ps, the top of the clock slew range. ``make check-insertion`` reads the
tables at slews of 10, 40 and 50 ps, linearly between their points, and holds
the rising ones at SS to 305 ps to 375 ps. The table below gives its rising
values, in ps.

=========  ======  ======  ======  ======  ======  ======  ======
Clock      Slew    SS min  SS max  TT min  TT max  FF min  FF max
=========  ======  ======  ======  ======  ======  ======  ======
clk        10      327.1   355.2   232.6   251.7   175.7   193.7
clk        40      332.8   360.8   236.8   255.8   179.0   196.9
clk        50      333.8   361.8   237.5   256.6   179.6   197.5
reg_clk    10      335.9   350.1   235.3   245.8   177.3   185.7
reg_clk    40      341.5   355.7   239.5   250.0   180.6   189.0
reg_clk    50      342.6   356.8   240.2   250.7   181.2   189.6
=========  ======  ======  ======  ======  ======  ======  ======

The check ended with::

  clk      ss             50      333.8      361.8      355.2      394.6  ok
  reg_clk  ss             50      342.6      356.8      380.8      394.0  ok
  INSERTION CHECK PASSED

The falling paths, in the last two columns, come later, because the RVT
buffers of the trees fall slower than they rise. No register or SRAM
captures on the falling edge, so they are reported and not judged.

The models of release 1.0 gave ``clk`` 333.3 ps to 386.9 ps and ``reg_clk``
313.4 ps to 323.1 ps at SS and 40 ps, and the same check failed on them::

  clk      ss             40      333.3      386.9      364.3      423.8  outside 305 to 375
  reg_clk  ss             10      301.9      311.6      347.2      355.8  outside 305 to 375
  INSERTION CHECK FAILED

``runs/clock_slew.rst`` traces the 16.9 ps between their latest arrival and
the clock check of that layout, and their minimum of 333.3 ps, which is the
early arrival of the earliest register.

4 Arc check
===========

``make check-arcs`` compares every arc of each model with flat timing of the
routed netlist and SPEF at the same corner, in the router. The table below
gives the points at which both sides are read.

=====================  ======================================================
Point                  Value
=====================  ======================================================
Clock slew             40 ps, an index point of every table
Data slew              40 ps, an index point of every table
Output load            4 fF beyond the pin's own capacitance, which the
                       integrating timer adds (interpolated)
Tolerance              10 ps
=====================  ======================================================

Flat timing reads ``dfdiv_views.sdc`` without its port delays and with zero
uncertainty, and leaves out the exceptions that the model leaves out. Each
input is launched at one clock at a time, with no input delay, so setup is the
capture edge less the slack and hold is the negative slack. Delays, arrivals
and clock latency are read in a second session without derates and without
exceptions, because a false path hides the early arrival. A missing arc on
either side, a file that cannot be read and a timer that stops each fail the
check.

All 2,144 arcs of each corner agreed. The summary of each corner is below, as
the model less flat timing, in ps.

=========================  =====  =========  =========  =========
Arcs                       Count  SS worst   TT worst   FF worst
=========================  =====  =========  =========  =========
Setup                      640    -1.49      -1.51      -1.54
Hold                       612    -0.01      -0.01      +0.01
Clock to output, late      374    +1.12      +0.52      +0.51
Clock to output, early     374    -0.71      -0.55      -0.39
Input to output, late      68     +0.66      +0.36      +0.36
Input to output, early     68     -0.68      -0.39      -0.26
Clock tree, late           4      -0.00      +0.00      +0.00
Clock tree, early          4      -0.00      +0.00      +0.00
=========================  =====  =========  =========  =========

The worst difference over the three corners is -1.54 ps, at the FF setup of
``issue_operand_b[51]`` (model -92.0 ps, flat -90.4 ps). The check closed
with::

  Worst difference over all corners: -1.54 ps at FF (issue_operand_b[51] clk setup_rising fall)
  ARC CHECK PASSED

The models of release 1.0 agreed within 1.97 ps.

OpenROAD served as the timer once, through ``ARCS_TIMER``, for the TT model
of the layout before (commit ``6069260``). Its checks took about 40 minutes,
against under a minute for all three corners in the router, and were timed
in a run of their own, apart from the delays. All 2,144 arcs agreed there as
well. The worst differences were -6.50 ps at the early arc from ``reg_rst_n``
to ``reg_rdata[11]`` and +5.41 ps at the late clock to output of
``reg_rdata[17]``.

The same check failed when the SS model was compared with flat timing at FF.
2,123 of the 2,144 arcs lay over the tolerance, the clock to output up to
470 ps::

  clock to output, max     374   +281.55   +470.22  reg_rdata[25] reg_clk rising_edge_max rise (947.9 / 477.7)
  FAIL clk clk max_clock_tree_path fall: Liberty 423.8 ps, flat 228.1 ps
  ARC CHECK FAILED at SS-AT-FF

A model cut short and a timer without the cell LEFs each failed the corner
as one that cannot be timed::

  Corner TT-CUT cannot be timed: .../bad/dfdiv_tt_cut.lib: ends inside a group or statement
  Corner TT-NO-LEF cannot be timed: the timer stopped with exit 1 (.../flat_tt-no-lef_checks.log): ...
  ARC CHECK FAILED at TT-CUT TT-NO-LEF

5 LEF abstract
==============

The abstract is 102.06 um x 153.09 um, as the die. Each of the 522 signal
pins has one shape on the die edge, 84 nm deep and 24 nm wide, on M4 for
the 412 pins of the west and east edges and on M5 for the 110 of the south
edge. ``VDD`` and ``VSS`` have nine 1.6 um straps each on M9. M1 to M7 and the
threshold implant layers are blocked over the whole block. M8 and M9 keep
the grid's own straps, 27 on M8 and 18 on M9, so that the integrating design
can route between them.

The abstract is written twice, once with every layer blocked whole and once
with the shapes of each layer, and ``scripts/views_files.py`` takes M8 and M9
from the second. The clock pins are written with ``USE SIGNAL``, and no pin
has antenna values.

``make check-pins`` reads the abstract, the M4 pitch of 48 nm from the
technology LEF and the ports of ``rtl/dfdiv.sv``. All 128 pairs of operand-A
bit i and result bit i lie on one M4 track, and every pin is on its edge::

  Worst pair: bit 0, 0.000 um (0.00 tracks)
  west   M4   271 pins in place
  east   M4   141 pins in place
  south  M5   110 pins in place
  PIN CHECK PASSED

With ``result_data[57]`` moved up by two tracks in a copy of the abstract,
the check failed::

  57          60.540       60.636        0.096     2.00  FAIL
  PIN CHECK FAILED (1 faults)

6 Corner hazards
================

Two hazards of ``write_timing_model`` were tried on this layout. With the
driving cells of the mode SDC left in, the TT model gave the same 2,144 arcs
at the check point to 0.01 ps, and so did an FF model written with the SS
libraries loaded as well. OpenSTA's model writer counts the clock port's
driving cell into every arc and gives every view the slow clock to output
when several corners are loaded, so the views are still written one corner a
session and without driving cells.

7 Not checked
=============

The abstract was not compared with the GDS. The models' pulse width, period,
capacitance, power and leakage were not compared with flat timing, and each
table was read at one point only. The shift mode has no model.

8 Model excerpts
================

The excerpts below show the clock pin and one arc of each kind in each model.
Only the rise tables are shown, and of each table the row at a clock or input
slew of 40 ps. The first group of ``result_data[0]`` is the early one. They
were printed by ``scripts/liberty_excerpt.py`` from the models of release 1.1.

SS::

  library (dfdiv_ss) {
    comment : "Written by write_timing_model from 6_final.odb and 6_final.spef with dfdiv_views.sdc, which is constraints/dfdiv_func.sdc without set_driving_cell";
      pin("clk") {
        direction : input;
        clock : true;
      }
      pin("issue_operand_a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_104) {
   values(... "256.57,254.78,252.98,249.55,242.86,232.58,218.13,198.34" ...);  /* 40 ps, row 5 of 8 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_104) {
   values(... "-172.44,-170.46,-168.48,-164.69,-157.31,-145.95,-129.98,-108.05" ...);  /* 40 ps, row 5 of 8 */
          }
        }
      }
      pin("result_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_664) {
   values(... "475.83,509.91,565.2,674.59" ...);  /* 40 ps, row 3 of 6 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_664) {
   values(... "497.25,531.33,586.63,696.01" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
      pin("reg_ack") {
        direction : output;
        timing() {
          related_pin : "reg_rst_n";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_16) {
   values(... "663.77,683.59,815.32,965.45" ...);  /* 40 ps, row 2 of 5 */
          }
        }
      }
    }

TT::

  library (dfdiv_tt) {
    comment : "Written by write_timing_model from 6_final.odb and 6_final.spef with dfdiv_views.sdc, which is constraints/dfdiv_func.sdc without set_driving_cell";
      pin("clk") {
        direction : input;
        clock : true;
      }
      pin("issue_operand_a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_106) {
   values(... "185.16,183.43,181.71,178.57,173.21,165.75,155.73,142.92" ...);  /* 40 ps, row 5 of 8 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_106) {
   values(... "-129.12,-127.23,-125.33,-121.86,-115.89,-107.66,-96.58,-82.37" ...);  /* 40 ps, row 5 of 8 */
          }
        }
      }
      pin("result_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_650) {
   values(... "334.36,356.98,394.04,467.05" ...);  /* 40 ps, row 3 of 6 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_650) {
   values(... "349.07,371.68,408.74,481.75" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
      pin("reg_ack") {
        direction : output;
        timing() {
          related_pin : "reg_rst_n";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_16) {
   values(... "449.86,462.4,544.73,638.4" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
    }

FF::

  library (dfdiv_ff) {
    comment : "Written by write_timing_model from 6_final.odb and 6_final.spef with dfdiv_views.sdc, which is constraints/dfdiv_func.sdc without set_driving_cell";
      pin("clk") {
        direction : input;
        clock : true;
      }
      pin("issue_operand_a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_109) {
   values(... "145.94,144.47,143.01,140.32,136.62,131.75,125.49,118.24" ...);  /* 40 ps, row 5 of 8 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_109) {
   values(... "-100.12,-98.49,-96.87,-93.91,-89.82,-84.44,-77.5,-69.44" ...);  /* 40 ps, row 5 of 8 */
          }
        }
      }
      pin("result_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_618) {
   values(... "253.21,270.69,299.58,356.57" ...);  /* 40 ps, row 3 of 6 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_618) {
   values(... "264.1,281.58,310.48,367.47" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
      pin("reg_ack") {
        direction : output;
        timing() {
          related_pin : "reg_rst_n";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_17) {
   values(... "326.12,330.49,358.91,390.61,453.95" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
    }
