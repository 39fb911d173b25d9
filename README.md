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

<img src="doc/figures/layout_eco.png" width="300" alt="release 1.2 layout with the 663 cells of the register-port ECO in red">

Release 1.2 keeps every cell of release 1.1 in place and adds the 663 cells
of the register-port ECO, shown in red. Most of them are the new input cones
of the register port's and register bank's flops, placed next to those flops
below the SRAM row; the row near the south edge holds the buffers that the
ECO gives each register-port input.

## Releases

Each release is a commit, and `git checkout COMMIT && make signoff` rebuilds
it from an empty build folder and signs it off. The repository holds no tags.
Release 1.2 is release 1.1's layout with the register-port patch carried in
as a functional ECO: the frozen RTL, tests and scripts of release 1.1 stay as
they are, `eco/regport.patch` is applied to a copy, and `make signoff` builds
release 1.1, then the ECO, and signs off the patched layout with
`signoff/dfdiv_eco.toml` (`make signoff-base` signs off release 1.1 itself).

| Release | Commit | Change | Fresh-clone `make signoff` |
|---|---|---|---|
| 1.2 | `fdc7e07` | register-port handshake re-linked by a toggled flush tag after either reset, as an ECO on release 1.1 | SIGNOFF PASS, 30 checks passed (record 18 of 18 equal to run 9), 4 not applicable (`runs/release.rst`) |
| 1.1 | `452c236` | clock trees re-centred over a clock slew of 10 to 50 ps at the pins | SIGNOFF PASS, 28 checks passed, 6 not applicable (`runs/release.rst`) |
| 1.0 | `4a16212` | first release | SIGNOFF PASS, 29 checks passed, 5 not applicable (`runs/release.rst`) |

An earlier build of release 1.2 (commit `9183447`), with a level flush pair,
ended SIGNOFF OPEN on one of its ECO goals and was replaced before release;
`runs/eco_regport.rst`, section 5, records it.

## Targets and results

The table below compares the specification's targets with the measured
figures of release 1.2 (commit `fdc7e07`). Sign-off figures come from whole
run 9 (`runs/eco_regport.rst`), SIGNOFF PASS, on the patched layout of commit
`ecc1143`, which later commits leave unchanged; release 1.1's figures are in
the same record.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, mode func | 851 ps at SS, 0.63 V, 100 C | +19.4 ps worst slack (SS); TNS 0 | run 9, slack |
| Hold, every mode | 0 ps or more at SS, TT, FF | +10.2 ps worst slack (FF) | run 9, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over; worst slew 276.5 ps of 320 ps (SS) | run 9, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | run 9, goals |
| Decimal128 square-root latency | reported | 99 cycles | bench, random run |
| Synthesized cells | at most 130,000 | 65,114, 12 SRAMs | run 9, size |
| Die area | at most 15,625 um2 | 15,624 um2 (102.06 x 153.09 um) | run 9, goals |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | `make patch-views` (check-pins) |
| Clock insertion delay | 300 to 380 ps at SS for a pin slew of 10 to 50 ps (built to 305 to 375 ps) | 328.0 to 367.3 ps (rising edge, no derate) | `make patch-check-clocks` |
| Clock insertion in the models | as above | SS clk 327.9 to 364.2 ps, reg_clk 337.1 to 367.3 ps at 10, 40 and 50 ps | `make patch-views` (check-insertion) |
| Clock skew | within 60 ps at SS and FF | clk 13.9 / 11.0 ps, reg_clk 13.0 / 8.3 ps | `make patch-check-clocks` |
| Port registers | within 30 ps of the mean | 6.9 ps (own check), 6.5 ps (sign-off) | `make patch-check-clocks`, run 9 |
| SLVT share | at most 32% of cells | 30.2% of the patched synthesis, 31.5% of the final cells | `scripts/vt_share.py` |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | VDD 1.27%, VSS 1.00% | run 9, ir |
| Power | reported | 32.38 mW at TT in the workload run (estimate: typical-only SRAM view) | run 9, power |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst -2.45 ps (FF) | `make patch-views` (check-arcs) |
| ECO: cells moved, resized | 0, 0 | 0, 0 | run 9, frozen and goals |
| ECO: cells added, removed | at most 818, 445 | 663, 445 | run 9, frozen and goals |
| ECO: nets rerouted | at most 2,030 | 1,756 | run 9, frozen and goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | run 9 |

The figures that the sign-off command records are in `runs/signoff.csv`
(rows `dfdiv` for release 1.1, `dfdiv-eco` for release 1.2).

## Status

The RTL of `rtl/` is frozen at commit `7871267` and is release 1.1's. Release
1.2 changes only the register-port handshake, by `eco/regport.patch`, and
carries it into release 1.1's routed layout as a functional ECO. Whole run 9
of `signoff/dfdiv_eco.toml` signs it off: SIGNOFF PASS, with every goal held
and the frozen check passing, and `make signoff` in a fresh clone of commit
`fdc7e07` rebuilt it byte for byte and ended SIGNOFF PASS.

