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
2026-12-20 at commit ``e3a549c``. They read only the final stage's database,
parasitics, netlist and GDS, and the committed scripts and constraints. The
table below lists what ``build/views`` holds.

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
without derates. The table below gives them at a clock slew of 40 ps, in ps.

=========  ======  ======  ======  ======  ======  ======  ======
Clock      Edge    SS min  SS max  TT min  TT max  FF min  FF max
=========  ======  ======  ======  ======  ======  ======  ======
clk        rise    333.3   386.9   239.8   279.6   181.6   216.5
clk        fall    364.3   423.8   253.4   298.7   187.8   228.1
reg_clk    rise    313.4   323.1   228.4   234.7   175.7   182.0
reg_clk    fall    358.5   367.1   248.5   255.3   186.0   192.8
=========  ======  ======  ======  ======  ======  ======  ======

The 53.6 ps between the earliest and the latest ``clk`` register at SS is
1.4 times the skew of 37.8 ps that ``make check-clocks`` gives for the same
layout, as midpoints of early and late arrival in OpenROAD with the driving
cell of the SDC. The latest arrival differs by 16.9 ps (386.9 ps against
370.0 ps). The difference is the clock slew at the pin: with the driving
cells removed, a 40 ps slew on ``clk`` and no derate, OpenROAD gives 347.6 ps
to 386.8 ps at the register clock pins, and the router 347.5 ps to 386.9 ps.
The latest equals the model's. The model's minimum of 333.3 ps lies below the
earliest register and was not traced to its pin.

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
Setup                      640    -1.93      -1.95      -1.97
Hold                       612    -0.01      -0.01      -0.01
Clock to output, late      374    -0.74      +0.47      -0.34
Clock to output, early     374    -1.06      -0.61      -0.49
Input to output, late      68     -0.56      -0.31      -0.30
Input to output, early     68     -0.92      -0.41      -0.29
Clock tree, late           4      -0.00      +0.00      +0.00
Clock tree, early          4      +0.00      -0.00      +0.00
=========================  =====  =========  =========  =========

The worst difference over the three corners is -1.97 ps, at the FF setup of
``reg_addr[0]`` (model -44.3 ps, flat -42.3 ps). The check closed with::

  Worst difference over all corners: -1.97 ps at FF (reg_addr[0] reg_clk setup_rising fall)
  ARC CHECK PASSED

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
slew of 40 ps. The first group of ``result_data[0]`` is the early one.

SS::

  library (dfdiv_ss) {
    comment : "Written by write_timing_model from 6_final.odb and 6_final.spef with dfdiv_views.sdc, which is constraints/dfdiv_func.sdc without set_driving_cell";
      pin("clk") {
        direction : input;
        clock : true;
        timing() {
          timing_sense : positive_unate;
          timing_type : min_clock_tree_path;
          cell_rise(template_2) {
   values("318.3,320.07,321.84,325.5,333.28,346.86,366.07,392.61");
          }
        }
        timing() {
          timing_sense : positive_unate;
          timing_type : max_clock_tree_path;
          cell_rise(template_2) {
   values("371.89,373.66,375.44,379.1,386.87,400.43,419.65,446.21");
          }
        }
      }
      pin("issue_operand_a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_104) {
   values(... "252.44,250.64,248.85,245.42,238.75,228.45,214.02,194.35" ...);  /* 40 ps, row 5 of 8 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_104) {
   values(... "-169.68,-167.69,-165.7,-161.92,-154.56,-143.19,-127.25,-105.46" ...);  /* 40 ps, row 5 of 8 */
          }
        }
      }
      pin("result_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_676) {
   values(... "485.43,520.68,576.21,686.06" ...);  /* 40 ps, row 2 of 5 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_676) {
   values(... "504.52,539.78,595.3,705.15" ...);  /* 40 ps, row 2 of 5 */
          }
        }
      }
      pin("reg_ack") {
        direction : output;
        timing() {
          related_pin : "reg_rst_n";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_15) {
   values(... "598.99,608.57,675.25,750.33,900.45" ...);  /* 40 ps, row 2 of 5 */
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
        timing() {
          timing_sense : positive_unate;
          timing_type : min_clock_tree_path;
          cell_rise(template_2) {
   values("226.13,227.8,229.49,233.11,239.84,249.94,263.95,282.14");
          }
        }
        timing() {
          timing_sense : positive_unate;
          timing_type : max_clock_tree_path;
          cell_rise(template_2) {
   values("265.92,267.6,269.29,272.91,279.63,289.72,303.73,321.93");
          }
        }
      }
      pin("issue_operand_a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_102) {
   values(... "184.81,183.1,181.39,178.24,172.84,165.44,155.5,142.77" ...);  /* 40 ps, row 5 of 8 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_102) {
   values(... "-129.49,-127.6,-125.72,-122.24,-116.28,-108.11,-97.11,-82.99" ...);  /* 40 ps, row 5 of 8 */
          }
        }
      }
      pin("result_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_632) {
   values(... "344.36,367.94,405.44,479.38" ...);  /* 40 ps, row 2 of 5 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_632) {
   values(... "357.66,381.23,418.73,492.67" ...);  /* 40 ps, row 2 of 5 */
          }
        }
      }
      pin("reg_ack") {
        direction : output;
        timing() {
          related_pin : "reg_rst_n";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_13) {
   values(... "408.43,414.52,456.25,503.17,596.83" ...);  /* 40 ps, row 2 of 5 */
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
        timing() {
          timing_sense : positive_unate;
          timing_type : min_clock_tree_path;
          cell_rise(template_2) {
   values("170.27,171.75,173.25,176.42,181.61,188.69,197.96,209.52");
          }
        }
        timing() {
          timing_sense : positive_unate;
          timing_type : max_clock_tree_path;
          cell_rise(template_2) {
   values("205.2,206.69,208.19,211.35,216.53,223.62,232.89,244.44");
          }
        }
      }
      pin("issue_operand_a[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_109) {
   values(... "146.37,144.9,143.43,140.74,137.04,132.15,125.89,118.67" ...);  /* 40 ps, row 5 of 8 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_109) {
   values(... "-101.32,-99.69,-98.08,-95.12,-91.02,-85.61,-78.69,-70.68" ...);  /* 40 ps, row 5 of 8 */
          }
        }
      }
      pin("result_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_614) {
   values(... "261.68,280.09,309.71,368.26" ...);  /* 40 ps, row 3 of 6 */
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_614) {
   values(... "271.25,289.66,319.29,377.84" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
      pin("reg_ack") {
        direction : output;
        timing() {
          related_pin : "reg_rst_n";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(template_15) {
   values(... "296.87,301.14,313.62,361.27,424.61" ...);  /* 40 ps, row 3 of 6 */
          }
        }
      }
    }
