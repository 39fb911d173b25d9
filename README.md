# dfdiv

dfdiv is a decimal floating-point divide and square-root unit, hardened as an
ASAP7 macro for 1.175 GHz (851 ps). It takes IEEE 754-2008 decimal64 and
decimal128 operands in DPD encoding and returns bit-exact results with
preferred exponents, subnormals, the five flags and eight rounding modes. A
Newton-Raphson reciprocal (or inverse square root) from a piecewise-linear
seed in twelve 64x21 SRAMs runs on a shared BCD multiplier array that retires
16 multiplier digits a pass. One operation is in flight at a time.

<img src="doc/figures/layout.png" width="240" alt="dfdiv final layout, M2 to M7">

The picture shows M2 to M7 of the final layout. The twelve SRAMs stand in
mirrored pairs along the north edge, the issue pins lie on the west edge and
the result pins on the east edge.

## Targets and results

The table below compares the specification's targets with the measured
figures. The sign-off figures come from whole run 3 of
`runs/signoff_first.rst`, on the layout that commit `47f3715` builds, except
where a row names the 10.8 um grid of commit `249ad3b`, which partial runs
judged (grid, routing, power, IR drop, slack, DRC, LVS, placement, macros,
electrical, equivalence).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, mode func | 851 ps at SS, 0.63 V, 100 C | +26.1 ps worst slack (SS); +24.9 ps on the 10.8 um grid | sign-off slack |
| Hold, every mode | 0 ps or more at SS, TT, FF | +11.0 ps worst slack (FF); +11.4 ps on the 10.8 um grid | sign-off slack |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | bench, workload run |
| Decimal128 square-root latency | reported | 99 cycles | bench, random run |
| Synthesized cells | at most 130,000 | 64,918 (12 SRAMs) | sign-off size |
| Array width | 4 to 16 digits per pass | 16 (nearest 80,000 cells) | `runs/synth_widths.rst` |
| Outline | height 1.5 x width, 63% utilization, at most 15,625 um2 | 102.06 x 153.09 um (15,624 um2), 63.10% | `make check-floorplan` |
| Operand-A / result pin alignment | same track for every bit | 128 of 128 | `make check-floorplan` |
| Clock insertion delay | 300 to 380 ps at SS | clk 338.8 to 370.2 ps, reg_clk 312.7 to 314.2 ps; on the 10.8 um grid clk 327.6 to 353.9 ps, reg_clk 338.4 to 339.4 ps | `make check-clocks` |
| Clock skew | within 60 ps at SS and FF | clk 31.3 / 20.6 ps, reg_clk 1.5 / 3.7 ps; on the 10.8 um grid clk 26.3 / 18.7 ps | `make check-clocks` |
| Port registers | within 30 ps of the mean | 10.0 ps worst; 10.6 ps on the 10.8 um grid | `make check-clocks` |
| SLVT share | at most 32% of cells | 29.7% synthesized, 24.9% final | `make check-cells` |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | 5.48% (VSS) in run 3; 1.27% on the 10.8 um grid | sign-off ir |
| Power | reported | 32.5 mW, 19.6 mW of it in the SRAMs (estimate: typical-only SRAM view) | sign-off power |
| Sign-off | SIGNOFF PASS | not signed off: run 3 passed 27 checks and failed IR drop only; the grid that mends it has not had a whole run | whole run |

## Status

The RTL is frozen at commit `0da0da9` (no RTL file has changed since). At
63% utilization of the frozen netlist the die is 102.06 um x 153.09 um
(15,624 um2), with a core of 99.90 um x 150.93 um.

Closed: the specification, interface and algorithm documents and the review
table; the reference model, cross-checked against the standard library; the
RTL of every unit at 16 digits per pass; the testbench (9 runs, passing on
the RTL and on the synthesized and final netlists); coverage (99.6% of lines,
99.3% of branches) and mutants (29 of 30, 18 of 20); constraints for both
modes; synthesis, floorplan, scan (12 chains, shift simulation passing), clock
trees, routing, GDS; the clock, floorplan, cell-share, scan-shift and
four-state reset checks; equivalence of the routed netlist with the RTL.
Whole sign-off run 3 passed every check except IR drop, and wrote the
first figures to `runs/signoff.csv`.

Open, and not signed off (open items stand in `signoff/pending`):

- A whole sign-off run of the layout with the 10.8 um grid (commit `249ad3b`
  on), which partial runs show meeting IR drop (1.27%). On that layout 15
  pins exceed the 320 ps slew limit at SS (worst 328.9 ps), because the
  denser M7 straps moved routes that the flow had repaired on estimated
  wires; the rows stand in `signoff/pending`, and a slew round in the ECO
  stage is the next step. The previous grid passed that check.
- Hand-off views: LEF abstract, Liberty at SS, TT and FF, and the check of
  model arcs against routed flat timing (10 ps) are not built yet.
- Three mutants survive that change no port (listed with reasons in
  `runs/verification.rst`). Scan capture mode is not simulated, and the
  register port in test mode failed with a 2 ns `reg_clk` (it passes from 3 ns
  up and at the specified 10 ns); the cause is not traced.
- DRC ran on 36 of the die's 176 windows, and ASAP7 has no LVS deck (the GDS
  was traced to the cells' pins). Figures that rest on the typical-only SRAM
  view (paths through the SRAMs, power, IR drop) are estimates.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit of
the OpenROAD flow scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and their settings are described in
[tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is:

    bash scripts/ci.sh

It runs the model and unit tests, the sign-off command's function checks
(lock, design, bench, coverage, mutants), the flow to the final layout, the
floorplan, cell and clock checks, the sign-off command's early run on the
placed layout and its constraint, layout and slack checks on the final one,
and the equivalence of the routed netlist with the RTL.

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`
and `final`; each reruns only when the content of its inputs changes.
`make signoff` rebuilds everything and runs the whole sign-off and the
project's own checks. `make scan-sim` and `make xcheck` run the scan shift and
four-state reset simulations of a netlist. Outputs go to `build/`, a local
folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/)
