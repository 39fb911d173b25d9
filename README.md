# dfdiv

dfdiv is a decimal floating-point divide and square-root unit, hardened as an
ASAP7 macro for 1.175 GHz (851 ps). It takes IEEE 754-2008 decimal64 and
decimal128 operands in DPD encoding and returns bit-exact results with
preferred exponents, subnormals, the five flags and eight rounding modes. A
Newton-Raphson reciprocal (or inverse square root) from a piecewise-linear
seed in twelve 64x21 SRAMs runs on a shared BCD multiplier array that retires
16 multiplier digits a pass. One operation is in flight at a time.

<img src="doc/figures/layout_release15.png" width="300" alt="release 1.5 final layout, standard cells coloured by unit">

The picture shows the final layout of release 1.5 (101.52 x 152.28 um) with
its standard cells coloured by unit: unpack blue, seed orange, multiplier
array green, correction and rounding red, pack purple, sequencer yellow,
register port teal, issue and result registers pink, and the flow's buffers
grey (`make picture`). The twelve SRAMs stand in mirrored pairs along the
north edge, the issue pins and `rst_n` lie on the west edge and the result
pins on the east edge. Synthesis flattens the design, so most gates take the
unit of their netlist neighbours. The pictures of releases 1.1 to 1.4 stay
in `doc/figures`.

## Releases

Each release is a commit. `make signoff` builds release 1.5 from the
sources, from synthesis to the final layout, runs every check of the
project on that layout, its views and its netlist, and then signs it off
with `signoff/dfdiv.toml`. Release 1.5 mends a wrong result (exact divides
whose preferred exponent lies below Etiny), bounds the reset pins to the
handshake outputs, sizes the outline at the required 63 % again and makes
`make signoff` run the view checks and the netlist simulations.

Releases 1.0 to 1.4 rebuild by checkout: `git checkout COMMIT && make
signoff` rebuilds their layouts from an empty build folder. The lock now
holds the exceptions vectors of release 1.5, so their lock check fails
there (on `tests/cases/exceptions.vec`, and for releases 1.0 to 1.3 on
`tb/dfdiv_tb.sv` too). `eco/` keeps the two patches as the record of
releases 1.2 and 1.3, outside the build and CI; their make targets run at
commits `fdc7e07` and `c1cb945`. Release 1.5 has no ECO.

| Release | Commit | Change | Fresh-clone `make signoff` |
|---|---|---|---|
| 1.5 | `f89e1c9` | exact subnormal quotients held at Etiny; reset pins bounded to the handshake outputs, `rst_n` beside `issue_ready`; outline at 63 %; `make signoff` runs every own check | SIGNOFF PASS, 29 checks passed (record 19 of 19 equal to run 13), 5 not applicable, in 70 minutes (`runs/release.rst`) |
| 1.4 | `2a8ee2d` | release 1.3's function from the rolled-up sources, laid out again behind release 1.3's abstract: clock gates for enable registers, threshold recovery, scan chains stitched along the clock leaves; standard-cell power 25.6% lower | SIGNOFF PASS, 29 checks passed (record 19 of 19 equal to run 11), 5 not applicable, in 84 minutes (`runs/release.rst`); the lock check now fails there |
| 1.3 | `c1cb945` | issue and register handshake outputs held low over the whole reset span; coupling at asynchronous set and reset pins cured; as an ECO on release 1.2 | SIGNOFF PASS, 30 checks passed (record 18 of 18 equal to run 10), 4 not applicable (`runs/release.rst`); the lock check now fails there |
| 1.2 | `fdc7e07` | register-port handshake re-linked by a toggled flush tag after either reset, as an ECO on release 1.1 | SIGNOFF PASS, 30 checks passed, 4 not applicable; the lock check now fails there |
| 1.1 | `452c236` | clock trees re-centred over a clock slew of 10 to 50 ps at the pins | SIGNOFF PASS, 28 checks passed, 6 not applicable; the lock check now fails there |
| 1.0 | `4a16212` | first release | SIGNOFF PASS, 29 checks passed, 5 not applicable; the lock check now fails there |

## Targets and results

The table below compares the specification's targets with release 1.5
and release 1.4 (commit `2a8ee2d`). Release 1.5's sign-off figures come
from whole run 13 (`runs/release15.rst`, section 5) on layout run 27, the
layout of commit `d3dc28f`, which later commits leave unchanged; release
1.4's from whole run 11.

