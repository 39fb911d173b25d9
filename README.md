# dfdiv

dfdiv is a decimal floating-point divide and square-root unit, hardened as an
ASAP7 macro for 1.175 GHz (851 ps). It takes IEEE 754-2008 decimal64 and
decimal128 operands in DPD encoding and returns bit-exact results with
preferred exponents, subnormals, the five flags and eight rounding modes. A
Newton-Raphson reciprocal (or inverse square root) from a piecewise-linear
seed in twelve 64x21 SRAMs runs on a shared BCD multiplier array that retires
16 multiplier digits a pass. One operation is in flight at a time.

<img src="doc/figures/layout.png" width="300" alt="dfdiv final layout, standard cells coloured by unit">

The picture shows the final layout (102.06 x 153.09 um) with its standard
cells coloured by unit: unpack blue, seed orange, multiplier array green,
correction and rounding red, pack purple, sequencer yellow, register port
teal, issue and result registers pink, and the flow's buffers grey. The
twelve SRAMs stand in mirrored pairs along the north edge, the issue pins lie
on the west edge and the result pins on the east edge. Synthesis flattens the
design, so most gates take the unit of their netlist neighbours
(`scripts/layout_picture.py`).

## Releases

Each release is a commit, and `git checkout COMMIT && make signoff` rebuilds
it from an empty build folder and signs it off. The repository holds no tags.
Release 1.1's fresh clone rebuilt the final layout of whole run 7 byte for
byte and gave the same figures. What is closed and open in release 1.1 is
listed under Status.

| Release | Commit | Change | Fresh-clone `make signoff` |
|---|---|---|---|
| 1.1 | `452c236` | clock trees re-centred over a clock slew of 10 to 50 ps at the pins | SIGNOFF PASS, 28 checks passed, 6 not applicable (`runs/release.rst`) |
| 1.0 | `4a16212` | first release | SIGNOFF PASS, 29 checks passed, 5 not applicable (`runs/release.rst`) |

## Targets and results

