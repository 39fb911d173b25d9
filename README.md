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

<img src="doc/figures/layout_eco2.png" width="300" alt="release 1.3 layout with the 133 cells of the short-reset ECO and the coupling stage in red">

Release 1.3 keeps every cell of release 1.2 in place and adds the 127 cells
of the short-reset ECO and the six buffers of the coupling stage, shown in
red (`make patch2-picture`). The cluster at the top left gates `issue_ready`
beside the core's reset synchronizer; the column below it gates `reg_ack`
and `reg_rdata` towards the register port, whose pins lie on the south edge.

## Releases

Each release is a commit, and `git checkout COMMIT && make signoff` rebuilds
it from an empty build folder and signs it off. The repository holds no tags.
Release 1.2 is release 1.1's layout with the register-port patch carried in
as a functional ECO: the frozen RTL, tests and scripts of release 1.1 stay as
they are, and `eco/regport.patch` is applied to a copy. Release 1.3 carries
`eco/short_reset.patch`, applied after it, into release 1.2's layout by the
same method in `build/patch2`, and then runs the coupling stage. `make
signoff` builds release 1.1, release 1.2's ECO and release 1.3's, and signs
off release 1.3 with `signoff/dfdiv_eco2.toml`; `make signoff-eco` signs off
release 1.2 with `signoff/dfdiv_eco.toml`, and `make signoff-base` release
1.1.

| Release | Commit | Change | Fresh-clone `make signoff` |
|---|---|---|---|
| 1.3 | `c1cb945` | issue and register handshake outputs held low over the whole reset span, so a reset pulse that no clock edge samples neither loses a transfer nor acknowledges an access; coupling at asynchronous set and reset pins cured; as an ECO on release 1.2 | SIGNOFF PASS, 30 checks passed (record 18 of 18 equal to run 10), 4 not applicable (`runs/release.rst`) |
| 1.2 | `fdc7e07` | register-port handshake re-linked by a toggled flush tag after either reset, as an ECO on release 1.1 | SIGNOFF PASS, 30 checks passed (record 18 of 18 equal to run 9), 4 not applicable (`runs/release.rst`) |
| 1.1 | `452c236` | clock trees re-centred over a clock slew of 10 to 50 ps at the pins | SIGNOFF PASS, 28 checks passed, 6 not applicable (`runs/release.rst`) |
| 1.0 | `4a16212` | first release | SIGNOFF PASS, 29 checks passed, 5 not applicable (`runs/release.rst`) |

An earlier build of release 1.2 (commit `9183447`), with a level flush pair,
ended SIGNOFF OPEN on one of its ECO goals and was replaced before release;
`runs/eco_regport.rst`, section 5, records it.

## Targets and results

The table below compares the specification's targets with the measured
figures of release 1.3 (commit `c1cb945`). Sign-off figures come from whole
run 10 (`runs/eco_short_reset.rst`, section 7), SIGNOFF PASS, on the layout
of commit `abb755c`, which later commits leave unchanged; release 1.2's
figures from whole run 9 stand beside them in that record.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, mode func | 851 ps at SS, 0.63 V, 100 C | +19.0 ps worst slack (SS); TNS 0 | run 10, slack |
| Hold, every mode | 0 ps or more at SS, TT, FF | +8.8 ps worst slack (FF) | run 10, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over; worst slew 281.9 ps of 320 ps (SS) | run 10, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | run 10, goals |
| Decimal128 square-root latency | reported | 99 cycles | bench, random run |
| Synthesized cells | at most 130,000 | 65,034, 12 SRAMs | run 10, size |
| Die area | at most 15,625 um2 | 15,624 um2 (102.06 x 153.09 um) | run 10, goals |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | `make patch2-views` (check-pins) |
| Clock insertion delay | 300 to 380 ps at SS for a pin slew of 10 to 50 ps (built to 305 to 375 ps) | 328.0 to 367.2 ps (rising edge, no derate) | `make patch2-check-clocks` |
| Clock insertion in the models | as above | SS clk 328.0 to 364.6 ps, reg_clk 337.1 to 367.3 ps at 10, 40 and 50 ps | `make patch2-views` (check-insertion) |
| Clock skew | within 60 ps at SS and FF | clk 14.2 / 11.0 ps, reg_clk 13.0 / 8.3 ps | `make patch2-check-clocks` |
| Port registers | within 30 ps of the mean | 7.0 ps (own check), 5.3 ps (sign-off) | `make patch2-check-clocks`, run 10 |
| SLVT share | at most 32% of cells | 27.3% of the patched synthesis, 31.5% of the final cells | `scripts/vt_share.py` |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | VDD 1.27%, VSS 1.00% | run 10, ir |
| Power | reported | 32.39 mW at TT in the workload run (estimate: typical-only SRAM view) | run 10, power |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst -2.46 ps (FF) | `make patch2-views` (check-arcs) |
| Reset pulse | at least 0.5 ns (Interface, section Resets) | every bench pulse at least 0.5 ns; pulses between clock edges pass | bench, `short_reset` |
| ECO: cells moved, resized | 0, 0 | 0, 0 | run 10, frozen and goals |
| ECO: cells added, removed | at most 193, 81 | 133, 81 | run 10, frozen and goals |
| ECO: nets rerouted | at most 414 | 329 | run 10, frozen and goals |
| Coupling at set and reset pins | no net flagged by the repair's check | 0 of 39 nets flagged after the coupling stage (6 before) | `make patch2-coupling` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | run 10 |

