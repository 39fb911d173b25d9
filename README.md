# dfdiv

dfdiv is a decimal floating-point divide and square-root unit, hardened as an
ASAP7 macro for 1.175 GHz (851 ps). It takes IEEE 754-2008 decimal64 and
decimal128 operands in DPD encoding and returns bit-exact results with
preferred exponents, subnormals, the five flags and eight rounding modes. A
Newton-Raphson reciprocal (or inverse square root) from a piecewise-linear
seed in twelve 64x21 SRAMs runs on a shared BCD multiplier array that retires
16 multiplier digits a pass. One operation is in flight at a time.

<img src="doc/figures/layout_release14.png" width="300" alt="release 1.4 final layout, standard cells coloured by unit">

The picture shows the final layout of release 1.4 (102.06 x 153.09 um) with
its standard cells coloured by unit: unpack blue, seed orange, multiplier
array green, correction and rounding red, pack purple, sequencer yellow,
register port teal, issue and result registers pink, and the flow's buffers
grey (`make picture`). The twelve SRAMs stand in mirrored pairs along the
north edge, the issue pins lie on the west edge and the result pins on the
east edge. Synthesis flattens the design, so most gates take the unit of
their netlist neighbours. The pictures of releases 1.1 to 1.3 stay in
`doc/figures`.

## Releases

Each release is a commit. Release 1.4 is built from the sources alone: the
two patches of releases 1.2 and 1.3 (`eco/regport.patch`, then
`eco/short_reset.patch`) were rolled into `rtl/`, `tb/`, `tests/` and
`design.json`, which now equal release 1.3's patched copy byte for byte
(`runs/release14.rst`, section 1). `make signoff` builds release 1.4 from
synthesis to the final layout and signs it off with `signoff/dfdiv.toml`.

Releases 1.0 to 1.3 rebuild by checkout: `git checkout COMMIT && make
signoff` rebuilds their layouts from an empty build folder as before. Their
sign-off no longer passes there, because the lock now holds release 1.3's
testbench as release 1.3 builds it, and at those commits `tb/dfdiv_tb.sv` is
release 1.1's, so the lock check fails on it. `eco/` keeps the two patches
as the record of releases 1.2 and 1.3.

| Release | Commit | Change | Fresh-clone `make signoff` |
|---|---|---|---|
| 1.4 | `2a8ee2d` | release 1.3's function from the rolled-up sources, laid out again behind release 1.3's abstract: clock gates for enable registers, threshold recovery, scan chains stitched along the clock leaves; standard-cell power 25.6% lower | SIGNOFF PASS, 29 checks passed (record 19 of 19 equal to run 11), 5 not applicable, in 84 minutes (`runs/release.rst`) |
| 1.3 | `c1cb945` | issue and register handshake outputs held low over the whole reset span; coupling at asynchronous set and reset pins cured; as an ECO on release 1.2 | SIGNOFF PASS, 30 checks passed (record 18 of 18 equal to run 10), 4 not applicable (`runs/release.rst`); the lock check now fails there |
| 1.2 | `fdc7e07` | register-port handshake re-linked by a toggled flush tag after either reset, as an ECO on release 1.1 | SIGNOFF PASS, 30 checks passed, 4 not applicable; the lock check now fails there |
| 1.1 | `452c236` | clock trees re-centred over a clock slew of 10 to 50 ps at the pins | SIGNOFF PASS, 28 checks passed, 6 not applicable; the lock check now fails there |
| 1.0 | `4a16212` | first release | SIGNOFF PASS, 29 checks passed, 5 not applicable; the lock check now fails there |

## Targets and results

The table below compares the specification's targets with release 1.4
(commit `2a8ee2d`) and release 1.3 (commit `c1cb945`). Release 1.4's sign-off figures come
from whole run 11 (`runs/release14.rst`, section 6) on the layout of commit
`67b9087`, which later commits leave unchanged; release 1.3's from whole run 10.