| Target | Specification | Release 1.4 | Release 1.5 | Source (1.5) |
|---|---|---|---|---|
| Setup, mode func | 851 ps at SS; +10 ps from release 1.4 | +18.9 ps | +18.5 ps; TNS 0 | run 13, slack and goals |
| Hold, every mode | 0 ps or more at SS, TT, FF | +12.7 ps (FF) | +12.4 ps (FF) | run 13, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over | 0 pins over | run 13, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | 70 cycles | run 13, goals |
| Decimal128 square-root latency | reported | 99 cycles | 99 cycles | run 13, bench |
| Synthesized cells | at most 130,000 | 62,791 | 63,149, 12 SRAMs | run 13, size |
| Die area | at most 15,625 um2 | 15,624 um2 (102.06 x 153.09 um) | 15,459 um2 (101.52 x 152.28 um) | run 13, goals |
| Starting utilization | 63 %, height 1.5 times the width | 61.92 % (outline of release 1.3 held) | 62.76 %, within the check's band of 1 % | `make check-floorplan` |
| Abstract | pins in the order and on the edges of the Interface | equal to release 1.3's | outline 0.54 um narrower and 0.81 um lower; names, order, layers, sizes and edges kept; `rst_n` moved to the west edge | `make check-abstract` |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | 128 of 128 at 0.000 um | `make check-pins` |
| Clock insertion delay | 300 to 380 ps at SS for a pin slew of 10 to 50 ps (built to 305 to 375 ps) | clk 306.7 to 356.9 ps, reg_clk 317.6 to 340.4 ps | clk 311.6 to 360.2 ps, reg_clk 310.7 to 330.9 ps | `make check-clocks` |
| Clock skew | within 60 ps at SS and FF | clk 27.8 / 20.0 ps, reg_clk 6.9 / 8.7 ps | clk 25.7 / 16.0 ps, reg_clk 4.1 / 4.1 ps | `make check-clocks` |
| Port registers | within 30 ps of the mean | 5.0 ps (own check), 5.3 ps (sign-off) | 9.3 ps (own check), 8.3 ps (sign-off) | `make check-clocks`, run 13 |
| Reset pins to handshake outputs | `issue_ready` low at the edge after a fall 800 ps before it (`rst_n`), `reg_ack` and `reg_rdata` after 6 ns (`reg_rst_n`) | not timed | `rst_n` to `issue_ready` 295.9 ps against 348.0 ps; `reg_rst_n` to `reg_rdata` 445.5 ps and `rst_n` to `reg_rdata` 752.4 ps against 1,974 ps | `make check-resets` |
| SLVT share | at most 32% of cells; 25% from release 1.4 | 9.3% of the final cells | 12.6% of the synthesis, 10.0% of the final cells | `scripts/vt_share.py`, recovery log |
| Standard-cell area | below release 1.3's (9,451.4 um2) | 9,167.9 um2 | 9,205.4 um2 | run 13, goals |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | 1.27% | 1.27% | run 13, ir |
| Power | reported | 29.11 mW | 28.92 mW at TT in the workload run (estimate: typical-only SRAM view) | run 13, power |
| Standard-cell power | 10% below release 1.3's 12.799 mW (11.519 mW) | 9.522 mW | 9.329 mW | run 13, goals; `make report-power` |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst -1.54 ps | worst -1.43 ps (FF); reset pins' arcs within 0.31 ps | `make check-arcs` |
| Reset pulse | at least 0.5 ns | pass | pass | run 13, bench (`short_reset`) |
| Coupling at set and reset pins | no net flagged by the repair's check | 0 of 31 flagged | 0 of 23 flagged | `make coupling` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | SIGNOFF PASS, 28 checks passed, 6 not applicable (record written) | run 13 |

The figures that the sign-off command records are in `runs/signoff.csv`
(row `dfdiv` for release 1.5; the rows `dfdiv-eco` and `dfdiv-eco2` are
those of releases 1.2 and 1.3).

## Power

Power is given at TT over the workload window of the sign-off run
(`make report-power`). The breakdowns by class of releases 1.3 and 1.4 are
in `runs/power_release13.txt` and `runs/power_release14.txt`, and that of
release 1.5 in `runs/power_release15.txt`.

