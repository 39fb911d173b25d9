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

## Release 1.0

Release 1.0 is commit `4a16212`, tagged `v1.0`. `make signoff` from a fresh
clone of it with an empty build folder gave SIGNOFF PASS (29 checks passed, 5
not applicable) with the figures of run 5, and `make views check-arcs
check-pins` passed there (`runs/release.rst`). What is closed and open in it
is listed under Status.

## Targets and results

The table below compares the specification's targets with the measured
figures. Sign-off figures come from whole run 5 (`runs/signoff_final.rst`),
SIGNOFF PASS, on the final layout of commit `e3a549c`. The layout has not
changed since: later commits touch only the bench, the documents, the checks
and the run records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, mode func | 851 ps at SS, 0.63 V, 100 C | +26.8 ps worst slack (SS); TNS 0 | run 5, slack |
| Hold, every mode | 0 ps or more at SS, TT, FF | +10.9 ps worst slack (FF) | run 5, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over; worst slew 267.4 ps of 320 ps (SS) | run 5, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | run 5, goals |
| Decimal128 square-root latency | reported | 99 cycles | bench, random run |
| Synthesized cells | at most 130,000 | 65,318 (65,196 without buffers and ties), 12 SRAMs | run 5, size |
| Array width | 4 to 16 digits per pass | 16 (nearest 80,000 cells) | `runs/synth_widths.rst` |
| Die area | at most 15,625 um2 | 15,624 um2 (102.06 x 153.09 um) | run 5, goals |
| Outline | height 1.5 x width, 63% utilization | 1.50, 63.25% entering placement, 68% final | `make check-floorplan` |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | `make check-pins` on the LEF |
| Clock insertion delay | 300 to 380 ps at SS | clk 332.2 to 370.0 ps, reg_clk 307.3 to 310.8 ps; Liberty clk 333.3 to 386.9 ps at a 40 ps clock slew (see Open) | `make check-clocks`, `make views` |
| Clock skew | within 60 ps at SS and FF | clk 37.8 / 25.5 ps, reg_clk 3.5 / 2.0 ps | `make check-clocks` |
| Port registers | within 30 ps of the mean | 10.9 ps (own check), 9.1 ps (sign-off) | `make check-clocks`, run 5 |
| SLVT share | at most 32% of cells | 29.3% synthesized, 26.9% placed, 26.1% final | `make check-cells` |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | VDD 1.26%, VSS 1.00% | run 5, ir |
| Power | reported | 32.26 mW at TT in the workload run (estimate: typical-only SRAM view) | run 5, power |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst 1.93 / 1.95 / 1.97 ps | `make check-arcs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | run 5 |

The figures that the sign-off command records are in `runs/signoff.csv`.

## Status

The RTL is frozen at commit `7871267`, which changed the register port after
the test-mode run with a 2 ns `reg_clk` failed (a stale acknowledge after a
register-domain reset). `signoff/pending` is empty.

Closed: the specification, interface and algorithm documents and the review
table, with the run that covers each finding on the final layout; the
reference model; the RTL at 16 digits per pass; the testbench (ten runs,
passing on the RTL and on the synthesized and final netlists); coverage and
mutants; constraints for both modes; synthesis, floorplan, scan (12 chains,
shift simulation passing), clock trees, routing with a design-rule and timing
ECO, GDS; the clock, floorplan, cell-share, scan-shift and four-state reset
checks; equivalence of the routed netlist with the RTL; whole sign-off run 5
with SIGNOFF PASS; the hand-off views (GDS, LEF abstract, Liberty at SS, TT
and FF, netlist, SPEF, SDC) with the arc and pin checks.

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
- At a clock slew of 40 ps at the pin, the latest `clk` arrival at SS is
  386.9 ps, above the 380 ps window, which the clock check meets (370.0 ps)
  with the SDC's driving cell on `clk`. Both timers agree at equal
  conditions (OpenROAD gives 386.8 ps with the model's 40 ps slew and no
  derate), so the window holds only for a sharp clock at the pin. The models
  cover the functional mode only, and the LEF abstract carries no antenna
  values.
- Scan capture is not simulated, and gate-level runs are at zero delay.
- DRC ran on three draws of 36 of the die's 176 windows, and ASAP7 has no LVS
  deck (the GDS was traced to the cells' pins). Figures that rest on the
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
`fcdcae9` (`.ci/run`, 33 minutes). At `20618f4` the mutant-proof step had
failed on a relative work folder, which `fcdcae9` mends.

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
the cells that the layout inserted. `make scan-sim` and `make xcheck` run the scan shift and
four-state reset simulations of a netlist. Outputs go to `build/`, a local
folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/)