The table below compares the specification's targets with the measured
figures of release 1.1 (commit `452c236`). Sign-off figures come from whole
run 7 (`runs/clock_slew.rst`), SIGNOFF PASS, on the final layout of commit
`0bb4b5a`, which release 1.1 rebuilds unchanged; later commits touch only
the checks, the documents and the run records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, mode func | 851 ps at SS, 0.63 V, 100 C | +19.2 ps worst slack (SS); TNS 0 | run 7, slack |
| Hold, every mode | 0 ps or more at SS, TT, FF | +10.3 ps worst slack (FF) | run 7, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over; worst slew 277.4 ps of 320 ps (SS) | run 7, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | run 7, goals |
| Decimal128 square-root latency | reported | 99 cycles | bench, random run |
| Synthesized cells | at most 130,000 | 65,318 (65,196 without buffers and ties), 12 SRAMs | run 7, size |
| Array width | 4 to 16 digits per pass | 16 (nearest 80,000 cells) | `runs/synth_widths.rst` |
| Die area | at most 15,625 um2 | 15,624 um2 (102.06 x 153.09 um) | run 7, goals |
| Outline | height 1.5 x width, 63% utilization | 1.50, 63.25% entering placement, 68% final | `make check-floorplan` |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | `make check-pins` on the LEF |
| Clock insertion delay | 300 to 380 ps at SS for a pin slew of 10 to 50 ps (built to 305 to 375 ps) | clk 327.1 to 361.8 ps, reg_clk 335.8 to 356.8 ps (rising edge, no derate) | `make check-clocks` |
| Clock insertion in the models | as above | SS clk 327.1 to 361.8 ps, reg_clk 335.9 to 356.8 ps at 10, 40 and 50 ps | `make check-insertion` |
| Clock skew | within 60 ps at SS and FF | clk 12.7 / 10.7 ps, reg_clk 4.2 / 4.0 ps | `make check-clocks` |
| Port registers | within 30 ps of the mean | 6.7 ps (own check), 5.3 ps (sign-off) | `make check-clocks`, run 7 |
| SLVT share | at most 32% of cells | 29.3% synthesized, 26.9% placed | `make check-cells` |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | VDD 1.27%, VSS 1.00% | run 7, ir |
| Power | reported | 32.36 mW at TT in the workload run (estimate: typical-only SRAM view) | run 7, power |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst 1.49 / 1.51 / 1.54 ps | `make check-arcs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | run 7 |

The figures that the sign-off command records are in `runs/signoff.csv`.

## Status

The RTL is frozen at commit `7871267`, which changed the register port after
the test-mode run with a 2 ns `reg_clk` failed (a stale acknowledge after a
register-domain reset). Release 1.1 changed the layout from the clock tree
stage on. `signoff/pending` is empty.

Closed: the specification, interface and algorithm documents and the review
table, with the run that covers each finding on the final layout; the
reference model; the RTL at 16 digits per pass; the testbench (ten runs,
passing on the RTL and on the synthesized and final netlists); coverage and
mutants; constraints for both modes; synthesis, floorplan, scan (12 chains),
clock trees, routing with a design-rule and timing ECO, GDS; the clock
insertion window over a clock slew of 10 to 50 ps at the pins, in the layout
and in the models; the clock, floorplan, cell-share and insertion checks; the
scan shift simulation (SCAN PASS, 12 chains) and the four-state reset check
(XCHECK PASS) on the final netlist;
equivalence of the routed netlist with the RTL; whole sign-off run 7 with
SIGNOFF PASS; the hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF, SDC) with the arc and pin checks.

Open:

- Mutants 24, 105 and 108 survive the sign-off command's draw, which still
  passes its bar. Mutant 111 is proved equivalent at the ports, and for 105
  only the values used at each multiplier start are proved
  (`runs/verification.rst`).
- With both resets pulsed close together, the register port can return the
  data of the previous request when the `reg_clk` period is below about
  5.1 ns. The run `reset_overlap` shows it at 3 ns and 2 ns and passes at the
  specified 10 ns; the Interface states the bound, and a complete fix is
  open.
- 25 of the tree builder's own BUFx12 and one SRAM feed buffer drive less
  than the first load point of their delay tables, so the timer and the
  models extrapolate their delays (`make report-clock-loads`). The falling
  clock tree paths reach 394.6 ps at SS; only the rising edge captures.
- The models cover the functional mode only, and the LEF abstract carries no
  antenna values.
- Scan capture is not simulated, and gate-level runs are at zero delay.
- DRC ran on sampled windows (36 of the die's 176 in run 7), and ASAP7 has no
  LVS deck (the GDS was traced to the cells' pins). Figures that rest on the
  typical-only SRAM view (paths through the SRAMs, power, IR drop) are
  estimates.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the ASAP7 kit of
the OpenROAD flow scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and their settings are described in
[tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is:

    bash scripts/ci.sh

It passed all six steps in a fresh clone with an empty home folder at commit
`b747700` (`.ci/run`, 35 minutes), the views' insertion check among them.

It runs the model and unit tests, the sign-off command's function checks
(lock, design, bench, coverage, mutants), the flow to the final layout, the
floorplan, cell and clock checks, the sign-off command's early run on the
placed layout and its constraint, layout and slack checks on the final one,
the equivalence of the routed netlist with the RTL, the hand-off views with
their arc and pin checks, the proofs on two mutants and the overlapping-reset
run.

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`
and `final`; each reruns only when the content of its inputs changes.
`make signoff` rebuilds everything and runs the whole sign-off and the
project's own checks. `make views` writes the hand-off views of the final
layout to `build/views/`, and `make check-arcs` and `make check-pins` check
them. `make report-paths` and `make report-cells` give the worst paths and
the cells that the layout inserted, and `make check-insertion` and
`make report-clock-loads` the models' clock insertion over the slew range and
the clock buffers loaded under their delay tables. `make scan-sim` and `make xcheck` run the scan shift and
four-state reset simulations of a netlist. Outputs go to `build/`, a local
folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/)