| Target | Specification | Release 1.3 | Release 1.4 | Source (1.4) |
|---|---|---|---|---|
| Setup, mode func | 851 ps at SS; +10 ps from release 1.4 | +19.0 ps | +18.9 ps; TNS 0 | run 11, slack and goals |
| Hold, every mode | 0 ps or more at SS, TT, FF | +8.8 ps (FF) | +12.7 ps (FF) | run 11, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over | 0 pins over | run 11, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | 70 cycles | run 11, goals |
| Decimal128 square-root latency | reported | 99 cycles | 99 cycles | bench, random run |
| Synthesized cells | at most 130,000 | 65,034 | 62,791, 12 SRAMs | run 11, size |
| Die area | at most 15,625 um2, outline of release 1.3 | 15,624 um2 | 15,624 um2 (102.06 x 153.09 um) | run 11; `make check-abstract` |
| Abstract | equal to release 1.3's | - | outline, 524 pins, order and supplies equal | `make check-abstract` |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | 128 of 128 at 0.000 um | `make check-pins` |
| Clock insertion delay | 300 to 380 ps at SS for a pin slew of 10 to 50 ps (built to 305 to 375 ps) | 328.0 to 367.2 ps | clk 306.7 to 356.9 ps, reg_clk 317.6 to 340.4 ps | `make check-clocks` |
| Clock skew | within 60 ps at SS and FF | clk 14.2 / 11.0 ps | clk 27.8 / 20.0 ps, reg_clk 6.9 / 8.7 ps | `make check-clocks` |
| Port registers | within 30 ps of the mean | 7.0 ps | 5.0 ps (own check), 5.3 ps (sign-off) | `make check-clocks`, run 11 |
| SLVT share | at most 32% of cells; 25% from release 1.4 | 31.5% | 9.8% of the synthesis, 9.3% of the final cells | `scripts/vt_share.py` |
| Standard-cell area | below release 1.3's | 9,451.4 um2 | 9,167.9 um2 | run 11, goals |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | 1.27% | 1.27% | run 11, ir |
| Power | reported | 32.39 mW | 29.11 mW at TT in the workload run (estimate: typical-only SRAM view) | run 11, power |
| Standard-cell power | 10% below release 1.3's (11.519 mW) | 12.799 mW | 9.522 mW (-25.6%) | run 11, goals; `make report-power` |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst -2.46 ps | worst +1.10 ps (SS) | `make check-arcs` |
| Reset pulse | at least 0.5 ns | pass | pass | bench, `short_reset` |
| Coupling at set and reset pins | no net flagged by the repair's check | 0 of 39 flagged | 0 of 31 flagged | `make coupling` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 checks passed, 6 not applicable | run 11 |

The figures that the sign-off command records are in `runs/signoff.csv`
(row `dfdiv` for release 1.4; the rows `dfdiv-eco` and `dfdiv-eco2` are
those of releases 1.2 and 1.3).

## Power

Power is given at TT over the workload window of the sign-off run, by class
(`make report-power`; `runs/power_release13.txt` and
`runs/power_release14.txt`). The SRAMs draw the same 19.590 mW in both
releases.

| Class | Release 1.3, mW | Release 1.4, mW |
|---|---|---|
| Clock tree buffers and trunks | 2.577 | 2.372 |
| Clock gates | 0.070 (23 gates) | 0.272 (163 gates) |
| Register clock pins | 4.670 | 1.859 |
| Registers, rest | 0.912 | 0.900 |
| Combinational logic | 3.697 | 3.387 |
| Hold buffers | 0.054 (2,626) | 0.013 (1,452) |
| Setup repair buffers and logic | 0.812 (4,648) | 0.712 (5,030) |
| Port buffers | 0.007 | 0.007 |
| **Standard cells** | **12.799** | **9.522** |
| Leakage at TT, SS, FF | 0.214, 1.391, 0.136 | 0.095, 0.686, 0.059 |
| SRAMs (Liberty and stated) | 19.590 | 19.590 |
| **Total** | **32.389** | **29.113** |

The register clock pins take the most: in release 1.3, 2,334 registers sat
on the free clock, and 2,151 of them load through enables about once an
operation. Synthesis now gives those enables clock gates, and the register
clock pins see 61 % fewer transitions.

The floors of the release (Specification, section Release 1.4 change):

| Floor | Release 1.3 | Floor | Release 1.4 |
|---|---|---|---|
| Standard-cell power | 12.799 mW | at most 11.519 mW | 9.522 mW, met |
| Hold buffers on scan links | 1,671 | at most 835 | 161, met |
| Longest scan chain | 637 flops | at most 637 | 636, met |
| SLVT share of final cells | 31.5% | at most 25% | 9.3%, met |
| Standard-cell area | 9,451.4 um2 | below 9,451.4 um2 | 9,167.9 um2, met |
| Worst setup at SS | +19.0 ps | at least +10 ps | +18.9 ps, met |

## Status

Release 1.4 is signed off: whole run 11 of `signoff/dfdiv.toml` ended
SIGNOFF PASS with its floors as goals, and `make signoff` in a fresh clone of
commit `2a8ee2d` rebuilt the same layout byte for byte (DEF and synthesized
netlist) and ended SIGNOFF PASS, 29 checks passed.

Closed in release 1.4:

- Roll-up: the sources equal release 1.3's patched copy byte for byte, the
  lock check passes at the head, and the layout flow builds release 1.3's
  function from `rtl/`. The make targets of the patches are gone.
- Power breakdown by class of release 1.3 and release 1.4 (`make
  report-power`), adding up to the sign-off figure, with leakage by
  threshold flavour and at each corner of the flow.
- Targets derived from the breakdown before the release layout ran, read
  (R7-1 to R7-11 in the Design review) and committed.
- Levers: clock gates inferred for 2,151 enable-register bits behind 140
  gates, with their test enables on `scan_en`; a leakage price in synthesis
  and a threshold recovery stage on the routed database; scan chains
  stitched again along the clock leaves after the trees, with the order in
  the hand-off views.