| Class | Release 1.4, mW | Release 1.5, mW |
|---|---|---|
| Clock tree buffers and trunks | 2.372 (349) | 2.166 (317) |
| Clock gates | 0.272 (163 gates) | 0.286 (163 gates) |
| Register clock pins | 1.859 | 1.849 |
| Registers, rest | 0.900 | 0.880 |
| Combinational logic | 3.387 | 3.380 |
| Hold buffers | 0.013 (1,452) | 0.014 (1,705) |
| Setup repair buffers and logic | 0.712 (5,030) | 0.748 (5,628) |
| Port buffers | 0.007 | 0.007 |
| **Standard cells** | **9.522** | **9.329** |
| Leakage at TT, SS, FF | 0.095, 0.686, 0.059 | 0.095, 0.686, 0.060 |
| SRAMs (Liberty and stated) | 19.590 | 19.590 |
| **Total** | **29.113** | **28.920** |

The breakdown adds up to the sign-off figure of whole run 13 within 0.001 %.

## Status

Release 1.5 is signed off: whole run 13 (`make signoff`, commit `750ee61`,
on layout run 27) ended SIGNOFF PASS, 28 checks passed and 6 not applicable
(frozen, antenna, rebuilt, levels, faults, and record, which the run wrote).
`make signoff` in a fresh clone of the release commit `f89e1c9`, with
empty build and home folders, rebuilt the same layout byte for byte (DEF
and synthesized netlist), passed every project check and ended SIGNOFF
PASS, 29 checks passed (record 19 of 19 equal to run 13), 5 not applicable.
Later commits change documents and records only.

Closed in release 1.5:

- Exact divide results whose preferred exponent lies below Etiny: the pack
  stage raises the exact shift to the subnormal rounding position. The
  eleven locked vectors, which `model/vectors.py` now writes at the end of
  `tests/cases/exceptions.vec`, failed before the mend (vector 307) and pass
  after it under `+test=specials` and `+test=test_mode`; the bench and
  gate-level checks of run 13 pass.
- Reset leads: the functional constraints bound `rst_n` to clock `clk`
  (774 ps, a lead of 800 ps less the uncertainty) and `reg_rst_n` to
  `reg_ack` and `reg_rdata` (5,974 ps, a lead of 6 ns), each with its
  reason. `rst_n` moved to the west edge beside `issue_ready`. `make
  check-resets` times the pins through the synchronizers' clears, which the
  sign-off command's timer does not, and passes: `rst_n` to `issue_ready`
  295.9 ps against 348.0 ps; with a lead of 651 ps it fails. The Interface
  (section Resets) and the Integration note (section Port budgets) give the
  leads and the measured figures. The models' arcs from the reset pins lie
  within 0.31 ps of flat timing (`make check-arcs`).
- Starting utilization: the floorplan check is two-sided again (63 % within
  1 %) and fails on release 1.4's floorplan (61.92 %). The outline follows
  the netlist, 101.52 x 152.28 um, and placement starts at 62.76 %.
- `make signoff` runs, on the layout that it builds, the floorplan, cell,
  clock and reset-path checks, the views with their arc, pin, abstract and
  insertion checks, the scan shift and four-state reset simulations of the
  final netlist and the equivalence proof, and stops at the first that
  fails, before the sign-off command.
- The Interface and the Integration note answer the reader's questions on
  the reset table, the `reg_clk` range (10 ns or longer), the rise of
  `issue_ready` after a result, a write of ENABLE and a kill, BUSY after a
  kill, `test_mode` in functional use and the register port's bound, and the
  port budgets drop the slack column of an older run.

Open:

- The sign-off command's timer leaves set and clear arcs unused and times
  the reset pins through the gate of the test-mode bypass (178.3 ps from
  `rst_n` to `issue_ready` in run 13, against 295.9 ps through the clear).
  This stays open as a 'tool:' row of `signoff/pending`; the paths through
  the clears rest on the project's `make check-resets`, which stands in,
  and the Liberty models carry the bypass arcs. The sign-off report still
  notes that the reset pins are timed by maximum delays alone; input delays
  on them failed the sign-off's exception, port-hold and SDC checks in a
  trial (`runs/release15.rst`, section 2.2).
- A read acknowledged at the edge after a reset pin falls within the lead
  may return some bits of `reg_rdata` as zero, since they fall after
  `reg_ack` (R8-1 in the Design review). The Interface states it; the RTL is
  unchanged.