Closed in release 1.2: the flush tag, after a reading of its proposal
(R5-1 to R5-3) and a proof finding on its RTL (R5-4), which replaces the level
flush of the first build (R4-1 to R4-4); the `reset_overlap` runs at `reg_clk`
periods of 10, 3, 2, 0.907, 0.851 and 0.3 ns with reset pulses between clock
edges, which pass on the patched RTL and fail on release 1.1's at every period
but 10 ns; the PDR proofs that mutant 108 (110 in the new draw) is equivalent
with `reg_clk` free and `test_mode` at 0, and that the core holds no flush
while the port is linked, so the Interface's bound on `reg_clk` for close
resets is removed; the twelve bench runs, coverage and mutants on the patched
copy, with two new test-mode cases that catch the mutants of the tag toggle
and of the reset span; the netlist patch and the layout ECO, with no release
cell moved or resized; every ECO goal, derived from the netlist patch before
the layout ran; scan shift and the four-state reset check on the patched
netlist; the clock checks and the hand-off views with their arc, pin and
insertion checks.

Open:

- The `response` proof, that a held request is acknowledged within the
  Interface's bound, did not end in an hour. Freedom from a lock rests on the
  `link` proof and the bench's watchdog. Mutant 108's harness with
  `test_mode` changing during operation still differs; `test_mode` is held at
  0 in functional use.
- Mutants 24, 107 and 110 survive the sign-off command's draw, which passes
  its bar; 110 is proved equivalent in functional use. Mutant 101 is caught in
  2 of 8 trials of one bench run. Mutant 97 of the earlier draw is caught by a
  core-reset loop that relies on the bench's 2 ns `reg_clk`.
- In scratch runs outside the bench, `rst_n` pulses shorter than five `clk`
  cycles that held `clk` edges sometimes gave the bench's message
  "issue_ready high while CONTROL.ENABLE is clear"; it was not traced.
- The ECO's design repair warned that coupling could flip the core reset span
  net and four other new nets ahead of set or reset pins (its message is
  quoted in `tools/README.rst`, section Notes from runs); no crosstalk
  analysis was made.
- The twelve bench runs take 45 to 52 s together, over the 40 s that the
  sign-off command advises.
- 25 of the tree builder's own BUFx12 and one SRAM feed buffer drive less
  than the first load point of their delay tables, so the timer and the
  models extrapolate their delays (`make report-clock-loads`). The falling
  clock tree paths reach 398.7 ps at SS; only the rising edge captures.
- The models cover the functional mode only, and the LEF abstract carries no
  antenna values.
- Scan capture is not simulated, and gate-level runs are at zero delay.
- DRC ran on sampled windows, and ASAP7 has no LVS deck (the GDS was traced
  to the cells' pins). Figures that rest on the typical-only SRAM view (paths
  through the SRAMs, power, IR drop) are estimates.
- CI runs the patched copy's function checks and proofs but not the ECO's
  layout stage, whose netlist patch alone takes 8 minutes; `make signoff`
  runs it.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the ASAP7 kit of
the OpenROAD flow scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools and their settings are described in
[tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is:

    bash scripts/ci.sh

It runs the model and unit tests, release 1.1's lock, design and bench
checks, the patched copy's function checks with the ECO configuration (lock,
design, bench, coverage, mutants) and register unit tests, the proofs on
mutants 111, 105 and 108 and of the link state, the overlapping-reset runs
on the patched RTL, the flow to release 1.1's final layout with its
floorplan, cell and clock checks, the sign-off command's early run and its
constraint, layout and slack checks, the hand-off views with their checks,
and the equivalence of the routed netlist with the RTL. `.ci/run`, which
installs what it needs and calls this command, passed in full in a fresh
clone of commit `1ac5e17` (release 1.2 with its records) with an empty home
folder, in 2,772 s.

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`
and `final`; each reruns only when the content of its inputs changes. The
release 1.2 patch has `make patch-copy`, `patch-synth`, `patch-netlist` and
`patch-final` (in `build/patch/`), `make patch-checks` for the clock, scan
and reset checks of the patched layout, `make patch-equiv` for its
equivalence with the patched RTL, `make patch-views` for
its views and their checks, `make report-patch-changes` for its changes
against release 1.1, and `make patch-frozen` to write the frozen table of
its sign-off configuration from the ECO's report. `make signoff` rebuilds
everything and signs off release 1.2; `make signoff-base` signs off release
1.1. `make views` writes the hand-off views of release 1.1's final layout to
`build/views/`, and `make check-arcs` and `make check-pins` check them.
`make report-paths` and `make report-cells` give the worst paths and the
cells that the layout inserted, and `make check-insertion` and
`make report-clock-loads` the models' clock insertion over the slew range and
the clock buffers loaded under their delay tables. `make scan-sim` and
`make xcheck` run the scan shift and four-state reset simulations of a
netlist. Outputs go to `build/`, a local folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/)