The figures that the sign-off command records are in `runs/signoff.csv`
(rows `dfdiv` for release 1.1, `dfdiv-eco` for release 1.2, `dfdiv-eco2` for
release 1.3).

## Status

The RTL of `rtl/` is frozen at commit `7871267` and is release 1.1's. Release
1.2 changes only the register-port handshake, by `eco/regport.patch`, and
release 1.3 only the gating of `issue_ready`, `reg_ack` and `reg_rdata` by the
reset span, by `eco/short_reset.patch`; each is carried into the routed
layout of the release before it as a functional ECO. Whole run 10 of
`signoff/dfdiv_eco2.toml` signs release 1.3 off: SIGNOFF PASS, with every goal
held and the frozen check passing, and `make signoff` in a fresh clone of
commit `c1cb945` rebuilt it byte for byte (the GDS but for its date) and
ended SIGNOFF PASS.

Closed in release 1.3:

- The short core-reset message is traced (`runs/eco_short_reset.rst`,
  section 1). After a reset pulse that no clock edge samples low, the
  synchronizer was released one edge before the synchronous reset took
  effect, so `issue_ready` rose for a cycle inside the reset and a transfer
  at the next edge was lost, and on the register side an access in progress
  was acknowledged. The design was at fault on both ports, and the bench's
  reset monitors, which counted a reset only at edges that sampled the pin
  low, were too. The fix was read before its RTL was written (R6-1 to R6-11)
  and gates the three outputs with the reset span; the Interface now says
  that they stay low until the domain leaves reset and sets a minimum reset
  pulse of 0.5 ns. The bench case `short_reset` fails three of the eight
  runs on release 1.2's RTL and passes on release 1.3's, and each of its
  checks was seen to fail once on a bad input.
- Coupling at asynchronous set and reset pins: a scripted stage
  (`flow/coupling_eco.tcl`, with the layout tool's check in `tools/`) lists
  every net ahead of such a pin, asks the repair's check which it flags and
  cures each at its cause. On release 1.2's layout it cleared the five nets
  of the ECO's warning; on release 1.3's it cleared six with six buffers and
  one spacing rule, and none is left flagged.
- `make patch-equiv` and `make patch2-equiv` end with exit 0, through the
  patched synthesized netlist, and `make signoff-eco` and `make signoff` wait
  for them.
- The `response` proof ends: PDR proves the Interface's bound given a lemma
  on the sequencer's seed reads, which k-induction proves; its three controls
  fail.
- The flush tag's toggle mutant is caught with each of 8 seeds, since
  `reg_clk` now starts at an offset drawn per run.
- The views of the patched layout with their arc, pin and insertion checks,
  the clock checks, scan shift, the four-state reset check and the proofs on
  mutants 111, 105, 108-func and `link` pass on release 1.3.

Open:

- Mutants 24, 107 and 110 survive the sign-off command's draw, which passes
  its bar; 110 is proved equivalent in functional use and 107 at every
  multiplier start. For 24, 96 directed vectors (exact quotients, perfect
  squares and operands derived from the multiplier) did not reach it, and it
  was not proved equivalent (`runs/verification.rst`, section 9.4).
- The `response` proof covers `reg_clk` periods of one to four `clk` periods;
  slower ones rest on the bench's watchdog. Mutant 108's harness with
  `test_mode` changing during operation still differs; `test_mode` is held
  at 0 in functional use.
- The eight bench runs take 51 s in the sign-off command, over the 40 s that
  it advises, though their simulated work fell by 13 %.
- The coupling check's formula and limit are not documented by the layout
  tool; the stage relies on its warning, at the slow and fast corners of the
  functional mode. The runt pulses of R6-3 and R6-4 rest on analysis.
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
  layout stages, whose netlist patch alone takes 4 to 8 minutes; `make
  signoff` runs them.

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
checks, the function checks of release 1.3's patched copy with its
configuration (lock, design, bench, coverage, mutants) and its register unit
tests, the proofs on mutants 111, 105 and 108 and of the link state, the
overlapping-reset and short-reset runs on the patched RTL, the flow to release 1.1's final layout with its
floorplan, cell and clock checks, the sign-off command's early run and its
constraint, layout and slack checks, the hand-off views with their checks,
and the equivalence of the routed netlist with the RTL. `.ci/run`, which
installs what it needs and calls this command, passed in full in a fresh
clone of commit `1ac5e17` (release 1.2 with its records) with an empty home
folder, in 2,772 s, and in a fresh clone of commit `c1cb945` (release 1.3)
in 52 minutes at six threads.

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`
and `final`; each reruns only when the content of its inputs changes. The
release 1.2 patch has `make patch-copy`, `patch-synth`, `patch-netlist` and
`patch-final` (in `build/patch/`), `make patch-checks` for the clock, scan
and reset checks of the patched layout, `make patch-equiv` for its
equivalence with the patched RTL, `make patch-views` for
its views and their checks, `make report-patch-changes` for its changes
against release 1.1, and `make patch-frozen` to write the frozen table of
its sign-off configuration from the ECO's report. Release 1.3 has the same
targets with `patch2` in place of `patch` (in `build/patch2/`), and `make
patch2-coupling` for the coupling stage, which `make patch-coupling` also
runs on release 1.2's routed layout without taking its result into that
release; `make patch2-picture` draws the layout picture. `make signoff`
rebuilds everything and signs off release 1.3; `make signoff-eco` signs off
release 1.2 and `make signoff-base` release 1.1. `make views` writes the hand-off views of release 1.1's final layout to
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
- Run records: [runs/](runs/), release 1.3 in
  [runs/eco_short_reset.rst](runs/eco_short_reset.rst)