- Every floor is met: standard-cell power 9.522 mW (-25.6%), 161 hold buffers on scan links (of 1,671) with the longest chain at 636 flops, SLVT on 9.3% of the final cells, standard-cell area 9,167.9 um2, worst setup +18.9 ps at SS. The three that the sign-off command can measure are goals of `signoff/dfdiv.toml`.
- The abstract equals release 1.3's (`make check-abstract`, which fails on a
  moved pin and caught a trial layout whose outline had followed the
  smaller netlist).
- The coupling stage runs on the new layout and leaves no net flagged.
- Views, check-arcs, check-pins, check-insertion, scan-sim with the new
  chain order and xcheck pass on the final netlist, and the routed netlist
  is proved equal to the RTL.

Open:

- Mutants 24, 107 and 110 survive the sign-off command's draw, which passes
  its bar; 110 is proved equivalent in functional use and 107 at every
  multiplier start. For 24, 96 directed vectors did not reach it, and it was
  not proved equivalent (`runs/verification.rst`, section 9.4).
- The `response` proof covers `reg_clk` periods of one to four `clk` periods;
  slower ones rest on the bench's watchdog. Mutant 108's harness with
  `test_mode` changing during operation still differs; `test_mode` is held
  at 0 in functional use.
- The eight bench runs take 64 s in the sign-off command, over the 40 s
  that it advises.
- The recovery stage swaps threshold flavours only. Downsizing, which moves
  pins and needs new routes, was not added, and the timing repair's own
  power recovery changed no cell. Recovery packs setup endpoints towards its
  20 ps margin: at SS 1,772 of 14,800 endpoints lie within 50 ps of zero, against 415 in release 1.3 (1 and 2 within 20 ps, none within 10 ps).
- A register's flavour swap changes its leaf's load, which moved worst setup
  from 21.8 to 19.1 ps during recovery, below the 20 ps margin that the swaps
  keep at each cell; the stage's floor (the lesser of start and margin, less
  1 ps) allowed it.
- The setup-repair buffers were not given a lever of their own (R7-8); the
  release has 3,812 of them against release 1.3's 3,947.
- The edge of `scan_en` to the 163 clock gates' test enables is not timed,
  since both modes hold `scan_en` by case analysis (R7-11).
- At the commits of releases 1.0 to 1.3 the lock check fails on
  `tb/dfdiv_tb.sv`, because the lock holds release 1.3's bench; their
  layouts rebuild by checkout as before.
- The coupling check's formula and limit are not documented by the layout
  tool; the stage relies on its warning, at the slow and fast corners of the
  functional mode. The runt pulses of R6-3 and R6-4 rest on analysis.
- 44 of release 1.4's 349 clock buffers, the tree builder's BUFx12 among
  them, drive less than the first load point of their delay tables (the
  least at 15 % of it), so the timer and the models extrapolate their delays
  (`make report-clock-loads`; 26 of 328 in release 1.3).
- The models cover the functional mode only, and the LEF abstract carries no
  antenna values. Scan capture is not simulated, and gate-level runs are at
  zero delay.
- DRC ran on sampled windows, and ASAP7 has no LVS deck (the GDS was traced
  to the cells' pins). Figures that rest on the typical-only SRAM view
  (paths through the SRAMs, power, IR drop) are estimates.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the ASAP7 kit of the OpenROAD flow scripts
(`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator, KLayout and Python 3
with pytest. The synthesis, layout, simulation and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is:

    bash scripts/ci.sh

It runs the model and unit tests (the abstract check's among them), the
sign-off command's lock, design, bench, coverage and mutant checks on the
sources, the proofs on mutants 111, 105 and 108 and of the link state, the
overlapping-reset and short-reset runs, the flow to the final layout with
its floorplan, cell and clock checks, the sign-off command's early run and
its constraint, layout and slack checks, the hand-off views with their arc,
pin, abstract and insertion checks, and the equivalence of the routed
netlist with the RTL. `.ci/run` installs what it needs and calls this
command; it passed in full in a fresh clone of commit `2a8ee2d` (release
1.4) with no home folder set, at six threads, in 89 minutes, as it had for
releases 1.2 and 1.3.

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `recover`, `coupling` and `final`; each reruns only when the content
of its inputs changes. `make signoff` builds them, runs the floorplan, cell,
clock and abstract checks and the equivalence of the routed netlist with
the RTL (`make equiv`), and then the sign-off command. `make views` writes
the hand-off views of the final layout to `build/views/` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and the scan chain order), and
`make check-arcs`, `check-pins`, `check-abstract` and `check-insertion`
check them. `make report-power` breaks the power of the last sign-off run
down by class, `make report-paths` and `make report-cells` give the worst
paths and the cells that the layout inserted, `make report-clock-loads` the
clock buffers loaded under their delay tables, and `make scan-sim` and
`make xcheck` run the scan shift and four-state reset simulations of the
final netlist. `make picture` draws the layout picture. Outputs go to
`build/`, a local folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/), release 1.4 in
  [runs/release14.rst](runs/release14.rst), its power by class in
  [runs/power_release14.txt](runs/power_release14.txt) and release 1.3's in
  [runs/power_release13.txt](runs/power_release13.txt)