- The lead of `rst_n` is 800 ps, so a core register must let the pin fall
  within 51 ps of its edge for the next edge to see `issue_ready` low.
- The abstract changed: the outline is 0.54 um narrower and 0.81 um lower,
  the positions along each edge move, and `rst_n` moved from the south to
  the west edge (`make check-abstract --new-outline --moved rst_n`).
- Mutants 24, 107 and 110 survive the sign-off command's draw, which passes
  its bar (29 of 30 and 18 of 20 caught in run 13); 110 is proved
  equivalent in functional use and 107 at every multiplier start. For 24, 96
  directed vectors did not reach it, and it was not proved equivalent
  (`runs/verification.rst`, section 9.4).
- The `response` proof covers `reg_clk` periods of one to four `clk` periods;
  slower ones rest on the bench's watchdog. Mutant 108's harness with
  `test_mode` changing during operation still differs; `test_mode` is held
  at 0 in functional use.
- The recovery stage swaps threshold flavours only, and keeps the 120 cells
  of the reset paths in their flavour. At SS 2,022 of 14,803 endpoints lie
  within 50 ps of zero after recovery (39 within 20 ps, none within 10 ps).
- The edge of `scan_en` to the 163 clock gates' test enables is not timed,
  since both modes hold `scan_en` by case analysis (R7-11).
- At the commits of releases 1.0 to 1.4 the lock check fails, because the
  lock holds release 1.5's exceptions vectors (and, for 1.0 to 1.3, release
  1.3's bench); their layouts rebuild by checkout as before.
- The coupling check's formula and limit are not documented by the layout
  tool; the stage relies on its warning, at the slow and fast corners of the
  functional mode. The runt pulses of R6-3 and R6-4 rest on analysis.
- 55 of release 1.5's 317 clock buffers drive less than the first load
  point of their delay tables (the least at 14 % of it), so the timer and
  the models extrapolate their delays (`make report-clock-loads`).
- The models cover the functional mode only, and the LEF abstract carries no
  antenna values. Scan capture is not simulated, and gate-level runs are at
  zero delay.
- DRC ran on sampled windows (36 of 176 in run 13), and ASAP7 has no LVS
  deck (the GDS was traced to the cells' pins). Figures that rest on the
  typical-only SRAM view (paths through the SRAMs, power, IR drop) are
  estimates.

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
its floorplan, cell, clock and reset-path checks, the sign-off command's early run and
its constraint, layout and slack checks, the hand-off views with their arc,
pin, abstract and insertion checks, and the equivalence of the routed
netlist with the RTL. `.ci/run` installs what it needs and calls this
command. It passed in full (six steps) in a fresh clone of commit
`d50b8df` (release 1.5's sources, flow and configuration, before the
pending row) with no home folder set, at eight threads, in 73 minutes. The
last run of continuous integration on record before it, on commit
`d3dc28f`, failed the flow step at the pin check, which still expected
`rst_n` on the south edge (mended in `bd7d7d4`).

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `recover`, `coupling` and `final`; each reruns only when the content
of its inputs changes. `make signoff` builds them and runs, on the final
layout, the floorplan, cell, clock and reset-path checks, the hand-off views
with their arc, pin, abstract and insertion checks, the scan shift and
four-state reset simulations of the final netlist and its equivalence with
the RTL, and then the sign-off command; it stops at the first check that
fails. `make views` writes the hand-off views of the final layout to `build/views/` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and the scan chain order), and
`make check-arcs`, `check-pins`, `check-abstract` and `check-insertion`
check them. `make check-resets` times the reset pins to the handshake
outputs through the synchronizers' clears. `make report-power` breaks the
power of the last sign-off run down by class, `make report-paths` and `make report-cells` give the worst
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
- Run records: [runs/](runs/), release 1.5 in
  [runs/release15.rst](runs/release15.rst) and its power by class in
  [runs/power_release15.txt](runs/power_release15.txt), release 1.4 in
  [runs/release14.rst](runs/release14.rst) and
  [runs/power_release14.txt](runs/power_release14.txt), release 1.3's power
  in [runs/power_release13.txt](runs/power_release13.txt), and each
  release's fresh-clone sign-off in [runs/release.rst](runs/release.rst)
