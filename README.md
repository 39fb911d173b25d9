# dfdiv

dfdiv is a decimal floating-point divide and square-root unit, hardened as an
ASAP7 macro for 1.175 GHz (851 ps). It takes IEEE 754-2008 decimal64 and
decimal128 operands in DPD encoding and returns bit-exact results with
preferred exponents, subnormals, the five flags and eight rounding modes. A
Newton-Raphson reciprocal (or inverse square root) from a piecewise-linear
seed in twelve 64x21 SRAMs runs on a shared BCD multiplier array that retires
16 multiplier digits a pass. One operation is in flight at a time.

## Targets and results

The table below compares the specification's targets with the measured
figures. Each figure names the run that produced it; all figures are from
commit `0da0da9` unless noted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 851 ps at SS, 0.63 V, 100 C | placed WNS -9.6 ps, TNS -13.4 ps (func, ideal clocks) | `make place` |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | bench, workload run |
| Synthesized cells | about 80,000 planned, under 100,000 | 65,079 (7,070 registers, 12 SRAMs) | `make synth` |
| Array width | 4 to 16 digits per pass | 16 (nearest 80,000 cells) | `runs/synth_widths.rst` |
| Outline | height 1.5 x width, 63% utilization | 102.06 x 153.09 um, 63.10% | `make check-floorplan` |
| Operand-A / result pin alignment | same track for every bit | 128 of 128 | `make check-floorplan` |
| SLVT share | at most 32% of cells | 29.7% synthesized, 26.3% placed | `make check-cells` |
| Clock insertion delay | 300 to 380 ps at every flop and SRAM | not yet measured | |
| Clock skew | within 60 ps at SS and FF | not yet measured | |
| Static IR drop | 2% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS | not yet run whole | |

## Status

Closed: the specification, interface and algorithm documents, the reference
model (cross-checked against the standard library), the RTL of every unit at
full size, the testbench (8 runs passing on the RTL), coverage and mutants as
judged by the sign-off command, the constraints of both modes, synthesis,
floorplan and placement with scan chains.

Open: clock trees, routing, GDS and the whole sign-off run. The design is not
signed off. Open items stand in `signoff/pending`.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit of
the OpenROAD flow scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and their settings are described in [tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is:

    bash scripts/ci.sh

It runs the model and unit tests, the sign-off command's function checks
(lock, design, bench, coverage, mutants), the flow to placement, the floorplan
and cell checks, and the sign-off command's early run on the placed layout.

Layout stages: `make synth`, `make floorplan`, `make place`. Outputs go to
`build/`, which is a local folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/)
